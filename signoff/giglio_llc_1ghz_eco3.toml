# Giglio-LLC sign-off configuration of ECO 3 on the 1.0 GHz grade, the epoch bit of an EPOCH_LEN write in the end cycle
include = "signoff/giglio_llc_1ghz.limits.toml"
name = "giglio_llc_1ghz_eco3"
design = "build/1ghz_eco3/design.json"
patience = 3

[files]
synth = "build/1ghz_eco3/syn/giglio_llc.v"
def = "build/1ghz_eco3/flow/final/giglio_llc.def"
gds = "build/1ghz_eco3/flow/final/giglio_llc.gds"

# The grade's final layout (release 1.3), which the ECO edits on fill
[frozen]
start = "build/1ghz/flow/final/giglio_llc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_081041_"]
reason = "_081041_ gave the epoch bit's register its old next state and is removed by the patch"

# modes
[[mode]]
name = "func"
sdc = ["constraints/giglio_llc_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giglio_llc_1ghz_shift.sdc"]

# kit macros, with the plain-write models the bench uses
[[macro]]
name = "fakeram7_2048x39"
model = ["build/1ghz_eco3/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/1ghz_eco3/tb/models/fakeram7_256x256.v"]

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

# the block's workload, with the bench's clock at the grade's period
[power]
workload = "test=workload +period_ns=1.0"
