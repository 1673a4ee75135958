# Giglio-LLC sign-off configuration of ECO 3 on the 2 MB derivative, the epoch bit of an EPOCH_LEN write in the end cycle
include = "signoff/giglio_llc_2m.limits.toml"
name = "giglio_llc_2m_eco3"
design = "build/2m_eco3/design.json"
patience = 3

[files]
synth = "build/2m_eco3/syn/giglio_llc_2m.v"
def = "build/2m_eco3/flow/final/giglio_llc_2m.def"
gds = "build/2m_eco3/flow/final/giglio_llc_2m.gds"

# The derivative's final layout (release 1.4), which the ECO edits on fill
[frozen]
start = "build/2m/flow/final/giglio_llc_2m.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_076468_"]
reason = "_076468_ gave the epoch bit's register its old next state and is removed by the patch"

# modes
[[mode]]
name = "func"
sdc = ["constraints/giglio_llc_2m_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giglio_llc_2m_shift.sdc"]

# kit macros, with the plain-write models the bench uses
[[macro]]
name = "fakeram7_2048x39"
model = ["build/2m_eco3/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/2m_eco3/tb/models/fakeram7_256x256.v"]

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

# the block's workload
[power]
workload = "test=workload"

# outline at the starting utilization, fixed after the first full pass (specification,
# Release 1.4, Outline): the die is 506.52 x 260.82 um
[[goal]]
figure = "die_area_um2"
max = 132111
