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
out=build/signoff_make${SIGNOFF_RELEASE:+_$SIGNOFF_RELEASE}
rm -rf "$out"
mkdir -p "$out"
step_label=signoff
step_out="$out"
step_verdict='^SIGNOFF PASS'
source scripts/steps.sh

# Releases to sign off: 1.2 by default, or SIGNOFF_RELEASE=1.0 or 1.1 for an
# earlier one on the same build
release="${SIGNOFF_RELEASE:-1.2}"
case "$release" in
    1.0) suffix="" ;;
    1.1) suffix=11 ;;
    1.2) suffix=12 ;;
    *) echo "signoff.sh: SIGNOFF_RELEASE must be 1.0, 1.1 or 1.2, not $release"; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Each revision from its layouts to its checks, both revisions side by side
# ----------------------------------------------------------------------------
# Each revision builds in folders of its own and reads nothing of the other
# while it builds, so the two run at once, each to its end. Release 1.1 of a
# revision is an ECO on that revision's routed release 1.0 databases, and
# release 1.2 one on release 1.1's. A partition ECO needs only the partition
# below it, so the partition's releases build beside the release 1.0 top,
# and each top follows its own partition and the top before it. A
# background chain keeps its own tally, added in below.
#
# Two makes must never check the stamps of one level and variant at once,
# so the project's checks, which are makes, run only once the revision's
# layouts are done. A sign-off run reads finished files and runs no make:
# the partition's runs beside the top's ECOs, and the top's beside the
# checks but the drop check, which reads the sign-off runs' reports.

# The partition's releases, then its sign-off run of the release signed off
partitions() {
    local revision="$1" config="$2"
    passed=0 failed=0 failures=()
    step ${revision}11_occ_eco make occ-gds occ-views VARIANT=${revision}11
    [ "$suffix" = 12 ] && step ${revision}12_occ_eco make occ-gds occ-views VARIANT=${revision}12
    step ${revision}${suffix}_occ_signoff signoff run signoff/prach_occ$config.toml -j "$jobs" "${record[@]}"
    echo "$passed $failed ${failures[*]}" > "$out/${revision}_partitions.tally"
}

top_signoff() {
    local variant="$1" config="$2"
    passed=0 failed=0 failures=()
    step ${variant}_top_signoff signoff run signoff/prach_top$config.toml -j "$jobs" "${record[@]}"
    echo "$passed $failed ${failures[*]}" > "$out/${variant}_top_signoff.tally"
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
    if [ -n "$suffix" ]; then
        step ${variant}_occ_eco_wires make occ-check-eco-wires VARIANT=$variant
        step ${variant}_top_eco_wires make top-check-eco-wires VARIANT=$variant
        step ${variant}_eco_wires_fault make occ-check-eco-wires-fault VARIANT=$variant
    fi
    if [ "$suffix" = 12 ]; then
        step ${variant}_occ_spares make occ-check-spares VARIANT=$variant
        step ${variant}_top_spares make top-check-spares VARIANT=$variant
        step ${variant}_spares_fault make occ-check-spares-fault VARIANT=$variant
    fi
}

# The top's synthesis builds the partition's views first, so the partition's
# chain starts after it.
revision() {
    local revision="$1"
    local variant=$revision$suffix
    local config=""
    passed=0 failed=0 failures=()
    # Revision A's configurations carry no suffix for release 1.0
    [ "$variant" = a ] || config=_$variant

    step ${revision}_occ_layout make occ-gds occ-views VARIANT=$revision
    step ${revision}_top_synth make top-synth VARIANT=$revision
    if [ -n "$suffix" ]; then
        partitions $revision "$config" > "$out/${revision}_partitions.log" 2>&1 &
    fi
    step ${revision}_top_layout make top-gds VARIANT=$revision
    if [ -n "$suffix" ]; then
        wait
        cat "$out/${revision}_partitions.log"
        add_chains ${revision}_partitions
        step ${revision}11_top_eco make top-gds VARIANT=${revision}11
        [ "$suffix" = 12 ] && step ${revision}12_top_eco make top-gds VARIANT=${revision}12
    else
        step ${variant}_occ_signoff signoff run signoff/prach_occ$config.toml -j "$jobs" "${record[@]}"
    fi

    # The partition's run is done, whose verdict the top's run reads. The
    # drop check reads both runs' reports, so it follows the top's run.
    top_signoff $variant "$config" > "$out/${variant}_top_signoff.log" 2>&1 &
    checks $variant
    wait
    cat "$out/${variant}_top_signoff.log"
    add_chains ${variant}_top_signoff
    step ${variant}_ir_split make check-ir-split VARIANT=$variant
    echo "$passed $failed ${failures[*]}" > "$out/${revision}.tally"
}

for revision in a b; do
    revision $revision > "$out/$revision.log" 2>&1 &
done
wait
for revision in a b; do
    cat "$out/$revision.log"
done
add_chains a b

step_tally
