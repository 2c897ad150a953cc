# Power and drop of the sustained workload, to compare with the virus's
include = ["signoff/ssb_top.common.toml", "signoff/ssb_top.bumps.toml"]
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 1.8

[power]
workload = "test=sustained"
macro_mw = { fakeram_256x128 = 5.0 }
