# ----------------------------------------------------------------------------
# floorplan_fault.tcl  Deliberately faulted copy of a placed partition
# ----------------------------------------------------------------------------
# Input for the floorplan check's own test: it must fail on this database.
source flow/scripts/load.tcl

read_libraries
read_db $::env(FAULT_IN)

set block [ord::get_db_block]

# Bank turned away from the accumulator channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        break
    }
}

# Sample pin moved from the south to the north edge
set bterm [$block findBTerm in_tvalid]
foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set top [[$block getDieArea] yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer [expr {[[$block getDieArea] xMin] + 20000}] [expr {$top - $height}] \
            [expr {[[$block getDieArea] xMin] + 20000 + $width}] $top
    }
}

# Scan chain cut after its first flop
set chain_port [$block findBTerm scan_in\[0\]]
set net [$chain_port getNet]
foreach iterm [$net getITerms] {
    $iterm disconnect
    break
}

write_db $::env(FAULT_OUT)
