# Ashburton-NTS lane partition, 1100 MHz speed grade: the specification's limits
# The lane of the 1000 MHz grade at a 909 ps core clock, in the same outline.
kind = "block"
kit = "asap7"
cells = 50000                       # ceiling: twice the partition's estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 3.3      # 3 mW at 1000 MHz, scaled with the clock
macro_mw.fakeram_256x128 = 6.6      # 6 mW at 1000 MHz, scaled with the clock

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the 1000 MHz grade: the speed grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 11600.0
