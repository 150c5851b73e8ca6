# ----------------------------------------------------------------------------
# prach_top_shift.sdc  Scan-shift constraints of the detector top
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
# Ports on clk
# ----------------------------------------------------------------------------
# Every port keeps 30% of the shift period (3,000 ps) outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set core_inputs  [get_ports -filter "direction == input"  {smp* rpt_*}]
set core_outputs [get_ports -filter "direction == output" {smp* rpt_*}]
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports on pclk
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata* scan_in[17]}]
set apb_outputs [get_ports {prdata* pready pslverr irq scan_out[17]}]
set_input_delay  {*}$apb_outside -max 3000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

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
# The clocks stay asynchronous while shifting, and no chain mixes them. The
# synchronized handshakes and the data they qualify keep the functional
# bound of one core clock period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning, since the phase is free.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
