include = "signoff/ssb_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssb_top/synth.v"
odb = "build/ssb_top/final.odb"
gds = "build/ssb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssb_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssb_top.sdc"]

# Partitions, placed four times from one hardened view
[[macro]]
name = "ssb_part"
lef = "build/ssb_part/views/ssb_part.lef"
gds = "build/ssb_part/final.gds"
lib = { slow = "build/ssb_part/views/ssb_part_slow.lib", typical = "build/ssb_part/views/ssb_part_typical.lib", fast = "build/ssb_part/views/ssb_part_fast.lib" }

# Run-time views without the kit's internal power, and the project's own
# simulation models, in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
lef = "build/kit/fakeram_256x128.lef"
lib = { typical = "build/kit/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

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
