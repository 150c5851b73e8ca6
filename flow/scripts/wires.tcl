# ----------------------------------------------------------------------------
# wires.tcl  Net wire geometry, comparison and connectivity
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Shapes of a routed net
# ----------------------------------------------------------------------------
# Segments and vias come from the wire's paths. Patches (RECT) are not
# paths, so each is placed from the last point encoded before it.
# Every item is {kind layer xlo ylo xhi yhi} with kind S, V or R, and a via
# holds its via name in place of a layer.
set wire_paths  [odb::dbWirePathItr]
set wire_path   [odb::dbWirePath]
set wire_shape  [odb::dbWirePathShape]

proc wire_items {net} {
    global wire_paths wire_path wire_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }

    set items {}
    set points {}
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        set point [$wire_path cget -point]
        lappend points [list [$wire_path cget -junction_id] [$point getX] [$point getY] [$wire_path cget -layer]]
        while {[$wire_paths getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            set point [$wire_shape cget -point]
            lappend points [list [$wire_shape cget -junction_id] [$point getX] [$point getY] [$wire_shape cget -layer]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend items [list V [$via getName] [$point getX] [$point getY] $via]
            } else {
                lappend items [list S [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    set points [lsort -integer -index 0 $points]
    set count [$wire length]
    set last -1
    set next 0
    for {set index 0} {$index < $count} {incr index} {
        while {$next < [llength $points] && [lindex $points $next 0] < $index} {
            set last $next
            incr next
        }
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        lassign [lindex $points $last] - x y layer
        set x1 [expr {$x + [$wire getData $index]}]
        set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
        set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
        set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
        lappend items [list R [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                           [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
    return $items
}

# ----------------------------------------------------------------------------
# Geometry key of a net
# ----------------------------------------------------------------------------
# Collinear segments of equal width are merged, so that a wire split or
# ordered otherwise gives the same key.
proc wire_key {net} {
    set runs [dict create]
    set others {}
    foreach item [wire_items $net] {
        lassign $item kind layer xlo ylo xhi yhi
        switch $kind {
            V { lappend others [list V $layer $xlo $ylo] }
            R { lappend others $item }
            S {
                if {$xhi - $xlo > $yhi - $ylo} {
                    dict lappend runs [list $layer H $ylo $yhi] [list $xlo $xhi]
                } elseif {$yhi - $ylo > $xhi - $xlo} {
                    dict lappend runs [list $layer V $xlo $xhi] [list $ylo $yhi]
                } else {
                    lappend others $item
                }
            }
        }
    }
    set key {}
    dict for {run spans} $runs {
        set low ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            if {$low ne "" && $from <= $high} {
                set high [expr {max($high, $to)}]
                continue
            }
            if {$low ne ""} { lappend key [list S {*}$run $low $high] }
            set low  $from
            set high $to
        }
        lappend key [list S {*}$run $low $high]
    }
    return [lsort -unique [concat $key $others]]
}

# ----------------------------------------------------------------------------
# Connectivity of a net
# ----------------------------------------------------------------------------
# Returns the pins that the wire leaves apart from the first pin, or every
# pin beyond the first one when the net has no wire. A net of fewer than two
# pins is connected.
proc boxes_touch {a b} {
    lassign $a layer_a xlo_a ylo_a xhi_a yhi_a
    lassign $b layer_b xlo_b ylo_b xhi_b yhi_b
    return [expr {$layer_a eq $layer_b && $xlo_a <= $xhi_b && $xlo_b <= $xhi_a && $ylo_a <= $yhi_b && $ylo_b <= $yhi_a}]
}

proc root_of {parents index} {
    while {[lindex $parents $index] != $index} { set index [lindex $parents $index] }
    return $index
}

proc wire_opens {net} {
    set pins {}
    set names {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins $boxes
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $boxes
        lappend names [$bterm getName]
    }
    if {[llength $pins] < 2} { return {} }

    # Pieces: pins first, then wire shapes, each a list of layer boxes
    set pieces $pins
    foreach item [wire_items $net] {
        if {[lindex $item 0] ne "V"} {
            lappend pieces [list [lrange $item 1 end]]
            continue
        }
        lassign $item - - xlo ylo via
        set boxes {}
        foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
            lappend boxes [list [$box_layer getName] [expr {$xlo + [$box xMin]}] [expr {$ylo + [$box yMin]}] \
                               [expr {$xlo + [$box xMax]}] [expr {$ylo + [$box yMax]}]]
        }
        lappend pieces $boxes
    }

    set parents {}
    for {set index 0} {$index < [llength $pieces]} {incr index} { lappend parents $index }
    for {set first 0} {$first < [llength $pieces]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $pieces]} {incr second} {
            set joined 0
            foreach a [lindex $pieces $first] {
                foreach b [lindex $pieces $second] {
                    if {[boxes_touch $a $b]} { set joined 1; break }
                }
                if {$joined} break
            }
            if {!$joined} continue
            set root_a [root_of $parents $first]
            set root_b [root_of $parents $second]
            if {$root_a != $root_b} { lset parents $root_b $root_a }
        }
    }

    set apart {}
    set root [root_of $parents 0]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[root_of $parents $index] != $root} { lappend apart [lindex $names $index] }
    }
    return $apart
}

# ----------------------------------------------------------------------------
# Extent of a level's drawn shapes, and routing kept inside it
# ----------------------------------------------------------------------------
# The extent is the box around every cell, supply wire and signal wire, pins
# left out: the obstruction of the level's abstract. An ECO that routes only
# inside its released extent leaves the abstract's obstructions as released.
proc drawn_extent {block} {
    set x1 [expr {1 << 40}]
    set y1 $x1
    set x2 [expr {-$x1}]
    set y2 $x2
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        foreach item [wire_items $net] {
            if {[lindex $item 0] eq "V"} {
                lassign $item - - x y via
                foreach box [$via getBoxes] {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend boxes [lrange $item 2 5]
            }
        }
    }
    foreach box $boxes {
        lassign $box a b c d
        set x1 [expr {min($x1, $a)}]
        set y1 [expr {min($y1, $b)}]
        set x2 [expr {max($x2, $c)}]
        set y2 [expr {max($y2, $d)}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# Routing obstructions on every routing layer outside the extent, up to the
# die's edge. Against a wide shape the rule deck asks for more spacing (72 nm
# on M4 to M7) than against a minimum-width one, while the router keeps new
# shapes only the minimum spacing from any obstruction. So each side has a
# fence, a strip of the layer's minimum width at its minimum spacing from
# the extent, which the router neither crosses nor leaves a shape within the
# extent too close to, and a wide strip beyond, from the wide-shape spacing
# on. A new shape then stays inside the extent, and no released shape at the
# extent's edge is too close to either. Where the die's edge lies within the
# fence's reach, one strip fills the side from the extent to the die's edge.
# A side that a port's pin reaches on a layer stays open on that layer.
# Returns the obstructions, for their removal before writing.
proc side_strips {edge limit dir gap width wide} {
    set room [expr {$dir * ($limit - $edge)}]
    if {$room <= 0} { return {} }
    if {$room < $gap + $width} { return [list [list $edge $limit full]] }
    set strips [list [list [expr {$edge + $dir * $gap}] [expr {$edge + $dir * ($gap + $width)}] fence]]
    set start [expr {max($wide, $gap + $width)}]
    if {$room > $start} { lappend strips [list [expr {$edge + $dir * $start}] $limit full] }
    return $strips
}

proc keep_inside {block extent} {
    lassign $extent x1 y1 x2 y2
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx1 dy1 dx2 dy2
    set made {}
    foreach layer [[$block getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set width [$layer getWidth]
        set gap   [$layer getSpacing]
        set wide  [expr {max($gap, [$layer getSpacing [$die dx] 0])}]
        set reach [expr {$gap + $width}]
        set boxes {}
        foreach {side edge limit dir region} [list \
                west  $x1 $dx1 -1 [list $dx1 $dy1 $x1 $dy2] east  $x2 $dx2 1 [list $x2 $dy1 $dx2 $dy2] \
                south $y1 $dy1 -1 [list $dx1 $dy1 $dx2 $y1] north $y2 $dy2 1 [list $dx1 $y2 $dx2 $dy2]] {
            set open 0
            foreach bterm [$block getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        if {[$box getTechLayer] ne $layer} continue
                        if {[boxes_touch [list M [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [concat M $region]]} { set open 1 }
                    }
                }
            }
            if {$open} continue
            foreach strip [side_strips $edge $limit $dir $gap $width $wide] {
                lassign $strip a b kind
                lassign [lsort -integer [list $a $b]] a b
                if {$side in {west east}} {
                    set from [expr {$kind eq "fence" ? max($dy1, $y1 - $reach) : $dy1}]
                    set to   [expr {$kind eq "fence" ? min($dy2, $y2 + $reach) : $dy2}]
                    lappend boxes [list $a $from $b $to]
                } else {
                    set from [expr {$kind eq "fence" ? max($dx1, $x1 - $reach) : $dx1}]
                    set to   [expr {$kind eq "fence" ? min($dx2, $x2 + $reach) : $dx2}]
                    lappend boxes [list $from $a $to $b]
                }
            }
        }
        foreach box $boxes { lappend made [odb::dbObstruction_create $block $layer {*}$box] }
    }
    return $made
}

# Routing tracks whose wire or via pads would reach outside the extent are
# taken out of each layer's track grid: the router keeps new shapes only the
# minimum spacing from an obstruction, and with a track at the extent's edge
# it put a via there whose pad on the layer below reached 6 nm outside the
# extent (partition B). A layer's reach about a track is half its widest
# wire and the largest pad, on any layer, of a technology via to or from it.
# Returns every grid's patterns, for restore_tracks before writing.
proc layer_reach {block layer} {
    set reach_x [expr {[$layer getWidth] / 2}]
    set reach_y $reach_x
    foreach rule [$block getNonDefaultRules] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            set reach_x [expr {max($reach_x, [$layer_rule getWidth] / 2)}]
            set reach_y $reach_x
        }
    }
    foreach via [[$layer getTech] getVias] {
        if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
        foreach box [$via getBoxes] {
            set reach_x [expr {max($reach_x, -[$box xMin], [$box xMax])}]
            set reach_y [expr {max($reach_y, -[$box yMin], [$box yMax])}]
        }
    }
    return [list $reach_x $reach_y]
}

proc trim_pattern {pattern low high} {
    lassign $pattern origin count step
    set first [expr {$origin + max(0, ($low - $origin + $step - 1) / $step) * $step}]
    set last  [expr {$origin + min($count - 1, ($high - $origin) / $step) * $step}]
    if {$last < $first} { return {} }
    return [list $first [expr {($last - $first) / $step + 1}] $step]
}

proc track_patterns {grid} {
    set x {}
    set y {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} { lappend x [$grid getGridPatternX $index] }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} { lappend y [$grid getGridPatternY $index] }
    return [list [$grid getTechLayer] $x $y]
}

proc set_track_patterns {block saved} {
    # The block lists its grids last made first: made in reverse, they
    # are listed in the order saved
    foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
    foreach entry [lreverse $saved] {
        lassign $entry layer x y
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $x { $grid addGridPatternX {*}$pattern }
        foreach pattern $y { $grid addGridPatternY {*}$pattern }
    }
}

proc trim_tracks {block extent} {
    lassign $extent x1 y1 x2 y2
    set saved {}
    set trimmed {}
    foreach grid [$block getTrackGrids] {
        set entry [track_patterns $grid]
        lappend saved $entry
        lassign $entry layer x y
        lassign [layer_reach $block $layer] reach_x reach_y
        set new_x {}
        set new_y {}
        foreach pattern $x {
            set kept [trim_pattern $pattern [expr {$x1 + $reach_x}] [expr {$x2 - $reach_x}]]
            if {$kept ne ""} { lappend new_x $kept }
        }
        foreach pattern $y {
            set kept [trim_pattern $pattern [expr {$y1 + $reach_y}] [expr {$y2 - $reach_y}]]
            if {$kept ne ""} { lappend new_y $kept }
        }
        lappend trimmed [list $layer $new_x $new_y]
    }
    set_track_patterns $block $trimmed
    return $saved
}

proc restore_tracks {block saved} {
    set_track_patterns $block $saved
}
