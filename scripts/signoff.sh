#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Both levels to GDS, sign-off runs and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-6}"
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
# Each revision from its layouts to its checks, both revisions side by side
# ----------------------------------------------------------------------------
# Each revision builds in folders of its own and reads nothing of the other
# while it builds, so the two run at once, each to its end. A background
# chain keeps its own tally, added in below.
#
# Two makes must never check the stamps of one level and variant at once,
# so the project's checks, which are makes, run only once the revision's
# layouts are done. A sign-off run reads finished files and runs no make:
# the partition's runs beside the top's layout, and the top's beside the
# checks but the drop check, which reads the sign-off runs' reports.

# Revision B's runs and floorplan checks compare it with revision A's layouts,
# so they wait for revision A's step to have ended, whatever its result.
after_revision_a() {
    local stage="$1"
    [ "$variant" = a ] && return
    while [ ! -e "$out/a_$stage.ended" ]; do
        sleep 30
    done
}

run_signoff() {
    local level="$1" variant="$2" config="$3"
    passed=0 failed=0 failures=()
    step ${variant}_${level}_signoff signoff run signoff/prach_$level$config.toml -j "$jobs" "${record[@]}"
    echo "$passed $failed ${failures[*]}" > "$out/${variant}_${level}_signoff.tally"
}

checks() {
    local variant="$1"
    step ${variant}_occ_floorplan make occ-check-floorplan VARIANT=$variant
    step ${variant}_top_floorplan make top-check-floorplan VARIANT=$variant
    step ${variant}_chip_tracks make top-check-chip-tracks VARIANT=$variant
    step ${variant}_scan_flush make check-scan-flush VARIANT=$variant
    step ${variant}_xstate make check-xstate VARIANT=$variant
    step ${variant}_flat_timing make -j 3 check-flat-timing VARIANT=$variant
    step ${variant}_slvt make check-slvt VARIANT=$variant
    step ${variant}_occ_spares make occ-check-spares VARIANT=$variant
    step ${variant}_top_spares make top-check-spares VARIANT=$variant
    step ${variant}_spares_fault make occ-check-spares-fault VARIANT=$variant
}

# The top's synthesis reads the partition's routed views, so the partition's
# sign-off run starts after it, beside the top's layout.
revision() {
    local variant="$1"
    local config=""
    passed=0 failed=0 failures=()
    # Revision A's configurations carry no suffix
    [ "$variant" = a ] || config=_$variant

    step ${variant}_occ_layout make occ-gds occ-views VARIANT=$variant
    touch "$out/${variant}_occ_layout.ended"
    step ${variant}_top_synth make top-synth VARIANT=$variant
    { after_revision_a occ_layout; run_signoff occ $variant "$config"; } > "$out/${variant}_occ_signoff.log" 2>&1 &
    step ${variant}_top_layout make top-gds VARIANT=$variant
    touch "$out/${variant}_top_layout.ended"
    wait
    cat "$out/${variant}_occ_signoff.log"
    add_chains ${variant}_occ_signoff

    # The partition's run is done, whose verdict the top's run reads. The
    # drop check reads both runs' reports, so it follows the top's run.
    after_revision_a top_layout
    run_signoff top $variant "$config" > "$out/${variant}_top_signoff.log" 2>&1 &
    checks $variant
    wait
    cat "$out/${variant}_top_signoff.log"
    add_chains ${variant}_top_signoff
    step ${variant}_ir_split make check-ir-split VARIANT=$variant
    echo "$passed $failed ${failures[*]}" > "$out/$variant.tally"
}

for variant in a b; do
    revision $variant > "$out/$variant.log" 2>&1 &
done
wait
for variant in a b; do
    cat "$out/$variant.log"
done
add_chains a b

step_tally
