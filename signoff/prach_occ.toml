# ----------------------------------------------------------------------------
# prach_occ.toml  Sign-off configuration of the occasion partition
# ----------------------------------------------------------------------------
include = ["signoff/prach_occ.limits.toml", "signoff/prach_occ_common.toml"]
name    = "prach_occ-$variant"
design  = "designs/prach_occ.json"

[vars]
variant = "a"
tb      = "tb"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_tuser[6]", "in_tuser[7]", "thr_rdata[20]", "thr_rdata[21]", "thr_rdata[22]", "thr_rdata[23]", "thr_rdata[24]", "thr_rdata[26]", "thr_rdata[27]"]
reason = "the destination field of tuser is decoded by the top's crossbar, and the table entry's mask and reserved bits are read only in revision B"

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
