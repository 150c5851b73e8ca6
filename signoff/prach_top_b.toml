# ----------------------------------------------------------------------------
# prach_top_b.toml  Sign-off configuration of the detector top, revision B
# ----------------------------------------------------------------------------
include  = ["signoff/prach_top.limits.toml", "signoff/prach_top_bumps.toml", "signoff/prach_top_common.toml"]
name     = "prach_top-$variant"
design   = "build/revision_b/designs/prach_top.json"
patience = 4

[vars]
variant = "b"
block   = "b"
tb      = "build/revision_b/tb"

# ----------------------------------------------------------------------------
# Revision A's layout
# ----------------------------------------------------------------------------
# Revision B keeps revision A's outline, pins and pin order. The places of the
# macros and partitions are held by the floorplan check against revision A's
# floorplan.
[frozen]
start = "build/prach_top/a/6_final.odb"
keep  = ["outline", "pins", "pin_order"]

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
