# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the top from the M1 rails to M9
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 strap positions
# ----------------------------------------------------------------------------
# Tracks 0, 3, 6 and so on of the M7 grid belong to the chip. A VDD strap
# takes track 3k+1 and its VSS strap track 3k+2, both at the minimum width,
# since a wider strap would need 72 nm of space to the chip's wires. One
# pair stands in every PDN_M7_GROUPS-th group of three tracks.
set m7_layer   [$tech findLayer M7]
set m7_tracks  [[$block findTrackGrid $m7_layer] getGridX]
set m7_pitch   [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width   [$m7_layer getWidth]
set core_x0    [[$block getCoreArea] xMin]
set first_pair [lindex $m7_tracks 1]
while {$first_pair - $m7_width / 2 < $core_x0} { incr first_pair [expr {3 * $m7_pitch}] }
set m7_offset  [microns [expr {$first_pair - $m7_width / 2 - $core_x0}]]
set m7_spacing [microns [expr {$m7_pitch - $m7_width}]]
set m7_period  [microns [expr {3 * $::env(PDN_M7_GROUPS) * $m7_pitch}]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 to M6 match the partition's own grid. M8 and M9 carry only power. M8 is
# a dense mesh of narrow straps, so that no M7 strap runs more than 0.64 um
# to an M8 strap of its net. M9 is sized for the bump pads, 16 um squares on
# a 50 um pitch for each rail, so that two wide straps of each net run under
# every pad.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
# pdngen snaps the M7 straps to the track grid, which its own offset would
# otherwise miss by 16 nm.
add_pdn_stripe -grid core -layer M7 -width [microns $m7_width] -spacing $m7_spacing \
    -pitch $m7_period -offset $m7_offset -snap_to_grid -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 0.480 -spacing 0.160 -pitch 1.28 -offset 0.640
add_pdn_stripe -grid core -layer M9 -width 3.000 -spacing 1.000 -pitch 8.00 -offset 1.000

# V6 cuts need 45 nm of space in the layout rules, wider than the LEF's 34 nm,
# and V8 cuts likewise need a wider pitch than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's supply pins are its M6 straps, joined from the M7 straps
# that pass over it. The halo stays under the row halo, so the M5 straps of
# the strips still reach the rails of the rows next to the partition.
define_pdn_grid -name partition -macro -cells prach_occ -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# A memory draws its current through its M4 supply bars, which are thin, so
# dense M5 straps and an M6 layer of its own cross each memory and join the
# M7 straps directly above it.
define_pdn_grid -name memory -macro -cells {fakeram7_64x28 fakeram_32x46} -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.216 -spacing 0.072 -pitch 0.864 -offset 0.300
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch 1.728 -offset 0.300
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Chip tracks
# ----------------------------------------------------------------------------
# Reserved after pdngen, since pdngen drops any M7 strap that would stand
# beside one of these obstructions. A second pdngen run on this database
# must remove them first.
source [file join [file dirname [info script]] chip_tracks.tcl]
