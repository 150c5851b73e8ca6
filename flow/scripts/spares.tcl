# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups added to a routed release
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

read_db $::env(RELEASE_BASE_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set work  $::env(BUILD_DIR)/eco
file mkdir $work

remove_fillers

set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getLocation]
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
# Sites free of cells, and those under released wiring
# ----------------------------------------------------------------------------
# A spare under a released M1 or M2 wire or via reaches its pins only past
# that wire, and SDFH has M2 shapes of its own. On the partition the tie
# nets then met held wires in 59 rule markers, which only a route of the
# whole database could clear (run 308), and sites clear of such wiring are
# few (35 runs of 27 sites or more in partition A). Each row is therefore a
# string of its sites: 1 where a cell or its padding lies, 2 under released
# M1, M2, V1 or V2 shapes, and 0 elsewhere. A spare takes the window of free
# sites, with one more on each side, that is nearest to its group's place,
# where each site under wiring counts as SPARE_WIRE_COST um of distance.
source flow/scripts/wires.tcl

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

proc take {xlo ylo xhi yhi mark} {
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
            set old [string range $sites($row) $first $last]
            set new [expr {$mark eq "1" ? [string repeat 1 [string length $old]] : [string map {0 2} $old]}]
            set sites($row) [string replace $sites($row) $first $last $new]
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax] 1
}

# Released M2 shapes by row, against which a register's own M2 shapes are
# checked exactly
array set m2_at {}
proc keep_m2 {xlo ylo xhi yhi} {
    global m2_at row_height row_base
    set low  [expr {int(floor(double($ylo - $row_base) / $row_height))}]
    set high [expr {int(floor(double($yhi - 1 - $row_base) / $row_height))}]
    for {set index $low} {$index <= $high} {incr index} {
        lappend m2_at($index) [list $xlo $ylo $xhi $yhi]
    }
}

# M2 shapes of a master, pins and obstructions, from its origin in R0
proc master_m2 {master} {
    set boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M2"} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# A register at x in a row of orientation orient meets a released M2 shape
proc meets_m2 {boxes index x y0 orient height} {
    global m2_at dbu
    if {![info exists m2_at($index)]} { return 0 }
    set spacing [expr {round(0.018 * $dbu)}]
    foreach box $boxes {
        lassign $box bxlo bylo bxhi byhi
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $byhi}] [expr {$height - $bylo}]] bylo byhi
        }
        set xlo [expr {$x + $bxlo - $spacing}]
        set xhi [expr {$x + $bxhi + $spacing}]
        set ylo [expr {$y0 + $bylo - $spacing}]
        set yhi [expr {$y0 + $byhi + $spacing}]
        foreach shape $m2_at($index) {
            lassign $shape sxlo sylo sxhi syhi
            if {$sxlo < $xhi && $sxhi > $xlo && $sylo < $yhi && $syhi > $ylo} { return 1 }
        }
    }
    return 0
}

set halo [expr {round(0.06 * $dbu)}]
set via_reach [expr {round(0.05 * $dbu)}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    foreach item [wire_items $net] {
        switch -- [lindex $item 0] {
            R - S {
                lassign $item - layer xlo ylo xhi yhi
                if {$layer in {M1 M2}} { take [expr {$xlo - $halo}] $ylo [expr {$xhi + $halo}] $yhi 2 }
                if {$layer eq "M2"} { keep_m2 $xlo $ylo $xhi $yhi }
            }
            V {
                lassign $item - - x y via
                if {[[$via getBottomLayer] getName] in {M1 M2}} {
                    take [expr {$x - $via_reach - $halo}] [expr {$y - $via_reach}] \
                         [expr {$x + $via_reach + $halo}] [expr {$y + $via_reach}] 2
                    keep_m2 [expr {$x - $via_reach}] [expr {$y - $via_reach}] [expr {$x + $via_reach}] [expr {$y + $via_reach}]
                }
            }
        }
    }
}

