# Ashburton-NTS lane partition, revision B: the specification's limits
# The 1000 MHz lane with each SRAM macro's clock gated by its accesses, in the
# same outline.
kind = "block"
kit = "asap7"
cells = 50000                       # ceiling: twice the partition's estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x128 = 6.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the 1000 MHz lane
[[goal]]
figure = "die_area_um2"
max = 11600.0

# Power at TT on the workload: 80% of the base lane's 36.12 mW
[[goal]]
figure = "power_mw"
max = 28.9
