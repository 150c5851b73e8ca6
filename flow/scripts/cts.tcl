# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, macro clocks and repair after the tree
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

set corners $::env(CTS_CORNERS)
load_corners 3_2_place_dp.odb $corners
read_flow_constraints
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# Stitching ties each scan output to the QN net of its chain's last flop,
# which also feeds logic. The RTL holds the scan outputs low, so each is
# gated by the buffered scan enable and gets a port buffer of its own.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set enable_net [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}
set gate_master   [[ord::get_db] findMaster $::env(CTS_SCAN_OUT_GATE)]
set buffer_master [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    if {![regexp "^$::env(SCAN_OUT)\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    # A chain's net that carries the port's name is renamed, or the netlist
    # would alias it with the port again.
    set tail [$bterm getNet]
    if {[$tail getName] eq [$bterm getName]} {
        $tail rename scan_out_chain_$index
    }
    set gate   [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    set gated  [odb::dbNet_create $block scan_out_gated_$index]
    set drive  [odb::dbNet_create $block scan_out_drive_$index]
    $bterm disconnect
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $drive
    $bterm connect $drive
    set box [$bterm getBBox]
    foreach inst [list $gate $buffer] {
        $inst setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set macro_clocks {}
set macro_sources {}
set block_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set partition [expr {[[$inst getMaster] getName] in [env_list BLOCK_MASTERS]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ni $clock_nets} continue
        if {$partition} {
            dict lappend block_clocks $inst [list $iterm $net]
        } else {
            dict lappend macro_clocks $inst $iterm
            dict set macro_sources $inst [$net getName]
        }
        $iterm disconnect
    }
}
utl::info FLW 401 "[dict size $macro_clocks] macros and [dict size $block_clocks] partitions taken off the clock net"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
repair_clock_inverters

set cts_args [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets]
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
    lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
    lappend cts_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A buffer and its output net are named apart, since Verilog allows no net
# and instance of one name.
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_near $inst [expr {$x - [$master getWidth] / 2}] $y
    return $net
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# A level's own clock structure, if it has one, adds to the tree here and
# after it (flow/LEVEL/clock.tcl).
set level_clock $::env(LEVEL_DIR)/clock.tcl
if {[file exists $level_clock]} {
    source $level_clock
}
if {[info procs before_tree] ne ""} {
    before_tree
}
clock_tree_synthesis {*}$cts_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info procs after_tree] ne ""} {
    after_tree
}

# ----------------------------------------------------------------------------
# Macro clocks on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own at its clock pins, fed from a net of
# the ungated tree near the pins. Its clock pins are meant to arrive
# CTS_MACRO_ADVANCE ahead of the earliest register (slow corner), since the
# macro inputs need 50 ps of hold and have several hundred ps of setup to
# spare. The buffer delay depends on the wire to the chosen net, so the
# choice is corrected from the timed arrival a few times.
proc clock_source {pin} {
    # The clock port's net or the gate that a tree pin hangs from
    for {set step 0} {$step < 40} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} { return [list port [get_full_name [get_nets -of_objects $pin]]] }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} { return [get_full_name $cell] }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return unknown
}

# The nearest tap that arrives within the window of a time, else the one
# that arrives closest to it. A level can keep the choice to taps within
# CTS_MACRO_REACH um, since a tap across the die gives the macro buffer a
# long input wire and a slow edge.
proc nearest_tap {taps source time x y} {
    set reach [expr {[env_list CTS_MACRO_REACH] eq "" ? 1e30 : [ord::microns_to_dbu $::env(CTS_MACRO_REACH)]}]
    set best ""
    set best_cost 1e30
    foreach tap $taps {
        lassign $tap net arrival location tap_source
        if {$tap_source ne $source} continue
        set off [expr {abs($arrival - $time)}]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        set cost [expr {$off <= $::env(CTS_MACRO_WINDOW) ? $distance : 1e12 + $off}]
        if {$distance > $reach} { set cost [expr {$cost + 1e15}] }
        if {$cost < $best_cost} { set best_cost $cost; set best $tap }
    }
    return $best
}

# Each macro is aimed at the earliest register of its own clock
set targets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set key [[[$block findBTerm [get_full_name $source]] getNet] getName]
        set earliest 1e30
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} continue
            set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        }
        dict set targets $key [expr {$earliest - $::env(CTS_MACRO_ADVANCE)}]
        utl::info FLW 402 [format "%s: earliest register clock %.1f ps, macro clocks aimed at %.1f ps" \
            $key $earliest [dict get $targets $key]]
    }
}

# Buffers of the ungated tree and the arrival at their outputs
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(CTS_BUFFERS) && $master ne $::env(CTS_ROOT_BUFFER)} continue
    if {[string match block_clk* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set output [get_pins [$inst getName]/Y]
    lassign [clock_source $output] kind source
    if {$kind ne "port"} continue
    lappend taps [list $net [get_property $output arrival_max_rise] [$inst getLocation] $source]
}

# A macro buffer drives the macro's clock pins, the largest clock load, and
# at the end of a short row beside the macro it drew the worst local supply
# drop. It is put under the nearest M5 supply strap outside the macro.
proc strap_near {inst x y} {
    set macro [$inst getBBox]
    set best $x
    set best_distance 1e30
    foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMin] > $y || [$box yMax] < $y} continue
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$center >= [$macro xMin] && $center <= [$macro xMax]} continue
            if {abs($center - $x) < $best_distance} {
                set best_distance [expr {abs($center - $x)}]
                set best $center
            }
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set hung {}
dict for {inst iterms} $macro_clocks {
    lassign [pin_center [lindex $iterms 0]] x y
    set x [expr {[strap_near $inst $x $y] - [$buffer_master getWidth] / 2}]
    set name   [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$name]
    set net    [odb::dbNet_create $block macro_clk_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # A first guess of 40 ps for the buffer and its wires
    set source [dict get $macro_sources $inst]
    set tap [nearest_tap $taps $source [expr {[dict get $targets $source] - 40.0}] $x $y]
    [$buffer findITerm A] connect [lindex $tap 0]
    lappend hung [list $inst $buffer $tap $x $y $source]
}

for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set next {}
    foreach entry $hung {
        lassign $entry inst buffer tap x y source
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
        set error [expr {$arrival - [dict get $targets $source]}]
        if {abs($error) > $::env(CTS_MACRO_WINDOW)} {
            set better [nearest_tap $taps $source [expr {[lindex $tap 1] - $error}] $x $y]
            if {[lindex $better 0] ne [lindex $tap 0]} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect [lindex $better 0]
                set tap $better
                incr moved
            }
        }
        lappend next [list $inst $buffer $tap $x $y $source]
    }
    set hung $next
    if {!$moved} break
}
foreach entry $hung {
    lassign $entry inst buffer tap
    utl::info FLW 403 [format "%s clocked from %s at %.1f ps" [$inst getName] [[lindex $tap 0] getName] \
        [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]]
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------
legalize
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The SDC is read again, now that its port budgets can count from the
# registers' mean clock arrival.
read_tree_constraints
estimate_parasitics -placement
report_corners 4_1_cts.tree $corners

repair_timing -setup -verbose -setup_margin $::env(CTS_SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)
if {$::env(CTS_HOLD_CELLS) ne ""} {
    unset_dont_use $::env(CTS_HOLD_CELLS)
}
repair_timing -hold -verbose -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)

legalize
check_placement -verbose
global_connect
write_stage 4_1_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corners 4_1_cts $corners
report_clock_tree 4_1_cts
report_area 4_1_cts

# Functional mode, scan enable low
hold_scan_enable
report_corners 4_1_cts.func $corners
