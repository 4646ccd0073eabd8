# ============================================================================
# ltr_small_block_func.sdc : 1.0 GHz constraints filed as 1100 MHz
# ============================================================================

create_clock -name clk_core -period 1000.000 [get_ports {clk_core}]
