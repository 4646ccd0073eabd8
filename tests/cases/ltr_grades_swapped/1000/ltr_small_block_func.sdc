# ============================================================================
# ltr_small_block_func.sdc : 1.1 GHz constraints filed as 1000 MHz
# ============================================================================

create_clock -name clk_core -period 909.000 [get_ports {clk_core}]
