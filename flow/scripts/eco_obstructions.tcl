# ----------------------------------------------------------------------------
# eco_obstructions.tcl  Routing obstructions of a spare route, added or taken out
# ----------------------------------------------------------------------------
# ECO_OBSTRUCTIONS lists LAYER XLO YLO XHI YHI in um (eco_repair_list.py).
# With ECO_OBSTRUCTIONS_MODE add they are added to ECO_OBSTRUCTIONS_IN, and
# with remove every obstruction of the database that matches one of them is
# taken out, and all of them must be found; the result is ECO_OBSTRUCTIONS_OUT.
source flow/scripts/load.tcl

read_db $::env(ECO_OBSTRUCTIONS_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set wanted {}
set handle [open $::env(ECO_OBSTRUCTIONS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line layer xlo ylo xhi yhi
    if {[$tech findLayer $layer] eq "NULL"} { utl::error FLW 991 "no layer $layer for an obstruction" }
    lappend wanted [list $layer {*}[lmap v [list $xlo $ylo $xhi $yhi] { expr {round($v * $dbu)} }]]
}
close $handle

switch -- $::env(ECO_OBSTRUCTIONS_MODE) {
    add {
        foreach box $wanted {
            lassign $box layer xlo ylo xhi yhi
            odb::dbObstruction_create $block [$tech findLayer $layer] $xlo $ylo $xhi $yhi
        }
        utl::info FLW 992 "[llength $wanted] routing obstructions added"
    }
    remove {
        set removed 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$key in $wanted} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
        if {$removed != [llength $wanted]} { utl::error FLW 993 "$removed of [llength $wanted] routing obstructions found to take out" }
        utl::info FLW 994 "$removed routing obstructions taken out"
    }
    default { utl::error FLW 995 "ECO_OBSTRUCTIONS_MODE must be add or remove" }
}
write_db $::env(ECO_OBSTRUCTIONS_OUT)