# Best window for a spare within reach of its group's place, by distance
# and the sites under wiring that it covers
proc place_spare {inst x y {search {}}} {
    global rows_at sites site_width row_height row_base dbu
    if {$search eq ""} { set search $::env(SPARE_SEARCH) }
    set need   [expr {[[$inst getMaster] getWidth] / $site_width + 2}]
    set cost   [expr {$::env(SPARE_WIRE_COST) * $dbu}]
    set reach  [expr {round($search * $dbu)}]
    set centre [expr {int(floor(double($y - $row_base) / $row_height))}]
    set span   [expr {$reach / $row_height}]
    set candidates {}
    for {set index [expr {$centre - $span}]} {$index <= $centre + $span} {incr index} {
        if {![info exists rows_at($index)]} continue
        foreach entry $rows_at($index) {
            lassign $entry row x0 y0
            set count [$row getSiteCount]
            set first [expr {max(0, int(floor(double($x - $reach - $x0) / $site_width)))}]
            set last  [expr {min($count - 1, int(ceil(double($x + $reach - $x0) / $site_width)))}]
            if {$last - $first + 1 < $need} continue
            set taken {0}
            set wired {0}
            foreach site [split [string range $sites($row) $first $last] ""] {
                lappend taken [expr {[lindex $taken end] + ($site eq "1")}]
                lappend wired [expr {[lindex $wired end] + ($site eq "2")}]
            }
            set dy [expr {$y0 + $row_height / 2.0 - $y}]
            for {set offset 0} {$offset + $need <= $last - $first + 1} {incr offset} {
                set end [expr {$offset + $need}]
                if {[lindex $taken $end] != [lindex $taken $offset]} continue
                set dx [expr {$x0 + ($first + $offset + $need / 2.0) * $site_width - $x}]
                set score [expr {hypot($dx, $dy) + $cost * ([lindex $wired $end] - [lindex $wired $offset])}]
                lappend candidates [list $score $row [expr {$first + $offset}] \
                                        [expr {[lindex $wired $end] - [lindex $wired $offset]}] $index]
            }
        }
    }

    # With no window within SPARE_SEARCH, the search widens by as much again,
    # up to four times
    if {![llength $candidates]} {
        if {$search < 4 * $::env(SPARE_SEARCH)} {
            return [place_spare $inst $x $y [expr {$search + $::env(SPARE_SEARCH)}]]
        }
        utl::error FLW 985 "no free sites for [$inst getName] within $search um"
    }
    # A cell with M2 shapes of its own takes the best window where they meet
    # no released M2 shape, within SPARE_M2_SEARCH where the search so far
    # has none, and the best window where none is left
    set candidates [lsort -real -index 0 $candidates]
    set best [lindex $candidates 0]
    set master [$inst getMaster]
    set boxes  [master_m2 $master]
    if {[llength $boxes]} {
        set clear 0
        foreach candidate $candidates {
            lassign $candidate - row found - index
            lassign [$row getOrigin] x0 y0
            if {[meets_m2 $boxes $index [expr {$x0 + ($found + 1) * $site_width}] $y0 [$row getOrient] [$master getHeight]]} continue
            set best $candidate
            set clear 1
            break
        }
        if {!$clear && $search < $::env(SPARE_M2_SEARCH)} {
            return [place_spare $inst $x $y $::env(SPARE_M2_SEARCH)]
        }
        incr ::m2_cells
        if {!$clear} { incr ::m2_meeting }
    }
    if {$search > $::env(SPARE_SEARCH)} {
        incr ::far_cells
        utl::info FLW 990 "[$inst getName] placed by a search within $search um of its group's place"
    }
    lassign $best - row found covered
    lassign [$row getOrigin] x0 y0
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + ($found + 1) * $site_width}] $y0
    $inst setPlacementStatus PLACED
    set sites($row) [string replace $sites($row) $found [expr {$found + $need - 1}] [string repeat 1 $need]]
    return $covered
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
set covered_sites 0
set m2_cells 0
set m2_meeting 0
set far_cells 0

# Makes group 'group' with its place at x y, and returns the mean of its
# cells' centres, from which the plan measures a cell's distance to it
proc add_group {group x y} {
    global block spares tie_nets covered_sites needs_high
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
        incr covered_sites [place_spare [lindex $entry 1] $x $y]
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
utl::info FLW 986 "$covered_sites of the spares' sites lie under released M1 or M2 wiring"
utl::info FLW 987 "$m2_meeting of $m2_cells spares with M2 shapes of their own meet released M2 shapes"
utl::info FLW 982 "[dict size $nearest] spare groups on a grid of $rows rows by $columns columns and $covering covering groups, [expr {[llength $spares] / $groups}] cells each"

# ----------------------------------------------------------------------------
# Placement check and supplies
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect

# Kept from repair and buffer removal in later work, once their supplies
# are connected
foreach inst $spares { $inst setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Nets to route, figures and the spare map
# ----------------------------------------------------------------------------
set handle [open $work/touched.txt w]
puts $handle [join $tie_nets \n]
close $handle

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [$inst getLocation] ne [dict get $released $name]} { incr moved }
}
if {$moved} { utl::error FLW 984 "$moved released cells moved in the spares' placement" }

set handle [open [report_file 7_1_eco_patch.spares.txt] w]
puts $handle [format "%-32s %-24s %10s %10s" instance master x_um y_um]
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $handle [format "%-32s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

set handle [open [report_file 7_1_eco_patch.figures.txt] w]
puts $handle [format "%-24s %d" cells_added [llength $spares]]
puts $handle [format "%-24s %d" cells_removed 0]
puts $handle [format "%-24s %d" cells_resized 0]
puts $handle [format "%-24s %d" nets_touched [llength $tie_nets]]
puts $handle [format "%-24s %d" spare_groups $groups]
puts $handle [format "%-24s %d" covering_groups $covering]
puts $handle [format "%-24s %d" sites_under_wiring $covered_sites]
puts $handle [format "%-24s %d" m2_spares_meeting_wires $m2_meeting]
puts $handle [format "%-24s %d" spares_beyond_search $far_cells]
close $handle
set handle [open [report_file 7_1_eco_patch.cells.txt] w]
foreach inst $spares { puts $handle "added   [$inst getName] [[$inst getMaster] getName]" }
close $handle
utl::info FLW 983 "[llength $spares] spare cells in $groups groups, [llength $tie_nets] tie nets to route"

write_stage 7_1_eco_patch.odb
