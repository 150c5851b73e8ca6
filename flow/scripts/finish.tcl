# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF, netlist and sign-off reports
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

set corners $::env(FINISH_CORNERS)
load_corners 5_3_eco.odb $corners
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FINISH_FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# These are written ahead of extraction, which drops the router's patches.
write_stage 6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_routed_parasitics $::env(BUILD_DIR)/6_final.spef $corners

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_tree_constraints
report_corners 6_final $corners
report_clock_tree 6_final
report_area 6_final

set stage 6_final
tee -file [report_file $stage.timing.txt] -quiet \
    {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file [report_file $stage.timing.txt] -append -quiet \
    {report_checks -path_delay min -group_path_count 10 -digits 1}
tee -file [report_file $stage.timing.txt] -append -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set antennas [check_antennas -report_file [report_file $stage.antenna.txt]]
set handle [open [report_file $stage.figures.txt] a]
puts $handle [format "%-24s %d" antenna_violations $antennas]
close $handle

# Functional mode, scan enable low
hold_scan_enable
report_corners $stage.func $corners
