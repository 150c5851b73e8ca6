# ----------------------------------------------------------------------------
# corners.tcl  Timing corners and figures after placement
# ----------------------------------------------------------------------------
# Sourced after load.tcl. Corners are named by role, as the views are.
set corner_library {slow SS typical TT fast FF}

proc read_corners {roles} {
    define_corners {*}$roles
    foreach role $roles {
        set corner [dict get $::corner_library $role]
        foreach lib [concat [env_list LIBS_$corner] [env_list MACRO_LIBS] [env_list BLOCK_LIBS_$corner]] {
            read_liberty -corner $role $lib
        }
    }
}

proc load_corners {odb roles} {
    read_corners $roles
    read_db $::env(BUILD_DIR)/$odb
}

# The tree exists from here on, so the port budgets of the SDC count from
# the registers' mean clock arrival.
#
# With the scan enable free, the gated scan outputs would be held to the
# functional output budget, though they switch only while the chains shift.
# Repair leaves their setup to the shift mode, which times them at 10 ns.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SCAN_OUT)]} {
        set_false_path -setup -to [get_ports $::env(SCAN_OUT)*]
    }
}

# Extraction of the routed database into a SPEF that every loaded corner
# reads. The extraction rules hold no via resistance, so the cuts get the
# platform's values first. The kit has one set of rules, which serves every
# corner.
proc extract_routed_parasitics {spef roles} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::env(FINISH_CUT_OHMS) {
        [$tech findLayer $layer] setResistance $ohms
    }
    if {![info exists ::process_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach role $roles {
        read_spef -corner $role $spef
    }
}

proc corner_slack {role side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $role] $side]]
}

proc corner_tns {role side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $role] $side]]
}

# Worst setup and hold slack and their totals at each loaded corner, into
# the log and a figures file.
proc report_corners {stage roles} {
    set handle [open [report_file $stage.corners.txt] w]
    puts $handle [format "%-8s %10s %10s %10s %10s" corner setup_ps setup_tns hold_ps hold_tns]
    foreach role $roles {
        set line [format "%-8s %10.1f %10.1f %10.1f %10.1f" $role \
            [corner_slack $role max] [corner_tns $role max] [corner_slack $role min] [corner_tns $role min]]
        puts $handle $line
        puts "$stage $line"
    }
    close $handle
}

# Mean register clock arrival inside a hardened block, from its views
proc block_latency {master role} {
    set handle [open $::env(BLOCK_VIEWS)/${master}_$role.latency]
    set value [string trim [read $handle]]
    close $handle
    return $value
}

# Register clock arrivals by corner, as the port budgets measure them, and
# the worst clock-pin slew of any loaded corner
proc report_clock_tree {stage} {
    set handle [open [report_file $stage.clock.txt] w]
    puts $handle [format "%-8s %8s %10s %10s %10s %10s" corner sinks min_ps mean_ps max_ps skew_ps]
    set per_corner {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict for {corner seconds} $corners { dict lappend per_corner $corner [sta::time_sta_ui $seconds] }
    }
    dict for {corner times} $per_corner {
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set line [format "%-8s %8d %10.1f %10.1f %10.1f %10.1f" $corner [llength $times] $low \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
        puts $handle $line
        puts "$stage clock $line"
    }
    set slew 0.0
    set worst ""
    foreach pin [all_registers -clock_pins] {
        set value [get_property $pin slew_max]
        if {$value > $slew} { set slew $value; set worst [get_full_name $pin] }
    }
    puts $handle [format "worst clock-pin slew %.1f ps at %s" $slew $worst]

    # Partition clock pins against the registers' mean, which should lie
    # one partition insertion delay later
    foreach inst [get_cells -quiet -hierarchical *] {
        set master [get_property $inst ref_name]
        if {$master ni [env_list BLOCK_MASTERS]} continue
        foreach {role side} {slow max fast min} {
            if {![dict exists $per_corner $role]} continue
            set pin   [get_pins [get_full_name $inst]/clk]
            set times [dict get $per_corner $role]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set arrival [get_property $pin arrival_${side}_rise]
            set latency [block_latency $master $role]
            puts $handle [format "%-8s %-10s pin %7.1f ps, insertion %7.1f ps, registers %7.1f ps, error %+6.1f ps" \
                $role [get_full_name $inst] $arrival $latency $mean [expr {$arrival + $latency - $mean}]]
        }
    }
    close $handle
    tee -file [report_file $stage.clock.txt] -append -quiet {report_clock_skew -digits 1}
}

# Cells without taps and fill, their area and the utilization of the core
# less the macros
proc report_area {stage} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set macro_area 0.0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set area [expr {$area + $size}]
        if {[string match BUF* [$master getName]]} { incr buffers }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set handle [open [report_file $stage.figures.txt] w]
    puts $handle [format "%-24s %d" cells $cells]
    puts $handle [format "%-24s %d" buffers $buffers]
    puts $handle [format "%-24s %.1f" cell_area_um2 $area]
    puts $handle [format "%-24s %.1f" utilization_pct [expr {100.0 * $area / ($core_area - $macro_area)}]]
    close $handle
}
