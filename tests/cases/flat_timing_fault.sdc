# ----------------------------------------------------------------------------
# flat_timing_fault.sdc  Deliberately faulted top constraints
# ----------------------------------------------------------------------------
# Input for the flat timing check's own test: it must fail on these
# constraints.
source constraints/prach_top_func.sdc

# 900 ps of setup uncertainty leaves 100 ps of the core cycle, less than any
# crossing between a partition and a top register takes
set_clock_uncertainty -setup 900 [get_clocks clk]
