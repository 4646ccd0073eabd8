# ============================================================================
# ltr_hold_pair.sdc : clocks of the hold pair case
# ============================================================================

# fclk_rx arrives 200 ps ahead of clk_core, so the worst hold path through
# hold1 is launched by fclk_rx, although clk_core also launches into it.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name fclk_rx  -period 1000 [get_ports fclk_rx]
set_clock_latency -source -200 [get_clocks fclk_rx]
set_input_delay -clock fclk_rx 0 [get_ports rx_d]
