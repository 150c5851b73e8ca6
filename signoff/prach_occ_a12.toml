# ----------------------------------------------------------------------------
# prach_occ_a12.toml  Sign-off configuration of the occasion partition, revision A, release 1.2
# ----------------------------------------------------------------------------
# Release 1.2 adds spare cells to release 1.1's routed partition of revision A
# (specification, section 14). Its design and benches are release 1.1's.
include = ["signoff/prach_occ.limits.toml", "signoff/prach_occ_common.toml", "signoff/prach_occ_a12_frozen.toml"]
name    = "prach_occ-$variant"
design  = "build/release_1_1/a/designs/prach_occ.json"

[vars]
variant = "a12"
tb      = "build/release_1_1/a/tb"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_tuser[6]", "in_tuser[7]", "thr_rdata[20]", "thr_rdata[21]", "thr_rdata[22]", "thr_rdata[23]", "thr_rdata[24]", "thr_rdata[26]", "thr_rdata[27]"]
reason = "the destination field of tuser is decoded by the top's crossbar, and the table entry's mask and reserved bits are read only in revision B"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Only spares are added: no released cell moves, goes or changes size. The
# released nets keep their wires, which check-eco-wires measures, and the
# spares' count, types, reach and ties are check-spares' figures.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
