# Ashburton-NTS block (top level), revision C: the specification's limits
# The compact block: revision B's top on eight routed revision B lanes, with
# the function of ECO 3 and the ECO revision's pin edges and port budgets.
kind = "block"
kit = "asap7"
cells = 28000                       # ceiling: twice the top level's estimate of 14,000

[limits]
ir_drop_pct = 2.0                   # top level's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: drivers and loads in every mode, budgets in the functional mode; fill
# and result at the ECO revision's 500 ps
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Throughput, latency and sizing parameter, from the top-level testbench
[[goal]]
figure = "bench_mac_columns"
min = 8
max = 16

[[goal]]
figure = "texel_interval_times_columns"
value = "bench_cycles_per_texel * bench_mac_columns"
max = 80.0

[[goal]]
figure = "latency_beyond_mlp_cycles"
value = "bench_latency_cycles - 640.0 / bench_mac_columns"
max = 28.0

# Outline of the compact block: 85% of the 1000 MHz block's 138,998 um2
[[goal]]
figure = "die_area_um2"
max = 118000.0

# Power at TT on the workload: revision B's 212.41 mW plus 2%
[[goal]]
figure = "power_mw"
max = 216.7
