# ----------------------------------------------------------------------------
# prach_occ_b.toml  Sign-off configuration of the occasion partition, revision B
# ----------------------------------------------------------------------------
include = ["signoff/prach_occ.limits.toml", "signoff/prach_occ_common.toml"]
name    = "prach_occ-$variant"
design  = "build/revision_b/designs/prach_occ.json"

[vars]
variant = "b"
tb      = "build/revision_b/tb"

# ----------------------------------------------------------------------------
# Revision A's layout
# ----------------------------------------------------------------------------
# Revision B keeps revision A's outline, pins and pin order. The places of the
# macros are held by the floorplan check against revision A's
# floorplan.
[frozen]
start = "build/prach_occ/a/6_final.odb"
keep  = ["outline", "pins", "pin_order"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_tuser[6]", "in_tuser[7]", "thr_rdata[26]", "thr_rdata[27]"]
reason = "the destination field of tuser is decoded by the top's crossbar, and the table entry's reserved bits are not used"

# ----------------------------------------------------------------------------
# Clock gate bench
# ----------------------------------------------------------------------------
# Probes are bound to the ICG cells, which the design's own bench may not
# reach, so this bench counts for coverage and mutants but not at a release.
# A release run therefore lists the gate mutants as survivors.
[[extra_bench]]
top      = "occ_gate_tb"
files    = ["$tb/gate_probe.sv", "$tb/occ_gate_tb.sv"]
plusargs = ["+test=gates"]
