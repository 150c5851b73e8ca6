# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of a level
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

load_stage 2_1_floorplan.odb

source $::env(LEVEL_DIR)/pdn.tcl

write_stage 2_2_pdn.odb
