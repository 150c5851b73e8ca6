# ----------------------------------------------------------------------------
# config.mk  Occasion partition settings by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The first synthesis at SORT_DEPTH 32 gave 3,310 um2 of standard cells after
# the scan swap, without the buffers of logic mapping. At 50% of the core less
# the 1,299 um2 of macros, the core is 7,920 um2. A width of half the height
# keeps the top about 2:1 with four partitions in a row, 10 um channels, a
# 32 um east column and its 20 um and 15 um strips.
# The core is 1,168 sites of 0.054 um by 464 rows of 0.270 um (50.1%). The
# margins put the core origin at 0.864 um and 1.080 um, so that macro origins
# on a grid of 0.432 um by 2.160 um sit on the site, row and M4 track grids.
FLOORPLAN_CORE_WIDTH         = 63.072
FLOORPLAN_CORE_HEIGHT        = 125.280
FLOORPLAN_MARGIN_X           = 0.864
FLOORPLAN_MARGIN_Y           = 1.080

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN_TOP                   = prach_occ
MACROS                       = fakeregfile_128x64 fakeram7_64x28
FLOW_VT                      = LVT RVT SLVT
SDC_FUNC                     = constraints/prach_occ_func.sdc
SDC_SHIFT                    = constraints/prach_occ_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# SLVT is left to timing repair, so ABC maps to LVT and RVT only. The units
# keep their hierarchy for the per-unit report, and shared blocks such as the
# carry-save trees are flattened into them, so that constants propagate.
SYNTH_RTL                   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_ROOT)designs/prach_occ.json"))["files"]))')
SYNTH_SLANG_ARGS             =
SYNTH_CORNER                 = SS
SYNTH_VT                     = LVT RVT
SYNTH_KEEP_MODULES           = occ_input* occ_accum* occ_window* occ_sort* occ_detect* occ_report* occ_ctrl*
SYNTH_ARGS                   = -booth
SYNTH_ABC_SCRIPT             = $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_ADDER_MAP              =
SYNTH_CLOCK_PS               = 1000
SYNTH_LOAD_FF                = 3.898
SYNTH_DONT_USE               = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_ENABLE                  = scan_en
SCAN_IN                      = scan_in
SCAN_OUT                     = scan_out
SCAN_CHAINS                  = 4
SCAN_EXCLUDE                 = DFFASRHQN*
SCAN_SYNC_FIRST              =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_TAP_DISTANCE       = 25
FLOORPLAN_ROW_HALO           = 1.08
FLOORPLAN_STACK_GAP          = 6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY                = 0.60
PLACE_PADDING                = 1
PLACE_DONT_USE               = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL*
PLACE_REPAIR_TIMING          = 0
PLACE_SETUP_MARGIN           = 0
PLACE_REPAIR_SEQUENCE        = unbuffer,sizeup,swap,buffer,vt_swap

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Repair sees the slow and the fast corner at once. Clock wires are timed
# on M5 (load.tcl), so that the tree is sized for its real layer.
CTS_CORNERS                  = slow fast
CTS_SCAN_OUT_GATE            = AND2x2_ASAP7_75t_R
CTS_PORT_BUFFER              = BUFx2_ASAP7_75t_R
CTS_ROOT_BUFFER              = BUFx12_ASAP7_75t_L
CTS_BUFFERS                  = BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE             =
CTS_CLUSTER_DIAMETER         =
CTS_MACRO_BUFFER             = BUFx12_ASAP7_75t_L
CTS_MACRO_ADVANCE            = 100
CTS_MACRO_WINDOW             = 15
CTS_MACRO_REACH              =
CTS_SETUP_MARGIN             = 20
CTS_HOLD_MARGIN              = 10
CTS_HOLD_CELLS               =
CTS_REPAIR_SEQUENCE          = unbuffer,sizeup,swap,buffer,vt_swap

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals route on M2 to M6 and reach M1 only at pins; M7 and above belong
# to the top.
ROUTE_SIGNAL_LAYERS          = M2-M6
ROUTE_CLOCK_LAYERS           = M4-M6
ROUTE_ADJUSTMENTS            = M2-M6 0.25
ROUTE_SLEW_MARGIN            = 15
ROUTE_CAP_MARGIN             = 10
ROUTE_SETUP_MARGIN           = 10
ROUTE_HOLD_MARGIN            = 10
ROUTE_ANTENNA_ITERATIONS     = 5
ROUTE_DRT_ITERATIONS         = 64

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Repair on the extracted parasitics at every finish corner. The margins
# cover the step from the estimates of the nets that repair changes to their
# extraction after routing.
ECO_SETUP_MARGIN             = 10
ECO_HOLD_MARGIN              = 10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Added after detailed placement. One group in each cell of a 20 um grid that
# holds standard cells, in LVT like the registers (specification, section
# 14). SDFH has no set or reset, so the high tie stays open.
SPARE_PITCH                  = 20
SPARE_REACH                  = 22
SPARE_GROUP                  = SDFHx1_ASAP7_75t_L:2 AO21x1_ASAP7_75t_L:2 OA21x2_ASAP7_75t_L:2 AND2x2_ASAP7_75t_L:2 \
                               OR2x2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:1 INVx1_ASAP7_75t_L:2 \
                               BUFx2_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1
SPARE_TIE_LOW                = TIELOx1_ASAP7_75t_L
SPARE_TIE_HIGH               = TIEHIx1_ASAP7_75t_L
SPARE_HIGH_PINS              = SETN RESETN
SPARE_SEARCH                 = 10

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Plain fill only, since decap cells added after routing can break spacing
# to the wires above them. Each threshold flavour has its own implant and
# needs fill of its own.
FINISH_CORNERS               = slow typical fast
FINISH_FILL_CELLS            = $(foreach tag,L R SL,FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
FINISH_GDS_ALLOW_EMPTY       = fakeram.* fakeregfile.*
FINISH_CUT_OHMS              = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECK_MACRO_ORIENTATIONS     = R0 MY
CHECK_FACING_MASTERS         = fakeregfile_128x64 fakeram7_64x28
# Starting utilization is the specification's 50% in revision A and about
# 54% in revision B, in the same core.
CHECK_UTILIZATION            = $(if $(filter b,$(VARIANT)),54,50)
CHECK_UTILIZATION_TOLERANCE  = 2
# Revision B keeps revision A's macro and partition places.
CHECK_PLACES_REFERENCE       = $(if $(filter b,$(VARIANT)),build/$(LEVEL)/a/reports/2_1_floorplan.places.txt)
CHECK_TOP_LAYER              = M6
CHECK_PIN_SIDES              = south:clk south:in_* north:rst_n north:cfg_* north:sts_* north:thr_* north:rpt_* north:scan_*
