# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, rows and taps
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

load_stage 1_2_scan.odb

# Buffers from logic mapping are removed, so that the utilization counts
# logic and repair after placement buffers by distance.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set margin_x $::env(FLOORPLAN_MARGIN_X)
set margin_y $::env(FLOORPLAN_MARGIN_Y)
set core_x1  [expr {$margin_x + $::env(FLOORPLAN_CORE_WIDTH)}]
set core_y1  [expr {$margin_y + $::env(FLOORPLAN_CORE_HEIGHT)}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]
source $::env(TRACKS_TCL)

# One tie cell for each constant input, so that no tie net spans a unit
foreach tie [list $::env(SYNTH_TIELO) $::env(SYNTH_TIEHI)] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $lib/$cell/$port
}

# ----------------------------------------------------------------------------
# Macros, keep-outs and pins of the level
# ----------------------------------------------------------------------------
# Macro origins are rounded to a grid of 0.432 um by 2.160 um, which is
# common to sites, rows and the M4 tracks that the macro pins sit on.
proc place_on_grid {name x y orientation} {
    place_macro -macro_name $name -location [list [on_grid $x 0.432] [on_grid $y 2.16]] \
        -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set core    [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

source $::env(LEVEL_DIR)/floorplan.tcl
source $::env(LEVEL_DIR)/pins.tcl

# Places of the macros and partitions, which a later revision must keep
set places {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend places [format "%-48s %-20s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
set handle [open [report_file 2_1_floorplan.places.txt] w]
puts $handle [join [lsort $places] \n]
close $handle

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows in the gap between two stacked macros are cut over the macros' width
# first, where the gap is at most FLOORPLAN_STACK_GAP: the grid's straps
# stop at the macros, so such a row's rails are fed only from its ends. A
# hold buffer on the one row between the stacked window buffers dropped
# 0.83% on VSS against the partition's 0.5% (run 201).
proc cut_stacked_rows {limit halo} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set limit [ord::microns_to_dbu $limit]
    set halo  [ord::microns_to_dbu $halo]
    set cuts {}
    foreach low $boxes {
        foreach high $boxes {
            set gap [expr {[$high yMin] - [$low yMax]}]
            if {$gap <= 0 || $gap > $limit} continue
            if {min([$low xMax], [$high xMax]) <= max([$low xMin], [$high xMin])} continue
            lappend cuts [list [expr {min([$low xMin], [$high xMin]) - $halo}] [$low yMax] \
                [expr {max([$low xMax], [$high xMax]) + $halo}] [$high yMin]]
        }
    }
    set count 0
    foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $cy0 || [$box yMax] > $cy1} continue
            if {[$box xMax] <= $cx0 || [$box xMin] >= $cx1} continue
            set site   [$row getSite]
            set width  [$site getWidth]
            lassign [$row getOrigin] x0 y0
            set sites  [$row getSiteCount]
            set name   [$row getName]
            set orient [$row getOrient]
            set west   [expr {max(0, ($cx0 - $x0) / $width)}]
            set east   [expr {min($sites, ($cx1 - $x0 + $width - 1) / $width)}]
            odb::dbRow_destroy $row
            if {$west > 0} {
                odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west $width
            }
            if {$east < $sites} {
                odb::dbRow_create $block ${name}_east $site [expr {$x0 + $east * $width}] $y0 $orient \
                    HORIZONTAL [expr {$sites - $east}] $width
            }
            incr count
        }
    }
    utl::info FLW 110 "$count rows cut between stacked macros"
}

# Rows within the halo of a macro are cut, so no cell sits against its pins.
set halo $::env(FLOORPLAN_ROW_HALO)
cut_stacked_rows $::env(FLOORPLAN_STACK_GAP) $halo
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# Standard cells, scan flops included and taps left out, over the core less
# the macros.
set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$::env(FLOORPLAN_CORE_WIDTH) * $::env(FLOORPLAN_CORE_HEIGHT)}]
set handle [open [report_file 2_1_floorplan.figures.txt] w]
puts $handle [format "%-24s %.1f" cell_area_um2   $cell_area]
puts $handle [format "%-24s %.1f" macro_area_um2  $macro_area]
puts $handle [format "%-24s %.1f" core_area_um2   $core_area]
puts $handle [format "%-24s %.1f" utilization_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $handle

write_stage 2_1_floorplan.odb
