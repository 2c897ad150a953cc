include = "signoff/ssb_part.limits.toml"
design = "designs/ssb_part.json"

[files]
synth = "build/ssb_part/synth.v"
odb = "build/ssb_part/final.odb"
gds = "build/ssb_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_part.sdc"]

# The partition keeps 35% of the period on each side, so the outside of each
# port takes 65%: the top's flop and the 30% flight between them
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Run-time views without the kit's internal power, and the project's own
# simulation model, in which a write replaces the word
[[macro]]
name = "fakeram_256x64"
lef = "build/kit/fakeram_256x64.lef"
lib = { typical = "build/kit/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Power window, printed by the virus run: a column pass that all four
# partitions share, with ingest at the full rate
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
