# Giglio-LLC limits of the 2 MB derivative from the specification
kind = "block"
kit = "asap7"
cells = 125000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.120

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk", "bus_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# port budgets by interface
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["bank_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["bus_we_*", "bus_ew_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 1.5
macro_mw.fakeram7_256x256 = 3.0

# throughput and latency from the testbench
[[goal]]
figure = "bench_lookups_per_clk"
min = 0.72

[[goal]]
figure = "bench_max_bank_latency_clk"
max = 8
