# ----------------------------------------------------------------------------
# pins.tcl  Pin sides of the occasion partition
# ----------------------------------------------------------------------------
# Sample stream and clock on the south edge, facing the crossbar strip of the
# top. Reports, table reads, configuration, status, reset and scan on the
# north edge, facing the top's bus strip. Pins are on M5 (vertical).
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_xc [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The clock pin is held to the middle of the edge, under the accumulator
# channel.
set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$die_xc - 0.5}] [expr {$die_xc + 0.5}]]

set south [concat [ports in_tdata*] [ports in_tuser*] [ports in_tlast] [ports in_tvalid] [ports in_tready]]
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -group -order -pin_names $south

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set north [concat [ports rst_n] [ports cfg_*] [ports sts_*] [ports thr_*] [ports rpt_*] [ports scan_*]]
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -group -order -pin_names $north

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
