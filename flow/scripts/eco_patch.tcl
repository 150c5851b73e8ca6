# ----------------------------------------------------------------------------
# eco_patch.tcl  Functional change copied into the routed database
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

set corners $::env(FINISH_CORNERS)
read_corners $corners
read_db $::env(RELEASE_BASE_DIR)/6_final.odb
set block [ord::get_db_block]
set work  $::env(BUILD_DIR)/eco
file mkdir $work

# ----------------------------------------------------------------------------
# Released database before the change
# ----------------------------------------------------------------------------
remove_fillers

set places [dict create]
set masters_of [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters_of [$inst getName] [[$inst getMaster] getName]
}

set handle [open $work/masters.txt w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $handle "master [$master getName] [$master getType]"
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            puts $handle "pin [$master getName] [$mterm getName] [$mterm getIoType]"
        }
    }
}
close $handle

set handle [open $work/routed.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $handle "inst [$inst getName] [[$inst getMaster] getName] $x $y"
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $handle "iterm [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $handle "bterm [$bterm getName] [$net getName]"
}
close $handle

# ----------------------------------------------------------------------------
# Plan from the two synthesized netlists
# ----------------------------------------------------------------------------
exec python3 scripts/eco_netlist.py --top $::env(DESIGN_TOP) \
    --old $::env(RELEASE_BASE_DIR)/1_synth.v --new $::env(BUILD_DIR)/1_synth.v \
    --routed $work/routed.txt --masters $work/masters.txt --scan-enable $::env(SCAN_ENABLE) \
    --liberty {*}$::env(LIBS_SS) \
    --plan $work/plan.tcl --report [report_file 7_1_eco_patch.plan.txt] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set touched [dict create]

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_inst {name master x y} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { utl::error FLW 901 "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $found $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
    global touched
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { utl::error FLW 902 "eco_connect $inst_name $pin $net_name: not found" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
}

source $work/plan.tcl

# Gates that drive nothing any more, from the drivers of the nets that lost
# a pin, repeated until none is left
set removed {}
set protected_types {BLOCK CORE_WELLTAP ENDCAP}
set candidates {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend candidates [$iterm getInst] }
    }
}
while {[llength $candidates]} {
    set following {}

    # Visited by name: handles are addresses, and an order that changes from
    # run to run changes the order in which the database reuses the freed
    # cells' and nets' slots, and with it the router's result.
    set by_name [dict create]
    foreach inst $candidates { dict set by_name [$inst getName] $inst }
    foreach name [lsort [dict keys $by_name]] {
        set inst [dict get $by_name $name]
        if {[[$inst getMaster] getType] in $protected_types} continue
        set drives 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr drives [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$outputs || $drives} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] 1
            if {[$iterm getIoType] eq "OUTPUT"} continue
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} { lappend following [$other getInst] }
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    set candidates {}
    foreach inst $following {
        if {[lsearch -exact $removed [$inst getName]] < 0} { lappend candidates $inst }
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Placement with every existing cell locked
# ----------------------------------------------------------------------------
# A new cell goes next to the existing cells that it drives, so that the
# change's own wires stay short and the long wires, if any, are the inputs
# from existing drivers. A cell that drives only new cells keeps the place of
# the register whose logic it belongs to.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} { lappend added $inst }
}
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$other eq $iterm || ![dict exists $places $name]} continue
            lassign [dict get $places $name] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
}

proc legalize_new {} {
    global block places
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# ----------------------------------------------------------------------------
# Repair of the changed logic
# ----------------------------------------------------------------------------
# Kept nets are timed with the released database's extracted parasitics,
# and the changed and new nets with placement estimates. Kept nets and the
# cells away from the change are not touched, so repair works on the change.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set handle [open $work/changed_nets.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle
exec python3 scripts/spef_without.py $::env(RELEASE_BASE_DIR)/6_final.spef $work/changed_nets.txt $work/kept.spef >@ stdout

read_tree_constraints
unset_path_exceptions -from [get_ports -quiet $::env(SCAN_IN)*]
estimate_parasitics -placement
foreach role $corners { read_spef -corner $role $work/kept.spef }
est::set_parasitics_src placement
set_dont_use $::env(PLACE_DONT_USE)

# Existing cells with a pin on a changed net stay open to repair, which may
# size them or put a buffer in front of their pins.
#
# A kept net into a partition is open to the electrical repair as well: the
# partition's new view can load it more where the partition's change reads
# that input, with none of its wires changed (top B: occ_cfg_level[7], whose
# driver's slew rose from 318.8 ps in release 1.0 to 320.1 ps against 320 ps
# at sign-off, run 305). Its extracted parasitics are the released ones, and
# the repair changes it only where it is within the repair's margins of a
# limit. A net that the repair changes joins the change; the others are
# closed again before the timing repair.
set opened [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [env_list BLOCK_MASTERS]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        if {![dict exists $touched [$net getName]]} { dict set opened [$net getName] 1 }
    }
}

proc freeze {open_nets} {
    global block places
    set frozen {}
    foreach net [$block getNets] {
        if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} { lappend frozen $net }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $places [$inst getName]]} continue
        set open 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $open_nets [$net getName]]} { set open 1 }
        }
        if {!$open} { lappend frozen $inst }
    }
    foreach object $frozen { $object setDoNotTouch 1 }
    return $frozen
}

# Nets of the cells that repair added or resized join the change, since
# their pins or their cells' pins have moved.
proc changed_by_repair {} {
    global block places masters_of touched
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $masters_of $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
}

report_corners 7_1_eco_patch.before $corners
set frozen [freeze [dict merge $touched $opened]]
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
foreach object $frozen { $object setDoNotTouch 0 }
changed_by_repair
set pulled {}
foreach name [dict keys $opened] {
    if {[dict exists $touched $name]} { lappend pulled $name }
}
set handle [open [report_file 7_1_eco_patch.pulled.txt] w]
puts $handle [join [lsort $pulled] \n]
close $handle
utl::info FLW 904 "[llength $pulled] of [dict size $opened] kept nets into a partition changed by the electrical repair"

set frozen [freeze $touched]
repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(CTS_REPAIR_SEQUENCE)
repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
report_corners 7_1_eco_patch.after $corners

foreach object $frozen { $object setDoNotTouch 0 }
changed_by_repair
legalize_new
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Every net on a new or resized cell (changed_by_repair above), every net
# that lost or gained a pin, and every kept net into a partition that the
# repair changed loses its wires; every other net keeps its own.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} { lappend added $inst }
}
set handle [open $work/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $handle $name
}
close $handle

set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_of $name] && [dict get $masters_of $name] ne [[$inst getMaster] getName]} { incr resized }
}
set handle [open [report_file 7_1_eco_patch.figures.txt] w]
puts $handle [format "%-24s %d" cells_added [llength $added]]
puts $handle [format "%-24s %d" cells_removed [llength $removed]]
puts $handle [format "%-24s %d" cells_resized $resized]
puts $handle [format "%-24s %d" nets_touched [dict size $touched]]
close $handle
set handle [open [report_file 7_1_eco_patch.cells.txt] w]
foreach inst $added { puts $handle "added   [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $handle "removed $name" }
close $handle
utl::info FLW 903 "[llength $added] cells added, [llength $removed] removed, $resized resized, [dict size $touched] nets to route"

write_stage 7_1_eco_patch.odb
