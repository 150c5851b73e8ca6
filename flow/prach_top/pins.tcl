# ----------------------------------------------------------------------------
# pins.tcl  Top pins by interface and edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "pins: no port matches $args" }
    return [lsort -dictionary -unique $names]
}

set die      [$block getDieArea]
set core     [$block getCoreArea]
set die_midy [expr {([$die yMin] + [$die yMax]) / 2}]
set margin   [dbu 1.0]

# ----------------------------------------------------------------------------
# Clock and core reset
# ----------------------------------------------------------------------------
# clk and rst_n enter at the south edge under the middle channel, the centre
# of the partition row, so the tree trunk runs up between u_occ1 and u_occ2.
set west_box [[$block findInst u_occ1] getBBox]
set east_box [[$block findInst u_occ2] getBBox]
set centre   [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set pitch    [dbu 0.960]
place_pin -pin_name clk   -layer M5 -location [list [microns [expr {$centre - $pitch / 2}]] [microns [$die yMin]]] \
    -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [microns [expr {$centre + $pitch / 2}]] [microns [$die yMin]]] \
    -pin_size {0.024 0.240} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Sample ports
# ----------------------------------------------------------------------------
# Each sample port lies on the south edge under its own partition.
for {set index 0} {$index < 4} {incr index} {
    set box [[$block findInst u_occ$index] getBBox]
    set_io_pin_constraint -pin_names [port_names smp${index}_*] \
        -region bottom:[microns [expr {[$box xMin] + $margin}]]-[microns [expr {[$box xMax] - $margin}]]
}

# ----------------------------------------------------------------------------
# Report stream and APB
# ----------------------------------------------------------------------------
# Both use the east edge. The span of each macro against that edge is left
# free, so the report pins fill the north half between the table and the
# report buffers, and the APB pins the south half under the table.
set report_top    [$core yMax]
set report_bottom $die_midy
set apb_top       [$core yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "prach_occ"} continue
    set box [$inst getBBox]
    if {[$box yMin] > $die_midy} {
        set report_top [expr {min($report_top, [$box yMin] - $margin)}]
    } else {
        set report_bottom [expr {max($report_bottom, [$box yMax] + $margin)}]
        set apb_top [expr {min($apb_top, [$box yMin] - $margin)}]
    }
}

set_io_pin_constraint -pin_names [port_names rpt_*] \
    -region right:[microns $report_bottom]-[microns $report_top]
set_io_pin_constraint -pin_names [port_names paddr* psel penable pwrite pwdata* prdata* pready pslverr irq pclk presetn] \
    -region right:[microns [expr {[$core yMin] + $margin}]]-[microns $apb_top]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [port_names scan_*] \
    -region left:[microns [expr {[$core yMin] + $margin}]]-[microns [expr {[$core yMax] - $margin}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
