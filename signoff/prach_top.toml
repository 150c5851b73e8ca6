# ----------------------------------------------------------------------------
# prach_top.toml  Sign-off configuration of the detector top
# ----------------------------------------------------------------------------
include  = ["signoff/prach_top.limits.toml", "signoff/prach_top_bumps.toml", "signoff/prach_top_common.toml"]
name     = "prach_top-$variant"
design   = "designs/prach_top.json"
patience = 4

[vars]
variant = "a"
block   = "a"
tb      = "tb"

# ----------------------------------------------------------------------------
# Clock gate bench
# ----------------------------------------------------------------------------
# Probes are bound to the ICG cells, which the design's own bench may not
# reach, so this bench counts for coverage and mutants but not at a release.
# A release run therefore lists the gate mutants as survivors.
[[extra_bench]]
top      = "top_gate_tb"
files    = ["$tb/gate_probe.sv", "$tb/top_gate_tb.sv"]
plusargs = ["+test=gates"]
