# Shandong-PRACH occasion partition (prach_occ): the specification's limits.
# Revision A (base) and revision B (type-B preamble set) are held to the same limits.
kind = "block"
kit  = "asap7"
cells = 50000                     # ceiling: twice the planned 25,000 cells of one partition

[limits]
ir_drop_pct = 0.5                 # the partition's share of the 3% static drop per rail; the top holds 2.5%

# Core clock at SS 0.63 V 100 C; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"                  # partitions route on M1 to M6
top_supply_layer = "M6"           # M7 and above belong to the top and the chip

# Macro power assumed for static IR drop.
[power.macro_mw]
fakeregfile_128x64 = 4.0          # two-port accumulator bank
fakeram7_64x28 = 1.5              # single-port window buffer

# Occasion throughput: first accepted sample beat to the occasion's summary report word.
[[goal]]
figure = "bench_occasion_cycles"
max = 35000

# Outline fixed at RTL freeze for both revisions: die 64.800 x 127.440 um (core 63.072 x 125.280 um),
# sized for 50% starting utilization in revision A.
[[goal]]
figure = "die_area_um2"
min = 8258.0
max = 8258.3
