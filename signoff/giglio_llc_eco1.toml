# Giglio-LLC sign-off configuration of ECO 1, the tag parity error log, on the release 1.0 layout
include = "signoff/giglio_llc_eco1.limits.toml"
name = "giglio_llc_eco1"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/syn/giglio_llc.v"
def = "build/eco1/flow/final/giglio_llc.def"
gds = "build/eco1/flow/final/giglio_llc.gds"

# The release 1.0 final layout, which the ECO edits
[frozen]
start = "build/flow/final/giglio_llc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "FILLER_*",
    "eco1_*",
    "spare_*",
    "u_config.error_count*",
    "u_config.error_log*",
    "u_victim.v1_error_ways*",
]
reason = "fill is removed only under new cells and laid again; eco1_* are the patch's gates, spare_* the spare clusters, and the error_count, error_log and v1_error_ways registers the new flops on clock leaves"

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
model = ["build/eco1/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco1/tb/models/fakeram7_256x256.v"]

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
