# ----------------------------------------------------------------------------
# load.tcl  Shared reading of libraries, designs and constraints
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

proc env_list {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Standard cells, macros and hardened blocks of one corner (SS, TT or FF).
# The macros have a typical view only, which serves every corner.
proc read_libraries {{corner SS}} {
    foreach lib [concat [env_list LIBS_$corner] [env_list MACRO_LIBS] [env_list BLOCK_LIBS_$corner]] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) [env_list MACRO_LEFS] [env_list BLOCK_LEFS]] {
        read_lef $lef
    }
}

proc load_stage {odb {corner SS}} {
    read_libraries $corner
    read_db $::env(BUILD_DIR)/$odb
}

# Platform layer RC, with clock wires on M5 in place of the platform's
# average, which is nearly three times the resistance of M5.
proc set_parasitics {} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
    read_sdc $sdc
    set_parasitics
}

# The flow also buffers the scan enable and times the shift paths, so the
# enable is released from its functional value during placement and repair.
proc read_flow_constraints {} {
    read_constraints
    if {[info exists ::env(SCAN_ENABLE)]} {
        unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    }
}

# Back to functional mode (scan enable low) for the stage's reports
proc hold_scan_enable {} {
    if {[info exists ::env(SCAN_ENABLE)]} {
        set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
    }
}

# Legal placement with the level's padding. A buffer that repair put over a
# partition can lie far from any row, so a level may widen the search
# (PLACE_MAX_DISPLACEMENT, in um across and along the rows).
proc legalize {} {
    set padding $::env(PLACE_PADDING)
    set options {}
    if {[env_list PLACE_MAX_DISPLACEMENT] ne ""} {
        lappend options -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    }
    set_placement_padding -global -left $padding -right $padding
    detailed_placement {*}$options
    set_placement_padding -global -left 0 -right 0
}

# Value rounded to a grid, and the instances of a master by name
proc on_grid {value step} {
    return [expr {round($value / $step) * $step}]
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# The global router reads M7 as blocked over the whole of a block whose
# abstract obstructs M6, though the partitions leave M7 to the top. Each
# global route therefore sees the partitions as plain cells, whose M1 to M6
# obstructions still hold, and they are blocks again for placement, repair
# and the database.
proc global_route_over_blocks {args} {
    set masters {}
    foreach name [env_list BLOCK_MASTERS] {
        set master [[ord::get_db] findMaster $name]
        $master setType CORE
        lappend masters $master
    }
    try {
        global_route {*}$args
    } finally {
        foreach master $masters { $master setType BLOCK }
    }
}

# Router markers, antenna violations and unrouted nets of a routed stage,
# into the log and its figures file
proc route_figures {stage} {
    set antennas [check_antennas -report_file [report_file $stage.antenna.txt]]

    set markers 0
    set handle [open [report_file $stage.drc.rpt]]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle

    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }

    set handle [open [report_file $stage.figures.txt] w]
    puts $handle [format "%-24s %d" drc_markers $markers]
    puts $handle [format "%-24s %d" antenna_violations $antennas]
    puts $handle [format "%-24s %d" unrouted_nets $unrouted]
    close $handle
    utl::info FLW 602 "$markers DRC markers, $antennas antenna violations, $unrouted unrouted nets"
}

proc write_stage {odb} {
    write_db $::env(BUILD_DIR)/$odb
}

proc report_file {name} {
    return $::env(BUILD_DIR)/reports/$name
}
