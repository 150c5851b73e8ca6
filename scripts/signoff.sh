#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Both levels to GDS, sign-off runs and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"
out=build/signoff_make
rm -rf "$out"
mkdir -p "$out"
step_label=signoff
step_out="$out"
step_verdict='^SIGNOFF PASS'
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
step occ_layout make occ-gds occ-views
step top_layout make top-gds

# ----------------------------------------------------------------------------
# Sign-off, the partition first, since the top's run reads its verdict
# ----------------------------------------------------------------------------
step occ_signoff signoff run signoff/prach_occ.toml -j "$jobs"
step top_signoff signoff run signoff/prach_top.toml -j "$jobs"

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
step occ_floorplan make occ-check-floorplan
step top_floorplan make top-check-floorplan
step chip_tracks make top-check-chip-tracks
step scan_flush make check-scan-flush
step xstate make check-xstate
step flat_timing make -j 3 check-flat-timing
step slvt make check-slvt
step ir_split make check-ir-split

step_tally
