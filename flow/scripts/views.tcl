# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing model of a hardened level
# ----------------------------------------------------------------------------
# One corner a session: with several corners loaded, the fast model gets the
# slow clock-to-output and hides hold misses at the top.
source flow/scripts/load.tcl

set role   $::env(VIEW_ROLE)
set views  $::env(BUILD_DIR)/views
set top    $::env(DESIGN_TOP)
file mkdir $views

load_stage $::env(VIEWS_SOURCE) $::env(VIEW_CORNER)

# A routed source has its extracted parasitics beside it, and a clock tree
set spef $::env(BUILD_DIR)/[file rootname $::env(VIEWS_SOURCE)].spef
set routed [file exists $spef]
if {$routed} {
    set ::clock_tree_built 1
    read_spef $spef
}

# The model is written without port drivers, since write_timing_model counts
# the clock port's driver into every arc. Derates and uncertainty are left to
# the level that reads the model, and the scan enable is free, so that the
# model has the shift arcs too.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_flow_constraints
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Mean clock arrival at the registers, which the top's tree allows for
set handle [open $views/${top}_$role.latency w]
puts $handle [format "%.1f" [mean_clock_arrival clk]]
close $handle

write_timing_model -library_name ${top}_$role -cell_name $top $views/${top}_$role.lib
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# ----------------------------------------------------------------------------
# Chip tracks in the abstract
# ----------------------------------------------------------------------------
# The abstract obstructs each used layer over the whole outline. Where the
# level reserves M7 tracks for the chip (routing obstructions on M7), its M7
# obstruction becomes stripes between those tracks, a spacing clear of
# each, so that the chip's router sees the tracks free.
proc chip_track_stripes {lef} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set tracks {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} { lappend tracks [list [$box xMin] [$box xMax]] }
    }
    if {![llength $tracks]} return

    set die     [$block getDieArea]
    set spacing [$layer getSpacing]
    set stripes {}
    set west    [$die xMin]
    foreach track [lsort -integer -index 0 $tracks] {
        lassign $track x0 x1
        if {$x0 - $spacing > $west} { lappend stripes [list $west [expr {$x0 - $spacing}]] }
        set west [expr {$x1 + $spacing}]
    }
    if {$west < [$die xMax]} { lappend stripes [list $west [$die xMax]] }

    set y0 [ord::dbu_to_microns [expr {[$die yMin] - [$die yMin]}]]
    set y1 [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]
    set rects {}
    foreach stripe $stripes {
        lassign $stripe x0 x1
        lappend rects [format "     RECT  %.3f %s %.3f %s ;" [ord::dbu_to_microns [expr {$x0 - [$die xMin]}]] $y0 \
            [ord::dbu_to_microns [expr {$x1 - [$die xMin]}]] $y1]
    }

    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set replaced 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        lappend out $line
        if {[string trim $line] ne "LAYER M7 ;"} continue
        while {[string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} { incr index }
        lappend out {*}$rects
        incr replaced
    }
    if {$replaced != 1} {
        utl::error FLW 901 "expected one M7 obstruction in $lef, found $replaced"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out \n]
    close $handle
    utl::info FLW 902 "M7 obstruction of the abstract split into [llength $rects] stripes around [llength $tracks] chip tracks"
}

if {$role eq "slow"} {
    chip_track_stripes $views/$top.lef
}
