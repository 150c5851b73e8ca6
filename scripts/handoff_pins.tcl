# ----------------------------------------------------------------------------
# handoff_pins.tcl  Pin table and pin DEF of a level
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

set top    $::env(DESIGN_TOP)
set out    $::env(HANDOFF_DIR)
set source $::env(BUILD_DIR)/6_final
read_db $source.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

proc microns {dbu} {
    return [format %.3f [expr {$dbu / double([[ord::get_db_block] getDefUnits])}]]
}

# Edge that a pin box touches, or over for a supply strap inside the outline
proc side {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return over
}

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
set rows {}
set signals 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set edge   [side $box]
            set width  [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            lappend rows [list $supply [lsearch {west south east north over} $edge] $x $y \
                $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
                [microns $x] [microns $y] [microns $width] [microns $height]]
            incr boxes
        }
    }
    if {!$boxes} { utl::error FLW 901 "pin $name has no shape in $source.odb" }
    if {!$supply} { incr signals }
}

# Signal pins by edge and along it from the south-west corner, then supplies.
# Each sort is stable, so the last one ranks first.
set rows [lsort -real -index 3 [lsort -dictionary -index 4 $rows]]
set rows [lsort -real -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set handle [open $out/${top}_pins.txt w]
puts $handle "$top pins, die [microns [$die dx]] x [microns [$die dy]] um, origin at the south-west corner"
puts $handle "Positions are box centres, sizes are box width and height, all in um."
puts $handle ""
set format "%-24s %-9s %-6s %-6s %10s %10s %8s %8s"
puts $handle [format $format pin direction side layer x y width height]
foreach row $rows {
    puts $handle [format $format {*}[lrange $row 4 end]]
}
close $handle

# ----------------------------------------------------------------------------
# Pin DEF
# ----------------------------------------------------------------------------
# The header and the PINS section of the final DEF, which was written in the
# same session as the database.
set input  [open $source.def]
set output [open $out/${top}_pins.def w]
set inside 0
set found  0
while {[gets $input line] >= 0} {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) } $line]} {
        puts $output $line
    } elseif {[regexp {^PINS } $line]} {
        set inside 1
        set found 1
        puts $output $line
    } elseif {$inside} {
        puts $output $line
        if {[regexp {^END PINS} $line]} break
    }
}
close $input
puts $output "END DESIGN"
close $output
if {!$found || $inside && ![regexp {^END PINS} $line]} {
    utl::error FLW 902 "no complete PINS section in $source.def"
}

utl::info FLW 903 "$signals signal pins, [llength $rows] pin shapes with the supplies, into $out/${top}_pins.txt"
