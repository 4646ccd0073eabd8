# ============================================================================
# eco.tcl : timing repair on the routed and extracted layout
# ============================================================================

source flow/ltr_top/setup.tcl

set corners [setting CORNERS]
read_libraries $corners
define_modes $corners
load_stage
source flow/common/rc.tcl
hook_settings

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_LAYERS]

# ============================================================================
# Repair rounds
# ============================================================================

# Each round times the extracted layout, repairs it and routes the changes.
# The nets that a round adds can leave a few slews over the limit once they
# are routed in detail, so a second round follows while any remain.
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file [setting RCX_RULES]
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_modes
}

proc repair_round {} {
  global_route -start_incremental
  hook_repair_design
  repair_timing -setup -setup_margin [setting SETUP_MARGIN]
  hook_repair_hold [setting HOLD_MARGIN_ROUTED]
  detailed_placement
  global_route -end_incremental

  detailed_route -output_drc $::stage_dir/drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -verbose 1
}

extract_and_time $stage_dir/before_repair.spef
report_scene_slacks slacks_before_repair.rpt
report_to timing_before_repair.rpt {
  report_checks -scenes [scene_names] -path_delay min -group_path_count 20 -digits 1
  report_checks -scenes [scene_names] -path_delay max -group_path_count 5 -digits 1
}

# Extraction drops the router's patches, so each round is saved first.
for {set round 1} {$round <= [setting ECO_ROUNDS]} {incr round} {
  repair_round
  save_stage
  extract_and_time $stage_dir/$design_top.spef
  set slews [sta::max_slew_violation_count]
  puts "eco: round $round leaves $slews slew violations"
  if {$slews == 0} {
    break
  }
}

# ============================================================================
# Results
# ============================================================================

report_stage
report_scene_slacks slacks.rpt
report_clock_trees clock_trees.rpt
report_clock_arrivals [sram_instances]
report_hold_buffers hold_buffers.rpt [setting HOLD_LIMIT_PCT]
check_stage
