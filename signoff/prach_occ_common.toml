# ----------------------------------------------------------------------------
# prach_occ_common.toml  Sign-off configuration that both revisions of the partition share
# ----------------------------------------------------------------------------
# Included by prach_occ.toml (revision A) and prach_occ_b.toml (revision B),
# whose [vars] give the variant and the bench folder (tb).

[files]
synth = "build/prach_occ/$variant/1_synth.v"
odb   = "build/prach_occ/$variant/6_final.odb"
gds   = "build/prach_occ/$variant/6_final.gds"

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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
