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
    "spare_*",
    "u_config.error_count*",
    "u_config.error_log*",
    "u_victim.v1_error_ways*",
    # cells of the old result_data and result_error cones, removed by the patch
    "_068611_",
    "_068612_",
    "_068613_",
    "_068614_",
    "_068615_",
    "_068619_",
    "_068620_",
    "_068621_",
    "_068622_",
    "_068623_",
    "_068624_",
    "_068625_",
    "_068626_",
    "_068627_",
    "_068628_",
    "_068629_",
    "_068630_",
    "_068631_",
    "_068632_",
    "_068633_",
    "_068634_",
    "_068635_",
    "_068636_",
    "_068637_",
    "_068638_",
    "_068639_",
    "_068640_",
    "_068641_",
    "_068642_",
    "_068643_",
    "_068644_",
    "_068645_",
    "_068646_",
    "_068647_",
    "_068648_",
    "_068649_",
    "_068650_",
    "_068651_",
    "_068652_",
    "_068653_",
    "_068654_",
    "_068655_",
    "_068656_",
    "_068657_",
    "_068658_",
    "_068659_",
    "_068660_",
    "_068661_",
    "_068662_",
    "_068663_",
    "_068664_",
    "_068665_",
    "_068668_",
    "_068669_",
    "_068670_",
    "_068671_",
    "_068672_",
    "_068673_",
    "_068674_",
    "_068675_",
    "_068676_",
    "_068677_",
    "_068678_",
    "_068679_",
    "_068686_",
    "_068687_",
    "_068688_",
    "_080497_",
    "_080498_",
    "_080499_",
    "rebuffer12828",
    "rebuffer12829",
    "rebuffer2980",
    "rebuffer6209",
    "rebuffer7867",
    "rebuffer7868",
    "rebuffer7869",
    "rebuffer7870",
    "rebuffer9043",
    "rebuffer9044",
]
reason = "spare_* are the spare clusters' flops and the error_count, error_log and v1_error_ways registers the patch's flops, all new sinks of clock leaves; the named cells fed only the configuration result registers' old next-state logic and are removed by the patch"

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
