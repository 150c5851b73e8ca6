# ----------------------------------------------------------------------------
# drt.tcl  Detailed route and antenna check
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

read_db $::env(BUILD_DIR)/5_1_grt.odb
if {![grt::have_routes]} {
    utl::error FLW 601 "5_1_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) \
    -output_drc [report_file 5_2_route.drc.rpt] -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file [report_file 5_2_route.antenna.txt]]

set markers 0
set handle [open [report_file 5_2_route.drc.rpt]]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $handle

set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set handle [open [report_file 5_2_route.figures.txt] w]
puts $handle [format "%-24s %d" drc_markers $markers]
puts $handle [format "%-24s %d" antenna_violations $antennas]
puts $handle [format "%-24s %d" unrouted_nets $unrouted]
close $handle
utl::info FLW 602 "$markers DRC markers, $antennas antenna violations, $unrouted unrouted nets"

write_stage 5_2_route.odb
