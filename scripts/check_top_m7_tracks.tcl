# ----------------------------------------------------------------------------
# check_top_m7_tracks.tcl  Chip M7 tracks stay free at the top
# ----------------------------------------------------------------------------
# Usage: ODB=build/prach_top/a/6_final.odb LEF=build/prach_top/a/views/prach_top.lef openroad -no_init -exit scripts/check_top_m7_tracks.tcl
# Passes when every third M7 track carries its obstruction over the whole
# outline, no wire, via, strap or pin of the top lies on one of them, and
# the abstract (LEF) leaves them free.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "check_top_m7_tracks: FAIL, no readable database in ODB"
    exit 1
}
read_db $::env(ODB)

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set half  [expr {[$layer getWidth] / 2}]
set grid  [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    puts "check_top_m7_tracks: FAIL, the database has no M7 tracks"
    exit 1
}
set tracks [$grid getGridX]
set origin [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $origin}]
set last   [expr {[llength $tracks] - 1}]

# The reserved track that a shape from x_low to x_high overlaps, or -1.
proc reserved_track {x_low x_high} {
    global origin pitch half last
    set first [expr {max(0, int(ceil(($x_low - $half - $origin) / double($pitch))))}]
    set final [expr {min($last, int(floor(($x_high + $half - $origin) / double($pitch))))}]
    for {set index $first} {$index <= $final} {incr index} {
        set x [expr {$origin + $index * $pitch}]
        if {$index % 3 == 0 && $x_low < $x + $half && $x_high > $x - $half} { return $index }
    }
    return -1
}

set failures 0
proc report {message} {
    global failures
    incr failures
    if {$failures <= 20} { puts "  $message" }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    set index [expr {([$box xMin] + $half - $origin) / $pitch}]
    if {[$box xMin] <= $origin + $index * $pitch - $half && [$box xMax] >= $origin + $index * $pitch + $half} {
        dict set covered $index 1
    }
}
set reserved 0
for {set index 0} {$index <= $last} {incr index 3} {
    incr reserved
    if {![dict exists $covered $index]} {
        report "track $index at x [ord::dbu_to_microns [expr {$origin + $index * $pitch}]] has no obstruction over the outline"
    }
}

# ----------------------------------------------------------------------------
# Straps and special vias
# ----------------------------------------------------------------------------
set shapes 0
proc check_box {owner layer_of x_low y_low x_high y_high} {
    global layer shapes
    if {$layer_of ne $layer} return
    incr shapes
    set index [reserved_track $x_low $x_high]
    if {$index >= 0} {
        report "$owner on track $index at ([ord::dbu_to_microns $x_low], [ord::dbu_to_microns $y_low])"
    }
}

# The layer boxes of a via placed at x, y.
proc check_via {owner via x y} {
    foreach box [$via getBoxes] {
        check_box $owner [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                check_via "via of [$net getName]" $via {*}[$box getViaXY]
            } else {
                check_box "strap of [$net getName]" [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                check_via "via of [$net getName]" $via [$point getX] [$point getY]
            } else {
                check_box "wire of [$net getName]" [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            check_box "pin [$bterm getName]" [$box getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# With LEF set, the M7 obstructions of the level's abstract must leave the
# reserved tracks free, so that the chip's router can use them.
set obstructions 0
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    if {![file readable $::env(LEF)]} {
        report "abstract $::env(LEF) is not readable"
    } else {
        set handle [open $::env(LEF)]
        set text [read $handle]
        close $handle
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set in_obs 0
        set on_m7 0
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "OBS"} { set in_obs 1; continue }
            if {!$in_obs} continue
            if {[regexp {^LAYER (\S+) ;$} $line -> name]} { set on_m7 [expr {$name eq "M7"}]; continue }
            if {[string match END* $line]} { set in_obs 0; continue }
            if {$on_m7 && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
                incr obstructions
                set x_low  [expr {round($x0 * $dbu) + [$die xMin]}]
                set x_high [expr {round($x1 * $dbu) + [$die xMin]}]
                set index [reserved_track $x_low $x_high]
                if {$index >= 0} { report "abstract M7 obstruction from x $x0 to $x1 on track $index" }
            }
        }
        if {!$obstructions} { report "abstract $::env(LEF) has no M7 obstruction" }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_top_m7_tracks: $reserved reserved tracks, $shapes top shapes and $obstructions abstract obstructions on M7, $failures faults"
if {$failures} {
    puts "check_top_m7_tracks: FAIL"
    exit 1
}
puts "check_top_m7_tracks: PASS"
