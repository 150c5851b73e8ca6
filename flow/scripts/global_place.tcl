# ----------------------------------------------------------------------------
# global_place.tcl  Global placement and scan stitching
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

load_stage 2_2_pdn.odb
read_flow_constraints
set_dont_use $::env(PLACE_DONT_USE)

# Every port gets its own buffer next to the pin
buffer_ports

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set padding $::env(PLACE_PADDING)
global_placement -density $::env(PLACE_DENSITY) -pad_left $padding -pad_right $padding \
    -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scripts/stitch.tcl

global_connect
estimate_parasitics -placement
report_design_area
report_wns
report_tns
write_stage 3_1_place_gp.odb
