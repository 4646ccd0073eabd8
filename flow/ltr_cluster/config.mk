# ============================================================================
# config.mk : flow settings of the cluster partition
# ============================================================================

export DESIGN_TOP = ltr_cluster

export RTL = rtl/common/ltr_sync.sv \
      rtl/common/ltr_reset_sync.sv \
      rtl/common/ltr_clock_gate.sv \
      rtl/common/ltr_clock_mux.sv \
      $(sort $(wildcard rtl/cluster/*.sv))

export SDC_FUNC  = constraints/ltr_cluster_func.sdc
export SDC_SHIFT = constraints/ltr_cluster_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock tree.
export VT_LIST          = LVT RVT SLVT
export SYNTH_BLACKBOXES =
export SYNTH_EFFORT     = medium

# DFFHQx4 and DFFLQx4 have no scan twin, and the flops of the second and
# third flavour would mix thresholds inside the scan swap.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* \
                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION = 52
export CORE_ASPECT      = 3.5

# Core of the plan: the first synthesis's 2,955 um2 of cells and 380 um2
# of scan growth at the utilisation and aspect above
export CORE_WIDTH       = 150.39
export CORE_HEIGHT      = 42.66
export CORE_MARGIN      = 1.08
export PIN_LAYER        = M5
export PIN_DEPTH        = 0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_STRAP_LAYERS = M5 M6
export PDN_PIN_LAYER    = M6
export PDN_STRAP_PITCH  = 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export TAP_DISTANCE      = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export CLOCK_WIRE_LAYER  = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 8
export SCAN_MAX_LENGTH  = 800
export SCAN_CLOCK_PORTS = clk_core fclk_rx
export SCAN_ASYNC_PORTS = rst_rx_n
export STATIC_TEST_PORTS = scan_mode scan_en

# Scan flops are RVT: their clock pin takes about 13 % less energy than the
# LVT flop's, and release run 1.5 left over 70 ps of setup slack in every
# scene. Synchroniser stages stay LVT.
export SCAN_FLOP_VT     = R

# Once the tree stands, scan flops on paths with less setup slack than
# power recovery keeps in hand go back to LVT, because the repair would
# otherwise upsize their logic by more than the flop saves (ps).
export SCAN_FLOP_VT_FLOOR = 25

# ----------------------------------------------------------------------------
# Timing corners of each stage
# ----------------------------------------------------------------------------

export CORNERS_PLACE  = SS
export CORNERS_REPAIR = SS TT FF

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Trees are built of LVT buffers, the flavour of the flops.
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW      = 30
export MIN_CLOCK_LAYER   = M4

# Setup slack kept in hand by power recovery at the tree. Release run 1.5
# lost 7 ps from the tree stage to sign-off in functional mode at SS, and
# its shift mode stayed over 70 ps.
export RECOVER_POWER_MARGIN = 20

# Port buffers start as the smallest RVT buffer rather than BUFx3 SLVT,
# which later repair took down to BUFx2 RVT on most of the 1,430 ports.
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# The scan_clk port buffer drives the fclk_rx tree in shift mode. It is
# idle in functional mode, so its Vt costs no switching power.
export SCAN_CLOCK_PORT_BUFFER = BUFx2_ASAP7_75t_SL

# Hold margins in ps of three path groups: functional paths inside the
# partition, functional paths from and to the clk_core ports, and all
# shift-mode paths (chain hops among them). Only ends that miss a margin
# are mended. Release run 1.5 lost hold slack from each stage's wires to
# the next one's as follows (FF, worst end):
#   tree to global route     func  -8.5  shift -18.2
#   global route to routed   func  -0.9  shift  -3.0
#   routed to sign-off       func  -1.4  shift  -1.4
# Placement wires move hold too far to be repaired at the tree: mending
# its misses there left 31.6 um2 of hold buffers on the routed layout,
# against 28.4 um2 when hold is first repaired at global route. The ports
# keep the 10 ps for flat timing at the top in both later stages.
export HOLD_UNCERTAINTY  = 8
export HOLD_MARGIN_CTS   = none
export HOLD_MARGIN_GRT   = 2 10 5
export HOLD_MARGIN_ECO   = 3 10 3
export HOLD_PORT_INPUTS  = adp_tx_data[*] adp_tx_valid ctl_* core_rst_n
export HOLD_PORT_OUTPUTS = adp_tx_ready adp_rx_data[*] adp_rx_valid res_* sts_*
export HOLD_BUFFER_LIMIT = 3
export HOLD_SCAN_LIMIT   = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GRT_LAYER_ADJUSTMENT = 0.25

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_SITES    = 24
export SPARE_CELLS    = INVx2_ASAP7_75t_L 48 NAND2x1_ASAP7_75t_L 48 NOR2x1_ASAP7_75t_L 48 \
                        AOI21x1_ASAP7_75t_L 24 AO22x1_ASAP7_75t_L 24 BUFx4_ASAP7_75t_L 24 \
                        SDFHx1_ASAP7_75t_L 24 SDFLx1_ASAP7_75t_L 8 DFFHQNx1_ASAP7_75t_L 8
export SPARE_TIE_LOW  = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
