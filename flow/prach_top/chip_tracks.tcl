# ----------------------------------------------------------------------------
# chip_tracks.tcl  Reserve every third M7 track for the chip
# ----------------------------------------------------------------------------
# The chip routes its equalizer buses over the block on M7 tracks 0, 3, 6
# and so on, counted from the west end of the M7 track grid. Each of them is
# covered by a routing obstruction of the wire width over the whole outline,
# which the global and detailed routers and the layout checks all honour.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set width [$layer getWidth]

set tracks [[$block findTrackGrid $layer] getGridX]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    set x [lindex $tracks $index]
    odb::dbObstruction_create $block $layer \
        [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax]
    incr reserved
}
puts "chip_tracks: $reserved of [llength $tracks] M7 tracks reserved for the chip"
