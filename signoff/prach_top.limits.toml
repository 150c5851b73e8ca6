# Shandong-PRACH detector top (prach_top): the specification's limits.
# Revision A (base) and revision B (type-B preamble set) are held to the same limits.
kind = "block"
kit  = "asap7"
cells = 24000                     # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% static drop per rail; each partition holds 0.5%

# Core clock at SS 0.63 V 100 C, APB clock asynchronous to it; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sample ports from the FFT engine (south edge).
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Report stream to the L1 controller (east edge).
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB and its interrupt (east edge), on pclk.
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Drive and load of every other port in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, against the 100 MHz shift clocks.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"                  # the top routes to M7; M8 and M9 carry power
top_supply_layer = "M9"

# Macro power assumed for static IR drop.
[power.macro_mw]
fakeram_32x46 = 1.5               # report buffer
fakeram7_64x28 = 1.5              # threshold and zone table

# Occasion throughput: first accepted sample beat to the occasion's summary word on the report stream.
[[goal]]
figure = "bench_occasion_cycles"
max = 35000

# Outline fixed at RTL freeze for both revisions: die 327.942 x 173.880 um, partition row in the same places.
[[goal]]
figure = "die_area_um2"
min = 57022.4
max = 57022.7
