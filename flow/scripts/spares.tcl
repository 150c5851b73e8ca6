# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups placed in the global route stage
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------------
# The core is cut into cells of about SPARE_PITCH on a side. A grid cell
# that holds standard cells gets one group, anchored at the standard cell
# nearest to its centre, so that no group lands on a macro, a partition or
# an empty channel.
set core   [$block getCoreArea]
set pitch  [expr {round($::env(SPARE_PITCH) * $dbu)}]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($width) / $pitch))}]
set rows    [expr {max(1, round(double($height) / $pitch))}]
set step_x  [expr {double($width) / $columns}]
set step_y  [expr {double($height) / $rows}]

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isFiller]}]
}

set nearest [dict create]
set logic {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [$inst getName]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $step_x))}]
    set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    set key [list $row $column]
    if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
        dict set nearest $key [list $distance $x $y [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Each row is a string of its sites, 1 where a cell or its padding lies and 0
# elsewhere. A spare takes the window of free sites, with one more on each
# side, that is nearest to its group's place.
set first_row  [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_base   [$core yMin]
array set rows_at {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    lappend rows_at([expr {($y0 - $row_base) / $row_height}]) [list $row $x0 $y0]
    set sites($row) [string repeat 0 [$row getSiteCount]]
}

proc take {xlo ylo xhi yhi} {
    global rows_at sites site_width row_height row_base
    set low  [expr {int(floor(double($ylo - $row_base) / $row_height))}]
    set high [expr {int(floor(double($yhi - 1 - $row_base) / $row_height))}]
    for {set index $low} {$index <= $high} {incr index} {
        if {![info exists rows_at($index)]} continue
        foreach entry $rows_at($index) {
            lassign $entry row x0
            set count [$row getSiteCount]
            set first [expr {max(0, int(floor(double($xlo - $x0) / $site_width)))}]
            set last  [expr {min($count - 1, int(ceil(double($xhi - $x0) / $site_width)) - 1)}]
            if {$last < $first} continue
            set sites($row) [string replace $sites($row) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
}

# Nearest window of free sites for a spare within reach of its group's place
proc place_spare {inst x y {search {}}} {
    global rows_at sites site_width row_height row_base dbu
    if {$search eq ""} { set search $::env(SPARE_SEARCH) }
    set need   [expr {[[$inst getMaster] getWidth] / $site_width + 2}]
    set reach  [expr {round($search * $dbu)}]
    set centre [expr {int(floor(double($y - $row_base) / $row_height))}]
    set span   [expr {$reach / $row_height}]
    set best {}
    for {set index [expr {$centre - $span}]} {$index <= $centre + $span} {incr index} {
        if {![info exists rows_at($index)]} continue
        foreach entry $rows_at($index) {
            lassign $entry row x0 y0
            set count [$row getSiteCount]
            set first [expr {max(0, int(floor(double($x - $reach - $x0) / $site_width)))}]
            set last  [expr {min($count - 1, int(ceil(double($x + $reach - $x0) / $site_width)))}]
            if {$last - $first + 1 < $need} continue
            set taken {0}
            foreach site [split [string range $sites($row) $first $last] ""] {
                lappend taken [expr {[lindex $taken end] + ($site eq "1")}]
            }
            set dy [expr {$y0 + $row_height / 2.0 - $y}]
            for {set offset 0} {$offset + $need <= $last - $first + 1} {incr offset} {
                set end [expr {$offset + $need}]
                if {[lindex $taken $end] != [lindex $taken $offset]} continue
                set dx [expr {$x0 + ($first + $offset + $need / 2.0) * $site_width - $x}]
                set score [expr {hypot($dx, $dy)}]
                if {![llength $best] || $score < [lindex $best 0]} {
                    set best [list $score $row [expr {$first + $offset}]]
                }
            }
        }
    }

    # With no window within SPARE_SEARCH, the search widens by as much again,
    # up to four times
    if {![llength $best]} {
        if {$search < 4 * $::env(SPARE_SEARCH)} {
            return [place_spare $inst $x $y [expr {$search + $::env(SPARE_SEARCH)}]]
        }
        utl::error FLW 985 "no free sites for [$inst getName] within $search um"
    }
    if {$search > $::env(SPARE_SEARCH)} {
        incr ::far_cells
        utl::info FLW 990 "[$inst getName] placed by a search within $search um of its group's place"
    }
    lassign $best - row found
    lassign [$row getOrigin] x0 y0
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + ($found + 1) * $site_width}] $y0
    $inst setPlacementStatus FIRM
    set sites($row) [string replace $sites($row) $found [expr {$found + $need - 1}] [string repeat 1 $need]]
}

# ----------------------------------------------------------------------------
# Spare cells and their tie nets
# ----------------------------------------------------------------------------
# Every input is tied, the clock pins of registers too, and every output is
# left open. Inputs named in SPARE_HIGH_PINS (active-low set and reset) go to
# the group's high tie, all others to its low tie.
proc short_name {master} {
    return [string tolower [lindex [split $master _] 0]]
}

proc new_cell {name master} {
    global block
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { utl::error FLW 980 "no master $master for the spare cells" }
    return [odb::dbInst_create $block $found $name]
}

proc tie_output {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} { $iterm connect $net }
    }
}

set needs_high 0
foreach entry $::env(SPARE_GROUP) {
    set master [[ord::get_db] findMaster [lindex [split $entry :] 0]]
    if {$master eq "NULL"} { utl::error FLW 981 "no master [lindex [split $entry :] 0] for the spare cells" }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in [env_list SPARE_HIGH_PINS]} { set needs_high 1 }
    }
}

set spares {}
set tie_nets {}
set far_cells 0

