# ----------------------------------------------------------------------------
# sdc_fault.sdc  Deliberately faulted partition constraints
# ----------------------------------------------------------------------------
# Input for the flow check's own test: it must fail on these constraints.
source constraints/prach_occ_func.sdc

# An input left without a delay, so its paths are unconstrained
unset_input_delay -clock clk [get_ports in_tvalid]

# A constraint on a port that does not exist
set_input_delay -clock clk -max 450 [get_ports in_tstrobe]
