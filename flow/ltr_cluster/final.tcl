# ============================================================================
# final.tcl : fill, final database, netlist, parasitics and abstract
# ============================================================================

source flow/ltr_cluster/setup.tcl

set corners [setting CORNERS_REPAIR]
read_libraries $corners
load_stage
define_modes $corners
source flow/common/rc.tcl

# ============================================================================
# Fill
# ============================================================================

filler_placement [setting FILL_CELLS]
global_connect
check_placement

# The router checks the rows again with the fillers in place, and mends
# what they touch.
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

save_stage
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL_NAME]] $stage_dir/${design_top}_netlist.v

# ============================================================================
# Abstract
# ============================================================================

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_top.lef

# ============================================================================
# Parasitics and results
# ============================================================================

extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef
set ::clock_tree_built 1
read_modes

check_antennas -report_file $stage_dir/antennas.rpt
report_stage
report_scene_slacks slack.rpt
report_clock_trees clocks.rpt
report_hold_buffers hold_buffers.rpt [setting HOLD_BUFFER_LIMIT] [setting HOLD_SCAN_LIMIT]
check_stage
check_spares [spare_count]
