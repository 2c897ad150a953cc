# Kiowa-SSB top level: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling at twice the planned 14,000 cells, since synthesis settings alone move the count by half
cells = 28000

# Static drop at the virus power. The specification allows 3% at 1.25 times that power,
# which is 2.4% at the virus itself, shared as 1.8% here and 0.6% inside a partition.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs are bounded by one core clock period
[timing]
max_delay_ns = 0.9375

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ingest_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "det_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
load_ff = 20.0

[[timing.port]]
name = "mem_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "sts_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Each accessed 256x128 counts at 5 mW
[power]
workload = "test=virus"
macro_mw = { fakeram_256x128 = 5.0 }

[[goal]]
figure = "bench_tile_cycles"
max = 540000

[[goal]]
figure = "bench_stack_cycles"
max = 2100

# Outline at RTL freeze: the L's bounding box, 501.12 x 501.12 um, set by
# two partitions and the notch band in each arm with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 251122
