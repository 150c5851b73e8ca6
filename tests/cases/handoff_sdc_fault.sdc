# ----------------------------------------------------------------------------
# handoff_sdc_fault.sdc  Hand-off SDC that names a path of the build machine
# ----------------------------------------------------------------------------
current_design prach_top
set_units -time ps -capacitance fF
create_clock -name clk -period 1000.000 [get_ports {clk}]
set_driving_cell -library /work/main/build/lib/asap7sc7p5t_INVBUF_RVT_SS -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {rst_n}]
