# guadiana_esu.limits.toml -- specification limits of the stash unit

kind = "block"
kit  = "asap7"

# planned size: a ceiling at twice the estimate of 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# macro power at full activity, for the static drop
[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 1.5, fakeram_256x128 = 1.5 }

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 1.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = "gpu_*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "stash_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "wait_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "mem_*"
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ---------------------------------------------------------------- goals
# sustained workload: one GPU atomic and one stash line a cycle
[[goal]]
figure = "bench_atomics_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_stashes_per_kcycle"
min    = 1000

# fixed latencies on a hit without contention
[[goal]]
figure = "bench_atomic_latency_cycles"
max    = 8

[[goal]]
figure = "bench_stash_latency_cycles"
max    = 14

# frozen outline: 3:2 die at 63% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 90089
