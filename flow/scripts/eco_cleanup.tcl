# ----------------------------------------------------------------------------
# eco_cleanup.tcl  Detailed route of an ECO's remaining rule markers
# ----------------------------------------------------------------------------
# Every net is a plain net here, so the router sees the rules that it missed
# against held wires. It keeps the wires it finds legal and reroutes around
# its markers, which can move a few nets outside the change.
source flow/scripts/load.tcl

read_db $::env(ECO_CLEANUP_IN)

# Nets that a marker of the last round names lose their wires, and so do
# the nets of pins that the router found without an access point in an
# earlier attempt (entries pin:INSTANCE/TERMINAL). Supply nets keep their
# grid. A name that the design lacks stops the stage.
if {[env_list ECO_CLEANUP_RIPUP] ne ""} {
    set block [ord::get_db_block]
    set ripped 0
    set handle [open $::env(ECO_CLEANUP_RIPUP)]
    foreach entry [split [read $handle] \n] {
        set entry [string trim $entry]
        if {$entry eq ""} continue
        if {[string match "pin:*" $entry]} {
            set pin [string range $entry 4 end]
            set cut [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
            if {$iterm eq "NULL"} { utl::error FLW 964 "rip-up list: no pin $pin in the design" }
            set net [$iterm getNet]
            if {$net eq "NULL"} { utl::error FLW 965 "rip-up list: pin $pin has no net" }
        } else {
            set net [$block findNet $entry]
            if {$net eq "NULL"} { utl::error FLW 966 "rip-up list: no net $entry in the design" }
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    close $handle
    utl::info FLW 967 "$ripped nets lose their wires before the route"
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
