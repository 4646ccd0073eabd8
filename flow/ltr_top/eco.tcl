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

# The router's own extraction read the partition clk_core branches 0.1 to
# 10.4 ps earlier than sign-off's on one layout, and differently on each
# branch, so the clock balance is judged on sign-off's extraction. The
# repair rounds keep the router's, whose margins were set on it.
proc extract_as_signoff_and_time {spef} {
  set def $::stage_dir/balance.def
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec {*}[setting RC_EXTRACTOR] flow/ltr_top/extract.tcl >& $::stage_dir/balance_extract.log
  read_spef $spef
  set ::clock_tree_built 1
  read_modes
}

proc route_changes {} {
  hook_detailed_route [ruled_nets] -output_drc $::stage_dir/drc.rpt \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -verbose 1
}

proc repair_round {} {
  global_route -start_incremental
  repair_design_every_net
  repair_timing -setup -setup_margin [setting SETUP_MARGIN]
  hook_repair_hold [setting HOLD_MARGIN_ROUTED]
  detailed_placement
  global_route -end_incremental
  route_changes
}

extract_and_time $stage_dir/before_repair.spef
report_scene_slacks slacks_before_repair.rpt
report_to timing_before_repair.rpt {
  report_checks -scenes [scene_names] -path_delay min -group_path_count 20 -digits 1
  report_checks -scenes [scene_names] -path_delay max -group_path_count 5 -digits 1
}
extract_as_signoff_and_time $stage_dir/balance.spef

# ============================================================================
# Clock balance
# ============================================================================

# The four partition pins and the SRAM clock pins are balanced on the
# extracted layout, where the router's detours are known. Cells are sized
# in place, so the extracted wires still hold for the timing of each try.
# The partition branches keep the cells of the tree, one Vt throughout.
# A pair whose SRAM clock cannot reach its band by size takes its clock
# from one stage nearer the root, and the next round judges it routed.
set corners [setting CORNERS]
set eco_cells [setting CLOCK_ECO_BUFFERS]
set partition_pins [get_pins {u_cluster0/clk_core u_cluster1/clk_core u_cluster2/clk_core u_cluster3/clk_core}]
set srams [sram_instances]

# Late arrivals of pins in every corner, as a list a corner
proc corner_arrivals {pins} {
  lmap corner $::corners { lmap pin $pins { late_arrival $pin $corner } }
}

# Worst spread of the partition pins over the corners, with a tenth of the
# shift of their mean at the first corner, so that the tree stays centred
# on the top's own flops.
proc pin_cost {mean_before} {
  set worst 0.0
  set arrivals [corner_arrivals $::partition_pins]
  foreach values $arrivals {
    set worst [expr {max($worst, [spread $values])}]
  }
  expr {$worst + 0.1 * abs([mean [lindex $arrivals 0]] - $mean_before)}
}

# The buffers of every branch, with the cells each may take. The buffer
# at a partition pin is held to x8 and up, since the views leave out the
# wire inside each partition.
proc branch_sizing {} {
  set buffers {}
  set cell_lists {}
  foreach pin $::partition_pins {
    set first 1
    foreach inst [branch_buffers $pin] {
      lappend buffers $inst
      lappend cell_lists [expr {$first ? [setting CLOCK_PIN_DRIVERS] : [setting CLOCK_BRANCH_BUFFERS]}]
      set first 0
    }
  }
  list $buffers $cell_lists
}

# A branch whose own buffers cannot be sized late enough takes a delay
# buffer at its pin, which the next round sizes with the rest. The gap is
# set by the router's detours on the branches, and is mostly wire.
proc delay_early_pins {} {
  set arrivals [lindex [corner_arrivals $::partition_pins] 0]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach pin $::partition_pins arrival $arrivals {
    if {$latest - $arrival > [setting CORE_PIN_DELAY_GAP]} {
      set name core_pin_delay_[string map {/ _} [get_full_name $pin]]_$::round
      insert_buffer -buffer_cell [setting CLOCK_DELAY_BUFFER] -load_pins $pin -buffer_name $name -net_name $name
      puts [format "eco: %s %.1f ps before the latest pin at %s, delay buffer %s" [get_full_name $pin] \
              [expr {$latest - $arrival}] [lindex $::corners 0] $name]
      incr added
    }
  }
  return $added
}

