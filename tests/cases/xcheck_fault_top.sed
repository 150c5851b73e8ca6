# ----------------------------------------------------------------------------
# xcheck_fault_top.sed  top_apb.sv copy with pready left out of reset
# ----------------------------------------------------------------------------
# Input for the four-state reset check's own test: it must fail on this RTL.
# Only the reset branch assigns pready at this indent.
/^      pready    <= 1'b0;$/d
