# ----------------------------------------------------------------------------
# eco_extent.tcl  Extent of a released database's drawn shapes
# ----------------------------------------------------------------------------
# Writes the box around its cells and wires (drawn_extent in wires.tcl), in
# database units, to ECO_EXTENT_OUT. The ECO route keeps inside it.
source flow/scripts/wires.tcl

read_db $::env(ECO_EXTENT_DB)
set extent [drawn_extent [ord::get_db_block]]
set handle [open $::env(ECO_EXTENT_OUT) w]
puts $handle $extent
close $handle
utl::info FLW 969 "drawn extent of $::env(ECO_EXTENT_DB): $extent"
