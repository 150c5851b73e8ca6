# ----------------------------------------------------------------------------
# xcheck_fault_occ.sed  occ_ctrl.sv copy with sts_busy left out of reset
# ----------------------------------------------------------------------------
# Input for the four-state reset check's own test: it must fail on this RTL.
/^      sts_busy   <= 1'b0;$/d
