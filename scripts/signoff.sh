#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Both levels to GDS, sign-off runs and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-4}"
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv, for the
# run that the README's table is taken from.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
out=build/signoff_make
rm -rf "$out"
mkdir -p "$out"
step_label=signoff
step_out="$out"
step_verdict='^SIGNOFF PASS'
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Layouts of both revisions, side by side
# ----------------------------------------------------------------------------
# Each revision builds in folders of its own and reads nothing of the other
# while it builds, so the two run at once: two levels of four to six
# threads each. Release 1.1 of a revision is an ECO on that revision's routed
# databases and follows them. A background chain keeps its own tally, added
# in below.
layout() {
    local variant="$1"
    step ${variant}_occ_layout make occ-gds occ-views VARIANT=$variant
    step ${variant}_top_layout make top-gds VARIANT=$variant
    step ${variant}11_occ_eco make occ-gds occ-views VARIANT=${variant}11
    step ${variant}11_top_eco make top-gds VARIANT=${variant}11
    echo "$passed $failed ${failures[*]}" > "$out/${variant}_layout.tally"
}
for variant in a b; do
    layout $variant &
done
wait
add_chains a_layout b_layout

# ----------------------------------------------------------------------------
# Each revision and release: sign-off and the project's own checks
# ----------------------------------------------------------------------------
# Revision B keeps revision A's outline, pins and places, which its frozen
# tables and floorplan check compare against revision A's layout. Release 1.1
# (a11, b11) is compared with its revision's release 1.0 layout. The four
# chains read only their own layouts and write to folders of their own, so
# they run at once.
checks() {
    local variant="$1"
    local config=""
    passed=0 failed=0 failures=()
    [ "$variant" = a ] || config=_$variant

    # The partition first, since the top's run reads its verdict
    step ${variant}_occ_signoff signoff run signoff/prach_occ$config.toml -j "$jobs" "${record[@]}"
    # Two top runs at most at once: four at once ran out of memory in the
    # routing check's tiles (run 303), which the kernel ended, so that the
    # check failed. Revisions A and B take a slot each, and each release
    # 1.1 waits for its revision's.
    step ${variant}_top_signoff flock "$out/top_${variant%11}.lock" \
        signoff run signoff/prach_top$config.toml -j "$jobs" "${record[@]}"

    step ${variant}_occ_floorplan make occ-check-floorplan VARIANT=$variant
    step ${variant}_top_floorplan make top-check-floorplan VARIANT=$variant
    step ${variant}_chip_tracks make top-check-chip-tracks VARIANT=$variant
    step ${variant}_scan_flush make check-scan-flush VARIANT=$variant
    step ${variant}_xstate make check-xstate VARIANT=$variant
    step ${variant}_flat_timing make -j 3 check-flat-timing VARIANT=$variant
    step ${variant}_slvt make check-slvt VARIANT=$variant
    step ${variant}_ir_split make check-ir-split VARIANT=$variant
    if [ "$variant" != a ] && [ "$variant" != b ]; then
        step ${variant}_occ_eco_wires make occ-check-eco-wires VARIANT=$variant
        step ${variant}_top_eco_wires make top-check-eco-wires VARIANT=$variant
        step ${variant}_eco_wires_fault make occ-check-eco-wires-fault VARIANT=$variant
    fi
    echo "$passed $failed ${failures[*]}" > "$out/${variant}_checks.tally"
}

for variant in a b a11 b11; do
    checks $variant > "$out/${variant}_checks.log" 2>&1 &
done
wait
for variant in a b a11 b11; do
    cat "$out/${variant}_checks.log"
done
add_chains a_checks b_checks a11_checks b11_checks

step_tally
