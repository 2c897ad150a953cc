# Kiowa-SSB partition: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling at twice the planned 26,000 cells, since synthesis settings alone move the count by half
cells = 52000

# The partition's share of the 2.4% allowed at the virus power (3% at 1.25 times it)
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Each accessed 256x64 counts at 3 mW
[power]
workload = "test=virus"
macro_mw = { fakeram_256x64 = 3.0 }

[[goal]]
figure = "bench_stack_cycles"
max = 2100

# Outline at RTL freeze: 105.408 x 216 um, sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 22769
