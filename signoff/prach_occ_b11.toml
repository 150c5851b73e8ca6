# ----------------------------------------------------------------------------
# prach_occ_b11.toml  Sign-off configuration of the occasion partition, revision B, release 1.1
# ----------------------------------------------------------------------------
# Release 1.1 is an ECO on release 1.0's routed partition of revision B
# (specification, section 13). Its design and benches are the copy that
# scripts/release_1_1.sh makes with the patches of eco/release_1_1.
include = ["signoff/prach_occ.limits.toml", "signoff/prach_occ_common.toml"]
name    = "prach_occ-$variant"
design  = "build/release_1_1/b/designs/prach_occ.json"

[vars]
variant = "b11"
tb      = "build/release_1_1/b/tb"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_tuser[6]", "in_tuser[7]", "thr_rdata[26]", "thr_rdata[27]"]
reason = "the destination field of tuser is decoded by the top's crossbar, and the table entry's reserved bits are not used"
