# ----------------------------------------------------------------------------
# grt.tcl  Global route, repair on routed parasitics, antennas
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

set corners $::env(CTS_CORNERS)
load_corners 4_1_cts.odb $corners
read_tree_constraints
set_dont_use $::env(PLACE_DONT_USE)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}

pin_access
global_route_over_blocks -congestion_report_file [report_file 5_1_grt.congestion.rpt] -verbose

estimate_parasitics -global_routing
report_corners 5_1_grt.routed $corners

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# Margins cover the step from routing estimates to extracted parasitics
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
legalize
global_route_over_blocks -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -verbose -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)
repair_timing -hold -verbose -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
global_route -start_incremental
legalize
global_route_over_blocks -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_timing.rpt]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The groups come after the tree and repair, so that they also reach the
# scan output cells and buffers that those stages place.
global_route -start_incremental
source flow/scripts/spares.tcl
global_route_over_blocks -end_incremental -congestion_report_file [report_file 5_1_grt.congestion_spares.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set violations [check_antennas -report_file [report_file 5_1_grt.antenna.txt]]
if {$violations} {
    repair_antennas -iterations $::env(ROUTE_ANTENNA_ITERATIONS)
    set violations [check_antennas -report_file [report_file 5_1_grt.antenna.txt]]
}
utl::info FLW 501 "$violations antenna violations after global route"

check_placement -verbose
global_connect
write_stage 5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corners 5_1_grt $corners
report_clock_tree 5_1_grt
report_area 5_1_grt
tee -file [report_file 5_1_grt.timing.txt] -quiet \
    {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file [report_file 5_1_grt.timing.txt] -append -quiet \
    {report_checks -path_delay min -group_path_count 10 -digits 1}
tee -file [report_file 5_1_grt.timing.txt] -append -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Functional mode, scan enable low
hold_scan_enable
report_corners 5_1_grt.func $corners
