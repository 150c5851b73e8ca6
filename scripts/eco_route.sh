#!/bin/bash
# ----------------------------------------------------------------------------
# eco_route.sh  ECO route, releasing held neighbours that block it
# ----------------------------------------------------------------------------
# Usage: eco_route.sh TOUCHED OUT WORK, with the flow's variables set.
# A held net named in a marker can only be cleared by routing it again, so
# each round adds the nets of the last round's markers to the nets to route:
# the router's own markers, and the markers of its rule check on the spliced
# database that the released database does not have. The nets released so
# are listed in WORK/released.txt.
set -uo pipefail

touched="$1"
out="$2"
work="$3"
rounds=4
mkdir -p "$work"
cp "$touched" "$work/route_1.txt"
: > "$work/released.txt"

# A held net that blocks the route keeps its markers through every
# iteration, so a round stops early and releases it.
export ROUTE_DRT_ITERATIONS="${RELEASE_DRT_ITERATIONS:-$ROUTE_DRT_ITERATIONS}"

openroad_run() {
    openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

# Rule check of the released database, the reference for new markers
ECO_DRC_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_DRC_OUT="$work/start_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    || { echo "eco_route.sh: rule check of $RELEASE_BASE_DIR/5_3_eco.odb failed"; exit 1; }

for round in $(seq 1 $rounds); do
    echo "eco_route.sh: round $round, $(wc -l < "$work/route_$round.txt") nets to route"
    blockers="$work/blockers_$round.txt"
    rm -f "$work/route/eco_route.blockers.txt"
    if ECO_ROUTE_TOUCHED="$work/route_$round.txt" ECO_ROUTE_OUT="$out" ECO_ROUTE_WORK="$work/route" \
        openroad_run flow/scripts/eco_route.tcl; then
        ECO_DRC_DB="$out" ECO_DRC_OUT="$work/drc_$round.rpt" openroad_run flow/scripts/eco_drc.tcl \
            || { echo "eco_route.sh: rule check of round $round failed"; exit 1; }
        if python3 scripts/eco_drc_new.py "$work/start_drc.rpt" "$work/drc_$round.rpt" "$blockers"; then
            echo "eco_route.sh: routed in round $round, $(sort -u "$work/released.txt" | wc -l) held nets released"
            exit 0
        fi
    elif [ -s "$work/route/eco_route.blockers.txt" ]; then
        cp "$work/route/eco_route.blockers.txt" "$blockers"
    else
        echo "eco_route.sh: round $round failed with no held net to release"
        exit 1
    fi
    rm -f "$out"
    comm -13 <(sort -u "$work/route_$round.txt") <(sort -u "$blockers") >> "$work/released.txt"
    sort -u "$work/route_$round.txt" "$blockers" > "$work/route_$((round + 1)).txt"
done
echo "eco_route.sh: not routed after $rounds rounds"
exit 1