# Makes group 'group' with its place at x y, and returns the mean of its
# cells' centres, from which the plan measures a cell's distance to it
proc add_group {group x y} {
    global block spares tie_nets needs_high
    set members {}

    # Both ties are placed in every group, so that a change can take a
    # constant from either. The high tie's output stays open where no spare
    # input needs it.
    set low [odb::dbNet_create $block spare_${group}_low]
    lappend tie_nets spare_${group}_low
    set cell [new_cell spare_${group}_[short_name $::env(SPARE_TIE_LOW)] $::env(SPARE_TIE_LOW)]
    tie_output $cell $low
    lappend spares $cell
    lappend members $cell
    set cell [new_cell spare_${group}_[short_name $::env(SPARE_TIE_HIGH)] $::env(SPARE_TIE_HIGH)]
    lappend spares $cell
    lappend members $cell
    if {$needs_high} {
        set high [odb::dbNet_create $block spare_${group}_high]
        lappend tie_nets spare_${group}_high
        tie_output $cell $high
    }

    foreach entry $::env(SPARE_GROUP) {
        lassign [split $entry :] master count
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell spare_${group}_[short_name $master]_$index $master]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
                if {[[$iterm getMTerm] getName] in [env_list SPARE_HIGH_PINS]} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            lappend spares $inst
            lappend members $inst
        }
    }

    set widths {}
    foreach inst $members { lappend widths [list [[$inst getMaster] getWidth] $inst] }
    foreach entry [lsort -integer -decreasing -index 0 $widths] {
        place_spare [lindex $entry 1] $x $y
    }

    set xs 0.0
    set ys 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
}

set centres {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $nearest]]] {
    lassign $key row column
    lassign [dict get $nearest $key] - x y
    lappend centres [add_group [format "r%dc%d" $row $column] $x $y]
}

# ----------------------------------------------------------------------------
# Covering groups
# ----------------------------------------------------------------------------
# A grid cell whose standard cells lie far apart leaves some of them beyond
# SPARE_REACH of every group (38.8 um at the top in run 308). While a cell
# is that far, the farthest one gets a covering group x<n>: at the cell,
# among those beyond reach and within reach of it, that is nearest to their
# mean, so that the farthest cell lies within reach of the group's place.
set reach_dbu [expr {$::env(SPARE_REACH) * $dbu}]
set distance {}
foreach cell $logic {
    lassign $cell x y
    set nearest_group Inf
    foreach centre $centres {
        lassign $centre gx gy
        set nearest_group [expr {min($nearest_group, hypot($x - $gx, $y - $gy))}]
    }
    lappend distance $nearest_group
}
set covering 0
while 1 {
    set farthest -1
    set far 0.0
    set index 0
    foreach d $distance {
        if {$d > $far} {
            set far $d
            set farthest $index
        }
        incr index
    }
    if {$far <= $reach_dbu} break
    if {$covering >= 100} { utl::error FLW 988 "100 covering groups leave a cell [expr {$far / $dbu}] um from a group" }
    lassign [lindex $logic $farthest] fx fy
    set near {}
    set xs 0.0
    set ys 0.0
    foreach cell $logic d $distance {
        lassign $cell x y
        if {$d > $reach_dbu && hypot($x - $fx, $y - $fy) <= $reach_dbu} {
            lappend near $cell
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
    }
    set mean_x [expr {$xs / [llength $near]}]
    set mean_y [expr {$ys / [llength $near]}]
    set best Inf
    foreach cell $near {
        lassign $cell x y
        set d [expr {hypot($x - $mean_x, $y - $mean_y)}]
        if {$d < $best} {
            set best $d
            lassign $cell place_x place_y
        }
    }
    utl::info FLW 989 [format "covering group x%d for %s at %.1f um from the groups before it" \
                          $covering [lindex $logic $farthest 2] [expr {$far / $dbu}]]
    lassign [add_group x$covering [expr {round($place_x)}] [expr {round($place_y)}]] gx gy
    lappend centres [list $gx $gy]
    set updated {}
    foreach cell $logic d $distance {
        lassign $cell x y
        lappend updated [expr {min($d, hypot($x - $gx, $y - $gy))}]
    }
    set distance $updated
    incr covering
}
set groups [llength $centres]
utl::info FLW 982 "[dict size $nearest] spare groups on a grid of $rows rows by $columns columns and $covering covering groups, [expr {[llength $spares] / $groups}] cells each"

# ----------------------------------------------------------------------------
# Placement check and supplies
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect

# Kept from repair and buffer removal, once their supplies are connected
foreach inst $spares { $inst setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Figures and the spare map
# ----------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getLocation] ne [dict get $placed $name]} { incr moved }
}
if {$moved} { utl::error FLW 984 "$moved placed cells moved in the spares' placement" }

set handle [open [report_file 5_1_grt.spares.txt] w]
puts $handle [format "%-32s %-24s %10s %10s" instance master x_um y_um]
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $handle [format "%-32s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

set handle [open [report_file 5_1_grt.spare_figures.txt] w]
puts $handle [format "%-24s %d" spare_cells [llength $spares]]
puts $handle [format "%-24s %d" tie_nets [llength $tie_nets]]
puts $handle [format "%-24s %d" spare_groups $groups]
puts $handle [format "%-24s %d" covering_groups $covering]
puts $handle [format "%-24s %d" spares_beyond_search $far_cells]
close $handle
set handle [open [report_file 5_1_grt.spare_cells.txt] w]
foreach inst $spares { puts $handle "added   [$inst getName] [[$inst getMaster] getName]" }
close $handle
utl::info FLW 983 "[llength $spares] spare cells in $groups groups, [llength $tie_nets] tie nets"

