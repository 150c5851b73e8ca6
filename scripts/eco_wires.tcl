# ----------------------------------------------------------------------------
# eco_wires.tcl  Wires kept and changed by an ECO route
# ----------------------------------------------------------------------------
# Usage: ECO_WIRES_BEFORE=a.odb ECO_WIRES_AFTER=b.odb ECO_WIRES_TOUCHED=nets.txt
#        openroad -no_init -exit scripts/eco_wires.tcl
# Fails when an untouched net's wires differ in geometry, a net is left
# unrouted, or a touched net leaves a pin apart.
source flow/scripts/wires.tcl

proc fail {message} {
    puts "eco_wires: FAIL, $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {ECO_WIRES_BEFORE ECO_WIRES_AFTER ECO_WIRES_TOUCHED} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "no readable file in $name" }
}

proc load_block {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} { fail "$path not read: $message" }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "$path holds no design" }
    return [$chip getBlock]
}
set before [load_block $::env(ECO_WIRES_BEFORE)]
set after  [load_block $::env(ECO_WIRES_AFTER)]

set touched [dict create]
set handle [open $::env(ECO_WIRES_TOUCHED)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { dict set touched [string trim $line] 1 }
}
close $handle

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set compared  0
set unchanged 0
set changed   {}
set unrouted  {}
set opens     {}
set level     [llength [$after getNets]]
foreach net [$after getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL" && ![$net isSpecial]} { lappend unrouted $name }
    set moved [dict exists $touched $name]
    if {$moved && [llength [wire_opens $net]]} { lappend opens $name }

    set old [$before findNet $name]
    if {$old eq "NULL"} continue
    incr compared
    if {[wire_key $net] eq [wire_key $old]} {
        incr unchanged
    } elseif {!$moved} {
        lappend changed $name
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc figure {label value {names {}}} {
    set line [format "%-32s %s" $label $value]
    if {[llength $names]} { append line "  ([join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}])" }
    puts $line
}
figure "nets in the level"              $level
figure "nets compared"                  $compared
figure "nets with unchanged wires"      $unchanged
figure "touched nets"                   [dict size $touched]
figure "untouched nets changed"         [llength $changed] $changed
figure "touched nets with a pin apart"  [llength $opens] $opens
figure "nets unrouted"                  [llength $unrouted] $unrouted

if {[llength $changed] || [llength $unrouted] || [llength $opens]} {
    fail "[llength $changed] untouched nets changed, [llength $unrouted] unrouted, [llength $opens] open"
}
puts "eco_wires: PASS"
