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

# Each chain below builds in folders of its own, so the four run at once.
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

# ----------------------------------------------------------------------------
# Release 1.1 of one revision: function and the partition's synthesis
# ----------------------------------------------------------------------------
release_1_1() {
    local variant="$1"
    passed=0 failed=0 failures=()
    step occ_${variant}_function signoff run signoff/prach_occ_$variant.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/occ_${variant}_function"
    step top_${variant}_function signoff run signoff/prach_top_$variant.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/top_${variant}_function"
    step occ_${variant}_synth make occ-synth VARIANT=$variant
    step occ_${variant}_early signoff run signoff/prach_occ_$variant.toml -j "$jobs" --early build/prach_occ/$variant/1_synth.v --out "$out/occ_${variant}_early"
    chain_tally release_$variant
}

step copies bash -c "bash scripts/revision_b.sh && bash scripts/release_1_1.sh a && bash scripts/release_1_1.sh b"
chains="revision_a revision_b release_a11 release_b11"
revision_a > "$out/revision_a.log" 2>&1 &
revision_b > "$out/revision_b.log" 2>&1 &
release_1_1 a11 > "$out/release_a11.log" 2>&1 &
release_1_1 b11 > "$out/release_b11.log" 2>&1 &
wait
for chain in $chains; do
    cat "$out/$chain.log"
done
add_chains $chains

# ----------------------------------------------------------------------------
# Release 1.1 tops, on the partition views that the revisions' chains built
# ----------------------------------------------------------------------------
# The top's synthesis and early checks read only the partition's ports and
# boundary timing from its views, and release 1.1 keeps its ports, so they
# take the release 1.0 views of the revision, which need no routed database.
for variant in a11 b11; do
    step top_${variant}_synth make top-synth VARIANT=$variant BLOCK_VARIANT=${variant%11}
    step top_${variant}_early signoff run signoff/prach_top_$variant.toml -j "$jobs" --early build/prach_top/$variant/1_synth.v -D block=${variant%11} --out "$out/top_${variant}_early"
done

step_tally
