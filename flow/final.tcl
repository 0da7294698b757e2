# Final report settings

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. Use the extraction rules' sheet values for the supply straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The M6 pads of the bank grid's via stacks are filled ahead of detailed
# routing (flow/pad_fill.tcl). Fill any pad that is still open, and stop:
# the router has not seen that fill, and on run 11, whose fill went in here,
# sign-off found two M6 spacing markers at the corners of two fill boxes.
source [file join [file dirname [info script]] pad_fill.tcl]
if {$::pad_fill_count != 0} {
  utl::error FLW 964 "final: $::pad_fill_count M6 pads of the grid's via stacks were open after routing; the router did not see their fill"
}
