# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF, netlist and sign-off reports
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

set corners $::env(FINISH_CORNERS)
load_corners 5_2_route.odb $corners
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
# Verilog allows no net and instance of one name, which the clock stage's
# buffers and their output nets share, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
utl::info FLW 701 "$renamed nets renamed apart from instances"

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
# The extraction rules hold no via resistance, so the cuts get the
# platform's values first. The kit has one set of rules, which serves
# every corner.
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(FINISH_CUT_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef

foreach role $corners {
    read_spef -corner $role $::env(BUILD_DIR)/6_final.spef
}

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
