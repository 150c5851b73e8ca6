# ----------------------------------------------------------------------------
# prach_top_func.sdc  Functional-mode constraints of the detector top
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is held low in functional operation, so the scan muxes pass
# their functional inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The table and report buffers have a typical view only, so their delays get
# a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_32x46]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Sample ports (clk)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set sample_inputs  [get_ports -filter "direction == input"  smp*]
set sample_outputs [get_ports -filter "direction == output" smp*]
set_input_delay  {*}$core_outside -max 400 $sample_inputs
set_input_delay  {*}$core_outside -min 0   $sample_inputs
set_output_delay {*}$core_outside -max 400 $sample_outputs
set_output_delay {*}$core_outside -min 0   $sample_outputs

# ----------------------------------------------------------------------------
# Report stream (clk)
# ----------------------------------------------------------------------------
set report_inputs  [get_ports -filter "direction == input"  rpt_*]
set report_outputs [get_ports -filter "direction == output" rpt_*]
set_input_delay  {*}$core_outside -max 550 $report_inputs
set_input_delay  {*}$core_outside -min 0   $report_inputs
set_output_delay {*}$core_outside -max 550 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs

# ----------------------------------------------------------------------------
# APB and interrupt (pclk)
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay  {*}$apb_outside -max 2250 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2250 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 16 shift on clk and chain 17 on pclk, with 30% of the period
# outside as in shift mode.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 300  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 300  $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 1500 [get_ports {scan_in[17]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[17]}]
set_output_delay {*}$apb_outside  -max 1500 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[17]}]

# The chains carry data only while scan_en is high, which this mode holds
# low, so the scan inputs start no functional path. Shift mode times them
# against its own budgets. The scan outputs need no exception, since the
# clock tree stage gates each of them with scan_en, which holds them at 0.
set_false_path -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous and assert into reset synchronizers.
# Each has a zero input delay on its own clock only so that the bound below
# has a start. The release is bounded to one core clock period and carries
# no hold check.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The request, acknowledge, core-ready and interrupt cross through two-flop
# synchronizers, and the address, write data and read data are held stable
# while the handshake that qualifies them is high. Every crossing is bounded
# to one core clock period, so the held bits settle before the synchronized
# handshake lets the other side sample them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning, since the phase is free.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
