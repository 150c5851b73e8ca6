# ----------------------------------------------------------------------------
# top_bump_sources.tcl  Bump pads of the top as IR-drop sources
# ----------------------------------------------------------------------------
# Usage: ODB=build/prach_top/a/2_2_pdn.odb openroad -no_init -exit scripts/top_bump_sources.tcl
# Prints the sources of the sign-off [power] table: every 16 um pad of a rail
# becomes points 4 um apart on each of its M9 straps under the pad. The pads
# of each rail lie on a 50 um grid, VDD from (25, 25) um and VSS from
# (50, 50) um, unless BUMP_PITCH, BUMP_SIZE, VDD_ORIGIN or VSS_ORIGIN say
# otherwise.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts stderr "top_bump_sources: no readable database in ODB"
    exit 1
}
read_db $::env(ODB)

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set pitch   [ord::microns_to_dbu [setting BUMP_PITCH 50]]
set size    [ord::microns_to_dbu [setting BUMP_SIZE 16]]
set spacing [ord::microns_to_dbu 4]
set origins [dict create VDD [setting VDD_ORIGIN {25 25}] VSS [setting VSS_ORIGIN {50 50}]]

set block [ord::get_db_block]
set die   [$block getDieArea]

foreach net {VDD VSS} {
    # M9 straps of the net, which are its block pins
    set straps {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
            }
        }
    }
    if {![llength $straps]} {
        puts stderr "top_bump_sources: $net has no M9 pins"
        exit 1
    }

    set points {}
    lassign [dict get $origins $net] x0 y0
    for {set x [ord::microns_to_dbu $x0]} {$x < [$die xMax]} {incr x $pitch} {
        for {set y [ord::microns_to_dbu $y0]} {$y < [$die yMax]} {incr y $pitch} {
            foreach box $straps {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {abs($centre - $x) > $size / 2} continue
                for {set point [expr {$y - $size / 2 + $spacing / 2}]} {$point < $y + $size / 2} {incr point $spacing} {
                    if {$point < [$box yMin] || $point > [$box yMax]} continue
                    lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $centre] [ord::dbu_to_microns $point]]
                }
            }
        }
    }
    # One point a line, since openroad breaks very long lines of output
    puts "sources.$net = \["
    foreach point $points { puts "    $point," }
    puts "\]"
}
