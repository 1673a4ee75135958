# Giglio-LLC sign-off configuration of the 1.0 GHz grade, a new layout of release 1.2's function
include = "signoff/giglio_llc_1ghz.limits.toml"
name = "giglio_llc_1ghz"
design = "build/1ghz/design.json"
patience = 3

[files]
synth = "build/1ghz/syn/giglio_llc.v"
def = "build/1ghz/flow/final/giglio_llc.def"
gds = "build/1ghz/flow/final/giglio_llc.gds"

# The release 1.2 final layout, whose outline, pins and pin order the grade keeps
[frozen]
start = "build/eco2/flow/final/giglio_llc.def"
keep = ["pins", "pin_order", "outline"]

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
model = ["build/1ghz/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/1ghz/tb/models/fakeram7_256x256.v"]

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
