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

route_figures 5_2_route
write_stage 5_2_route.odb
