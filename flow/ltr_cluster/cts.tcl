# ============================================================================
# cts.tcl : clock trees, port budgets and timing repair
# ============================================================================

source flow/ltr_cluster/setup.tcl

set corners [setting CORNERS_REPAIR]
read_libraries $corners
load_stage
define_modes $corners
hook_settings
read_constraints [setting SDC_FUNC] func
source flow/common/rc.tcl

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer before any logic. Clock ports are
# left out, and keep their single load. The scan_en tree is repaired with
# the rest, although case analysis holds it in both modes, because its
# slew is still judged.
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER]

# The functional constraints hold scan_clk at zero, so it gets a data port
# buffer, which stands at the pin about 100 um from the fclk_rx test mux and
# delays the whole fclk_rx tree in shift mode. It takes a stronger cell of
# its own, kept from later sizing. A faster one still costs hold buffers on
# the elastic buffer's read paths at FF.
set loads [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"]
set buffer [get_cells -of_objects $loads]
if {[llength $loads] != 1 || ![string match BUF* [get_property $buffer ref_name]]} {
  error "cts: scan_clk reaches [llength $loads] pins, not its port buffer alone"
}
replace_cell $buffer [setting SCAN_CLOCK_PORT_BUFFER]
set_dont_touch $buffer
estimate_parasitics -placement
hook_repair_design
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

# Trees are built in the functional mode alone. In shift mode scan_clk comes
# in through the top's test mux on clk_core and through the partition's own
# mux on the fclk_rx tree, so both trees serve it unchanged.
estimate_parasitics -placement
hook_clock_tree_single_mux [setting CTS_MAX_SKEW] \
  -buf_list [setting CTS_BUFFERS] \
  -root_buf [setting CTS_ROOT_BUFFER]
report_to cts.rpt {
  report_cts
}

buffer_bare_clock_nets [lindex [setting CTS_BUFFERS] 0]
keep_spare_flops

# ============================================================================
# Port budgets
# ============================================================================

# The constraints are read again with the tree and its parasitics, so that
# the port delays count from the mean arrival of the registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# ============================================================================
# Scan chains in clock order
# ============================================================================

scan_restitch scan_in scan_out
estimate_parasitics -placement
hook_repair_design

# ============================================================================
# Flop flavour by slack
# ============================================================================

estimate_parasitics -placement
scan_flavour_by_slack [setting SCAN_FLOP_VT] L [setting SCAN_FLOP_VT_FLOOR]

# ============================================================================
# Timing repair
# ============================================================================

report_scene_slacks slack_before_repair.rpt

repair_timing -setup
repair_timing -recover_power 100 -setup_margin [setting RECOVER_POWER_MARGIN]

# Recovery sizes down the scan_en tree, whose slew case analysis hides.
repair_design_every_net
if {[setting HOLD_MARGIN_CTS] ne "none"} {
  repair_hold_by_group {*}[setting HOLD_MARGIN_CTS]
}
detailed_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage
report_scene_slacks slack.rpt
report_clock_trees clocks.rpt
report_hold_buffers hold_buffers.rpt [setting HOLD_BUFFER_LIMIT] [setting HOLD_SCAN_LIMIT]

save_stage
check_stage
check_spares [spare_count]
