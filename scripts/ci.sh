#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
out=build/ci
rm -rf "$out"
mkdir -p "$out"
step_label=ci
step_out="$out"
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
step model python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants at both levels
# ----------------------------------------------------------------------------
step occ_function signoff run signoff/prach_occ.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/occ_function"
step top_function signoff run signoff/prach_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/top_function"

# ----------------------------------------------------------------------------
# Flow through global placement of the partition, and the top's synthesis
# ----------------------------------------------------------------------------
step occ_flow make occ-gpl
step occ_floorplan_targets make occ-check-floorplan
step occ_floorplan_fault make occ-check-floorplan-fault
step occ_flow_fault make occ-check-flow-fault
step top_synth make top-synth

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
step occ_early signoff run signoff/prach_occ.toml -j "$jobs" --early build/prach_occ/a/3_1_place_gp.odb --out "$out/occ_early"
step top_early signoff run signoff/prach_top.toml -j "$jobs" --early build/prach_top/a/1_synth.v --out "$out/top_early"

# ----------------------------------------------------------------------------
# Revision B: its patched copy, function, and constraints before routing
# ----------------------------------------------------------------------------
step revision_b make revision-b
step occ_b_function signoff run signoff/prach_occ_b.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/occ_b_function"
step top_b_function signoff run signoff/prach_top_b.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out "$out/top_b_function"
step occ_b_flow make occ-gpl VARIANT=b
step top_b_synth make top-synth VARIANT=b
step occ_b_early signoff run signoff/prach_occ_b.toml -j "$jobs" --early build/prach_occ/b/3_1_place_gp.odb --out "$out/occ_b_early"
step top_b_early signoff run signoff/prach_top_b.toml -j "$jobs" --early build/prach_top/b/1_synth.v --out "$out/top_b_early"

step_tally
