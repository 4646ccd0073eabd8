# ============================================================================
# ltr_cluster_func.sdc : functional mode of the cluster partition
# ============================================================================

# Times in ps, capacitance in fF.

# ============================================================================
# Mode
# ============================================================================

# Mission mode: the test clock mux passes fclk_rx, every scan flop and
# clock gate takes its functional input, and the scan clock is parked low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# ============================================================================
# Clocks
# ============================================================================

# The speed grade sets the period of both clocks: 1000 ps for the 1.0 GHz
# grade and 909 ps for the 1.1 GHz grade.
set core_period [dict get {1000 1000 1100 909} $::env(SPEED_GRADE)]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name fclk_rx  -period $core_period [get_ports fclk_rx]

set_clock_uncertainty -setup 30 [get_clocks {clk_core fclk_rx}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core fclk_rx}]

# PHY RX data moves half a cycle between the edges of fclk_rx, whose duty
# cycle may be 5% off, so those transfers carry 5% of the period more.
set duty_error [expr {0.05 * $core_period}]
set_clock_uncertainty -rise_from fclk_rx -fall_to fclk_rx -setup [expr {30 + $duty_error}]
set_clock_uncertainty -fall_from fclk_rx -rise_to fclk_rx -setup [expr {30 + $duty_error}]
set_clock_uncertainty -rise_from fclk_rx -fall_to fclk_rx -hold  [expr {8 + $duty_error}]
set_clock_uncertainty -fall_from fclk_rx -rise_to fclk_rx -hold  [expr {8 + $duty_error}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk_core interfaces
# ============================================================================

# Adapter ports leave 550 ps outside the partition, which is the top's own
# 450 ps budget and 100 ps for its wires.
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 550 [get_ports {adp_tx_data[*] adp_tx_valid}]
set_input_delay  {*}$outside -min 0   [get_ports {adp_tx_data[*] adp_tx_valid}]
set_output_delay {*}$outside -max 550 [get_ports {adp_tx_ready adp_rx_data[*] adp_rx_valid}]
set_output_delay {*}$outside -min 0   [get_ports {adp_tx_ready adp_rx_data[*] adp_rx_valid}]

# Control ports and the timed core reset leave 500 ps outside.
set_input_delay  {*}$outside -max 500 [get_ports {ctl_* core_rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {ctl_* core_rst_n}]
set_output_delay {*}$outside -max 500 [get_ports {res_* sts_*}]
set_output_delay {*}$outside -min 0   [get_ports {res_* sts_*}]

# PHY TX data leaves 350 ps for the PHY, as at the top, since the
# partition's south edge lies on the die edge.
set_output_delay {*}$outside -max 350 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {phy_tx_data[*]}]

# ============================================================================
# fclk_rx interface
# ============================================================================

# PHY RX data is timed against the fclk_rx pin and captured on the falling
# edge, so the 40 ps minimum leaves half a cycle for hold.
set_input_delay -clock fclk_rx -max 350 [get_ports {phy_rx_data[*]}]
set_input_delay -clock fclk_rx -min 40  [get_ports {phy_rx_data[*]}]

# ============================================================================
# Crossings from fclk_rx to clk_core
# ============================================================================

# The Johnson write pointer enters its two-flop synchroniser. One bit moves
# a step, so a bound of one cycle keeps the bits in order.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_elastic_buffer.wr_pointer*}] \
  -to   [get_cells {u_elastic_buffer.u_pointer_sync.stage[0]*}]
set_false_path -hold \
  -from [get_cells {u_elastic_buffer.wr_pointer*}] \
  -to   [get_cells {u_elastic_buffer.u_pointer_sync.stage[0]*}]

# Buffer entries are read through the read register only at least one
# cycle after they are written, as the synchronised pointer shows. One cycle
# bounds the data path.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_elastic_buffer.entry*word*}] \
  -to   [get_cells {u_elastic_buffer.rd_data*}]
set_false_path -hold \
  -from [get_cells {u_elastic_buffer.entry*word*}] \
  -to   [get_cells {u_elastic_buffer.rd_data*}]

# ============================================================================
# Asynchronous and test inputs
# ============================================================================

# rst_rx_n asserts asynchronously and is released through reset
# synchronisers in both domains. Its paths are bounded to one cycle.
set_input_delay -clock fclk_rx 0 [get_ports rst_rx_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# scan_in reaches only SI pins, which scan_en = 0 leaves unused, and
# scan_out carries chain tails that only shift mode reads. Both are bounded
# to half the scan cycle whatever domain the chain belongs to.
set_input_delay  -clock clk_core 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core 0 [get_ports {scan_out[*]}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
