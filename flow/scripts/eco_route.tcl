# ----------------------------------------------------------------------------
# eco_route.tcl  Routing of the nets that a netlist ECO changed
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/wires.tcl

set work $::env(ECO_ROUTE_WORK)
file mkdir $work
set start [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

foreach name {ECO_ROUTE_IN ECO_ROUTE_TOUCHED} {
    if {![file readable $::env($name)]} { utl::error FLW 950 "$name: no readable file $::env($name)" }
}
set handle [open $::env(ECO_ROUTE_TOUCHED)]
set touched [dict create]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { dict set touched [string trim $line] 1 }
}
close $handle

# ----------------------------------------------------------------------------
# Changed database and its DEF
# ----------------------------------------------------------------------------
# The changed database stays outside the tool's own design, which holds the
# routing copy. Only the changed nets' wires are ever written into it.
set patched [odb::dbDatabase_create]
odb::read_db $patched $::env(ECO_ROUTE_IN)
set target [[$patched getChip] getBlock]

set kept [dict create]
foreach net [$target getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    dict set kept $name [wire_key $net]
}
foreach name [dict keys $touched] {
    set net [$target findNet $name]
    if {$net eq "NULL"} { utl::error FLW 951 "changed net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
odb::write_def $target $work/eco_in.def
utl::info FLW 952 "[dict size $touched] changed nets, [dict size $kept] kept, [elapsed]"

# ----------------------------------------------------------------------------
# Routing copy with the other nets held
# ----------------------------------------------------------------------------
# Every routed net outside the change becomes a special net whose shapes
# are special wires, so that the routers take them as fixed. The copy is
# read from the DEF, since a copy read from the database was reported to
# crash once its nets were made special (not tried again here).
read_physical
read_def $work/eco_in.def
set block [ord::get_db_block]

# The route stays inside the released database's drawn extent, so that the
# level's abstract keeps its obstructions (eco_extent.tcl)
set handle [open $::env(ECO_EXTENT)]
set extent [string trim [read $handle]]
close $handle
set obstructions [keep_inside $block $extent]
utl::info FLW 970 "[llength $obstructions] routing obstructions outside the released extent"

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set items [wire_items $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
        if {[lindex $item 0] eq "V"} {
            lassign $item - - x y via
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item - layer xlo ylo xhi yhi
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $xlo $ylo $xhi $yhi NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
utl::info FLW 953 "$held nets held as special wires, [elapsed]"

# ----------------------------------------------------------------------------
# Global and detailed route of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route_over_blocks -congestion_report_file $work/eco_route.congestion.rpt
utl::info FLW 954 "global route done, [elapsed]"

# The detailed route keeps to the tracks inside the extent. The global
# router takes its capacities from the track grid, and with the trimmed grid
# it stopped on an edge inside the partition (GRT-0229, usage 1, limit 0),
# so it routes before the trim.
trim_tracks $block $extent
utl::info FLW 973 "tracks trimmed to the released extent"

# At the default count of access points, a new cell under held M2 wires
# kept a short with a held net through every iteration. Eight access points
# a pin cleared it in the partition.
detailed_route -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) -min_access_points 8 \
    -output_drc $work/eco_route.drc.rpt -verbose 1
utl::info FLW 955 "detailed route done, [elapsed]"

# Held nets named in a marker are written out, since only their release
# (adding them to the changed nets) lets the router clear it.
set markers 0
set blockers [dict create]
set handle [open $work/eco_route.drc.rpt]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} { incr markers }
    if {![string match "srcs:*" $line]} continue
    foreach source [lrange [split $line] 1 end] {
        if {![string match net:* $source]} continue
        set name [string range $source 4 end]
        if {[dict exists $kept $name]} { dict set blockers $name 1 }
    }
}
close $handle
set handle [open $work/eco_route.blockers.txt w]
foreach name [dict keys $blockers] { puts $handle $name }
close $handle

# Only the changed nets are plain nets in the routing copy, so this is
# their antenna check.
set antennas [check_antennas -report_file $work/eco_route.antenna.txt]

set routed [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 956 "changed net $name is not in the routing copy" }
    dict set routed $name [wire_key $net]
}
write_def $work/eco_routed.def

# ----------------------------------------------------------------------------
# Wires into the changed database
# ----------------------------------------------------------------------------
# Each changed net's routing statement is read from the DEF and encoded
# path by path, as the DEF reader does.
proc routing_statements {path names} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set begin [string first "\nNETS " $text]
    set end   [string first "\nEND NETS" $text $begin]
    set statements [dict create]
    foreach statement [split [string range $text $begin $end] ";"] {
        set statement [string trim $statement]
        if {![string match "- *" $statement]} continue
        set name [lindex [split $statement] 1]
        if {[dict exists $names $name]} { dict set statements $name $statement }
    }
    return $statements
}

