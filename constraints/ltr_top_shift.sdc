# ============================================================================
# ltr_top_shift.sdc : scan shift constraints of the top level
# ============================================================================

# Units are the kit's: ps and fF.

# ============================================================================
# Mode
# ============================================================================

# In shift mode every clock root is muxed to scan_clk and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are parked low, since the test muxes here and in
# the partitions take scan_clk instead.
set_case_analysis 0 [get_ports {clk_core pclk fclk_rx0 fclk_rx1 fclk_rx2 fclk_rx3}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports
# ============================================================================

set test_outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {rst_core_n rst_rx*_n presetn phy_rx_data[*] phy_ctl_ack
                             adp_tx_data[*] adp_tx_valid[*] apb_paddr[*] apb_psel apb_penable
                             apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[*]}]
set_input_delay  {*}$test_outside -max 5000 $shift_inputs
set_input_delay  {*}$test_outside -min 0    $shift_inputs
set_output_delay {*}$test_outside -max 5000 [all_outputs]
set_output_delay {*}$test_outside -min 0    [all_outputs]

