# ----------------------------------------------------------------------------
# eco_cleanup.tcl  Detailed route of an ECO's remaining rule markers
# ----------------------------------------------------------------------------
# Every net is a plain net here, so the router sees the rules that it missed
# against held wires. It keeps the wires it finds legal and reroutes around
# its markers, which can move a few nets outside the change.
source flow/scripts/load.tcl

read_db $::env(ECO_CLEANUP_IN)

# Nets that a marker of the last round names lose their wires
if {[env_list ECO_CLEANUP_RIPUP] ne ""} {
    set handle [open $::env(ECO_CLEANUP_RIPUP)]
    foreach name [split [read $handle] \n] {
        set net [[ord::get_db_block] findNet [string trim $name]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    close $handle
}
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
global_route_over_blocks -end_incremental -congestion_report_file $::env(ECO_CLEANUP_WORK)/cleanup.congestion.rpt

detailed_route -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) -output_drc $::env(ECO_CLEANUP_WORK)/cleanup.drc.rpt -verbose 1

set markers 0
set handle [open $::env(ECO_CLEANUP_WORK)/cleanup.drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $handle
if {$markers} { utl::error FLW 962 "$markers router markers after the cleanup route" }
write_db $::env(ECO_CLEANUP_OUT)
