# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

read_libraries
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FLOORPLAN FAIL: $message"
}

proc pass {message} {
    puts "FLOORPLAN: $message"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
set figures [expr {[env_list CHECK_FIGURES] ne "" ? $::env(CHECK_FIGURES) : [report_file 2_1_floorplan.figures.txt]}]
if {![file exists $figures]} {
    fail "no floorplan figures in $figures"
} else {
    set handle [open $figures]
    set utilization [lindex [regexp -inline -line {^utilization_pct\s+(\S+)} [read $handle]] 1]
    close $handle
    set target $::env(CHECK_UTILIZATION)
    if {$utilization eq "" || abs($utilization - $target) > $::env(CHECK_UTILIZATION_TOLERANCE)} {
        fail "starting utilization $utilization%, target $target%"
    } else {
        pass "starting utilization $utilization% (target $target%)"
    }
}

# ----------------------------------------------------------------------------
# Places of macros and partitions against a reference
# ----------------------------------------------------------------------------
# A later revision keeps every macro and partition where the first one has
# it (CHECK_PLACES_REFERENCE, the places file of that revision's floorplan).
if {[env_list CHECK_PLACES_REFERENCE] ne ""} {
    set reference $::env(CHECK_PLACES_REFERENCE)
    if {![file exists $reference]} {
        fail "no reference places in $reference"
    } else {
        set handle [open $reference]
        set expected {}
        foreach line [split [string trim [read $handle]] \n] {
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name master x y orient]} {
                fail "places: unreadable line '$line' in $reference"
                continue
            }
            dict set expected $name [list $master $x $y $orient]
        }
        close $handle
        set moved {}
        set seen 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            incr seen
            lassign [$inst getLocation] x y
            set place [list [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]]
            if {![dict exists $expected [$inst getName]] || [dict get $expected [$inst getName]] ne $place} {
                lappend moved [$inst getName]
            }
        }
        if {[llength $moved] || $seen != [dict size $expected]} {
            fail "places: [llength $moved] of $seen macros and partitions differ from $reference\
                ([dict size $expected] listed there): [join [lrange $moved 0 3] {, }]"
        } else {
            pass "places: all $seen macros and partitions as in $reference"
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs: no row within the halo of a macro
# ----------------------------------------------------------------------------
set halo   [ord::microns_to_dbu $::env(FLOORPLAN_ROW_HALO)]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set crowded 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo - 1 && [$keep xMin] - $halo + 1 < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo - 1 && [$keep yMin] - $halo + 1 < [$box yMax]} {
            incr crowded
            if {$crowded <= 10} { fail "row [$row getName] lies within the keep-out of [$inst getName]" }
        }
    }
}
if {!$crowded} { pass "no row within $::env(FLOORPLAN_ROW_HALO) um of [llength $macros] macros" }

# ----------------------------------------------------------------------------
# Macro orientation: pins toward the core's centre line
# ----------------------------------------------------------------------------
# The listed macros have all their pins on the west edge of the master, so a
# macro west of the centre line is mirrored (MY) and one east of it is not.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    if {[[$inst getMaster] getName] ni $::env(CHECK_FACING_MASTERS)} continue
    set box [$inst getBBox]
    set expected [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "macro [$inst getName] is [$inst getOrient], its pins face away from the centre"
    }
}
pass "macro orientations checked"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} { return south }
            if {[$box yMax] == [$die yMax]} { return north }
            if {[$box xMin] == [$die xMin]} { return west }
            if {[$box xMax] == [$die xMax]} { return east }
        }
    }
    return none
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach rule $::env(CHECK_PIN_SIDES) {
        lassign [split $rule :] side pattern
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set actual [side_of $bterm]
    if {$expected eq ""} {
        fail "pin $name has no side in the plan"
    } elseif {$actual ne $expected} {
        fail "pin $name is on the $actual edge, planned $expected"
    }
}
pass "pin sides of [llength [$block getBTerms]] ports checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] on [$layer getName], above $::env(CHECK_TOP_LAYER)"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName], above $::env(CHECK_TOP_LAYER)"
                break
            }
        }
    }
}
pass "pins and grid at or below $::env(CHECK_TOP_LAYER)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input through SI and QN, across
# repair buffers, to its scan output. Every scan flop lies on one chain.
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# After the clock tree the scan output leaves through its gate
# (CTS_SCAN_OUT_GATE), which a routed database has and a placed one lacks.
proc reaches_port {net port} {
    if {[lsearch [$net getBTerms] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] || $master eq [env_list CTS_SCAN_OUT_GATE]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}

set first  [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set seen   {}
set lengths {}
set chain_lengths {}
for {set chain $first} {$chain < $first + $::env(SCAN_CHAINS)} {incr chain} {
    set in_port  [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fail "chain $chain has no scan ports"
        continue
    }
    set net    [$in_port getNet]
    set length 0
    set ended  0
    while {1} {
        set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
        if {[llength $loads] != 1} {
            if {[reaches_port $net $out_port]} { set ended 1 }
            if {!$ended || [llength $loads] > 1} { fail "chain $chain breaks after $length flops ([llength $loads] scan loads)" }
            break
        }
        set flop [lindex $loads 0 1]
        if {[dict exists $seen [$flop getName]]} { fail "flop [$flop getName] is on two chains"; break }
        dict set seen [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {[reaches_port $net $out_port] && [llength [lsearch -all -inline -index 0 [next_loads $net] flop]] == 0} {
            set ended 1
            break
        }
    }
    if {$ended} {
        lappend lengths $length
        dict set chain_lengths $chain $length
    }
    pass "chain $chain: $length flops"
}

# A spare register of release 1.2 (named with CHECK_SPARE_PREFIX) stays off
# the chains, with every input on a tie net of its group, which is named
# with the same prefix.
set spare_prefix [expr {[info exists ::env(CHECK_SPARE_PREFIX)] ? $::env(CHECK_SPARE_PREFIX) : ""}]
set spare_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr spare_flops
        if {[dict exists $seen [$inst getName]]} { fail "spare register [$inst getName] is on chain [dict get $seen [$inst getName]]" }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${spare_prefix}* [$net getName]]} {
                fail "spare register [$inst getName] has [[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a spare tie net"
            }
        }
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} { fail "scan flop [$inst getName] is on no chain" }
    }
}
# Chains are balanced among those of one clock; the chains divide among the
# scan clocks in order.
set clocks [expr {[info exists ::env(SCAN_CLOCKS)] && $::env(SCAN_CLOCKS) ne "" ? [llength $::env(SCAN_CLOCKS)] : 1}]
set per_clock [expr {max(1, $::env(SCAN_CHAINS) / $clocks)}]
set groups {}
dict for {chain length} $chain_lengths {
    dict lappend groups [expr {($chain - $first) / $per_clock}] $length
}
dict for {group group_lengths} $groups {
    if {[tcl::mathfunc::max {*}$group_lengths] - [tcl::mathfunc::min {*}$group_lengths] > 1 + $scan_flops / 100} {
        fail "chain lengths $group_lengths of one clock are unbalanced"
    }
}
pass "$scan_flops scan flops on [llength $lengths] chains"
if {$spare_prefix ne ""} { pass "$spare_flops spare registers off the chains" }

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures problems"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
