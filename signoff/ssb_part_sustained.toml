# Power and drop of the sustained workload, to compare with the virus's
include = "signoff/ssb_part.common.toml"
kind = "block"
kit = "asap7"

[limits]
ir_drop_pct = 0.6

[power]
workload = "test=sustained"
macro_mw = { fakeram_256x64 = 3.0 }
