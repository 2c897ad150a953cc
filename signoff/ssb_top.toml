include = ["signoff/ssb_top.limits.toml", "signoff/ssb_top.common.toml", "signoff/ssb_top.bumps.toml"]
