# ----------------------------------------------------------------------------
# floorplan.tcl  Partition row, east column macros and channels
# ----------------------------------------------------------------------------
# Positions are on the die's coordinates in um. The outline comes from
# config.mk, derived from the partition size.
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
# u_occ0 to u_occ3 from west to east, all R0, with plain channels between
# them. The partition size is read from its abstract.
set occ_master [$db findMaster prach_occ]
if {$occ_master eq "NULL"} { utl::error FLW 401 "no abstract of prach_occ is loaded" }
set occ_width  [ord::dbu_to_microns [$occ_master getWidth]]
set occ_height [ord::dbu_to_microns [$occ_master getHeight]]

set occ_x0    [on_grid [expr {$core_x0 + $::env(FLOORPLAN_WEST_MARGIN)}] 0.432]
set occ_y0    [on_grid [expr {$core_y0 + $::env(FLOORPLAN_SOUTH_STRIP)}] 2.16]
set occ_pitch [on_grid [expr {$occ_width + $::env(FLOORPLAN_CHANNEL)}] 0.432]
set channel   [expr {$occ_pitch - $occ_width}]
set row_x1    [expr {$occ_x0 + 3 * $occ_pitch + $occ_width}]
set row_y1    [expr {$occ_y0 + $occ_height}]

if {[instances_of prach_occ] ne {u_occ0 u_occ1 u_occ2 u_occ3}} {
    utl::error FLW 402 "expected partitions u_occ0 to u_occ3, found [instances_of prach_occ]"
}
for {set index 0} {$index < 4} {incr index} {
    place_on_grid u_occ$index [expr {$occ_x0 + $index * $occ_pitch}] $occ_y0 R0
}

# The outline must leave the planned column and strips around the row.
set east_column [expr {$core_x1 - $row_x1}]
set north_strip [expr {$core_y1 - $row_y1}]
if {$channel > 12.0 || $east_column < $::env(FLOORPLAN_EAST_COLUMN) - 0.5 ||
    $north_strip < $::env(FLOORPLAN_NORTH_STRIP) - 0.5} {
    utl::error FLW 403 [format "outline does not fit the partition row: channel %.3f, east column %.3f, north strip %.3f um" \
        $channel $east_column $north_strip]
}
utl::info FLW 404 [format "partition %.3f x %.3f um, channel %.3f um, east column %.3f um, strips %.3f and %.3f um" \
    $occ_width $occ_height $channel $east_column [expr {$occ_y0 - $core_y0}] $north_strip]

# ----------------------------------------------------------------------------
# East column macros
# ----------------------------------------------------------------------------
# Every macro stands against the east core edge, pins (west edge, M4) facing
# the column's logic. The report buffers are stacked in the north-east
# corner beside the report pins, and the table sits at mid height between
# the report pins and the APB pins.
set buffers [instances_of fakeram_32x46]
if {[llength $buffers] != 2} { utl::error FLW 405 "expected 2 report buffers, found [llength $buffers]" }
set tables [instances_of fakeram7_64x28]
if {[llength $tables] != 1} { utl::error FLW 406 "expected 1 table, found [llength $tables]" }

set buffer_master [$db findMaster fakeram_32x46]
set buffer_width  [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set buffer_x      [expr {floor(($core_x1 - $buffer_width) / 0.432) * 0.432}]
set buffer_y1     [expr {floor(($core_y1 - $buffer_height) / 2.16) * 2.16}]
set buffer_y0     [expr {$buffer_y1 - [on_grid [expr {$buffer_height + 2.0}] 2.16]}]
place_on_grid [lindex $buffers 0] $buffer_x $buffer_y1 R0
place_on_grid [lindex $buffers 1] $buffer_x $buffer_y0 R0

set table_master [$db findMaster fakeram7_64x28]
set table_width  [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set table_x      [expr {floor(($core_x1 - $table_width) / 0.432) * 0.432}]
set table_y      [expr {($core_y0 + $core_y1 - $table_height) / 2.0}]
place_on_grid [lindex $tables 0] $table_x $table_y R0

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Soft blockages keep logic out of the channels and the west margin, so that
# they carry only wires and the buffers that repair adds.
set west [$core xMin]
foreach name [instances_of prach_occ] {
    set box [[$block findInst $name] getBBox]
    set blockage [odb::dbBlockage_create $block $west [$box yMin] [$box xMin] [$box yMax]]
    $blockage setSoft
    set west [$box xMax]
}
