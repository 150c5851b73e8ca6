# ----------------------------------------------------------------------------
# prach_occ_b11.toml  Sign-off configuration of the occasion partition, revision B, release 1.1
# ----------------------------------------------------------------------------
# Release 1.1 is an ECO on release 1.0's routed partition of revision B
# (specification, section 13). Its design and benches are the copy that
# scripts/release_1_1.sh makes with the patches of eco/release_1_1.
include = ["signoff/prach_occ.limits.toml", "signoff/prach_occ_common.toml", "signoff/prach_occ_b11_frozen.toml"]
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

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Every existing cell stays in its place. Cells added, removed and resized
# and the nets rerouted are recorded; the nets outside the change keep their
# wires, which check-eco-wires measures against the change's net list.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
