# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis at the slow corner
# ----------------------------------------------------------------------------
yosys -import

set top     $::env(DESIGN_TOP)
set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

proc dont_use_args {} {
    set args {}
    foreach pattern $::env(SYNTH_DONT_USE) { lappend args -dont_use $pattern }
    return $args
}

proc liberty_args {files} {
    set args {}
    foreach lib $files { lappend args -liberty $lib }
    return $args
}

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------
# Standard cells and macros as black boxes, so that the wrappers' cell and
# macro instances resolve to their Liberty views.
set block_libs [expr {[info exists ::env(BLOCK_LIBS_SS)] ? $::env(BLOCK_LIBS_SS) : ""}]
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS) $block_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Hardened blocks keep only their ports
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes --blackboxed-module $module }
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$blackboxes \
    {*}$::env(SYNTH_SLANG_ARGS) {*}$::env(SYNTH_RTL)
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Unit hierarchy
# ----------------------------------------------------------------------------
# The partition's units stay separate modules for the per-unit report, and
# the wrappers are flattened into them.
foreach pattern $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 $pattern
}

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------
set synth_args [list -top $top -flatten -noabc -extra-map $::env(SYNTH_LCU_MAP) {*}$::env(SYNTH_ARGS)]
synth {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if {$::env(SYNTH_ADDER_MAP) ne ""} {
    extract_fa
    techmap -map $::env(SYNTH_ADDER_MAP)
    techmap
    opt -fast -purge
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
dfflibmap {*}[liberty_args $::env(SYNTH_SEQ_LIBS)] {*}[dont_use_args]
opt

setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle

abc -script $::env(SYNTH_ABC_SCRIPT) {*}[liberty_args $::env(SYNTH_LIBS)] {*}[dont_use_args] \
    -constr $constraints -D $::env(SYNTH_CLOCK_PS)

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}[liberty_args [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
