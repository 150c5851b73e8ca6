# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its partitions
# ----------------------------------------------------------------------------
# Run by OpenSTA (sta), one corner a session, from flow/checks/timing.mk.
set corner   $::env(FLAT_CORNER)
set failures 0

proc fail {item message} {
    incr ::failures
    puts "FLAT FAIL $item: $message"
}

proc pass {item message} {
    puts "FLAT PASS $item: $message"
}

proc note {message} {
    puts "FLAT NOTE: $message"
}

proc finish {} {
    if {$::failures} {
        puts "FLAT FAIL: $::failures items failed at the $::corner corner"
        exit 1
    }
    puts "FLAT PASS: every item passed at the $::corner corner"
    exit 0
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {FLAT_LIBS FLAT_MACRO_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_OCC_NETLIST FLAT_OCC_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail input "$name is not set" }
}
if {$failures} finish

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS) $::env(FLAT_TOP_NETLIST) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_OCC_NETLIST) $::env(FLAT_OCC_SPEF) $::env(FLAT_SDC)] {
    if {![file isfile $path] || [file size $path] == 0} { fail input "$path is missing or empty" }
}
if {$failures} finish

set handle [open $::env(FLAT_REPORT) w]
puts $handle "Flat timing of prach_top at the $corner corner\n"
close $handle

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}

read_verilog $::env(FLAT_OCC_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes prach_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == prach_occ" *] { get_full_name $cell }]]
set flat [lmap name $partitions { get_property [get_cells $name] is_hierarchical }]
if {$partitions ne {u_occ0 u_occ1 u_occ2 u_occ3} || "0" in $flat} {
    fail partitions "expected u_occ0 to u_occ3 as netlists of prach_occ, found '$partitions'"
    finish
}
pass partitions "$partitions linked from [file tail $::env(FLAT_OCC_NETLIST)]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_OCC_SPEF)
}
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $warnings]} {
    fail parasitics/read "[llength $warnings] warnings, first: [lindex $warnings 0]"
} else {
    pass parasitics/read "top and [llength $partitions] partition copies read without warnings"
}

# A driver whose net reaches no pin (an unused port) needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing {}
set partial {}
set dangling {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        set section [expr {$part eq "" ? "missing" : "partial"}]
        continue
    }
    # Loads of a partially annotated driver are listed below it, indented twice.
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail parasitics/annotation "cannot find the reported driver $name"
        continue
    }
    if {$section eq "missing" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] == 0)} {
        lappend dangling $name
    } else {
        lappend $section $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated} $annotation]} {
    fail parasitics/annotation "report_parasitic_annotation gave no summary"
} elseif {[llength $missing] || [llength $partial]} {
    fail parasitics/annotation "[llength $missing] drivers without parasitics ([join [lrange $missing 0 2] {, }]),\
        [llength $partial] partially annotated ([join [lrange $partial 0 2] {, }])"
} else {
    pass parasitics/annotation "every driving pin with loads is annotated"
}
if {[llength $dangling]} {
    note "[llength $dangling] drivers reach no pin and have no parasitics: [join [lrange $dangling 0 5] {, }]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's own run counts its port budgets from the mean clock arrival at
# its own registers, the partitions and macros being views there. Flat, the
# arrival helper would also take the partitions' registers and, without a
# database, the macros' clock pins, so it is narrowed to the top's own. The
# SDC sources the helper again, which is why the filter follows every source.
set macro_cells {fakeregfile_128x64 fakeram7_64x28 fakeram_32x46}

proc own_registers {command code result op} {
    if {![string match */opt/signoff/sdc.tcl [lindex $command end]]} return
    if {[info commands ::clock_arrival::every_latency] ne ""} { rename ::clock_arrival::every_latency {} }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [every_latency [concat $skip $::macro_cells]] {
            dict for {pin corners} $pins {
                if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::partitions} { dict set found $clock $pin $corners }
            }
        }
        return $found
    }
}
trace add execution source leave own_registers
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(FLAT_SDC) } message]
set messages [sta::redirect_string_end]
if {$read_error} {
    fail constraints/read "[file tail $::env(FLAT_SDC)] stopped: $message"
    finish
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $warnings]} {
    fail constraints/read "[llength $warnings] warnings, first: [lindex $warnings 0]"
} else {
    pass constraints/read "[file tail $::env(FLAT_SDC)] read flat without warnings"
}
set_propagated_clock [all_clocks]

# The top's constraints derate only its own macros. Flat, the partitions'
# banks and buffers need the 10% that their own constraints give them.
foreach cell $macro_cells {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$cell]
}

foreach {key pin} [array get ::clock_arrival::chosen] {
    note "port budgets of [lindex [split $key ,] 0] count from [get_full_name $pin]"
}

# The first flop of each partition chain takes its SI from a top scan port,
# which functional mode leaves unconstrained on purpose. Spare registers
# (release 1.2) have their clock and data tied low, so they are unclocked
# and their pins unconstrained by design.
with_output_to_variable setup_text { check_setup -verbose }
set handle [open $::env(FLAT_REPORT) a]
puts $handle "check_setup -verbose\n$setup_text"
close $handle
set findings {}
set heading ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        if {[string trim $line] ne ""} { lappend findings $line }
        continue
    }
    if {[string match "*unconstrained endpoints*" $heading] && [string match */SI $name]} continue
    if {([string match "*unclocked*" $heading] || [string match "*unconstrained endpoints*" $heading])
        && [regexp {(^|/)spare_(r[0-9]+c[0-9]+|x[0-9]+)_[^/]+/[^/]+$} $name]} continue
    lappend findings "$heading $name"
}
if {[llength $findings]} {
    fail constraints/check_setup "[llength $findings] findings, first: [lindex $findings 0]"
} else {
    pass constraints/check_setup "no unclocked register, loop or unconstrained endpoint but scan inputs and spares"
}

