# ----------------------------------------------------------------------------
# check.tcl  Constraint, macro and supply checks of a stage
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

set odb $::env(CHECK_DB)
read_libraries
read_db $odb

set stage    [file rootname [file tail $odb]]
set failures {}
set lines    {}

proc fail {message} {
    lappend ::failures $message
    puts "CHECK FAIL: $message"
}

proc note {message} {
    lappend ::lines $message
    puts "CHECK: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning of read_sdc names a constraint that matches nothing or is
# dropped, and every warning of check_setup an unconstrained endpoint, a
# port without a delay, an unclocked register or a loop.
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} { fail "read_sdc: $line" }
}
set_parasitics

# Scan data endpoints fed only through the functional mode's false paths from
# the scan ports are listed as unconstrained; shift mode times them.
set scan_endpoints [expr {[info exists ::env(CHECK_SCAN_ENDPOINTS)] ? $::env(CHECK_SCAN_ENDPOINTS) : ""}]
tee -variable setup_log -quiet {check_setup -verbose}
set heading ""
foreach line [split [string trim $setup_log] \n] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        set heading [string trim $line]
        continue
    }
    set item [string trim $line]
    set excepted 0
    if {[string match "*unconstrained endpoint*" $heading]} {
        foreach pattern $scan_endpoints {
            if {[string match $pattern $item]} { set excepted 1 }
        }
    }
    if {$excepted} {
        note "check_setup, scan endpoint excepted in this mode: $item"
    } else {
        fail "check_setup: $heading $item"
    }
}
if {$heading ne "" && [regexp -line {^\S} $setup_log] && ![regexp -line {^\s+\S} $setup_log]} {
    fail "check_setup: $heading"
}
note "constraints read and checked: $::env(FLOW_SDC)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Inside the core, clear of each other, in an allowed orientation, and with
# the origin on the common grid of sites, rows and M4 tracks.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc grid_error {value step} {
    set steps [expr {$value / double($step)}]
    return [expr {abs($steps - round($steps)) > 1e-6}]
}

set grid_x [ord::microns_to_dbu 0.432]
set grid_y [ord::microns_to_dbu 2.160]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro $name is not placed"; continue }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[grid_error [$box xMin] $grid_x] || [grid_error [$box yMin] $grid_y]} {
        fail "macro $name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) is off the grid"
    }
    if {[$inst getOrient] ni $::env(CHECK_MACRO_ORIENTATIONS)} {
        fail "macro $name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
note "[llength $macros] macros checked"

# ----------------------------------------------------------------------------
# Standard-cell placement
# ----------------------------------------------------------------------------
if {$::env(CHECK_LEGAL)} {
    tee -variable placement_log -quiet {check_placement -verbose}
    foreach line [split $placement_log \n] {
        if {[regexp {ERROR|WARNING|violation} $line]} { fail "check_placement: $line" }
    }
    note "placement legal"
} else {
    note "placement legality not checked before detailed placement"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
if {$::env(CHECK_POWER)} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
            }
        }
    }
    if {$open > 20} { fail "$open supply pins unconnected in all" }
    # Before legal placement, only the grid and the fixed instances are checked
    set scope [expr {$::env(CHECK_LEGAL) ? "" : "-floorplanning"}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$scope} message]} { fail "check_power_grid $net: $message" }
    }
    note "supply pins connected and grids checked"
} else {
    note "supplies not checked before the power grid"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAILED: [llength $failures] problems in $stage"
    exit 1
}
set handle [open [report_file check_$stage.txt] w]
puts $handle "# check of $stage, written by flow/scripts/check.tcl"
foreach line $lines { puts $handle $line }
close $handle
