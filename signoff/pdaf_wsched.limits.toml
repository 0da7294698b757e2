# Phase-detect autofocus window scheduler: the specification's limits

kind = "block"
kit = "asap7"

# Size: planned at about 50,000 cells, corrected at the first synthesis to
# about 124,000 with six correlators; the synthesized count stays within
# 1.5 times this figure
cells = 100000

[limits]
# Static drop within 2% on each rail
ir_drop_pct = 2

[timing]
# Bound on every crossing between clk and ring_clk and on each asynchronous input
max_delay_ns = 1.0

# Core clock: 850 MHz, SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Configuration ring clock: 200 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Phase stream, north edge; the image front end abuts the block
[[timing.port]]
name = "ph_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Descriptors, south edge; the subject-detection engine abuts the block
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Results, east edge; the lens-control processor sits across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
load_ff = 10

# Configuration ring, in on the west edge and out on the east edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan ports at rest in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port in every mode: drive and load
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
# Signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each SRAM is taken at 2 mW for the drop analysis
macro_mw.fakeram_256x64 = 2.0

# Throughput: 32 random 64x8 windows at 16 hypotheses within 1,700 cycles
# of the first descriptor with eight correlators, scaled inversely with the count
[[goal]]
figure = "window_cycles_at_8_correlators"
value = "bench_max_window_cycles * bench_correlators / 8"
max = 1700

# Outline fixed at RTL freeze: die 451.008 x 114.750 um, a 4:1 strip at 47%
# starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 51752
max = 51755
