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
# Each revision: layouts, sign-off and the project's own checks
# ----------------------------------------------------------------------------
# Revision B starts from revision A's closed layout, which its frozen tables
# and floorplan check compare against.
for variant in a b; do
    config=""
    [ "$variant" = b ] && config=_b

    step ${variant}_occ_layout make occ-gds occ-views VARIANT=$variant
    step ${variant}_top_layout make top-gds VARIANT=$variant

    # The partition first, since the top's run reads its verdict
    step ${variant}_occ_signoff signoff run signoff/prach_occ$config.toml -j "$jobs"
    step ${variant}_top_signoff signoff run signoff/prach_top$config.toml -j "$jobs"

    step ${variant}_occ_floorplan make occ-check-floorplan VARIANT=$variant
    step ${variant}_top_floorplan make top-check-floorplan VARIANT=$variant
    step ${variant}_chip_tracks make top-check-chip-tracks VARIANT=$variant
    step ${variant}_scan_flush make check-scan-flush VARIANT=$variant
    step ${variant}_xstate make check-xstate VARIANT=$variant
    step ${variant}_flat_timing make -j 3 check-flat-timing VARIANT=$variant
    step ${variant}_slvt make check-slvt VARIANT=$variant
    step ${variant}_ir_split make check-ir-split VARIANT=$variant
done

step_tally
