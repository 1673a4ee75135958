# Giglio-LLC sign-off configuration of ECO 2, the partition in the error log, in metal only on the release 1.1 layout
include = "signoff/giglio_llc_eco2.limits.toml"
name = "giglio_llc_eco2"
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/syn/giglio_llc.v"
def = "build/eco2/flow/final/giglio_llc.def"
gds = "build/eco2/flow/final/giglio_llc.gds"

# The release 1.1 final layout, which the ECO rewires in metal only
[frozen]
start = "build/eco1/flow/final/giglio_llc.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/giglio_llc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giglio_llc_shift.sdc"]

# kit macros, with the plain-write models the bench uses
[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco2/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco2/tb/models/fakeram7_256x256.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer is part of a chain and the reset is held inactive"

# scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[power]
workload = "test=workload"