proc encode_wire {net statement} {
    global patched target
    set tech    [$patched getTech]
    set tokens  [regexp -all -inline {\S+} $statement]
    set encoder [odb::dbWireEncoder]
    set wire    [odb::dbWire_create $net]
    set net_rule [$net getNonDefaultRule]
    $encoder begin $wire

    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} { utl::error FLW 957 "[$net getName]: no routing in the DEF" }
    incr index
    set started 0
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        switch -- $token {
            NEW {
                set started 0
                incr index
            }
            MASK {
                incr index 2
            }
            RECT {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr index 7
            }
            ( {
                set close [lsearch -exact -start $index $tokens )]
                set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
                set x [expr {[lindex $values 0] eq "*" ? $x : [lindex $values 0]}]
                set y [expr {[lindex $values 1] eq "*" ? $y : [lindex $values 1]}]
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
                set index [expr {$close + 1}]
            }
            + {
                break
            }
            default {
                if {!$started} {
                    set layer [$tech findLayer $token]
                    set rule  [expr {$net_rule eq "NULL" ? "NULL" : [$net_rule getLayerRule $layer]}]
                    switch -- [lindex $tokens [expr {$index + 1}]] {
                        TAPER {
                            set rule NULL
                            incr index
                        }
                        TAPERRULE {
                            set rule [[$target findNonDefaultRule [lindex $tokens [expr {$index + 2}]]] getLayerRule $layer]
                            incr index 2
                        }
                    }
                    if {$rule eq "NULL"} {
                        $encoder newPath $layer ROUTED
                    } else {
                        $encoder newPath $layer ROUTED $rule
                    }
                    set started 1
                } elseif {[set via [$tech findVia $token]] ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$target findVia $token]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    utl::error FLW 958 "[$net getName]: via $token is in neither the technology nor the design"
                }
                incr index
            }
        }
    }
    $encoder end
}

dict for {name statement} [routing_statements $work/eco_routed.def $touched] {
    encode_wire [$target findNet $name] $statement
}

# Route guides of the changed nets, from the routing copy's global route.
# The detailed router routes a net only inside its guides: a changed net
# that a later round strips of its wires is routed again only with them.
proc copy_guides {from to} {
    set tech [[[$to getBlock] getDataBase] getTech]
    foreach guide [$to getGuides] { odb::dbGuide_destroy $guide }
    foreach guide [$from getGuides] {
        set via [$guide getViaLayer]
        set via [expr {$via eq "NULL" ? "NULL" : [$tech findLayer [$via getName]]}]
        set copy [odb::dbGuide_create $to [$tech findLayer [[$guide getLayer] getName]] $via \
                      [$guide getBox] [$guide isCongested]]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
    }
}
set unguided {}
foreach name [dict keys $touched] {
    set net [$target findNet $name]
    copy_guides [$block findNet $name] $net
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
        lappend unguided $name
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set changed {}
foreach net [$target getNets] {
    set name [$net getName]
    if {[dict exists $kept $name] && [wire_key $net] ne [dict get $kept $name]} { lappend changed $name }
}
set unrouted {}
set apart {}
set differ {}
foreach name [dict keys $touched] {
    set net [$target findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    if {[llength [wire_opens $net]]} { lappend apart $name }
    if {[wire_key $net] ne [dict get $routed $name]} { lappend differ $name }
}

set handle [open $work/eco_route.figures.txt w]
foreach {label value} [list drc_markers $markers antenna_violations $antennas \
                           unrouted_changed_nets [llength $unrouted] open_changed_nets [llength $apart] \
                           copied_nets_differing [llength $differ] kept_nets_changed [llength $changed] \
                           unguided_changed_nets [llength $unguided] held_nets $held seconds [expr {[clock seconds] - $start}]] {
    puts $handle [format "%-24s %d" $label $value]
}
close $handle
utl::info FLW 959 "$markers markers, $antennas antenna violations, [llength $unrouted] unrouted,\
    [llength $apart] open, [llength $differ] copied differently, [llength $changed] kept nets changed, [elapsed]"

# Markers may stand where a detailed route of the whole database follows
# (eco_route.sh), which clears them with every net plain.
if {$markers && [env_list ECO_ROUTE_MARKERS_LEFT] eq "1"} {
    utl::warn FLW 963 "$markers router markers left to the whole-database route"
    set markers 0
}
foreach {count what} [list $markers "DRC markers, held nets in them: [lrange [dict keys $blockers] 0 9]" \
                          $antennas "antenna violations" \
                          [llength $unrouted] "changed nets unrouted: [lrange $unrouted 0 9]" \
                          [llength $apart] "changed nets open: [lrange $apart 0 9]" \
                          [llength $differ] "changed nets copied differently: [lrange $differ 0 9]" \
                          [llength $unguided] "changed nets without route guides: [lrange $unguided 0 9]" \
                          [llength $changed] "kept nets changed: [lrange $changed 0 9]"] {
    if {$count} { utl::error FLW 960 "$count $what" }
}

odb::write_db $patched $::env(ECO_ROUTE_OUT)
utl::info FLW 961 "wrote $::env(ECO_ROUTE_OUT), [elapsed]"
