#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-4}"
out=build/ci
rm -rf "$out"
mkdir -p "$out"
step_label=ci
step_out="$out"
source scripts/steps.sh

# Each chain below builds in folders of its own, so the two run at once.
# A background chain starts its tally from zero, since it inherits the
# counts of the steps before it, and keeps it apart, added in after the join.
chain_tally() {
    echo "$passed $failed ${failures[*]}" > "$out/$1.tally"
}

# ----------------------------------------------------------------------------
# Revision A: function, flow through global placement, top synthesis
# ----------------------------------------------------------------------------
revision_a() {
    passed=0 failed=0 failures=()
    step model python3 -m pytest -q tests
    step occ_function signoff run signoff/prach_occ.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/occ_function"
    step top_function signoff run signoff/prach_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/top_function"
    step occ_flow make occ-gpl
    step occ_floorplan_targets make occ-check-floorplan
    step occ_floorplan_fault make occ-check-floorplan-fault
    step occ_flow_fault make occ-check-flow-fault
    step top_synth make top-synth
    step occ_early signoff run signoff/prach_occ.toml -j "$jobs" --early build/prach_occ/a/3_1_place_gp.odb --out "$out/occ_early"
    step top_early signoff run signoff/prach_top.toml -j "$jobs" --early build/prach_top/a/1_synth.v --out "$out/top_early"
    chain_tally revision_a
}

# ----------------------------------------------------------------------------
# Revision B: its patched copy, function, and constraints before routing
# ----------------------------------------------------------------------------
revision_b() {
    passed=0 failed=0 failures=()
    step occ_b_function signoff run signoff/prach_occ_b.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/occ_b_function"
    step top_b_function signoff run signoff/prach_top_b.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/top_b_function"
    step occ_b_flow make occ-gpl VARIANT=b
    step top_b_synth make top-synth VARIANT=b
    step occ_b_early signoff run signoff/prach_occ_b.toml -j "$jobs" --early build/prach_occ/b/3_1_place_gp.odb --out "$out/occ_b_early"
    step top_b_early signoff run signoff/prach_top_b.toml -j "$jobs" --early build/prach_top/b/1_synth.v --out "$out/top_b_early"
    chain_tally revision_b
}

step copies bash scripts/revision_b.sh
chains="revision_a revision_b"
revision_a > "$out/revision_a.log" 2>&1 &
revision_b > "$out/revision_b.log" 2>&1 &
wait
for chain in $chains; do
    cat "$out/$chain.log"
done
add_chains $chains

step_tally
