# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of a level
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

load_stage 2_1_floorplan.odb

source $::env(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Macro supply vias
# ----------------------------------------------------------------------------
# pdngen draws the M4 plate of a V4 array as tall as the macro's M4 supply
# bar, 96 nm, which M4.W.3 forbids as an even multiple of the M4 width once
# the macro is streamed as its outline. One cut row with 24 nm of M4 above
# and below leaves a 72 nm plate inside the bar.
set m4_layer [[ord::get_db_tech] findLayer M4]
set m4_width [$m4_layer getWidth]
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[$params getBottomLayer] ne $m4_layer} continue
    set rows    [$params getNumCutRows]
    set cut     [$params getYCutSize]
    set plate   [expr {$rows * $cut + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
    if {$plate % (2 * $m4_width) != 0} continue
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {($plate - $m4_width - $cut) / 2}]
    $params setYTopEnclosure 0
    $via setViaParams $params
    utl::info FLW 301 "[$via getName]: one cut row, M4 plate [expr {$plate - $m4_width}] of $plate dbu"
}

write_stage 2_2_pdn.odb
