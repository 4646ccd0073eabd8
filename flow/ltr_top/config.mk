# ============================================================================
# config.mk : flow settings of the top level
# ============================================================================

export DESIGN_TOP = ltr_top

# The partition's RTL is read for its ports alone: synthesis keeps it as a
# black box, and layout takes the hardened block's views.
export RTL = $(sort $(wildcard rtl/common/*.sv)) \
      $(sort $(wildcard rtl/cluster/*.sv)) \
      $(sort $(wildcard rtl/top/*.sv))

export SDC_FUNC  = constraints/ltr_top_func.sdc
export SDC_SHIFT = constraints/ltr_top_shift.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition's views come from its own flow, at the build grade. Synthesis
# can run before they exist, with the partition as a plain black box, but
# layout needs them.
CLUSTER_VIEWS ?= build/ltr_cluster/views

export MACRO_LEFS    = $(LEF_DIR)/fakeram_256x128.lef $(wildcard $(CLUSTER_VIEWS)/ltr_cluster.lef)
export MACRO_LIBS_SS = $(wildcard $(CLUSTER_VIEWS)/$(BUILD_GRADE)/ltr_cluster_SS.lib) $(LIB_DIR)/fakeram_256x128.lib
export MACRO_LIBS_TT = $(wildcard $(CLUSTER_VIEWS)/$(BUILD_GRADE)/ltr_cluster_TT.lib) $(LIB_DIR)/fakeram_256x128.lib
export MACRO_LIBS_FF = $(wildcard $(CLUSTER_VIEWS)/$(BUILD_GRADE)/ltr_cluster_FF.lib) $(LIB_DIR)/fakeram_256x128.lib

# Synthesis times the partitions by their port budgets alone, so that the
# top's netlist does not move with the partition's layout.
export SYNTH_MACRO_LIBS = $(wildcard $(CLUSTER_VIEWS)/$(BUILD_GRADE)/ltr_cluster_budget.lib) $(LIB_DIR)/fakeram_256x128.lib


CLUSTER_GDS ?= build/ltr_cluster/final/ltr_cluster.gds

# The kit ships no SRAM layout, so the SRAMs stay empty cells in the GDS.
export MACRO_GDS       = $(wildcard $(CLUSTER_GDS))
export GDS_ALLOW_EMPTY = fakeram_256x128

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VT_LIST          = LVT RVT SLVT
export SYNTH_BLACKBOXES = ltr_cluster
export SYNTH_EFFORT     = medium

export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the partitions and the 4:1 shape, so the use of
# the rows is an outcome. Counted with the macros, over the rows above and
# below the partitions, it is the figure that the floorplan check holds the
# top to.
export CORE_UTILIZATION  = 70
export DIE_ASPECT        = 4
export CORE_MARGIN       = 1.08
export PARTITION_CHANNEL = 10
export SRAM_GAP          = 4.32
export SRAM_CHANNEL      = 14
export MACRO_HALO        = 1.08
export BAND_MIN          = 16
export PIN_LAYER         = M5
export PIN_SIDE_LAYER    = M4
export PIN_DEPTH         = 0.384

# Port buffers stand in rows within PORT_BUFFER_REACH um of their pins. The
# PHY ports' buffers fill a band under the partitions to PORT_BAND_FILL.
export PORT_BUFFER       = BUFx3_ASAP7_75t_SL
export PORT_BAND_FILL    = 0.5
export PORT_BUFFER_REACH = 4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The first row of VDD bumps lies 20.6 um above the die's lower edge, and
# each VSS row 2.5 um above its VDD row, one M8 width and spacing, so that
# every bump sits on an M8 strap of its own net. The sources of the
# sign-off configuration are these bumps.
export PDN_PIN_LAYER    = M9
export PDN_BUMP_PITCH   = 40
export PDN_BUMP_ROW     = 20.6
export PDN_M8_WIDTH     = 1.5
export PDN_M8_SPACING   = 1.0
export PDN_M8_PITCH     = 5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.55
export TAP_DISTANCE      = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_WIRE_LAYER  = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 8
export SCAN_FIRST_CHAIN = 32
export SCAN_MAX_LENGTH  = 800
export SCAN_CLOCK_PORTS = clk_core pclk
export SCAN_ASYNC_PORTS = rst_core_n presetn

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree buffers in the flops' flavour
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L

# At 30 ps the tree split the top's flops into groups 50 ps apart (103.1 ps
# over the hierarchy at SS); at 20 ps the hierarchy read 70.7 ps.
export CTS_MAX_SKEW      = 20
export CLOCK_LAYERS      = M4-M7
export SRAM_MASTER       = fakeram_256x128
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_GATE   = ICGx8DC_ASAP7_75t_L
export SRAM_TAP_DROP     = 2
export SRAM_TAP_STAGES   = 4

# Partition clk_core pins held back until the PHY TX outputs' hold at FF
# is within this allowance of the adapter inputs', since routing takes
# about that much more from the inputs
export CORE_PIN_HOLD_ALLOWANCE = 25
export CORE_PIN_DELAY_MAX      = 4

# Clock gates other than the SRAMs' held back while that lowers the hold
# shortfall of their branch's paths at FF (the tree stage tells the sums)
export GATE_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export GATE_CLOCK_DELAY_MAX    = 4

# Trunk of the four partition clk_core pins, above their pins
export CORE_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CORE_CLOCK_TRUNK_RISE   = 3

# Shift lead of each partition's clk_core pin over its scan_clk pin: aim,
# floor and ceiling at each corner, and the trunk and cells that build it
export PARTITION_MASTER          = ltr_cluster
export SCAN_CLOCK_LEAD           = SS 66 45 72 TT 49 30 57 FF 39 22 47
export SCAN_CLOCK_LEAD_TOLERANCE = 6

# Sign-off's extraction read a lead 2.7 ps above the flow's at FF
export SCAN_CLOCK_LEAD_GUARD     = 4
export SCAN_CLOCK_TRUNK_BUFFER   = BUFx16f_ASAP7_75t_L
export SCAN_CLOCK_TRUNK_RISE     = 1.5
export SCAN_CLOCK_TRUNK_STEP     = 120
export SCAN_CLOCK_DELAY_BUFFER   = BUFx2_ASAP7_75t_L
export SCAN_PCLK_TOLERANCE       = 15
export SCAN_CLOCK_DELAY_MAX      = 12
export SCAN_CLOCK_TRIM_BUFFERS   = $(foreach vt,R L SL,$(foreach size,x2 x3 x4 x6f x8 x12 x16f,BUF$(size)_ASAP7_75t_$(vt)))

# Clock ECO on the extracted layout: cells that the SRAM taps are sized
# among, those of the partition branches and those that may drive a
# partition pin, and the aim of the SRAM clocks ahead of their input
# registers, held 1 ps inside the plan's 20 to 40 ps. The partition
# branches stay in the tree's own Vt, so that all four scale alike across
# corners. The clock balance reads sign-off's extraction, run by
# RC_EXTRACTOR.
export CLOCK_ECO_BUFFERS    = $(foreach vt,L R,$(foreach size,x4 x4f x5 x6f x8 x10 x12 x12f x16f,BUF$(size)_ASAP7_75t_$(vt)))
export CLOCK_BRANCH_BUFFERS = $(foreach size,x4 x4f x5 x6f x8 x10 x12 x12f x16f,BUF$(size)_ASAP7_75t_L)
export CLOCK_PIN_DRIVERS    = $(foreach size,x8 x10 x12 x12f x16f,BUF$(size)_ASAP7_75t_L)
export CLOCK_ECO_ROUNDS     = 3
export CLOCK_DELAY_BUFFER   = BUFx4_ASAP7_75t_L

# A partition pin more than this ahead of the latest at SS once its branch
# is sized takes a delay buffer (the cell above, about 17 ps at SS and 9 at
# FF), since routed branches have come out up to 17 ps apart, mostly in
# wire, where sizing reaches about 5 ps (ps)
export CORE_PIN_DELAY_GAP   = 10
export RC_EXTRACTOR         = $(VIEWER) -no_splash -no_init -threads $(THREADS) -exit
export SRAM_AHEAD           = 30
export SRAM_AHEAD_MARGIN    = 9

# Tree buffers above the latest clk_core sink that the routed stage sizes
# while that sink's latency at SS exceeds the aim, 10 ps inside the plan's
# clk_core insertion of 530 ps (ps)
export CLOCK_LATEST_LEVELS  = 5
export CLOCK_LATEST_AIM     = 520

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired to no margin before routing. The repair on the
# extracted layout keeps 10 ps, because flat timing on sign-off's
# extraction read a shift-mode path from clk_core to pclk registers 7 ps
# worse than the flow's own.
export SETUP_MARGIN       = 10
# The repair after the tree works on placement estimates and left the APB
# address decode 25 ps short once routed, so it keeps 30 ps.
export SETUP_MARGIN_TREE  = 30
export HOLD_MARGIN        = 0
export HOLD_MARGIN_ROUTED = 10
export HOLD_LIMIT_PCT     = 10
export ECO_ROUNDS         = 2
export STATIC_TEST_PORTS  = scan_mode scan_en

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GRT_LAYER_ADJUSTMENT = 0.25

# ----------------------------------------------------------------------------
# Timing corners of each stage
# ----------------------------------------------------------------------------

export CORNERS_PLACE = SS
export CORNERS       = SS TT FF

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One site of the 30 stands in each partition channel, inside its fence.
export SPARE_SITES    = 30
export SPARE_FENCES   = channel_cells
export SPARE_CELLS    = INVx2_ASAP7_75t_L 60 NAND2x1_ASAP7_75t_L 60 NOR2x1_ASAP7_75t_L 60 \
                        AOI21x1_ASAP7_75t_L 30 AO22x1_ASAP7_75t_L 30 BUFx4_ASAP7_75t_L 30 \
                        SDFHx1_ASAP7_75t_L 20 DFFHQNx1_ASAP7_75t_L 6 DFFASRHQNx1_ASAP7_75t_L 4
export SPARE_TIE_LOW  = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
