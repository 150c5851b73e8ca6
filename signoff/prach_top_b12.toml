# ----------------------------------------------------------------------------
# prach_top_b12.toml  Sign-off configuration of the detector top, revision B, release 1.2
# ----------------------------------------------------------------------------
# Release 1.2 adds spare cells to release 1.1's routed top of revision B
# (specification, section 14). Its design and benches are release 1.1's.
include  = ["signoff/prach_top.limits.toml", "signoff/prach_top_bumps.toml", "signoff/prach_top_common.toml", "signoff/prach_top_b12_frozen.toml"]
name     = "prach_top-$variant"
design   = "build/release_1_1/b/designs/prach_top.json"
patience = 4

[vars]
variant = "b12"
block   = "b12"
tb      = "build/release_1_1/b/tb"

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
