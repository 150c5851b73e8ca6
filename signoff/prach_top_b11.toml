# ----------------------------------------------------------------------------
# prach_top_b11.toml  Sign-off configuration of the detector top, revision B, release 1.1
# ----------------------------------------------------------------------------
# Release 1.1 is an ECO on release 1.0's routed top of revision B, with the
# partition's release 1.1 views and GDS (specification, section 13).
include  = ["signoff/prach_top.limits.toml", "signoff/prach_top_bumps.toml", "signoff/prach_top_common.toml", "signoff/prach_top_b11_frozen.toml"]
name     = "prach_top-$variant"
design   = "build/release_1_1/b/designs/prach_top.json"
patience = 4

[vars]
variant = "b11"
block   = "b11"
tb      = "build/release_1_1/b/tb"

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
