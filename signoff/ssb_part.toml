include = ["signoff/ssb_part.limits.toml", "signoff/ssb_part.common.toml"]
