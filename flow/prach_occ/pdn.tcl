# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the occasion partition
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row boundary, M5 and M6 straps at 2.7 um. The M6
# straps are the partition's supply pins, which the top reaches from M7. At
# 5.4 um the rows beside the accumulator banks and the window buffers saw
# twice the partition's drop share, since each was fed from one strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.700 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. Wider and
# denser M5 straps cross each macro, land on every bar and join the M6
# straps above, so that a macro's current spreads over many cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_64x28} -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.864 -offset 0.300

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
