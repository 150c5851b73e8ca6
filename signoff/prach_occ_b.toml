# ----------------------------------------------------------------------------
# prach_occ_b.toml  Sign-off configuration of the occasion partition, revision B
# ----------------------------------------------------------------------------
include = "signoff/prach_occ.limits.toml"
name    = "prach_occ-$variant"
design  = "build/revision_b/designs/prach_occ.json"

[vars]
variant = "b"

[files]
synth = "build/prach_occ/$variant/1_synth.v"
odb   = "build/prach_occ/$variant/6_final.odb"
gds   = "build/prach_occ/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Revision A's layout
# ----------------------------------------------------------------------------
# Revision B keeps revision A's outline, pins and pin order. The places of the
# macros are held by the floorplan check against revision A's
# floorplan.
[frozen]
start = "build/prach_occ/a/6_final.odb"
keep  = ["outline", "pins", "pin_order"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/prach_occ_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_occ_shift.sdc"]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------
# Every input is registered near its pin and every output leaves a flop, so
# 450 ps each way of the 1,000 ps period is left to the top.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Clock gate bench
# ----------------------------------------------------------------------------
# Probes are bound to the ICG cells, which the design's own bench may not
# reach, so this bench counts for coverage and mutants but not at a release.
[[extra_bench]]
top      = "occ_gate_tb"
files    = ["build/revision_b/tb/gate_probe.sv", "build/revision_b/tb/occ_gate_tb.sv"]
plusargs = ["+test=gates"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_tuser[6]", "in_tuser[7]", "thr_rdata[26]", "thr_rdata[27]"]
reason = "the destination field of tuser is decoded by the top's crossbar, and the table entry's reserved bits are not used"
