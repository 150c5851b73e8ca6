# ----------------------------------------------------------------------------
# eco_change.tcl  Synthetic netlist change on a routed database
# ----------------------------------------------------------------------------
# Usage: ECO_CHANGE_IN=6_final.odb ECO_CHANGE_OUT=patched.odb ECO_CHANGE_TOUCHED=touched.txt
#        openroad -no_init -exit tests/cases/eco_change.tcl
# Input for the ECO routing step's tests. The changed nets lose their wires
# and are listed one a line. ECO_CHANGE_BUFFERS sets the buffer count (15).
source flow/scripts/load.tcl

read_db $::env(ECO_CHANGE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set buffers [expr {[info exists ::env(ECO_CHANGE_BUFFERS)] ? $::env(ECO_CHANGE_BUFFERS) : 15}]

remove_fillers

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { utl::error FLW 901 "no master $name" }
    return $found
}

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_at {inst point} {
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [pins_of $net] }
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Candidate nets
# ----------------------------------------------------------------------------
# Plain signal nets between standard cells, with one driver and two to
# eight loads
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads {}
    set drivers {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE"} { set plain 0; break }
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {!$plain || [llength $drivers] != 1 || [llength $loads] < 2 || [llength $loads] > 8} continue
    lappend candidates [list $net [centre $drivers] [lindex $drivers 0] $loads]
}
utl::info FLW 902 "[llength $candidates] candidate nets"

set used [dict create]
proc nearest {point} {
    global candidates used
    set best ""
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        if {[dict exists $used [$net getName]]} continue
        set gap [distance $point [lindex $candidate 1]]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    dict set used [[lindex $best 0] getName] 1
    return $best
}

# ----------------------------------------------------------------------------
# Buffers spread over the die
# ----------------------------------------------------------------------------
# One buffer on a net nearest each point of a 3 by N grid, driving the half
# of the loads farthest from the driver
set added {}
set columns 3
set rows [expr {($buffers + $columns - 1) / $columns}]
for {set index 0} {$index < $buffers} {incr index} {
    set x [expr {[$die xMin] + ($index % $columns + 0.5) * [$die dx] / $columns}]
    set y [expr {[$die yMin] + ($index / $columns + 0.5) * [$die dy] / $rows}]
    lassign [nearest [list $x $y]] net origin driver loads
    set ranked {}
    foreach iterm $loads { lappend ranked [list [distance [centre [list $iterm]] $origin] $iterm] }
    set moved {}
    foreach pair [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $loads] / 2 - 1}]] {
        lappend moved [lindex $pair 1]
    }

    set buffer [odb::dbInst_create $block [master BUFx2_ASAP7_75t_R] eco_buf_$index]
    set output [odb::dbNet_create $block eco_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    place_at $buffer [centre $moved]
    lappend added $buffer
}

# ----------------------------------------------------------------------------
# New logic with one flop
# ----------------------------------------------------------------------------
# Two gates on existing nets feed an XOR and a flop on the clock of the
# nearest flop. Its inverted output, through an inverter, takes over one
# load of another existing net.
set spot [list [expr {[$die xMin] + 0.3 * [$die dx]}] [expr {[$die yMin] + 0.7 * [$die dy]}]]
set inputs {}
for {set index 0} {$index < 5} {incr index} { lappend inputs [nearest $spot] }

# A point over a macro or a partition moves to the first input's driver
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign $spot x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set spot [lindex $inputs 0 1]
    }
}

set nand [odb::dbInst_create $block [master NAND2x1_ASAP7_75t_R] eco_nand]
set nor  [odb::dbInst_create $block [master NOR2x1_ASAP7_75t_R] eco_nor]
set xor  [odb::dbInst_create $block [master XOR2x1_ASAP7_75t_R] eco_xor]
set flop [odb::dbInst_create $block [master DFFHQNx1_ASAP7_75t_R] eco_flop]
set inv  [odb::dbInst_create $block [master INVx1_ASAP7_75t_R] eco_inv]
foreach {iterm candidate} [list [$nand findITerm A] 0 [$nand findITerm B] 1 [$nor findITerm A] 2 [$nor findITerm B] 3] {
    $iterm connect [lindex $inputs $candidate 0]
}
foreach {name from to} {eco_nand_y nand xor eco_nor_y nor xor eco_xor_y xor flop eco_flop_qn flop inv eco_inv_y inv ""} {
    set net [odb::dbNet_create $block $name]
    [[set $from] findITerm [dict get {nand Y nor Y xor Y flop QN inv Y} $from]] connect $net
    switch $to {
        xor  { [$xor findITerm [expr {$from eq "nand" ? "A" : "B"}]] connect $net }
        flop { [$flop findITerm D] connect $net }
        inv  { [$inv findITerm A] connect $net }
        ""   {
            set load [lindex $inputs 4 3 0]
            $load disconnect
            $load connect $net
        }
    }
}

set clock_pin ""
foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]] || $inst eq $flop} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set box [$inst getBBox]
    set gap [distance [list [$box xMin] [$box yMin]] $spot]
    if {$clock_pin eq "" || $gap < $clock_gap} {
        set clock_pin $pin
        set clock_gap $gap
    }
}
[$flop findITerm CLK] connect [$clock_pin getNet]

foreach inst [list $nand $nor $xor $flop $inv] {
    place_at $inst $spot
    lappend added $inst
}

# ----------------------------------------------------------------------------
# One buffer removed
# ----------------------------------------------------------------------------
# The existing buffer nearest the lower right quarter whose nets are plain
# signal nets; its loads go back to its input net
set spot [list [expr {[$die xMin] + 0.7 * [$die dx]}] [expr {[$die yMin] + 0.25 * [$die dy]}]]
set removed ""
foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL"} continue
    if {[$in getSigType] ne "SIGNAL" || [$out getSigType] ne "SIGNAL"} continue
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]]} continue
    if {[dict exists $used [$in getName]] || [dict exists $used [$out getName]]} continue
    set box [$inst getBBox]
    set gap [distance [list [$box xMin] [$box yMin]] $spot]
    if {$removed eq "" || $gap < $removed_gap} {
        set removed $inst
        set removed_gap $gap
    }
}
set in  [[$removed findITerm A] getNet]
set out [[$removed findITerm Y] getNet]
set removed_name [$removed getName]
foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $removed} continue
    $iterm disconnect
    $iterm connect $in
}
odb::dbInst_destroy $removed
odb::dbNet_destroy $out
utl::info FLW 903 "removed $removed_name, loads moved to [$in getName]"

global_connect

# ----------------------------------------------------------------------------
# Placement with every earlier cell locked
# ----------------------------------------------------------------------------
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $place 2] in {PLACED UNPLACED}} { $inst setPlacementStatus LOCKED }
}
set options {}
if {[env_list PLACE_MAX_DISPLACEMENT] ne ""} { lappend options -max_displacement $::env(PLACE_MAX_DISPLACEMENT) }
detailed_placement {*}$options
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $place 2] }
}
check_placement -verbose

set moved 0
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} { incr moved }
}
if {$moved} { utl::error FLW 904 "$moved existing cells moved" }

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net is changed when a pin joined or left it, or when one of its cells
# was placed now
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} { set changed 1 }
    }
    if {!$changed} continue
    lappend touched $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}

set handle [open $::env(ECO_CHANGE_TOUCHED) w]
puts $handle [join [lsort $touched] \n]
close $handle
utl::info FLW 905 "[llength $added] cells added, 1 removed, [llength $touched] nets changed"

write_db $::env(ECO_CHANGE_OUT)
