# ============================================================================
# ltr_cluster_shift.sdc : scan shift mode of the cluster partition
# ============================================================================

# Times in ps, capacitance in fF.

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the test clock mux passes scan_clk, and every scan flop and
# clock gate takes its test input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Clocks
# ============================================================================

# The top's own test mux sends scan_clk into clk_core, so both ports carry
# the one shift clock, and the fclk_rx port is not used. Each port gets a
# clock of its own, because the top drives the clk_core pin after the
# scan_clk pin, by 45 to 72 ps at SS, 30 to 57 ps at TT and 22 to 47 ps at
# FF. The fclk_rx tree behind the test clock mux is about 87 ps longer at
# SS than the clk_core tree, and the lead keeps both within the skew limit.
create_clock -name scan_clk      -period 10000 [get_ports scan_clk]
create_clock -name scan_clk_core -period 10000 [get_ports clk_core]

# Hold is judged at the top of each band, where paths from the fclk_rx
# tree into the clk_core tree are shortest, plus the 5% derate on the top's
# clock paths to the two pins. No path runs the other way.
set scan_clock_lead [dict get {slow 90 typical 70 fast 58} $::env(SIGNOFF_ROLE)]
set_clock_latency -source $scan_clock_lead [get_clocks scan_clk_core]

set_clock_uncertainty -setup 30 [get_clocks {scan_clk scan_clk_core}]
set_clock_uncertainty -hold  8  [get_clocks {scan_clk scan_clk_core}]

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
# Ports
# ============================================================================

# Ports count from the mean arrival of the tree they meet. fclk_rx reaches
# only the unused arm of the test clock mux here, and is given the port
# delay all the same, so that no input is left open.
set core_inputs [get_ports {adp_tx_data[*] adp_tx_valid ctl_* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set rx_inputs   [get_ports {rst_rx_n fclk_rx}]
set rx_outputs  [get_ports {scan_out[5] scan_out[6] scan_out[7]}]

set core_outside [at_mean_arrival scan_clk_core]
set rx_outside   [at_mean_arrival scan_clk]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs

set_input_delay  {*}$rx_outside   -max 5000 $rx_inputs
set_input_delay  {*}$rx_outside   -min 0    $rx_inputs

# PHY RX data is timed against the scan_clk pin, as it is against the
# fclk_rx pin in functional mode, so its falling-edge capture keeps half a
# cycle for hold. The capture flops take SI in this mode, and D is timed
# only because the kit's SDFL checks it whatever scan_en holds.
set_input_delay -clock scan_clk -max 5000 [get_ports {phy_rx_data[*]}]
set_input_delay -clock scan_clk -min 0    [get_ports {phy_rx_data[*]}]

# Chains 5 to 7 carry the fclk_rx flops and start with falling-edge capture
# flops. Their scan inputs count from the falling edge, because from the
# rising edge the 5 ns would take the whole half cycle.
set heads [get_ports {scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$rx_outside -clock_fall -max 5000 $heads
set_input_delay {*}$rx_outside -clock_fall -min 0    $heads

# The top drives every chain input and rst_rx_n from its own port timing,
# which its clock tree does not balance to the partition's trees in shift
# mode, and its views carry no hold check on these inputs. Their hold is
# therefore kept here against an input up to 25 ps early.
set core_heads [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min -25 $core_heads
set_input_delay {*}$rx_outside -clock_fall -min -25 $heads
set_input_delay {*}$rx_outside -min -25 [get_ports rst_rx_n]

set core_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni [lmap rx $rx_outputs { get_name $rx }]} {
    lappend core_outputs $port
  }
}
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_output_delay {*}$rx_outside   -max 5000 $rx_outputs
set_output_delay {*}$rx_outside   -min 0    $rx_outputs
