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
export HOLD_MARGIN       = 10
export HOLD_BUFFER_LIMIT = 8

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
