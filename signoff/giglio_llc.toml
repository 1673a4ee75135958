# Giglio-LLC sign-off configuration
include = "signoff/giglio_llc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/giglio_llc.v"
def = "build/flow/final/giglio_llc.def"
gds = "build/flow/final/giglio_llc.gds"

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
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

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
