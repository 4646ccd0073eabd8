# ============================================================================
# eco.tcl : timing repair on the routed and extracted layout
# ============================================================================

source flow/ltr_cluster/setup.tcl

set corners [setting CORNERS_REPAIR]
read_libraries $corners
load_stage
define_modes $corners
source flow/common/rc.tcl

extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $stage_dir/before_repair.spef
read_spef $stage_dir/before_repair.spef
set ::clock_tree_built 1
read_modes

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

report_scene_slacks slack_before_repair.rpt
report_to timing_before_repair.rpt {
  report_checks -scenes [scene_names] -path_delay min -group_path_count 20 -digits 1
  report_checks -scenes [scene_names] -path_delay max -group_path_count 5 -digits 1
}

# ============================================================================
# Repair round
# ============================================================================

global_route -start_incremental
repair_design_every_net
repair_timing -setup
repair_hold_by_group {*}[setting HOLD_MARGIN_ECO]
detailed_placement
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

save_stage

# ============================================================================
# Results
# ============================================================================

extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef

report_stage
report_scene_slacks slack.rpt
report_clock_trees clocks.rpt
report_hold_buffers hold_buffers.rpt [setting HOLD_BUFFER_LIMIT] [setting HOLD_SCAN_LIMIT]
