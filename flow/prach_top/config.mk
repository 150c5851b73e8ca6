# ----------------------------------------------------------------------------
# config.mk  Detector top settings by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN_TOP = prach_top
MACROS     = fakeram7_64x28 fakeram_32x46
FLOW_VT    = LVT RVT SLVT
SDC_FUNC   = constraints/prach_top_func.sdc
SDC_SHIFT  = constraints/prach_top_shift.sdc

# The partitions are hardened blocks, read as the abstract and the timing
# views of each corner that the partition's own flow writes. BLOCK_VARIANT
# lets a synthesis alone read another variant's views of the same ports.
BLOCKS        = prach_occ
BLOCK_VARIANT ?= $(VARIANT)
BLOCK_VIEWS   = build/prach_occ/$(BLOCK_VARIANT)/views
BLOCK_LEFS    = $(BLOCK_VIEWS)/prach_occ.lef
BLOCK_LIBS_SS = $(BLOCK_VIEWS)/prach_occ_slow.lib
BLOCK_LIBS_TT = $(BLOCK_VIEWS)/prach_occ_typical.lib
BLOCK_LIBS_FF = $(BLOCK_VIEWS)/prach_occ_fast.lib
BLOCK_MASTERS = prach_occ
BLOCK_LATENCIES = $(BLOCK_VIEWS)/prach_occ_slow.latency $(BLOCK_VIEWS)/prach_occ_fast.latency

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# prach_occ comes from the Liberty view of its abstract, read as a black
# box, so the files that only the partition uses are left out.
SYNTH_ALL_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_ROOT)designs/prach_top.json"))["files"]))')
SYNTH_BLOCK_RTL    := $(filter-out $(DESIGN_ROOT)rtl/occ/occ_frame.sv,$(filter $(DESIGN_ROOT)rtl/occ/%,$(SYNTH_ALL_RTL))) $(DESIGN_ROOT)rtl/lib/mem_tp128x64.sv
SYNTH_RTL          ?= $(filter-out $(SYNTH_BLOCK_RTL),$(SYNTH_ALL_RTL))
SYNTH_SLANG_ARGS   =
SYNTH_CORNER       = SS
SYNTH_VT           = LVT RVT
SYNTH_KEEP_MODULES = top_xbar* top_rptmerge* top_thrtab* top_apb* top_regs* top_link* top_reset*
SYNTH_ARGS         =
SYNTH_ABC_SCRIPT   = $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_ADDER_MAP    =
SYNTH_CLOCK_PS     = 1000
SYNTH_LOAD_FF      = 3.898
SYNTH_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The partitions' chains use scan_in and scan_out 0 to 15. The top's own
# flops form chain 16 on clk and chain 17 on pclk, so no chain mixes clocks.
SCAN_ENABLE      = scan_en
SCAN_IN          = scan_in
SCAN_OUT         = scan_out
SCAN_CHAINS      = 2
SCAN_FIRST_CHAIN = 16
SCAN_CLOCKS      = clk pclk
SCAN_EXCLUDE     = DFFASRHQN*
SCAN_SYNC_FIRST  = *_sync*meta*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partition row sets the outline. From west to east it holds a margin,
# the four partitions with plain channels, and the east column; from south
# to north the crossbar strip, the row and the bus strip. Lengths in um.
# A 20 um crossbar strip detoured the clock trunk and the crossbar's nets
# at global route (a 118 fF trunk net, 1 ns on one data net), so it is 30 um.
FLOORPLAN_WEST_MARGIN = 5.0
FLOORPLAN_CHANNEL     = 10.0
FLOORPLAN_EAST_COLUMN = 32.0
FLOORPLAN_SOUTH_STRIP = 30.0
FLOORPLAN_NORTH_STRIP = 15.0
FLOORPLAN_MARGIN_X    = 0.864
FLOORPLAN_MARGIN_Y    = 1.080

