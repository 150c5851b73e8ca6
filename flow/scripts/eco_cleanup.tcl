# ----------------------------------------------------------------------------
# eco_cleanup.tcl  Detailed route of an ECO's remaining rule markers
# ----------------------------------------------------------------------------
# Every net is a plain net here, so the router sees the rules that it missed
# against held wires. It keeps the wires it finds legal and reroutes around
# its markers, which can move a few nets outside the change.
source flow/scripts/load.tcl
source flow/scripts/wires.tcl

read_db $::env(ECO_CLEANUP_IN)

# Inside the released database's drawn extent, as in the held route
set handle [open $::env(ECO_EXTENT)]
set extent [string trim [read $handle]]
close $handle
set obstructions [keep_inside [ord::get_db_block] $extent]
utl::info FLW 970 "[llength $obstructions] routing obstructions outside the released extent"

# Nets that a marker of the last round names lose their wires, and so do
# the nets of pins that the router found without an access point in an
# earlier attempt (entries pin:INSTANCE/TERMINAL). Supply nets keep their
# grid. A name that the design lacks stops the stage.
if {[env_list ECO_CLEANUP_RIPUP] ne ""} {
    set block [ord::get_db_block]
    set ripped 0
    set unguided [dict create]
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
        # The router routes a net only inside its route guides, and leaves a
        # net without them open with no marker
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
            dict set unguided [$net getName] 1
        }
    }
    close $handle
    utl::info FLW 967 "$ripped nets lose their wires before the route"
    if {[dict size $unguided]} {
        utl::error FLW 972 "[dict size $unguided] nets to be routed again have no route guides: [lrange [dict keys $unguided] 0 9]"
    }
}
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
global_route_over_blocks -end_incremental -congestion_report_file $::env(ECO_CLEANUP_WORK)/cleanup.congestion.rpt

# Tracks trimmed to the extent after the global route, as in the held route
set tracks [trim_tracks [ord::get_db_block] $extent]
utl::info FLW 973 "tracks trimmed to the released extent"

# Eight access points a pin, as in the held route, whose wires end on them
detailed_route -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) -min_access_points 8 \
    -output_drc $::env(ECO_CLEANUP_WORK)/cleanup.drc.rpt -verbose 1

set markers 0
set handle [open $::env(ECO_CLEANUP_WORK)/cleanup.drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $handle
if {$markers} { utl::error FLW 962 "$markers router markers after the cleanup route" }

# The changed nets and the nets whose wires were removed connect every pin
set names [dict create]
foreach path [list $::env(ECO_CLEANUP_TOUCHED) $::env(ECO_CLEANUP_RIPUP)] {
    set handle [open $path]
    foreach name [split [read $handle] \n] {
        set name [string trim $name]
        if {$name ne "" && ![string match pin:* $name]} { dict set names $name 1 }
    }
    close $handle
}
set apart {}
foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [wire_opens $net]]} { lappend apart "$name ([lindex [wire_opens $net] 0] apart)" }
}
if {[llength $apart]} { utl::error FLW 968 "[llength $apart] nets open after the cleanup route: [lrange $apart 0 9]" }
utl::info FLW 971 "[dict size $names] changed or unrouted nets connected"

foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
restore_tracks [ord::get_db_block] $tracks
write_db $::env(ECO_CLEANUP_OUT)
