# ============================================================================
# ltr_small_block.sdc : clock of the small block case
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
