#!/bin/bash
# ----------------------------------------------------------------------------
# spare_route.sh  Route of release 1.2's tie nets with every other net held
# ----------------------------------------------------------------------------
# Usage: spare_route.sh TOUCHED OUT WORK, with the flow's variables set.
# The tie nets are routed with every other net held (eco_route.tcl), and
# the result is checked with every net plain (eco_drc.tcl). The router
# misses corner spacing and some shorts against held wires. Where every new
# marker lies between a tie net and a held wire, the tie nets in them are
# routed again, every other net still held, with a routing obstruction over
# each marker so far on its layer (eco_repair_list.py, eco_obstructions.tcl),
# for up to SPARE_REPAIR_ROUNDS rounds. No existing net then changes. Where a
# marker names a cell (a spare's own shapes against a held wire) or the
# rounds leave markers, release 1.1's route stage (eco_route.sh) routes the
# tie nets from the start, and its whole-database routes clear the markers.
set -uo pipefail

touched="$1"
out="$2"
work="$3"
repair="$work/repair"
rm -rf "$repair"
mkdir -p "$repair"
rounds="${SPARE_REPAIR_ROUNDS:?the level sets no SPARE_REPAIR_ROUNDS}"

openroad_run() {
    openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

# Rule check of a routed database with every net plain, and its new markers
# against the released database's
check() {
    ECO_DRC_DB="$1" ECO_DRC_OUT="$repair/$2.rpt" openroad_run flow/scripts/eco_drc.tcl \
        || { echo "spare_route.sh: rule check of $1 failed"; exit 1; }
    python3 scripts/eco_drc_new.py "$repair/start_drc.rpt" "$repair/$2.rpt" "$repair/$2_nets.txt"
}

fallback() {
    echo "spare_route.sh: $1; release 1.1's route stage routes the tie nets"
    exec bash scripts/eco_route.sh "$touched" "$out" "$work"
}

ECO_EXTENT_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_EXTENT_OUT="$repair/extent.txt" openroad_run flow/scripts/eco_extent.tcl \
    || { echo "spare_route.sh: no extent of $RELEASE_BASE_DIR/5_3_eco.odb"; exit 1; }
export ECO_EXTENT="$repair/extent.txt"
ECO_DRC_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_DRC_OUT="$repair/start_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    || { echo "spare_route.sh: rule check of $RELEASE_BASE_DIR/5_3_eco.odb failed"; exit 1; }

# Held route of every tie net
echo "spare_route.sh: $(wc -l < "$touched") tie nets to route, every other net held"
ECO_ROUTE_IN="$ECO_ROUTE_IN" ECO_ROUTE_TOUCHED="$touched" ECO_ROUTE_OUT="$repair/round_0.odb" \
    ECO_ROUTE_WORK="$repair/route_0" ECO_ROUTE_MARKERS_LEFT=1 openroad_run flow/scripts/eco_route.tcl \
    || fallback "the held route failed"
markers=$(awk '$1 == "drc_markers" { print $2 }' "$repair/route_0/eco_route.figures.txt")
: > "$repair/obstructions.txt"
for ((round = 0; ; round++)); do
    if check "$repair/round_$round.odb" drc_$round && [ "$markers" = 0 ]; then
        cp "$repair/round_$round.odb" "$out"
        echo "spare_route.sh: routed with every other net held, after $round rounds with obstructions"
        exit 0
    fi
    [ "$round" -lt "$rounds" ] || fallback "$rounds rounds with obstructions left new markers"
    next=$((round + 1))
    python3 scripts/eco_repair_list.py "$repair/start_drc.rpt" "$repair/drc_$round.rpt" "$touched" \
        "$repair/nets_$next.txt" "$repair/obstructions.txt" \
        || fallback "round $next cannot clear the markers by routing tie nets again"
    ECO_OBSTRUCTIONS_MODE=add ECO_OBSTRUCTIONS="$repair/obstructions.txt" ECO_OBSTRUCTIONS_IN="$repair/round_$round.odb" \
        ECO_OBSTRUCTIONS_OUT="$repair/blocked_$next.odb" openroad_run flow/scripts/eco_obstructions.tcl \
        || { echo "spare_route.sh: obstructions of round $next not added"; exit 1; }
    ECO_ROUTE_IN="$repair/blocked_$next.odb" ECO_ROUTE_TOUCHED="$repair/nets_$next.txt" ECO_ROUTE_OUT="$repair/routed_$next.odb" \
        ECO_ROUTE_WORK="$repair/route_$next" ECO_ROUTE_MARKERS_LEFT=1 openroad_run flow/scripts/eco_route.tcl \
        || fallback "the route of round $next failed"
    ECO_OBSTRUCTIONS_MODE=remove ECO_OBSTRUCTIONS="$repair/obstructions.txt" ECO_OBSTRUCTIONS_IN="$repair/routed_$next.odb" \
        ECO_OBSTRUCTIONS_OUT="$repair/round_$next.odb" openroad_run flow/scripts/eco_obstructions.tcl \
        || { echo "spare_route.sh: obstructions of round $next not taken out"; exit 1; }
    markers=$(awk '$1 == "drc_markers" { print $2 }' "$repair/route_$next/eco_route.figures.txt")
done
