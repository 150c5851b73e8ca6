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
passed=0
failed=0
failures=()

# A step passes on exit status 0 and, for signoff, on a last line of SIGNOFF PASS.
step() {
    local name="$1"
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    "$@" >"$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ] && { [ "$1" != signoff ] || tail -n 1 "$log" | grep -q "^SIGNOFF PASS"; }; then
        passed=$((passed + 1))
        echo "signoff: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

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

echo
if [ "$failed" -ne 0 ]; then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