# Core size from the partition's abstract. Partition origins lie on the
# 0.432 um by 2.160 um grid of sites, rows and M4 tracks, and the core is a
# whole number of sites and rows.
FLOORPLAN_BLOCK_SIZE  = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BLOCK_LEFS) 2>/dev/null)
FLOORPLAN_CORE_WIDTH  = $(shell awk -v w=$(word 1,$(FLOORPLAN_BLOCK_SIZE)) 'BEGIN { \
    x0 = 0.432 * int(($(FLOORPLAN_MARGIN_X) + $(FLOORPLAN_WEST_MARGIN)) / 0.432 + 0.5); \
    pitch = 0.432 * int((w + $(FLOORPLAN_CHANNEL)) / 0.432 + 0.5); \
    width = x0 + 3 * pitch + w + $(FLOORPLAN_EAST_COLUMN) - $(FLOORPLAN_MARGIN_X); \
    printf "%.3f", 0.054 * int(width / 0.054 + 0.999) }')
FLOORPLAN_CORE_HEIGHT = $(shell awk -v h=$(word 2,$(FLOORPLAN_BLOCK_SIZE)) 'BEGIN { \
    y0 = 2.16 * int(($(FLOORPLAN_MARGIN_Y) + $(FLOORPLAN_SOUTH_STRIP)) / 2.16 + 0.5); \
    height = y0 + h + $(FLOORPLAN_NORTH_STRIP) - $(FLOORPLAN_MARGIN_Y); \
    printf "%.3f", 0.27 * int(height / 0.27 + 0.999) }')

FLOORPLAN_TAP_DISTANCE = 25
FLOORPLAN_ROW_HALO     = 1.08
FLOORPLAN_STACK_GAP    = 6.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# One VDD and VSS pair of M7 straps in every tenth group of three M7 tracks.
PDN_M7_GROUPS = 10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY  = 0.50
PLACE_PADDING  = 1
# A repair buffer over a partition may lie 64 um from the nearest row
PLACE_MAX_DISPLACEMENT = 1000 300
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL*
PLACE_REPAIR_TIMING   = 1
PLACE_SETUP_MARGIN    = 50
PLACE_REPAIR_SEQUENCE = unbuffer,sizeup,swap,buffer,vt_swap

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each partition's clk pin hangs on a trunk of its own from the port, and a
# chain of delay buffers holds the register tree back by the partition's
# insertion delay (cts.tcl). The macros' inputs come from flops and need
# 50 ps of hold, while their read data have over 500 ps to spare, so the
# macros are clocked 40 ps ahead of the earliest register, from a tap within
# 25 um (a tap across the east column gave their buffers a 449 ps edge).
CTS_CORNERS          = slow fast
CTS_SCAN_OUT_GATE    = AND2x2_ASAP7_75t_R
CTS_PORT_BUFFER      = BUFx2_ASAP7_75t_R
CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
CTS_BUFFERS          = BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     =
CTS_CLUSTER_DIAMETER =
CTS_MACRO_BUFFER     = BUFx12_ASAP7_75t_L
CTS_MACRO_ADVANCE    = 40
CTS_MACRO_WINDOW     = 15
CTS_MACRO_REACH      = 25
CTS_BLOCK_BUFFER     = BUFx12_ASAP7_75t_L
CTS_DELAY_BUFFER     = BUFx4_ASAP7_75t_R
CTS_DELAY_LIMIT      = 24
CTS_TRUNK_STEP       = 40
CTS_REGION_CLOCK     = clk
CTS_BLOCK_WINDOW     = 10
CTS_REGION_WINDOW    = 20
# Repair after the tree keeps 40 ps of setup (below, at global route too)
CTS_SETUP_MARGIN     = 40
CTS_HOLD_MARGIN      = 10
CTS_HOLD_CELLS       =
CTS_REPAIR_SEQUENCE  = unbuffer,sizeup,swap,buffer,vt_swap

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals route on M2 to M7. The chip's M7 tracks are obstructions from the
# power grid stage on, and M8 and M9 carry only power. The partitions block
# M1 to M6, so a clock branch from one strip to the other crosses them on M7;
# confined to M4 to M6, the register tree went round the partitions and its
# insertion grew from 455 ps to over 1 ns at global route. Hold is repaired
# with 20 ps to spare, since the sample-port slices lost up to 19 ps of hold
# from the global route to extraction in run 106. Setup keeps 40 ps: in run
# 111 the paths from rpt_tready to the report stream's output register read
# +17.8 ps at global route and -28.0 ps at sign-off, and hold repair, held
# only to 10 ps of setup, had put three buffers on their common stem (107 ps
# at the slow corner) while those registers kept 50 ps of hold at the fast
# corner.
#
# Slew is repaired to 30% under the limit, because weak drivers of long nets
# (SDFHx1 outputs, INVx1) read up to 1.5 times their global route estimate
# once routed, and the ECO's new route of every net moves them again.
ROUTE_SIGNAL_LAYERS      = M2-M7
ROUTE_CLOCK_LAYERS       = M4-M7
ROUTE_ADJUSTMENTS        = M2-M7 0.25
ROUTE_SLEW_MARGIN        = 30
ROUTE_CAP_MARGIN         = 10
ROUTE_SETUP_MARGIN       = 40
ROUTE_HOLD_MARGIN        = 20
ROUTE_ANTENNA_ITERATIONS = 5
ROUTE_DRT_ITERATIONS     = 64

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Repair on the extracted parasitics at every finish corner. The margins
# cover the step from the estimates of the nets that repair changes to their
# extraction after routing, and the new route of every net: in run 111 the
# ECO's repair left +12.2 ps and its new route read -21.0 ps.
ECO_SETUP_MARGIN     = 30
ECO_HOLD_MARGIN      = 10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Added after detailed placement. One group in each cell of a 30 um grid that
# holds standard cells, which puts a row of groups along each strip and a
# column in the east column, and a covering group for each cell that those
# leave beyond the reach (specification, section 14). A group of nine keeps
# the share under 2%: AO21 and OA21 with a tied input serve as AND and OR
# gates. The reset synchronizers' register kind takes the high tie on its
# set and reset.
SPARE_PITCH            = 30
SPARE_REACH            = 22
SPARE_GROUP            = SDFHx1_ASAP7_75t_L:1 DFFASRHQNx1_ASAP7_75t_L:1 AO21x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 \
                         INVx1_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1
