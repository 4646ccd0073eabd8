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

# Chains 8c+5 to 8c+7 of each partition start with its falling-edge PHY
# RX capture flops. Their scan inputs count from the falling edge, as in
# the partition's own shift constraints, because from the rising edge the
# 5 ns budget would take the whole half cycle.
set falling_heads {}
foreach cluster {0 1 2 3} {
  foreach chain {5 6 7} {
    lappend falling_heads [get_ports "scan_in\[[expr {8 * $cluster + $chain}]\]"]
  }
}

# PHY RX data counts from the scan_clk pin, as it does from the fclk_rx
# pin in functional mode and in the partition's own shift constraints. The
# kit's SDFL checks its D pin whatever scan_en holds, and counted from the
# falling edge at the mean arrival that check missed hold by 89 ps in flat
# timing, a same-edge check against a capture clock well after the mean.
set phy_rx_inputs [get_ports {phy_rx_data[*]}]

# Inputs that drive nothing count from scan_clk itself, since a delay
# against the mean register arrival makes them endpoints of their own.
set rising_inputs {}
set unused_inputs {}
set special [lmap port [concat $falling_heads $phy_rx_inputs] { get_name $port }]
foreach port $shift_inputs {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]]]] == 0} {
    lappend unused_inputs $port
  } elseif {[get_name $port] ni $special} {
    lappend rising_inputs $port
  }
}

set_input_delay  {*}$test_outside -max 5000 $rising_inputs
set_input_delay  {*}$test_outside -min 0    $rising_inputs
set_input_delay  {*}$test_outside -clock_fall -max 5000 $falling_heads
set_input_delay  {*}$test_outside -clock_fall -min 0    $falling_heads
set_input_delay  -clock scan_clk -max 5000 $phy_rx_inputs
set_input_delay  -clock scan_clk -min 0    $phy_rx_inputs
if {[llength $unused_inputs]} {
  set_input_delay -clock scan_clk -max 5000 $unused_inputs
  set_input_delay -clock scan_clk -min 0    $unused_inputs
}
set_output_delay {*}$test_outside -max 5000 [all_outputs]
set_output_delay {*}$test_outside -min 0    [all_outputs]

# ============================================================================
# Partition data inputs
# ============================================================================

# With scan_en at 1 every partition flop takes its scan input, so the
# checks on the D pins behind the partition's clk_core data inputs are void,
# as the kit's own flops hold them off at the top. The partition's views
# keep those checks as arcs, the shift views too, so the arcs are disabled
# here. Otherwise hold repair pads about 1,000 adapter inputs for a path
# that shifting never uses. Before the partition is hardened it has no view
# and no arcs to disable.
#
# Sign-off times this mode on the partition's functional views, because its
# configuration gives a macro one view a corner for every mode. Those views
# refer PHY RX data to the fclk_rx pin, which is held low here, so PHY RX
# into the partitions is untimed in this scene, and so is the hold of the
# partitions' chain heads, which only the shift views check. A session
# takes a macro's arcs from its first view, so the flow cannot time them
# on the shift views either. Flat timing of the hierarchy (make
# flat-timing) times them and stands in.
if {[llength [get_lib_cells -quiet */ltr_cluster]]} {
  foreach pin [get_pins {u_cluster*/adp_tx_data[*] u_cluster*/adp_tx_valid u_cluster*/ctl_* u_cluster*/core_rst_n}] {
    set_disable_timing -from clk_core -to [get_name $pin] [get_cells -of_objects $pin]
  }
}

