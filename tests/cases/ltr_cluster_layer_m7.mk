# ============================================================================
# ltr_cluster_layer_m7.mk : cluster settings routed one layer too high
# ============================================================================

# The floorplan check must refuse these settings, since the partition may
# route on M1 to M6 only.
export CORE_UTILIZATION  = 52
export MAX_ROUTING_LAYER = M7
export PDN_PIN_LAYER     = M6
export SCAN_CHAINS       = 8
export SCAN_MAX_LENGTH   = 800
export SCAN_CLOCK_PORTS  = clk_core fclk_rx
