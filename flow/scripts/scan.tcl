# ----------------------------------------------------------------------------
# scan.tcl  Swap of plain flops for mux-D scan flops
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl

read_libraries
read_physical
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
    utl::error FLW 101 "scan enable port $::env(SCAN_ENABLE) is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same flavour. Both drive QN with the inverse
# of D, so the function is kept and the chains invert. Until the chains are
# stitched by location after placement, each SI is tied to its own QN.
set swapped   0
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend unscanned "[$inst getName] $master"
    }
}
utl::info FLW 102 "$swapped flops swapped for scan flops"

# Only flops with an asynchronous clear, which have no scan twin, may stay.
set allowed $::env(SCAN_EXCLUDE)
foreach entry $unscanned {
    lassign $entry name master
    if {![string match $allowed $master]} {
        utl::error FLW 103 "flop $name ($master) has no scan twin"
    }
    utl::info FLW 104 "left out of the chains: $name ($master)"
}

write_stage 1_2_scan.odb
write_verilog $::env(BUILD_DIR)/1_2_scan.v
