# ----------------------------------------------------------------------------
# prach_top.toml  Sign-off configuration of the detector top
# ----------------------------------------------------------------------------
include  = ["signoff/prach_top.limits.toml", "signoff/prach_top_bumps.toml", "signoff/prach_top_common.toml"]
name     = "prach_top-$variant"
design   = "designs/prach_top.json"
patience = 4

[vars]
variant = "a"
tb      = "tb"
