# ----------------------------------------------------------------------------
# placed_netlist.tcl  Netlist of a placed database for simulation
# ----------------------------------------------------------------------------
read_db $::env(NETLIST_DB)

# Taps, fill and decaps have no function and are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
