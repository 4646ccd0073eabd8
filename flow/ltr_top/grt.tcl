# ============================================================================
# grt.tcl : global routing and repair on routed estimates
# ============================================================================

source flow/ltr_top/setup.tcl

set corners [setting CORNERS]
read_libraries $corners
define_modes $corners
load_stage
source flow/common/rc.tcl
hook_settings
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

set layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock [setting CLOCK_LAYERS]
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
repair_timing -setup -setup_margin [setting SETUP_MARGIN]

# Hold is repaired on placement estimates. Global-route estimates read the
# clock tree's long trunk wires far slower than sign-off's extraction: on
# one routed top they put the eye tables' latest register 81 ps later at
# SS and the eye centre's branch 42 ps later, where placement estimates
# came within 13 ps of both, and hold repair on them buffered several
# hundred paths into the eye tables that meet hold once routed. Placement
# estimates leave out the detours of data wires, which errs on the safe
# side for hold. The routed stage repairs what is left on extraction.
estimate_parasitics -placement
hook_repair_hold [setting HOLD_MARGIN]
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_after_repair.rpt

# ============================================================================
# Antennas
# ============================================================================

# The kit states no antenna rules and has no diode cell, so the check finds
# nothing unless the rules change, and then the stage stops.
set antennas [check_antennas -report_file $stage_dir/antennas.rpt]
if {$antennas > 0} {
  error "grt: $antennas antenna violations, see $stage_dir/antennas.rpt"
}

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
report_stage
report_scene_slacks slacks.rpt
report_clock_trees clock_trees.rpt
report_clock_arrivals [sram_instances]
report_hold_buffers hold_buffers.rpt [setting HOLD_LIMIT_PCT]

save_stage
check_stage
check_spares [spare_count]
