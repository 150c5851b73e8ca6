# ----------------------------------------------------------------------------
# standalone.tcl  Top from netlist to placement in one session
# ----------------------------------------------------------------------------
# Usage, from the repository root:
#   openroad -no_init -threads 4 -exit flow/prach_top/standalone.tcl
# NETLIST, BLOCK_VIEWS and RESULTS override the netlist, the folder of the
# partition's views and the output folder. The settings of config.mk are
# taken from make, and the level scripts are the ones the make flow sources.

set here    [file dirname [file normalize [info script]]]
set root    [file dirname [file dirname $here]]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "$root/build/prach_top/a/standalone"}]
file mkdir $results
cd $root

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set names {FLOORPLAN_CORE_WIDTH FLOORPLAN_CORE_HEIGHT FLOORPLAN_MARGIN_X FLOORPLAN_MARGIN_Y
           FLOORPLAN_WEST_MARGIN FLOORPLAN_CHANNEL FLOORPLAN_EAST_COLUMN FLOORPLAN_SOUTH_STRIP
           FLOORPLAN_NORTH_STRIP FLOORPLAN_TAP_DISTANCE FLOORPLAN_ROW_HALO PDN_M7_GROUPS
           PLACE_DENSITY PLACE_PADDING PLACE_DONT_USE PLACE_SETUP_MARGIN PLACE_REPAIR_SEQUENCE
           BLOCK_VIEWS TAP_CELL TRACKS_TCL SET_RC_TCL PLATFORM_DIR SDC_FUNC}
set overrides {}
if {[info exists ::env(BLOCK_VIEWS)]} { lappend overrides BLOCK_VIEWS=$::env(BLOCK_VIEWS) }
set values [exec make -s --no-print-directory LEVEL=prach_top {*}$overrides \
    --eval {show-%: ; @echo '$*=$($*)'} {*}[lmap name $names {string cat show- $name}]]
foreach line [split $values \n] {
    regexp {^([A-Z0-9_]+)=(.*)$} $line -> name value
    set ::env($name) $value
}
set ::env(LEVEL_DIR) $here
set platform $::env(PLATFORM_DIR)
set views    $::env(BLOCK_VIEWS)

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
# Slow and fast corners, each with the three threshold flavours, the
# memories' single typical view and the partition's view of that corner.
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
    foreach flavour {R L SL} {
        foreach name [list AO_${flavour}VT_${code}_nldm_211120.lib.gz INVBUF_${flavour}VT_${code}_nldm_220122.lib.gz \
                           OA_${flavour}VT_${code}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${code}_nldm_211120.lib.gz \
                           SEQ_${flavour}VT_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
    read_liberty -corner $corner $views/prach_occ_$corner.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $views/prach_occ.lef

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/prach_top/a/1_2_scan.v"}]
read_verilog $netlist
link_design prach_top

# ----------------------------------------------------------------------------
# Floorplan, pins and grid
# ----------------------------------------------------------------------------
set core_x1 [expr {$::env(FLOORPLAN_MARGIN_X) + $::env(FLOORPLAN_CORE_WIDTH)}]
set core_y1 [expr {$::env(FLOORPLAN_MARGIN_Y) + $::env(FLOORPLAN_CORE_HEIGHT)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_x1 + $::env(FLOORPLAN_MARGIN_X)}] [expr {$core_y1 + $::env(FLOORPLAN_MARGIN_Y)}]] \
    -core_area [list $::env(FLOORPLAN_MARGIN_X) $::env(FLOORPLAN_MARGIN_Y) $core_x1 $core_y1]
source $::env(TRACKS_TCL)

source $here/floorplan.tcl
source $here/pins.tcl
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(FLOORPLAN_ROW_HALO) -halo_width_y $::env(FLOORPLAN_ROW_HALO)
source $here/pdn.tcl
write_db $results/2_2_pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(PLACE_DONT_USE)

remove_buffers
buffer_ports
set padding $::env(PLACE_PADDING)
global_placement -density $::env(PLACE_DENSITY) -pad_left $padding -pad_right $padding \
    -timing_driven -routability_driven
estimate_parasitics -placement
write_db $results/3_1_place_gp.odb

repair_design -verbose
repair_timing -setup -verbose -setup_margin $::env(PLACE_SETUP_MARGIN) \
    -sequence $::env(PLACE_REPAIR_SEQUENCE)
set_placement_padding -global -left $padding -right $padding
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $results/3_2_place_dp.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
