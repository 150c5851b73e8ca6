# ----------------------------------------------------------------------------
# prach_top.toml  Sign-off configuration of the detector top
# ----------------------------------------------------------------------------
include  = ["signoff/prach_top.limits.toml", "signoff/prach_top_bumps.toml"]
name     = "prach_top-$variant"
design   = "designs/prach_top.json"
patience = 4

[vars]
variant = "a"

[files]
synth = "build/prach_top/$variant/1_synth.v"
odb   = "build/prach_top/$variant/6_final.odb"
gds   = "build/prach_top/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/prach_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "prach_occ"
lef  = "build/prach_occ/$variant/views/prach_occ.lef"
gds  = "build/prach_occ/$variant/6_final.gds"
lib  = { slow = "build/prach_occ/$variant/views/prach_occ_slow.lib", typical = "build/prach_occ/$variant/views/prach_occ_typical.lib", fast = "build/prach_occ/$variant/views/prach_occ_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