# ----------------------------------------------------------------------------
# Slack of the whole block
# ----------------------------------------------------------------------------
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set text "WNS [ps $worst] ps, TNS [ps $total] ps"
    if {$worst < 0} { fail $check/$corner $text } else { pass $check/$corner $text }
}

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------
# The clock, the held scan enable and the scan chains are left out.
proc crossing {port} {
    foreach pattern {clk scan_en scan_in* scan_out*} {
        if {[string match $pattern $port]} { return 0 }
    }
    return 1
}

set boundary [dict create in {} out {}]
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {![crossing [get_property $pin name]]} continue
        set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        dict lappend boundary $direction $pin
    }
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $::env(FLAT_REPORT)

foreach direction {in out} {
    set words [expr {$direction eq "in" ? "into a partition" : "out of a partition"}]
    foreach {side check} {max setup min hold} {
        set item $check/$direction/$corner
        set ends [find_timing_paths -through [dict get $boundary $direction] -path_delay $side \
                      -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail $item "no path $words found"
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set text "[format %.1f $slack] ps, [get_full_name [get_property $end startpoint]] to\
            [get_full_name [get_property $end endpoint]]"
        if {$slack < 0} { fail $item $text } else { pass $item $text }
        report_checks -through [dict get $boundary $direction] -path_delay $side \
            -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
    }
}

# Hold with both ends in one partition, to set beside the partition's own run
set worst ""
foreach partition $partitions {
    set cells [get_cells $partition/*]
    foreach end [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
}
if {$worst eq ""} {
    fail hold/inside/$corner "no path inside a partition found"
} else {
    note "worst hold inside a partition [format %.1f [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
}

# ----------------------------------------------------------------------------
# Use of the boundary budgets
# ----------------------------------------------------------------------------
# Each side's share of a crossing, from the mean clock arrival at the
# partition's registers: inputs reach the first cells inside within the
# 450 ps of the top, outputs leave them within the period less 450 ps and
# the setup uncertainty.
set latencies [dict get [::clock_arrival::every_latency $macro_cells] clk]
set period [get_property [get_clocks clk] period]
foreach partition $partitions {
    set times {}
    dict for {pin corners} $latencies {
        if {[string match $partition/* [get_full_name $pin]]} { lappend times {*}[dict values $corners] }
    }
    dict set mean $partition [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc latest {pins} {
    set worst -1e30
    set where ""
    foreach pin $pins {
        foreach property {arrival_max_rise arrival_max_fall} {
            set time [get_property $pin $property]
            if {$time ne "" && $time > $worst} { set worst $time; set where $pin }
        }
    }
    return [list $worst $where]
}

foreach direction {in out} {
    set worst -1e30
    set where ""
    foreach pin [dict get $boundary $direction] {
        set partition [lindex [split [get_full_name $pin] /] 0]
        set inside [get_nets -quiet $partition/[get_property $pin name]]
        if {$inside eq ""} continue
        set wanted [expr {$direction eq "in" ? "input" : "output"}]
        set leaves [get_pins -quiet -of_objects $inside -filter "direction == $wanted && is_hierarchical == 0"]
        lassign [latest $leaves] time leaf
        if {$leaf eq ""} continue
        set time [expr {$time - [dict get $mean $partition]}]
        if {$time > $worst} { set worst $time; set where [get_full_name $leaf] }
    }
    if {$direction eq "in"} {
        set item budget/in/$corner
        set limit 450.0
        set text "latest input reaches [format %.1f $worst] ps after the partition's mean clock arrival\
            (top's budget [format %.0f $limit] ps), at $where"
    } else {
        set item budget/out/$corner
        set limit [expr {$period - 450.0 - 30.0}]
        set text "latest output leaves [format %.1f $worst] ps after the partition's mean clock arrival\
            (partition's share [format %.0f $limit] ps), at $where"
    }
    if {$where eq ""} {
        fail $item "no boundary pin found with an arrival"
    } elseif {$worst > $limit} {
        fail $item $text
    } else {
        pass $item $text
    }
}

# ----------------------------------------------------------------------------
# Cells between a partition input and its first register
# ----------------------------------------------------------------------------
# Buffers keep the logic as it is and are not counted. Every partition is
# the same netlist, so the first one serves for all.
proc register_cell {cell} {
    return [regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL|fake)} [get_property $cell ref_name]]
}

proc logic_depth {net seen} {
    upvar $seen visited
    set deepest 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[register_cell $cell] || [info exists visited($name)]} continue
        set visited($name) 1
        set own [expr {[string match BUF* [get_property $cell ref_name]] ? 0 : 1}]
        set below 0
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} { set below [expr {max($below, [logic_depth $next visited])}] }
        }
        set deepest [expr {max($deepest, $own + $below)}]
    }
    return $deepest
}

set cell_limit 2
set over {}
set checked 0
set partition [lindex $partitions 0]
foreach pin [dict get $boundary in] {
    if {![string match $partition/* [get_full_name $pin]]} continue
    set inside [get_nets -quiet $partition/[get_property $pin name]]
    if {$inside eq ""} continue
    array unset visited
    set depth [logic_depth $inside visited]
    incr checked
    if {$depth > $cell_limit} { lappend over "[get_property $pin name] $depth" }
}
if {!$checked} {
    fail cells/in "no partition input found"
} elseif {[llength $over]} {
    fail cells/in "[llength $over] of $checked partition inputs pass more than $cell_limit cells before a register: [join $over {, }]"
} else {
    pass cells/in "every one of $checked partition inputs reaches a register within $cell_limit cells"
}

finish
