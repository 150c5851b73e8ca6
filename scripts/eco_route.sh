#!/bin/bash
# ----------------------------------------------------------------------------
# eco_route.sh  ECO route, releasing held neighbours that block it
# ----------------------------------------------------------------------------
# Usage: eco_route.sh TOUCHED OUT WORK, with the flow's variables set.
# A held net that a marker names can only be cleared by routing it again, so
# each round adds the blockers of the last one to the nets to route, up to
# three rounds. The nets released so are listed in WORK/released.txt.
set -uo pipefail

touched="$1"
out="$2"
work="$3"
mkdir -p "$work"
cp "$touched" "$work/route_1.txt"
: > "$work/released.txt"

for round in 1 2 3; do
    echo "eco_route.sh: round $round, $(wc -l < "$work/route_$round.txt") nets to route"
    ECO_ROUTE_TOUCHED="$work/route_$round.txt" ECO_ROUTE_OUT="$out" ECO_ROUTE_WORK="$work/route" \
        openroad -no_init -no_splash -threads "$THREADS" -exit flow/scripts/eco_route.tcl
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "eco_route.sh: routed in round $round, $(wc -l < "$work/released.txt") held nets released"
        exit 0
    fi
    blockers="$work/route/eco_route.blockers.txt"
    if [ ! -s "$blockers" ]; then
        echo "eco_route.sh: round $round failed with no held net to release"
        exit 1
    fi
    cat "$blockers" >> "$work/released.txt"
    sort -u "$work/route_$round.txt" "$blockers" > "$work/route_$((round + 1)).txt"
done
echo "eco_route.sh: not routed after three rounds"
exit 1
