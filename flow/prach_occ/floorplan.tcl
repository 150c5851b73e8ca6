# ----------------------------------------------------------------------------
# floorplan.tcl  Macro placement of the occasion partition
# ----------------------------------------------------------------------------
# Positions are on the die's coordinates in um.
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]

# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------
# Two columns of two banks in the south half. Every bank pin is on the
# macro's west edge, so the west column is mirrored and both columns face
# the accumulator channel between them.
set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 4} { utl::error FLW 201 "expected 4 accumulator banks, found [llength $banks]" }

set bank_width  8.36
set bank_height 33.6
set channel     20.0
set bank_y0     [expr {$core_y0 + 9.72}]
set bank_y1     [expr {[on_grid $bank_y0 2.16] + $bank_height + 0.96}]
set west_x      [expr {$core_xc - $channel / 2.0 - $bank_width}]
set east_x      [expr {$core_xc + $channel / 2.0}]

place_on_grid [lindex $banks 0] $west_x $bank_y0 MY
place_on_grid [lindex $banks 1] $west_x $bank_y1 MY
place_on_grid [lindex $banks 2] $east_x $bank_y0 R0
place_on_grid [lindex $banks 3] $east_x $bank_y1 R0

# ----------------------------------------------------------------------------
# Window buffers
# ----------------------------------------------------------------------------
# Energy and peak buffers are stacked against the east edge of the north
# half, pins facing west toward the sorter and the detector.
set buffers [instances_of fakeram7_64x28]
if {[llength $buffers] != 2} { utl::error FLW 202 "expected 2 window buffers, found [llength $buffers]" }

set buffer_width 14.63
set buffer_x     [expr {$core_x1 - $buffer_width - 0.2}]
set buffer_y0    [expr {($bank_y1 + $bank_height + $core_y1) / 2.0 - 7.0}]
set buffer_y1    [expr {$buffer_y0 + 8.64}]

place_on_grid [lindex $buffers 0] $buffer_x $buffer_y0 R0
place_on_grid [lindex $buffers 1] $buffer_x $buffer_y1 R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Every macro keeps FLOORPLAN_ROW_HALO (1.08 um) free of rows on all sides,
# which leaves the pin edges to the router. The 0.96 um gap between stacked
# banks holds no row at all.
