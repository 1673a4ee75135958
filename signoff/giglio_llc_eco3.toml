# Giglio-LLC sign-off configuration of ECO 3 on release 1.2, the epoch bit of an EPOCH_LEN write in the end cycle
include = "signoff/giglio_llc_eco2.limits.toml"
name = "giglio_llc_eco3"
design = "build/eco3/design.json"
patience = 3

[files]
synth = "build/eco3/syn/giglio_llc.v"
def = "build/eco3/flow/final/giglio_llc.def"
gds = "build/eco3/flow/final/giglio_llc.gds"

# The release 1.2 final layout, which the ECO edits on fill
[frozen]
start = "build/eco2/flow/final/giglio_llc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_081155_"]
reason = "_081155_ gave the epoch bit's register its old next state and is removed by the patch"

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
model = ["build/eco3/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco3/tb/models/fakeram7_256x256.v"]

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
