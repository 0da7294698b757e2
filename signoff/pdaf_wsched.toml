# pdaf_wsched sign-off configuration

include = "signoff/pdaf_wsched.limits.toml"
design = "design.json"
# About 145,000 instances after routing, near three times the planned size:
# every tool gets three times its usual time
patience = 3

[files]
synth = "build/pdaf_wsched/synth.v"
odb = "build/pdaf_wsched/final.odb"
gds = "build/pdaf_wsched/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM banks
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains after placement"

# Reset synchronizers
# In shift the SDC holds both resets released, so they cross nothing there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin reset sets its domain's reset register at once and releases it through two flops; a register that keeps its value through a reset takes the reset register only through a flop of its own, which scripts/check_reset_capture.sh checks on the RTL, since this check does not judge reset-domain crossings"

# Apply and snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_toggle", "u_cfgsync.ack_toggle", "u_cfgsync.snapshot_toggle", "u_ring.snapshot_ack"]
reason = "toggle handshakes between clk and ring_clk, each through a pdaf_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staging", "u_cfgsync.snapshot_counts"]
reason = "the ring node loads the staging set from its registered apply decision at the edge that flips the toggle, and holds it until the acknowledge returns; the counter snapshot is held from its toggle until the acknowledge returns"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[48]", "dsc_data[49]", "dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]"]
reason = "descriptor bits 63:45 are reserved and ignored by the scheduler (interface document, descriptor format)"

# Power
[power]
workload = "test=workload,case=workload"
