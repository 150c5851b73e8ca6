# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cells of a level against the spare plan
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "SPARES FAIL: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc spare_group {name} {
    if {[regexp {^spare_(r[0-9]+c[0-9]+|x[0-9]+)_} $name - group]} { return $group }
    return ""
}

# ----------------------------------------------------------------------------
# Planned groups
# ----------------------------------------------------------------------------
# The same grid as the spare stage: one group in each grid cell that holds
# a released standard cell. Covering groups (x0, x1, ...) are checked under
# Reach below.
set core    [$block getCoreArea]
set pitch   [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows    [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $rows}]

set logic {}
set planned [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller] || [spare_group [$inst getName]] ne ""} continue
    lassign [centre $inst] x y
    lappend logic [list $x $y [$inst getName]]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
    set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
    dict set planned r${row}c${column} 1
}

set contents [dict create]
set needs_high 0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] master count
    dict set contents $master $count
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        fail "no master $master"
        continue
    }
    foreach mterm [$found getMTerms] {
        if {[$mterm getName] in [env_list SPARE_HIGH_PINS]} { set needs_high 1 }
    }
}
dict incr contents $::env(SPARE_TIE_LOW)
dict incr contents $::env(SPARE_TIE_HIGH)

# ----------------------------------------------------------------------------
# Spares found, by group and type
# ----------------------------------------------------------------------------
set found_groups [dict create]
set totals [dict create]
foreach inst [$block getInsts] {
    set group [spare_group [$inst getName]]
    if {$group eq ""} continue
    set master [[$inst getMaster] getName]
    dict lappend found_groups $group $inst
    dict incr totals $master
}

foreach group [dict keys $planned] {
    if {![dict exists $found_groups $group]} { fail "group $group of the plan has no spares" }
}
set centres {}
foreach group [lsort -dictionary [dict keys $found_groups]] {
    if {![dict exists $planned $group] && ![string match x* $group]} { fail "group $group is not in the plan" }
    set counts [dict create]
    set xs 0.0
    set ys 0.0
    foreach inst [dict get $found_groups $group] {
        dict incr counts [[$inst getMaster] getName]
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    foreach master [lsort -unique [concat [dict keys $contents] [dict keys $counts]]] {
        set want [expr {[dict exists $contents $master] ? [dict get $contents $master] : 0}]
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$want != $have} { fail "group $group holds $have of $master, the plan $want" }
    }
    set members [llength [dict get $found_groups $group]]
    lappend centres [list [expr {$xs / $members}] [expr {$ys / $members}] $group]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# An input is on its own group's tie net and nothing else is on that net
# but the group's spare inputs, so that no spare is on a scan chain, a clock
# net or any released net. Outputs other than the ties' are open.
set tie_masters [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]
set inputs 0
set largest_fanout 0
foreach group [dict keys $found_groups] {
    foreach inst [dict get $found_groups $group] {
        set tie [expr {[[$inst getMaster] getName] in $tie_masters}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT"} {
                incr inputs
                if {$net eq "NULL"} {
                    fail "$pin is not tied"
                } elseif {[$net getName] ni [list spare_${group}_low spare_${group}_high]} {
                    fail "$pin is on [$net getName], not a tie net of group $group"
                }
                continue
            }
            if {!$tie} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    fail "$pin drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                if {$needs_high || [[$inst getMaster] getName] ne $::env(SPARE_TIE_HIGH)} { fail "$pin drives nothing" }
                continue
            }
            if {[llength [$net getBTerms]]} { fail "tie net [$net getName] reaches a port" }
            set fanout 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                incr fanout
                if {[spare_group [[$other getInst] getName]] ne $group} {
                    fail "tie net [$net getName] reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            set largest_fanout [expr {max($largest_fanout, $fanout)}]
        }
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# A cell's distance to a group is measured to the mean of the group's cell
# centres. The plan adds covering group x<n> only where the grid's groups
# and the covering groups before it leave a cell beyond SPARE_REACH, so each
# one, taken in order, must find such a cell.
proc nearest_distances {logic centres {start {}}} {
    if {![llength $start]} { set start [lrepeat [llength $logic] Inf] }
    set result {}
    foreach cell $logic d $start {
        lassign $cell x y
        foreach group $centres {
            lassign $group gx gy
            set d [expr {min($d, hypot($x - $gx, $y - $gy))}]
        }
        lappend result $d
    }
    return $result
}

set grid_centres {}
set covering [dict create]
foreach centre $centres {
    set group [lindex $centre 2]
    if {[regexp {^x([0-9]+)$} $group - index]} {
        dict set covering $index $centre
    } else {
        lappend grid_centres $centre
    }
}
set reach_dbu [expr {$::env(SPARE_REACH) * $dbu}]
set distance [nearest_distances $logic $grid_centres]
for {set index 0} {$index < [dict size $covering]} {incr index} {
    if {![dict exists $covering $index]} {
        fail "covering groups are not numbered from x0 without a gap (no x$index)"
        break
    }
    if {[tcl::mathfunc::max 0.0 {*}$distance] <= $reach_dbu} {
        fail "covering group x$index is not needed: the groups before it reach every cell"
    }
    set distance [nearest_distances $logic [list [dict get $covering $index]] $distance]
}

set reach 0.0
set farthest ""
if {[llength $centres]} {
    foreach cell $logic d [nearest_distances $logic $centres] {
        if {$d > $reach} {
            set reach $d
            set farthest [lindex $cell 2]
        }
    }
} else {
    fail "no spare groups"
}
set reach [expr {$reach / $dbu}]
if {$reach > $::env(SPARE_REACH)} {
    fail [format "%s lies %.1f um from the nearest group, more than %s um" $farthest $reach $::env(SPARE_REACH)]
}

# Largest distance from a released cell to the nearest spare of each kind,
# which a change pays in wire where it takes that kind
set places [dict create]
foreach group [dict keys $found_groups] {
    foreach inst [dict get $found_groups $group] {
        dict lappend places [[$inst getMaster] getName] [centre $inst]
    }
}
set kind_reach [dict create]
dict for {master points} $places {
    set largest 0.0
    foreach cell $logic {
        lassign $cell x y
        set nearest Inf
        foreach point $points {
            lassign $point px py
            set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
        }
        set largest [expr {max($largest, $nearest)}]
    }
    dict set kind_reach $master [expr {$largest / $dbu}]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts [format "spares: %d grid groups planned, %d covering groups, %d groups found" [dict size $planned] \
          [dict size $covering] [dict size $found_groups]]
foreach master [lsort [dict keys $totals]] {
    puts [format "spares: %-26s %5d, at most %4.1f um from a released cell" $master [dict get $totals $master] \
              [dict get $kind_reach $master]]
}
set total [tcl::mathop::+ 0 {*}[dict values $totals]]
puts [format "spares: %d cells, %.2f%% of %d released standard cells" $total \
          [expr {100.0 * $total / max(1, [llength $logic])}] [llength $logic]]
puts [format "spares: %d inputs, largest tie fanout %d" $inputs $largest_fanout]
puts [format "spares: largest distance to a group %.1f um (%s), limit %s um" $reach $farthest $::env(SPARE_REACH)]
if {$failures} {
    puts "SPARES FAIL: $failures findings"
    exit 1
}
puts "SPARES PASS"
