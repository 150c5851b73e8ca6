# ----------------------------------------------------------------------------
# prach_top_a12_frozen.toml  Frozen table of the release 1.2 spare ECO
# ----------------------------------------------------------------------------
[frozen]
start  = "build/prach_top/a11/6_final.odb"
keep   = ["outline", "pins", "pin_order", "ports", "netlist", "placement", "clock_tree"]
reason = "release 1.2 adds spare cell groups and their tie nets to release 1.1's routed top; every released cell and connection stays as it is"
except = ["spare_*"]
