# Giglio-LLC sign-off configuration of ECO 4 on the 1.0 GHz grade: clock-tree slew under the
# constraints' clock-path limit, on the grade's ECO 3 layout, whose function it keeps
include = "signoff/giglio_llc_1ghz.limits.toml"
name = "giglio_llc_1ghz_eco4"
design = "build/1ghz_eco3/design.json"
patience = 3

[files]
synth = "build/1ghz_eco3/syn/giglio_llc.v"
def = "build/1ghz_eco4/flow/final/giglio_llc.def"
gds = "build/1ghz_eco4/flow/final/giglio_llc.gds"

# The grade's ECO 3 layout (release 1.5). The stage changes one clock buffer's threshold
# flavor in place, so every wire, via and fill cell on M1 to M9 stays.
[frozen]
start = "build/1ghz_eco3/flow/final/giglio_llc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["clkbuf_leaf_65_clk"]
reason = "clkbuf_leaf_65_clk takes the SLVT cell of its size and place, so that the pins that it drives stay under the clock-path slew limit"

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
