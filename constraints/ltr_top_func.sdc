# ============================================================================
# ltr_top_func.sdc : functional-mode constraints of the top level
# ============================================================================

# Units are the kit's: ps and fF.

# ============================================================================
# Mode
# ============================================================================

# In mission mode the test muxes pass the functional clocks, every scan
# flop and clock gate takes its functional input, and the scan clock is
# parked low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# ============================================================================
# Clocks
# ============================================================================

# The speed grade sets the period of clk_core and every fclk_rx: 1000 ps
# for the 1.0 GHz grade and 909 ps for the 1.1 GHz grade.
set core_period [dict get {1000 1000 1100 909} $::env(SPEED_GRADE)]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period 10000 [get_ports pclk]
foreach cluster {0 1 2 3} {
  create_clock -name fclk_rx$cluster -period $core_period [get_ports fclk_rx$cluster]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# PHY RX data moves half a cycle between the edges of fclk_rx, whose duty
# cycle may be 5% off, so those transfers carry 5% of the period more.
set duty_error [expr {0.05 * $core_period}]
foreach cluster {0 1 2 3} {
  set clock fclk_rx$cluster
  set_clock_uncertainty -rise_from $clock -fall_to $clock -setup [expr {30 + $duty_error}]
  set_clock_uncertainty -fall_from $clock -rise_to $clock -setup [expr {30 + $duty_error}]
  set_clock_uncertainty -rise_from $clock -fall_to $clock -hold  [expr {8 + $duty_error}]
  set_clock_uncertainty -fall_from $clock -rise_to $clock -hold  [expr {8 + $duty_error}]
}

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
# clk_core interfaces
# ============================================================================

set core_outside [at_mean_arrival clk_core]

set adapter_inputs  [get_ports {adp_tx_data[*] adp_tx_valid[*]}]
set adapter_outputs [get_ports {adp_tx_ready[*] adp_rx_data[*] adp_rx_valid[*]}]
set_input_delay  {*}$core_outside -max 450 $adapter_inputs
set_input_delay  {*}$core_outside -min 0   $adapter_inputs
set_output_delay {*}$core_outside -max 450 $adapter_outputs
set_output_delay {*}$core_outside -min 0   $adapter_outputs

set phy_control_outputs [get_ports {phy_ctl_req phy_ctl_all phy_ctl_lane[*] phy_ctl_phase[*] phy_ctl_vref[*]}]
set_input_delay  {*}$core_outside -max 400 [get_ports phy_ctl_ack]
set_input_delay  {*}$core_outside -min 0   [get_ports phy_ctl_ack]
set_output_delay {*}$core_outside -max 400 $phy_control_outputs
set_output_delay {*}$core_outside -min 0   $phy_control_outputs

set_output_delay {*}$core_outside -max 350 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {phy_tx_data[*]}]

# ============================================================================
# fclk_rx interfaces
# ============================================================================

# The PHY forwards fclk_rx with its data, so these budgets count from the
# clock pin and not from the mean register arrival. The partitions capture
# on the falling edge.
foreach cluster {0 1 2 3} {
  set lane_bits {}
  for {set bit [expr {288 * $cluster}]} {$bit < 288 * ($cluster + 1)} {incr bit} {
    lappend lane_bits "phy_rx_data\[$bit\]"
  }
  set_input_delay -clock fclk_rx$cluster -max 350 [get_ports $lane_bits]
  set_input_delay -clock fclk_rx$cluster -min 40  [get_ports $lane_bits]
}

# ============================================================================
# pclk interface
# ============================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# apb_pprot is ignored, and synthesis keeps only the write data bits that
# some register takes. Once the tree is built, a delay against the mean
# register arrival makes such an input its own endpoint, which the timer
# reports as unconstrained, so inputs without a load count from pclk.
set apb_used   {}
set apb_unused {}
foreach port $apb_inputs {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]]]]} {
    lappend apb_used $port
  } else {
    lappend apb_unused $port
  }
}
set_input_delay  {*}$apb_outside -max 5000 $apb_used
set_input_delay  {*}$apb_outside -min 0    $apb_used
if {[llength $apb_unused]} {
  set_input_delay -clock pclk -max 5000 $apb_unused
  set_input_delay -clock pclk -min 0    $apb_unused
}
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_core_n is sampled only by the first stages of the closing and reset
# synchronisers. One clk_core period bounds the skew between the two chains.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# presetn clears the reset synchronisers of the APB side and of the bridge's
# clk_core side asynchronously, and both release through their own chains.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# rst_rxN_n reaches only the partition's fclk_rx reset synchroniser.
foreach cluster {0 1 2 3} {
  set_input_delay -clock fclk_rx$cluster 0 [get_ports rst_rx${cluster}_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_rx${cluster}_n]
  set_false_path -hold -from [get_ports rst_rx${cluster}_n]
}

# ============================================================================
# APB bridge crossings
# ============================================================================

# The request toggle enters a two-flop synchroniser in clk_core.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_apb_bridge.request_toggle*] \
  -to   [get_cells {u_apb_bridge.u_request_sync.stage[0]*}]
set_false_path -hold \
  -from [get_cells u_apb_bridge.request_toggle*] \
  -to   [get_cells {u_apb_bridge.u_request_sync.stage[0]*}]

# The held access is taken over only once the synchronised toggle has
# changed, two clk_core edges after the first stage at the earliest, so one
# clk_core period here and on the toggle keeps it stable when taken.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_apb_bridge.held_write* u_apb_bridge.held_addr* u_apb_bridge.held_wdata* u_apb_bridge.held_strb*}] \
  -to   [get_cells {u_apb_bridge.access_write* u_apb_bridge.access_addr* u_apb_bridge.access_wdata* u_apb_bridge.access_strb*}]
set_false_path -hold \
  -from [get_cells {u_apb_bridge.held_write* u_apb_bridge.held_addr* u_apb_bridge.held_wdata* u_apb_bridge.held_strb*}] \
  -to   [get_cells {u_apb_bridge.access_write* u_apb_bridge.access_addr* u_apb_bridge.access_wdata* u_apb_bridge.access_strb*}]

# The acknowledge toggle returns through a two-flop synchroniser in pclk.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_apb_bridge.ack_toggle*] \
  -to   [get_cells {u_apb_bridge.u_ack_sync.stage[0]*}]
set_false_path -hold \
  -from [get_cells u_apb_bridge.ack_toggle*] \
  -to   [get_cells {u_apb_bridge.u_ack_sync.stage[0]*}]

# The response is held in clk_core until the synchronised acknowledge lets
# pclk take it, at least two pclk edges later.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_apb_bridge.hold_rdata* u_apb_bridge.hold_error*}] \
  -to   [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
set_false_path -hold \
  -from [get_cells {u_apb_bridge.hold_rdata* u_apb_bridge.hold_error*}] \
  -to   [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]

# ============================================================================
# Test ports
# ============================================================================

# scan_in reaches only SI pins, which scan_en = 0 leaves unused, and
# scan_out carries chain tails that only shift mode reads. Both are bounded
# to half the scan cycle whatever domain the chain belongs to.
set_input_delay  -clock clk_core 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core 0 [get_ports {scan_out[*]}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
