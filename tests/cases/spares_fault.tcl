# ----------------------------------------------------------------------------
# spares_fault.tcl  Spare register clocked, one spare inverter removed
# ----------------------------------------------------------------------------
# Input for the spare check's own test (scripts/check_spares.tcl): it must
# fail on the clock pin moved to a clock net and on the group short of one
# inverter.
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

write_db $::env(FAULT_OUT)
