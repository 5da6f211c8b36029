# aft_top: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "sched_req*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "sched_rsp*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "sched_cred*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "mesh_flit_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[goal]]
figure = "bench_sustained_requests_per_cycle"
min = 2.0

[[goal]]
figure = "bench_sustained_completions_per_cycle"
min = 2.0

[[goal]]
figure = "bench_single_slice_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_single_slice_completions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_decision_latency_max_cycles"
max = 9
