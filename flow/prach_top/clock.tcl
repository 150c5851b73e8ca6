# ----------------------------------------------------------------------------
# clock.tcl  Regional register trees and partition clocks of the top
# ----------------------------------------------------------------------------
# Sourced by cts.tcl, which calls before_tree ahead of the tree builder and
# after_tree once the tree is built.

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------
# Registers lie only in the south strip, the north strip and the east
# column, apart by a partition's height. One tree over the die put branch
# buffers over the partitions, and moving them to the strips raised the
# register skew from 83 to 201 ps. Each region gets a tree of its own from a
# root at its centre, fed from the port by a driver buffer, and the regions
# are then delayed to the slowest one.
proc before_tree {} {
    global block cts_args regions
    set regions {}
    if {[env_list CTS_REGION_CLOCK] ne ""} {
        set region_clock [$block findNet $::env(CTS_REGION_CLOCK)]
        set band_y0 1e12
        set east_x0 -1e12
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni [env_list BLOCK_MASTERS]} continue
            set box [$inst getBBox]
            set band_y0 [expr {min($band_y0, [$box yMin])}]
            set east_x0 [expr {max($east_x0, [$box xMax])}]
        }
        set sinks {}
        foreach iterm [$region_clock getITerms] {
            lassign [pin_center $iterm] x y
            set region [expr {$x > $east_x0 ? "east" : ($y < $band_y0 ? "south" : "north")}]
            dict lappend sinks $region $iterm
        }
        set port_box [[lindex [$region_clock getBTerms] 0] getBBox]
        set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set gap      [ord::microns_to_dbu 3.0]
        set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
        set clk_nets {}
        set offset 0
        dict for {region iterms} $sinks {
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [pin_center $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $iterms]
            set name  $::env(CTS_REGION_CLOCK)_$region
            set trunk [clock_buffer $root_master ${name}_driver $region_clock \
                [expr {$port_x + $offset}] [expr {[$port_box yMax] + $gap}]]
            set root  [clock_buffer $root_master $name $trunk [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            move_loads $iterms $root
            lappend clk_nets [$root getName]
            dict set regions $region [list $name $iterms]
            incr offset [expr {2 * [$root_master getWidth]}]
            utl::info FLW 408 [format "%s: %d sinks" $name $count]
        }
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set net [[$block findBTerm [get_full_name $source]] getNet]
                if {$net ne $region_clock} { lappend clk_nets [$net getName] }
            }
        }
        lappend cts_args -clk_nets $clk_nets
    }
}

