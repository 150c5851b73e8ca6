# ----------------------------------------------------------------------------
# eco_drc.tcl  Router's rule check of a routed database
# ----------------------------------------------------------------------------
# The router takes held nets as fixed shapes and misses some of its rules
# against them (corner spacing, shorts at vias and with cell shapes), so the
# spliced database is checked again with every net a plain net.
source flow/scripts/load.tcl

# The database holds the technology and the cells' LEFs
read_db $::env(ECO_DRC_DB)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
drt::check_drc -output_file $::env(ECO_DRC_OUT)
