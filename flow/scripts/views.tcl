# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing model of a hardened level
# ----------------------------------------------------------------------------
# One corner a session: with several corners loaded, the fast model gets the
# slow clock-to-output and hides hold misses at the top.
source flow/scripts/load.tcl

set role   $::env(VIEW_ROLE)
set views  $::env(BUILD_DIR)/views
set top    $::env(DESIGN_TOP)
file mkdir $views

load_stage $::env(VIEWS_SOURCE) $::env(VIEW_CORNER)

# A routed source has its extracted parasitics beside it, and a clock tree
set spef $::env(BUILD_DIR)/[file rootname $::env(VIEWS_SOURCE)].spef
set routed [file exists $spef]
if {$routed} {
    set ::clock_tree_built 1
    read_spef $spef
}

# The model is written without port drivers, since write_timing_model counts
# the clock port's driver into every arc. Derates and uncertainty are left to
# the level that reads the model, and the scan enable is free, so that the
# model has the shift arcs too.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_flow_constraints
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Mean clock arrival at the registers, which the top's tree allows for
set handle [open $views/${top}_$role.latency w]
puts $handle [format "%.1f" [mean_clock_arrival clk]]
close $handle

write_timing_model -library_name ${top}_$role -cell_name $top $views/${top}_$role.lib
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
