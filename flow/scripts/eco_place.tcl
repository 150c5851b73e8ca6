# ----------------------------------------------------------------------------
# eco_place.tcl  Places of an ECO's new cells, with every existing cell fixed
# ----------------------------------------------------------------------------
# Sourced by eco_patch.tcl. Each new cell moves to the mean of the centres of
# its nets, each net's centre taken over its other pins (cells and ports);
# existing cells stay where they are, and the new cells move together over a
# number of sweeps. This is a quadratic placement of the change alone: a new
# cell lands among the logic that it is wired to, on both its inputs and its
# outputs. Nets of more pins than max_pins (clock, scan enable, resets)
# pull nothing. The places that the plan gave are the start.

# Centre of an instance or a port pin, in database units
proc eco_place_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Moves the instances of added; returns the sum over the new cells of the
# distance moved in the last sweep, in database units
proc eco_place_change {block added {max_pins 40} {sweeps 60}} {
    set is_new [dict create]
    foreach inst $added { dict set is_new [$inst getName] 1 }

    # The nets of each new cell, and the fixed pins of each net
    set nets_of [dict create]
    set fixed [dict create]
    set movable [dict create]
    foreach inst $added {
        set names {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$pins < 2 || $pins > $max_pins} continue
            set name [$net getName]
            lappend names $name
            if {[dict exists $fixed $name]} continue
            set points {}
            set others {}
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[dict exists $is_new [$cell getName]]} {
                    lappend others $cell
                } else {
                    lappend points [eco_place_centre $cell]
                }
            }
            foreach bterm [$net getBTerms] { lappend points [eco_place_centre $bterm] }
            dict set fixed $name $points
            dict set movable $name $others
        }
        dict set nets_of [$inst getName] $names
    }

    set moved 0
    for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
        set moved 0
        foreach inst $added {
            set sx 0.0
            set sy 0.0
            set count 0
            foreach name [dict get $nets_of [$inst getName]] {
                set points [dict get $fixed $name]
                foreach other [dict get $movable $name] {
                    if {$other ne $inst} { lappend points [eco_place_centre $other] }
                }
                if {![llength $points]} continue
                set nx 0.0
                set ny 0.0
                foreach point $points {
                    set nx [expr {$nx + [lindex $point 0]}]
                    set ny [expr {$ny + [lindex $point 1]}]
                }
                set sx [expr {$sx + $nx / [llength $points]}]
                set sy [expr {$sy + $ny / [llength $points]}]
                incr count
            }
            if {!$count} continue
            lassign [eco_place_centre $inst] cx cy
            set box [$inst getBBox]
            set dx [expr {round($sx / $count - $cx)}]
            set dy [expr {round($sy / $count - $cy)}]
            $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
            set moved [expr {$moved + abs($dx) + abs($dy)}]
        }
    }
    return $moved
}
