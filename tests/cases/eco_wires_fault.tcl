# ----------------------------------------------------------------------------
# eco_wires_fault.tcl  Kept net with one wire segment added
# ----------------------------------------------------------------------------
# Input for the wire comparison's own test (scripts/eco_wires.tcl): with
# FAULT_IN as the reference and FAULT_OUT as the result, it must report the
# net named in the log as an untouched net whose wires changed.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set touched {}
set handle [open $::env(FAULT_TOUCHED)]
foreach line [split [read $handle] \n] { lappend touched [string trim $line] }
close $handle

# First routed signal net outside the change
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"
        && [lsearch -exact $touched [$net getName]] < 0} break
}

# A 1 um M4 stub at the corner of the net's first cell, appended to its wires
set box  [[[lindex [$net getITerms] 0] getInst] getBBox]
set stub [odb::dbNet_create $block fault_stub]
set wire [odb::dbWire_create $stub]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 1000}] [$box yMin]
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $stub

puts "eco_wires_fault: stub added to [$net getName]"
write_db $::env(FAULT_OUT)
