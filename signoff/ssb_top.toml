include = ["signoff/ssb_top.limits.toml", "signoff/ssb_top.common.toml", "signoff/ssb_top.bumps.toml"]

# Power window, printed by the virus run: a column pass that all four
# partitions share, with ingest at the full rate
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
