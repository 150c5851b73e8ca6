#!/bin/bash
# ----------------------------------------------------------------------------
# spare_route.sh  Route of the spares' tie nets, releasing blocking nets first
# ----------------------------------------------------------------------------
# Usage: spare_route.sh TIE_NETS OUT WORK, with the flow's variables set.
# The tie nets are routed with every other net held (eco_route.tcl), and the
# spliced database is checked with every net plain (eco_drc.tcl). A held net
# named in a router marker or in a new marker of the check is released and
# routed again with the tie nets, up to four rounds, so that a few nets move
# where the release route stage would route the whole database and move
# about a hundred (release 1.1). The release route stage (eco_route.sh) then
# routes the tie nets and the released nets. The released nets are written
# to WORK/released.txt; the wire comparison counts them as changed, since
# TIE_NETS alone is its list of changed nets.
set -uo pipefail

ties="$1"
out="$2"
work="$3"
probe="$work/probe"
mkdir -p "$probe"

openroad_run() {
    openroad -no_init -no_splash -threads "$THREADS" -exit "$@"
}

export ROUTE_DRT_ITERATIONS="${RELEASE_DRT_ITERATIONS:-$ROUTE_DRT_ITERATIONS}"
ECO_EXTENT_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_EXTENT_OUT="$probe/extent.txt" openroad_run flow/scripts/eco_extent.tcl \
    > "$probe/extent.log" 2>&1 || { echo "spare_route.sh: no extent of $RELEASE_BASE_DIR/5_3_eco.odb"; exit 1; }
ECO_DRC_DB="$RELEASE_BASE_DIR/5_3_eco.odb" ECO_DRC_OUT="$probe/start_drc.rpt" openroad_run flow/scripts/eco_drc.tcl \
    > "$probe/start_drc.log" 2>&1 || { echo "spare_route.sh: rule check of $RELEASE_BASE_DIR/5_3_eco.odb failed"; exit 1; }

nets="$work/route_nets.txt"
cp "$ties" "$nets"
: > "$work/released.txt"
for round in 1 2 3 4; do
    ECO_EXTENT="$probe/extent.txt" ECO_ROUTE_TOUCHED="$nets" ECO_ROUTE_OUT="$probe/held_$round.odb" \
        ECO_ROUTE_WORK="$probe/round_$round" ECO_ROUTE_MARKERS_LEFT=1 openroad_run flow/scripts/eco_route.tcl \
        > "$probe/round_$round.log" 2>&1 || { tail -n 20 "$probe/round_$round.log"; exit 1; }
    markers=$(awk '$1 == "drc_markers" { print $2 }' "$probe/round_$round/eco_route.figures.txt")
    ECO_DRC_DB="$probe/held_$round.odb" ECO_DRC_OUT="$probe/drc_$round.rpt" openroad_run flow/scripts/eco_drc.tcl \
        > "$probe/drc_$round.log" 2>&1 || { echo "spare_route.sh: rule check of round $round failed"; exit 1; }
    python3 scripts/eco_drc_new.py "$probe/start_drc.rpt" "$probe/drc_$round.rpt" "$probe/drc_${round}_nets.txt" \
        > "$probe/drc_${round}_new.txt"
    found=$(tail -n 1 "$probe/drc_${round}_new.txt")
    cat "$probe/round_$round/eco_route.blockers.txt" "$probe/drc_${round}_nets.txt" | sort -u | grep -vxF -f "$nets" \
        > "$probe/release_$round.txt"
    echo "spare_route.sh: held route $round of $(wc -l < "$nets") nets, $markers router markers; $found;" \
         "$(wc -l < "$probe/release_$round.txt") held nets to release"
    [ -s "$probe/release_$round.txt" ] || break
    tee -a "$work/released.txt" < "$probe/release_$round.txt" >> "$nets"
done
echo "spare_route.sh: $(wc -l < "$work/released.txt") held nets released: $(tr '\n' ' ' < "$work/released.txt")"

bash scripts/eco_route.sh "$nets" "$out" "$work"
