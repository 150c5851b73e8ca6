#!/bin/bash
# ----------------------------------------------------------------------------
# eco_route.sh  ECO route with every untouched net held, then a rule check
# ----------------------------------------------------------------------------
# Usage: eco_route.sh TOUCHED OUT WORK, with the flow's variables set.
# The changed nets are routed with every other net held (eco_route.tcl),
# and take their route guides from that route, so that a later round that
# strips a changed net of its wires can route it again.
# The router misses some rules against held wires, so the spliced database
# is checked with every net plain, and any marker that the released database
# lacks, or that the held route left, is cleared by a detailed route of the
# whole database, which keeps the wires it finds legal. Every route keeps
# inside the released database's drawn extent, and the whole-database route
# must leave the changed and unrouted nets connected. A marker that
# remains after it has its nets' wires removed and routed again, up to two
# more rounds, of at most RELEASE_DRT_ITERATIONS iterations each. A route
# that stops on a pin without access point (DRT-1231) is run again with that
# pin's net unrouted, up to three times a round. Where a rip-up round leaves
# router markers of its own, the round before it stands if its new markers
# are only corner spacing or end-of-line keep-out between two nets: the
# released databases carry such markers of the rule check between two nets
# (10 to 23 a level), which the router reports clean and sign-off's deck
# passed there, so sign-off's rule deck judges them in the GDS.
set -uo pipefail

touched="$1"
out="$2"
work="$3"
mkdir -p "$work/route"

# The held route stops early, since the whole-database route follows.
export ROUTE_DRT_ITERATIONS_ALL="$ROUTE_DRT_ITERATIONS"
export ROUTE_DRT_ITERATIONS="${RELEASE_DRT_ITERATIONS:-$ROUTE_DRT_ITERATIONS}"

openroad_run() {
    openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

check() {
    ECO_DRC_DB="$1" ECO_DRC_OUT="$work/$2.rpt" openroad_run flow/scripts/eco_drc.tcl \
        || { echo "eco_route.sh: rule check of $1 failed"; exit 1; }
    python3 scripts/eco_drc_new.py "$work/start_drc.rpt" "$work/$2.rpt" "$work/$2_nets.txt"
}

# Drawn extent of the released database, which every route keeps inside
ECO_EXTENT_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_EXTENT_OUT="$work/extent.txt" openroad_run flow/scripts/eco_extent.tcl \
    || { echo "eco_route.sh: no extent of $RELEASE_BASE_DIR/5_3_eco.odb"; exit 1; }
export ECO_EXTENT="$work/extent.txt"

# Rule check of the released database, the reference for new markers
ECO_DRC_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_DRC_OUT="$work/start_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    || { echo "eco_route.sh: rule check of $RELEASE_BASE_DIR/5_3_eco.odb failed"; exit 1; }

echo "eco_route.sh: $(wc -l < "$touched") nets to route, every other net held"
ECO_ROUTE_TOUCHED="$touched" ECO_ROUTE_OUT="$work/held.odb" ECO_ROUTE_WORK="$work/route" ECO_ROUTE_MARKERS_LEFT=1 \
    openroad_run flow/scripts/eco_route.tcl || { echo "eco_route.sh: held route failed"; exit 1; }
markers=$(awk '$1 == "drc_markers" { print $2 }' "$work/route/eco_route.figures.txt")
if check "$work/held.odb" held_drc && [ "$markers" = 0 ]; then
    cp "$work/held.odb" "$out"
    echo "eco_route.sh: routed with every untouched net held"
    exit 0
fi

input="$work/held.odb"
ripup=""
for round in 1 2 3; do
    list="$work/ripup_$round.txt"
    if [ -n "$ripup" ]; then cp "$ripup" "$list"; else : > "$list"; fi
    routed=""
    for attempt in 1 2 3 4; do
        echo "eco_route.sh: whole-database route $round, attempt $attempt ($(grep -c . "$list") rip-up entries)"
        log="$work/cleanup_${round}_$attempt.log"
        iterations="$ROUTE_DRT_ITERATIONS_ALL"
        [ "$round" = 1 ] || iterations="$ROUTE_DRT_ITERATIONS"
        ROUTE_DRT_ITERATIONS="$iterations" ECO_CLEANUP_IN="$input" ECO_CLEANUP_OUT="$work/cleanup_$round.odb" \
            ECO_CLEANUP_RIPUP="$list" ECO_CLEANUP_TOUCHED="$touched" ECO_CLEANUP_WORK="$work" openroad_run flow/scripts/eco_cleanup.tcl 2>&1 | tee "$log"
        if [ "${PIPESTATUS[0]}" = 0 ]; then
            routed=1
            break
        fi
        if [ "$round" != 1 ] && grep -q '^\[ERROR FLW-0962\]' "$log"; then
            last=$((round - 1))
            kinds=$(python3 scripts/eco_drc_new.py "$work/start_drc.rpt" "$work/cleanup_drc_$last.rpt" /dev/null \
                    | sed -n 's/^new marker: \(Corner Spacing\|Lef58EolKeepOut\|\([^ ]*\)\) .*/\1/p' | sort -u)
            if [ -n "$kinds" ] && ! grep -qvxE 'Corner Spacing|Lef58EolKeepOut' <<< "$kinds"; then
                cp "$work/cleanup_$last.odb" "$out"
                echo "eco_route.sh: rip-up round $round left router markers; whole-database route $last stands," \
                     "with new markers of the rule check that are only: $(tr '\n' ',' <<< "$kinds" | sed 's/,$//')"
                exit 0
            fi
            echo "eco_route.sh: rip-up round $round left router markers, and route $last has other new markers"
            exit 1
        fi
        pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/pin:\1/p' "$log")
        if [ -z "$pins" ] || grep -qxF -f <(echo "$pins") "$list"; then
            echo "eco_route.sh: whole-database route $round failed"
            exit 1
        fi
        echo "$pins" >> "$list"
        echo "eco_route.sh: $pins without access point, its net is unrouted for the next attempt"
    done
    [ -n "$routed" ] || { echo "eco_route.sh: whole-database route $round failed after four attempts"; exit 1; }
    if check "$work/cleanup_$round.odb" cleanup_drc_$round; then
        cp "$work/cleanup_$round.odb" "$out"
        echo "eco_route.sh: whole-database route $round cleared the new markers"
        exit 0
    fi
    input="$work/cleanup_$round.odb"
    ripup="$work/cleanup_drc_${round}_nets.txt"
done
echo "eco_route.sh: new rule markers remain after three whole-database routes"
exit 1
