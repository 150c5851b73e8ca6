# ----------------------------------------------------------------------------
# chip_track_fault.tcl  Top strap planted on a chip M7 track
# ----------------------------------------------------------------------------
# Input for the chip-track check's own test: it must fail on this database.
read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set x     [lindex [[$block findTrackGrid $layer] getGridX] 30]
set half  [expr {[$layer getWidth] / 2}]

# A short VDD strap centred on reserved track 30
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer [expr {$x - $half}] [expr {[$die yMin] + 20000}] \
    [expr {$x + $half}] [expr {[$die yMin] + 40000}] STRIPE

write_db $::env(FAULT_OUT)
