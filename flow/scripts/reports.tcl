# ----------------------------------------------------------------------------
# reports.tcl  Timing, area, flavour and unit reports of a stage
# ----------------------------------------------------------------------------
proc unit_of {name} {
    set parts [split $name /]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        return [dict get {L LVT R RVT SL SLVT} $tag]
    }
    return ""
}

proc report_stage {stage} {
    set block [ord::get_db_block]

    # ------------------------------------------------------------------------
    # Timing at the slow corner
    # ------------------------------------------------------------------------
    set handle [open [report_file $stage.timing.txt] w]
    puts $handle "# $stage, slow corner, placement parasitics"
    close $handle
    foreach command {
        {report_worst_slack -max -digits 1}
        {report_tns -digits 1}
        {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    } {
        tee -file [report_file $stage.timing.txt] -append -quiet $command
    }

    # Worst endpoints with start, logic depth and slack
    set handle [open [report_file $stage.paths.txt] w]
    puts $handle [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        set instances {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {$inst ni $instances} { lappend instances $inst }
        }
        set slack [format %.1f [get_property $path_end slack]]
        set depth [expr {[llength $instances] - 2}]
        puts $handle [format "%-8s %-6s %-60s %s" $slack $depth \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $handle

    # ------------------------------------------------------------------------
    # Cells by unit and by flavour
    # ------------------------------------------------------------------------
    set cells  0
    set area   0.0
    set units  {}
    set unit_area {}
    set flavours {LVT 0 RVT 0 SLVT 0}
    set boxes  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box    [$inst getBBox]
        set coords [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                         [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        if {[$master isBlock]} {
            lappend boxes "macro $coords"
            continue
        }
        if {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
            lappend boxes "tap $coords"
            continue
        }
        set unit [unit_of [$inst getName]]
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict incr units $unit
        dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $cell_area : $cell_area}]
        set flavour [flavour_of [$master getName]]
        if {$flavour ne ""} { dict incr flavours $flavour }
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
            lappend boxes "flop.$unit $coords"
        } else {
            lappend boxes "$unit $coords"
        }
        incr cells
        set area [expr {$area + $cell_area}]
    }

    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]] *
                         [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]}]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
        }
    }

    set handle [open [report_file $stage.cells.txt] w]
    puts $handle [format "%-24s %8s %10s" unit cells area_um2]
    foreach unit [lsort [dict keys $units]] {
        puts $handle [format "%-24s %8d %10.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
    }
    puts $handle [format "%-24s %8d %10.1f" total $cells $area]
    puts $handle ""
    dict for {flavour count} $flavours {
        puts $handle [format "%-24s %8d %9.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $handle

    set handle [open [report_file $stage.boxes.txt] w]
    puts $handle [join $boxes \n]
    close $handle

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------
    set handle [open [report_file $stage.figures.txt] w]
    puts $handle [format "%-24s %s" wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
    puts $handle [format "%-24s %s" tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
    puts $handle [format "%-24s %s" cells $cells]
    puts $handle [format "%-24s %.1f" cell_area_um2 $area]
    puts $handle [format "%-24s %.1f" core_area_um2 $core_area]
    puts $handle [format "%-24s %.1f" macro_area_um2 $macro_area]
    puts $handle [format "%-24s %.1f" utilization_pct [expr {100.0 * $area / ($core_area - $macro_area)}]]
    puts $handle [format "%-24s %.1f" slvt_pct [expr {100.0 * [dict get $flavours SLVT] / $cells}]]
    close $handle
}
