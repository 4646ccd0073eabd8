# ============================================================================
# grt.tcl : global routing and repair on routed estimates
# ============================================================================

source flow/ltr_cluster/setup.tcl

set corners [setting CORNERS_REPAIR]
read_libraries $corners
load_stage
define_modes $corners
source flow/common/rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment $layers [setting GRT_LAYER_ADJUSTMENT]

# ============================================================================
# Global routing
# ============================================================================

# Overflow stops the stage here, since detailed routing starts only from
# a clean global route.
global_route -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_scene_slacks slack_before_repair.rpt

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design_every_net
repair_timing -setup
repair_hold_by_group {*}[setting HOLD_MARGIN_GRT]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_after_repair.rpt

# ============================================================================
# Antennas
# ============================================================================

# The kit states no antenna rules and has no diode cell, so this check is
# expected to find nothing. A count above zero means the rules changed, and
# the stage stops rather than route on.
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
if {$antennas > 0} {
  error "grt: $antennas antenna violations, see $stage_dir/antennas.rpt"
}

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
report_stage
report_scene_slacks slack.rpt
report_clock_trees clocks.rpt
report_hold_buffers hold_buffers.rpt [setting HOLD_BUFFER_LIMIT] [setting HOLD_SCAN_LIMIT]

save_stage
check_stage
check_spares [spare_count]