# Mean slow arrival at a region's sinks
proc region_mean {iterms} {
    set times {}
    foreach iterm $iterms {
        set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} { lappend times [get_property $pin arrival_max_rise] }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------
# Regions delayed to the slowest one, a buffer at a time in front of their
# drivers, at the slow corner. The window must exceed half a delay buffer's
# delay, or a region overshoots the slowest one and the regions leapfrog.
proc balance_regions {} {
    global block regions
    if {[dict size $regions]} {
        set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
        for {set round 0} {$round <= $::env(CTS_DELAY_LIMIT)} {incr round} {
            estimate_parasitics -placement
            set means {}
            dict for {region entry} $regions { dict set means $region [region_mean [lindex $entry 1]] }
            set slowest [tcl::mathfunc::max {*}[dict values $means]]
            utl::info FLW 409 "region means: [dict map {region mean} $means { format %.1f $mean }]"
            set added 0
            dict for {region entry} $regions {
                if {[dict get $means $region] >= $slowest - $::env(CTS_REGION_WINDOW)} continue
                set driver [$block findInst [lindex $entry 0]_driver]
                set input  [[$driver findITerm A] getNet]
                set location [$driver getLocation]
                set net [clock_buffer $delay_master [lindex $entry 0]_delay_$round $input \
                    [lindex $location 0] [expr {[lindex $location 1] + ($round + 1) * [ord::microns_to_dbu 1.08]}]]
                move_loads [list [$driver findITerm A]] $net
                incr added
            }
            if {!$added} break
        }
    }
}

# ----------------------------------------------------------------------------
# Partition clocks
# ----------------------------------------------------------------------------
# A partition's clk pin must arrive early by the partition's own insertion
# delay, which its views state. The pins hang on a trunk of repeaters of
# their own, which runs from the clock port along the strip below the
# partitions. A chain of delay buffers at the port then holds the register
# tree back until the latest partition is early enough, and a partition
# that is then too early gets delay buffers ahead of its pin buffer.
proc hang_partitions {} {
    global block block_clocks
    if {[dict size $block_clocks]} {
        set trunk_master [[ord::get_db] findMaster $::env(CTS_BLOCK_BUFFER)]
        set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
        set gap    [ord::microns_to_dbu 3.0]
        set step   [ord::microns_to_dbu $::env(CTS_TRUNK_STEP)]
        set window $::env(CTS_BLOCK_WINDOW)

        set sources {}
        set latency_slow {}
        set latency_fast {}
        dict for {inst entries} $block_clocks {
            set master [[$inst getMaster] getName]
            lappend latency_slow [block_latency $master slow]
            lappend latency_fast [block_latency $master fast]
            foreach entry $entries { lappend sources [[lindex $entry 1] getName] }
        }
        if {[llength [lsort -unique $sources]] != 1} {
            utl::error FLW 407 "partitions hang on more than one clock net: [lsort -unique $sources]"
        }
        set latency [expr {[tcl::mathop::+ {*}$latency_slow] / [llength $latency_slow]}]
        set source  [$block findNet [lindex $sources 0]]
        set key     [$source getName]
        set tree_loads [$source getITerms]
        set port_box [[lindex [$source getBTerms] 0] getBBox]
        set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

        # Trunk below the lowest partition pin
        set leaves {}
        set trunk_y 1e12
        set west 1e12
        set east -1e12
        dict for {inst entries} $block_clocks {
            set iterm [lindex $entries 0 0]
            lassign [pin_center $iterm] x y
            set trunk_y [expr {min($trunk_y, $y - $gap)}]
            set west [expr {min($west, $x)}]
            set east [expr {max($east, $x)}]
            lappend leaves [list $inst $iterm $x $y]
        }
        set root_net [clock_buffer $trunk_master block_clkroot_$key $source $port_x [expr {[$port_box yMax] + $gap}]]
        set nodes [list [list $port_x $root_net]]
        foreach {direction far} [list -1 $west 1 $east] {
            set x   $port_x
            set net $root_net
            set count 0
            while {$direction * ($far - $x) > $step / 2} {
                set x   [expr {$x + $direction * $step}]
                set net [clock_buffer $trunk_master block_clktrunk_${key}_[expr {$direction < 0 ? "west" : "east"}]_$count \
                    $net $x $trunk_y]
                lappend nodes [list $x $net]
                incr count
            }
        }

        # Pin buffers on the nearest trunk node
        set pins {}
        set leaf_buffers {}
        foreach leaf $leaves {
            lassign $leaf inst iterm x y
            set best [lindex [lsort -real -index 0 [lmap node $nodes { list [expr {abs([lindex $node 0] - $x)}] [lindex $node 1] }]] 0 1]
            set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
            $iterm connect [clock_buffer $trunk_master block_clkbuf_$name $best $x [expr {$y - $gap}]]
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lappend leaf_buffers [$block findInst block_clkbuf_$name]
        }

        # Register tree behind a delay chain at the port
        set tail $source
        for {set count 0} {$count <= $::env(CTS_DELAY_LIMIT)} {incr count} {
            estimate_parasitics -placement
            set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
            set mean   [mean_clock_arrival $key slow]
            utl::info FLW 404 [format "%s: %d delay buffers, latest partition pin %.1f ps, registers %.1f ps, target %.1f ps" \
                $key $count $latest $mean [expr {$latest + $latency}]]
            if {$mean >= $latest + $latency - $window} break
            set tail [clock_buffer $delay_master block_clkdelay_${key}_$count $tail \
                [expr {$port_x + ($count + 1) * [$delay_master getWidth]}] [expr {[$port_box yMax] + 2 * $gap}]]
            move_loads $tree_loads $tail
        }

        # Partitions that are now too early
        foreach pin $pins buffer $leaf_buffers {
            set location [$buffer getLocation]
            for {set count 0} {$count <= $::env(CTS_DELAY_LIMIT)} {incr count} {
                estimate_parasitics -placement
                set error [expr {[get_property $pin arrival_max_rise] + $latency - [mean_clock_arrival $key slow]}]
                if {$error >= -$window} break
                set input [[$buffer findITerm A] getNet]
                set net [clock_buffer $delay_master [$buffer getName]_delay_$count $input \
                    [expr {[lindex $location 0] - ($count + 1) * [$delay_master getWidth]}] [expr {[lindex $location 1] - $gap}]]
                move_loads [list [$buffer findITerm A]] $net
            }
        }

        estimate_parasitics -placement
        foreach pin $pins {
            utl::info FLW 405 [format "%s at %.1f ps slow, %.1f ps fast" [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
        utl::info FLW 406 [format "partition insertion %.1f ps slow, %.1f ps fast; registers at %.1f ps slow, %.1f ps fast" \
            $latency [expr {[tcl::mathop::+ {*}$latency_fast] / [llength $latency_fast]}] \
            [mean_clock_arrival $key slow] [mean_clock_arrival $key fast]]
    }
}

proc after_tree {} {
    balance_regions
    hang_partitions
}