SPARE_TIE_LOW          = TIELOx1_ASAP7_75t_L
SPARE_TIE_HIGH         = TIEHIx1_ASAP7_75t_L
SPARE_HIGH_PINS        = SETN RESETN
SPARE_SEARCH           = 10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The partitions' own streams replace their abstracts in the GDS.
FINISH_CORNERS         = slow typical fast
FINISH_FILL_CELLS      = $(foreach tag,L R SL,FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
FINISH_GDS_ALLOW_EMPTY = fakeram.* fakeregfile.*
FINISH_BLOCK_GDS       = build/prach_occ/$(BLOCK_VARIANT)/6_final.gds
FINISH_CUT_OHMS        = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The outline follows the partition row and the strips, not the logic area,
# so the starting utilization is low. The figure guards the strips and the
# column against an unplanned change.
CHECK_MACRO_ORIENTATIONS    = R0
CHECK_FACING_MASTERS        = fakeram7_64x28 fakeram_32x46
CHECK_UTILIZATION           = 10
CHECK_UTILIZATION_TOLERANCE = 2
# Revision B keeps revision A's macro and partition places.
CHECK_PLACES_REFERENCE      = $(if $(filter b,$(VARIANT)),build/$(LEVEL)/a/reports/2_1_floorplan.places.txt)
CHECK_TOP_LAYER             = M9
CHECK_PIN_SIDES             = south:smp* south:clk south:rst_n east:rpt_* east:p* east:irq west:scan_*
CHECK_SCAN_ENDPOINTS        = */SI u_occ*/scan_in*
