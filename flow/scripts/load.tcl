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

proc write_stage {odb} {
    write_db $::env(BUILD_DIR)/$odb
}

proc report_file {name} {
    return $::env(BUILD_DIR)/reports/$name
}
