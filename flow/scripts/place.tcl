# ----------------------------------------------------------------------------
# place.tcl  Electrical repair, legal placement and placed timing
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

load_stage 3_1_place_gp.odb
read_flow_constraints
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -verbose
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -verbose -setup_margin $::env(PLACE_SETUP_MARGIN) \
        -sequence $::env(PLACE_REPAIR_SEQUENCE)
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
legalize
optimize_mirroring
check_placement -verbose
global_connect
write_stage 3_2_place_dp.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Flow view with the scan enable free, then functional mode
estimate_parasitics -placement
report_worst_slack -max -digits 1
hold_scan_enable
source flow/scripts/reports.tcl
report_stage 3_2_place_dp
