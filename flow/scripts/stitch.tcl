# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------
# The scan flops of a clock are split by x into one column a chain. Each
# chain runs down the west half of its column and back up the east half, so
# that both ends lie near the north edge, where the scan pins are. With
# SCAN_CLOCKS, every clock gets its own chains and no chain mixes clocks.
set block       [ord::get_db_block]
set chains      $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set clocks      [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : ""}]
set sync_first  [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]

proc flop_entry {inst} {
    set box [$inst getBBox]
    return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_columns {flops count} {
    set flops  [lsort -integer -index 1 $flops]
    set total  [llength $flops]
    set orders {}
    for {set column 0} {$column < $count} {incr column} {
        set first [expr {$column * $total / $count}]
        set last  [expr {($column + 1) * $total / $count - 1}]
        set part  [lrange $flops $first $last]
        set half  [expr {[llength $part] / 2}]
        set down  [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
        set up    [lsort -integer -increasing -index 2 [lrange $part $half end]]
        set order {}
        foreach entry [concat $down $up] { lappend order [lindex $entry 0] }
        lappend orders $order
    }
    return $orders
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set groups {}
if {$clocks eq ""} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [flop_entry $inst] }
    }
    lappend groups [list $chains $flops]
} else {
    if {$chains % [llength $clocks]} { utl::error FLW 304 "$chains chains do not divide among clocks $clocks" }
    foreach clock $clocks {
        set flops {}
        foreach cell [all_registers -clock $clock -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [flop_entry $inst] }
        }
        lappend groups [list [expr {$chains / [llength $clocks]}] $flops]
    }
}

# A chain never ends on the first stage of a synchronizer, whose output
# would then reach a port, nor on a flop that already drives a port.
proc unfit_tail {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
    return [expr {$::sync_first ne "" && [string match $::sync_first [$inst getName]]}]
}

set ordered {}
foreach group $groups {
    lassign $group count flops
    if {[llength $flops] < $count} { utl::error FLW 302 "only [llength $flops] scan flops for $count chains" }
    foreach order [order_columns $flops $count] {
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [unfit_tail [lindex $order $end]]} { incr end -1 }
        if {$end == 0} { utl::error FLW 305 "no flop can end a scan chain" }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        lappend ordered $order
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc connect_si {inst net} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
}

proc qn_net {inst} {
    return [[$inst findITerm QN] getNet]
}

proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 301 "scan port $name is missing" }
    return $bterm
}

# The ports were buffered before the chains existed, when a chain's scan
# input had no load, so each chain's head gets a port buffer of its own here,
# at the pin, for detailed placement to legalize.
set port_buffer [[ord::get_db] findMaster [lindex $::env(SYNTH_BUFFER) 0]]

set chain $first_chain
foreach order $ordered {
    # Head: the scan input port and its buffer
    set in_port [scan_port "$::env(SCAN_IN)\[$chain\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$::env(SCAN_IN)_$chain"]
        $in_port connect $in_net
    }
    set buffer   [odb::dbInst_create $block $port_buffer "$::env(SCAN_IN)_${chain}_buffer"]
    set head_net [odb::dbNet_create $block "$::env(SCAN_IN)_${chain}_buffered"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $head_net
    set pin [$in_port getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    connect_si [lindex $order 0] $head_net

    # Body: QN of each flop to SI of the next
    for {set i 1} {$i < [llength $order]} {incr i} {
        connect_si [lindex $order $i] [qn_net [lindex $order [expr {$i - 1}]]]
    }

    # Tail: the scan output port, which the RTL ties low. A tie cell left
    # without loads is removed.
    set out_port [scan_port "$::env(SCAN_OUT)\[$chain\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        set loads 0
        foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }
    set tail_net [qn_net [lindex $order end]]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block "$::env(SCAN_OUT)_$chain"]
        [[lindex $order end] findITerm QN] connect $tail_net
    }
    $out_port connect $tail_net
    utl::info FLW 303 "scan chain $chain: [llength $order] flops"
    incr chain
}
