# ----------------------------------------------------------------------------
# spares_fault.tcl  Spare register clocked, one spare inverter removed, a
#                   covering group that no cell needs
# ----------------------------------------------------------------------------
# Input for the spare check's own test (scripts/check_spares.tcl): it must
# fail on the clock pin moved to a clock net, on the group short of one
# inverter, and on a covering group added where the groups before it reach
# every cell (a copy of the first grid group, named as the next covering
# group, on a level whose grid reaches every cell).
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# A released register's clock net
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} break
}
set clock_net [$clock getNet]

# First spare register onto it
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set spare_clock [$inst findITerm CLK]
    if {$spare_clock ne "NULL"} break
}
$inst setDoNotTouch 0
$spare_clock disconnect
$spare_clock connect $clock_net
puts "spares_fault: [$inst getName]/CLK moved to [$clock_net getName]"

# First spare inverter removed
foreach inst [$block getInsts] {
    if {[string match spare_*_inv* [$inst getName]]} break
}
puts "spares_fault: [$inst getName] removed"
$inst setDoNotTouch 0
odb::dbInst_destroy $inst

# A copy of the first grid group as the next covering group, with tie nets
# of its own
set groups {}
set covering 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(r[0-9]+c[0-9]+)_} [$inst getName] - group]} { lappend groups $group }
    if {[regexp {^spare_x([0-9]+)_} [$inst getName] - index]} { set covering [expr {max($covering, $index + 1)}] }
}
set source [lindex [lsort -dictionary -unique $groups] 0]
set copy x$covering
foreach inst [$block getInsts] {
    if {![string match spare_${source}_* [$inst getName]]} continue
    set name [string map [list spare_${source}_ spare_${copy}_] [$inst getName]]
    set new [odb::dbInst_create $block [$inst getMaster] $name]
    $new setLocation {*}[$inst getLocation]
    $new setOrient [$inst getOrient]
    $new setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set net_name [string map [list spare_${source}_ spare_${copy}_] [$net getName]]
        set new_net [$block findNet $net_name]
        if {$new_net eq "NULL"} { set new_net [odb::dbNet_create $block $net_name] }
        [$new findITerm [[$iterm getMTerm] getName]] connect $new_net
    }
}
puts "spares_fault: group $source copied as covering group $copy"

write_db $::env(FAULT_OUT)
