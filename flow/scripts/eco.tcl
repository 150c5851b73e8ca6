# ----------------------------------------------------------------------------
# eco.tcl  Repair on extracted parasitics and incremental routing
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

set corners $::env(FINISH_CORNERS)
load_corners 5_2_route.odb $corners
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The same extraction as the final stage and sign-off: the kit's one set of
# rules with the platform's cut resistances, read into every corner.
extract_routed_parasitics $::env(BUILD_DIR)/5_3_eco.input.spef $corners

# Every mode at once: the flow's constraints leave the scan enable free, and
# the scan inputs, false paths in the functional mode, get their shift-mode
# hold check back.
read_tree_constraints
unset_path_exceptions -from [get_ports -quiet $::env(SCAN_IN)*]

# Nets that repair adds or changes get placement estimates, while every
# other net keeps its extracted parasitics. Without a source, repair fell
# back to wire load models for them (EST-0027).
est::set_parasitics_src placement
set_dont_use $::env(PLACE_DONT_USE)
report_corners 5_3_eco.before $corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Count of slew, capacitance and fanout violators, with the report kept in a
# file where one is named
proc electrical_violations {{file ""}} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    if {$file ne ""} {
        set handle [open [report_file $file] w]
        puts $handle $report
        close $handle
    }
    return [regexp -all -line {\(VIOLATED\)\s*$} $report]
}

# Repair runs only where the extracted database misses a check, since its
# cells send every net through the detailed router again (below), which
# moves slack by up to about 25 ps.
set misses {}
foreach role $corners {
    if {[corner_slack $role max] < 0} { lappend misses "setup/$role" }
    if {[corner_slack $role min] < 0} { lappend misses "hold/$role" }
}
set electrical [electrical_violations]
if {$electrical} { lappend misses "$electrical slew, capacitance or fanout" }
utl::info FLW 802 "misses before the ECO: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# Cells already placed are locked, so that legalization moves only the
# cells that repair adds or resizes.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
if {[llength $misses]} {
    repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)
    repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
}

foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------
# The detailed router does not keep the wires of nets that repair left
# alone: with them in place, and guides on the changed nets alone or on
# every net, it reported hundreds of thousands of markers or broke the
# connectivity of untouched nets. So once repair has changed a cell, every
# signal and clock net is routed again along the guides of the global route.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] eq [dict get $before $name]} continue
    incr changed
}
utl::info FLW 801 "$changed cells added or resized"
global_route_over_blocks -end_incremental -congestion_report_file [report_file 5_3_eco.congestion.rpt]

if {$changed} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
    detailed_route -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) \
        -output_drc [report_file 5_3_eco.drc.rpt] -verbose 1
} else {
    file copy -force [report_file 5_2_route.drc.rpt] [report_file 5_3_eco.drc.rpt]
}
route_figures 5_3_eco
global_connect

# Extraction drops the router's patches from the wires in memory, so a
# database that repair left alone is the routed one, copied as it is. Written
# from memory, the partitions of the first clean build lost every patch and
# failed sign-off's routing check at 7,135 minimum-area markers on M2.
if {$changed} {
    write_stage 5_3_eco.odb
} else {
    # The copy keeps the routed file's date, older than the stage's stamp,
    # which had make redo the stage on every run: date it now.
    file copy -force $::env(BUILD_DIR)/5_2_route.odb $::env(BUILD_DIR)/5_3_eco.odb
    file mtime $::env(BUILD_DIR)/5_3_eco.odb [clock seconds]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_routed_parasitics $::env(BUILD_DIR)/5_3_eco.output.spef $corners
report_corners 5_3_eco.after $corners
utl::info FLW 803 "[electrical_violations 5_3_eco.electrical.txt] slew, capacitance or fanout violations after the ECO"
hold_scan_enable
report_corners 5_3_eco.func $corners