proc balance_partition_pins {} {
  set mean_before [mean [lindex [corner_arrivals $::partition_pins] 0]]
  set changed [size_for_cost {*}[branch_sizing] [list pin_cost $mean_before]]
  if {$::round < [setting CLOCK_ECO_ROUNDS] && [delay_early_pins]} {
    set changed 1
  }
  foreach corner $::corners values [corner_arrivals $::partition_pins] {
    puts [format "eco: partition clk_core pins at %s %s ps, spread %.1f ps" $corner \
            [join [lmap value $values { format %.1f $value }] " "] [spread $values]]
  }
  return $changed
}

proc balance_sram_taps {last_round} {
  set changed 0
  for {set cluster 0} {$cluster < 4} {incr cluster} {
    set sram [lindex $::srams [expr {2 * $cluster}]]
    set buffer [sram_clock_buffer $sram]
    if {[size_for_cost [list $buffer] [list $::eco_cells] [list sram_lead_cost $cluster]]} {
      set changed 1
    }
    set leads [sram_leads $cluster]
    puts [format "eco: SRAM pair %d ahead of its registers by %s ps with %s" $cluster \
            [join [lmap value $leads { format %.1f $value }] " "] [[$buffer getMaster] getName]]

    # Short of the band at any corner even at the best size: one stage
    # nearer the root. Only the routed layout of a later round can judge a
    # move, since its new wire is unknown until then, so the last round
    # moves nothing.
    set low [expr {[setting SRAM_AHEAD] - [setting SRAM_AHEAD_MARGIN]}]
    if {[tcl::mathfunc::min {*}$leads] < $low && $last_round} {
      puts "eco: SRAM pair $cluster left on its tap in the last round"
    } elseif {[tcl::mathfunc::min {*}$leads] < $low} {
      set tap [[$buffer findITerm A] getNet]
      set upper [[[scan_driver $tap] getInst] findITerm A]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [$upper getNet]
      puts "eco: SRAM pair $cluster moved from [$tap getName] to [[$upper getNet] getName]"
      set changed 1
    }
  }
  return $changed
}

# Each partition's scan_clk branch is sized again for its lead on the
# extracted layout.
proc balance_scan_leads {} {
  set changed 0
  foreach partition [partition_instances] {
    if {[size_scan_branch $partition]} {
      set changed 1
    }
    puts [format "eco: %s scan_clk lead over clk_core %s ps at SS TT FF" $partition \
            [join [lmap corner $::corners { format %.1f [scan_clock_lead $partition $corner] }] " "]]
  }
  return $changed
}

# The latest sink of clk_core sets the skew across the hierarchy, whose
# earliest sinks are the SRAM clock pins that the tree leads on purpose.
# While the latest late latency at SS over every sink exceeds
# CLOCK_LATEST_AIM, the lowest tree buffers above that sink are sized
# within the tree's one Vt, on a cost that counts the latest over every
# sink, so that a sibling branch that comes out later counts too, and
# nothing below the aim. Branches held back on purpose, such as the eye
# centre's, end below the aim and are left as they are.
proc latest_cost {} {
  expr {max([lindex [latest_core_sink] 0], [setting CLOCK_LATEST_AIM])}
}

proc trim_latest_branch {} {
  lassign [latest_core_sink] before pin
  if {$before <= [setting CLOCK_LATEST_AIM]} {
    return 0
  }
  set buffers [lrange [clock_path_buffers $pin] 0 [expr {[setting CLOCK_LATEST_LEVELS] - 1}]]
  set changed [size_for_cost $buffers [lrepeat [llength $buffers] [setting CLOCK_BRANCH_BUFFERS]] latest_cost]
  lassign [latest_core_sink] after latest
  puts [format "eco: latest clk_core sink %s at %.1f ps at SS, %s at %.1f ps after sizing %s" $pin $before \
          $latest $after [join [lmap inst $buffers { format %s=%s [$inst getName] [[$inst getMaster] getName] }] " "]]
  return $changed
}

for {set round 1} {$round <= [setting CLOCK_ECO_ROUNDS]} {incr round} {
  set changed [balance_partition_pins]
  if {[trim_latest_branch]} {
    set changed 1
  }
  if {[balance_scan_leads]} {
    set changed 1
  }
  if {[balance_sram_taps [expr {$round == [setting CLOCK_ECO_ROUNDS]}]]} {
    set changed 1
  }
  if {!$changed} {
    break
  }
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  route_changes
  save_stage
  extract_as_signoff_and_time $stage_dir/balance.spef
}

# ============================================================================
# Repair
# ============================================================================

# Extraction drops the router's patches, so each round is saved first.
extract_and_time $stage_dir/$design_top.spef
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
check_spares [spare_count]
