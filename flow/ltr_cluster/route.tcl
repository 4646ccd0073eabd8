# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source flow/ltr_cluster/setup.tcl

set corners [setting CORNERS_REPAIR]
read_libraries $corners
load_stage
define_modes $corners
source flow/common/rc.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_modes

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

# Extraction drops the router's patches, so the stage is saved first.
save_stage

# ============================================================================
# Results
# ============================================================================

check_antennas -report_file $stage_dir/antennas.rpt

extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef

report_stage
report_scene_slacks slack.rpt
report_clock_trees clocks.rpt
report_hold_buffers hold_buffers.rpt [setting HOLD_BUFFER_LIMIT] [setting HOLD_SCAN_LIMIT]
