# ----------------------------------------------------------------------------
# prach_top_common.toml  Sign-off configuration that both revisions of the top share
# ----------------------------------------------------------------------------
# Included by prach_top.toml (revision A) and prach_top_b.toml (revision B),
# whose [vars] give the variant, the partition's variant (block) and the bench
# folder (tb).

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
# Scan outputs in functional mode
# ----------------------------------------------------------------------------
# The functional SDC keeps the shift budgets on the scan outputs: 30% of the
# period outside, 0.3 ns on clk and 1.5 ns on pclk. Once the clock tree stage
# gates them with scan_en they are constant in this mode.
[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]"]
modes     = ["func"]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_out[17]"]
modes     = ["func"]
output_ns = [0.0, 1.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Hardened partition and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "prach_occ"
lef  = "build/prach_occ/$block/views/prach_occ.lef"
gds  = "build/prach_occ/$block/6_final.gds"
lib  = { slow = "build/prach_occ/$block/views/prach_occ_slow.lib", typical = "build/prach_occ/$block/views/prach_occ_typical.lib", fast = "build/prach_occ/$block/views/prach_occ_fast.lib" }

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rpt_tdata[46]", "rpt_tdata[47]", "rpt_tdata[48]", "rpt_tdata[49]", "rpt_tdata[50]", "rpt_tdata[51]", "rpt_tdata[52]", "rpt_tdata[53]", "rpt_tdata[54]", "rpt_tdata[55]", "rpt_tdata[56]", "rpt_tdata[57]", "rpt_tdata[58]", "rpt_tdata[59]", "rpt_tdata[60]", "rpt_tdata[61]", "rpt_tdata[62]", "rpt_tdata[63]"]
reason = "bits 63:46 of a report word are zero by the report stream's format"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk, and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack", "u_apb.request", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the APB bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.meta", "u_reset.u_core_sync.sync_rst_n", "u_reset.u_ready_sync.meta", "u_reset.u_ready_sync.sync_rst_n"]
reason = "the core reset asserts asynchronously into its synchronizer on clk and into the core-ready synchronizer on pclk, whose flag reaches the bridge through the two-flop u_reset.u_ready_flag_sync on both edges"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_reset.u_apb_sync.meta", "u_reset.u_apb_sync.sync_rst_n"]
reason = "the APB reset asserts asynchronously into its synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_address"]
reason = "the bridge holds direction, write data and address stable while the request is high, and the core takes them after u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.rdata_hold"]
reason = "the core holds the read data stable while the acknowledge is high, and the bridge takes it after u_ack_sync"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
reason = "the scan inputs feed the partitions' chains, which carry data only while scan_en is high, and are held in functional mode"
