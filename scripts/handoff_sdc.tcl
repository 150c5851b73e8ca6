# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Resolved constraints of one mode from the final database
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/corners.tcl

# A hand-off SDC must read alone on another machine: no source, and no token
# that starts with a slash, which would be a path of this one.
proc standalone_errors {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle

    set errors {}
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*source\M} $line]} {
            lappend errors "$path:$number sources a file"
        } elseif {[regexp {(^|[\s\{\[\"'=])(/|~/)} $line]} {
            lappend errors "$path:$number names a path"
        }
    }
    if {![regexp {\mcreate_clock\M} $text]} {
        lappend errors "$path has no create_clock"
    }
    return $errors
}

proc check_standalone {path} {
    set errors [standalone_errors $path]
    foreach error $errors { puts "HANDOFF SDC FAIL: $error" }
    if {[llength $errors]} { exit 1 }
    puts "HANDOFF SDC PASS: $path"
}

# A file named in HANDOFF_SDC_CHECK is only checked
if {[env_list HANDOFF_SDC_CHECK] ne ""} {
    check_standalone $::env(HANDOFF_SDC_CHECK)
    exit 0
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
set top   $::env(DESIGN_TOP)
set mode  $::env(HANDOFF_MODE)
set roles {slow typical fast}
set sdc   $::env(SDC_[string toupper $mode])
set out   $::env(HANDOFF_DIR)/${top}_$mode.sdc

load_corners 6_final.odb $roles
foreach role $roles {
    read_spef -corner $role $::env(BUILD_DIR)/6_final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The project SDC as the flow's last stage reads it, with the tree built, so
# that each port budget counts from the register nearest the mean clock
# arrival at every corner. The flow's own relaxations of the scan enable and
# the scan outputs are left out.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $out

# write_sdc leaves the units to the reader, who may not assume the kit's
# picoseconds and femtofarads, so they are stated after current_design.
# Each corner's copy of a macro library repeats its derates, which are
# written once.
set units [format "set_units -time %s%s -capacitance %s%s" \
    [sta::unit_scale_abbreviation time] [sta::unit_suffix time] \
    [sta::unit_scale_abbreviation capacitance] [sta::unit_suffix capacitance]]
set handle [open $out]
set lines [split [read -nonewline $handle] \n]
close $handle

set kept {}
set derates {}
foreach line $lines {
    if {[string match set_timing_derate* $line]} {
        if {$line in $derates} continue
        lappend derates $line
    }
    lappend kept $line
    if {[string match "current_design *" $line]} { lappend kept $units }
}
set handle [open $out w]
puts $handle [join $kept \n]
close $handle

check_standalone $out
