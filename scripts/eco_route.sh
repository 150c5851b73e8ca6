#!/bin/bash
# ----------------------------------------------------------------------------
# eco_route.sh  ECO route with every untouched net held, then a rule check
# ----------------------------------------------------------------------------
# Usage: eco_route.sh TOUCHED OUT WORK, with the flow's variables set.
# The changed nets are routed with every other net held (eco_route.tcl). A
# held net named in one of that router's markers is released and routed
# again, up to three rounds. The router misses some rules against held
# wires, so the spliced database is checked with every net plain, and any
# marker that the released database lacks is cleared by a detailed route of
# the whole database, which keeps the wires it finds legal.
set -uo pipefail

touched="$1"
out="$2"
work="$3"
mkdir -p "$work/route"
cp "$touched" "$work/route_1.txt"
: > "$work/released.txt"

# A held net that blocks the route keeps its markers through every
# iteration, so a round stops early and releases it.
export ROUTE_DRT_ITERATIONS_ALL="$ROUTE_DRT_ITERATIONS"
export ROUTE_DRT_ITERATIONS="${RELEASE_DRT_ITERATIONS:-$ROUTE_DRT_ITERATIONS}"

openroad_run() {
    openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

# Rule check of the released database, the reference for new markers
ECO_DRC_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_DRC_OUT="$work/start_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    || { echo "eco_route.sh: rule check of $RELEASE_BASE_DIR/5_3_eco.odb failed"; exit 1; }

routed=0
for round in 1 2 3; do
    echo "eco_route.sh: round $round, $(wc -l < "$work/route_$round.txt") nets to route"
    rm -f "$work/route/eco_route.blockers.txt"
    if ECO_ROUTE_TOUCHED="$work/route_$round.txt" ECO_ROUTE_OUT="$out" ECO_ROUTE_WORK="$work/route" \
        openroad_run flow/scripts/eco_route.tcl; then
        routed=1
        break
    fi
    blockers="$work/route/eco_route.blockers.txt"
    if [ ! -s "$blockers" ]; then
        echo "eco_route.sh: round $round failed with no held net to release"
        exit 1
    fi
    comm -13 <(sort -u "$work/route_$round.txt") <(sort -u "$blockers") >> "$work/released.txt"
    sort -u "$work/route_$round.txt" "$blockers" > "$work/route_$((round + 1)).txt"
done
if [ "$routed" -ne 1 ]; then
    echo "eco_route.sh: not routed after three rounds"
    exit 1
fi
echo "eco_route.sh: routed in round $round, $(wc -l < "$work/released.txt") held nets released"

ECO_DRC_DB="$out" ECO_DRC_OUT="$work/held_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    || { echo "eco_route.sh: rule check of the spliced database failed"; exit 1; }
if python3 scripts/eco_drc_new.py "$work/start_drc.rpt" "$work/held_drc.rpt" "$work/held_drc_nets.txt"; then
    exit 0
fi

mv "$out" "$work/held.odb"
ROUTE_DRT_ITERATIONS="$ROUTE_DRT_ITERATIONS_ALL" ECO_CLEANUP_IN="$work/held.odb" ECO_CLEANUP_OUT="$out" \
    ECO_CLEANUP_WORK="$work" openroad_run flow/scripts/eco_cleanup.tcl \
    || { echo "eco_route.sh: cleanup route failed"; rm -f "$out"; exit 1; }
ECO_DRC_DB="$out" ECO_DRC_OUT="$work/cleanup_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    || { echo "eco_route.sh: rule check after the cleanup route failed"; rm -f "$out"; exit 1; }
if ! python3 scripts/eco_drc_new.py "$work/start_drc.rpt" "$work/cleanup_drc.rpt" "$work/cleanup_drc_nets.txt"; then
    echo "eco_route.sh: new rule markers remain after the cleanup route"
    rm -f "$out"
    exit 1
fi
echo "eco_route.sh: cleanup route cleared the new markers"
