# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ============================================================================

source flow/ltr_top/setup.tcl

set corners [setting CORNERS]
read_libraries $corners
define_modes $corners
load_stage
read_modes
source flow/common/rc.tcl
hook_settings

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_LAYERS]

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before their input registers. Their clock pins are taken off here and
# hung on the register tree once it is built.
set srams [sram_instances]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# ============================================================================
# Clock trees
# ============================================================================

# The partitions' views carry their own tree delay, so the builder clocks
# their pins early by that much and the top's flops meet the partitions'
# flops. fclk_rx0 to fclk_rx3 drive nothing but a partition pin each.
estimate_parasitics -placement
hook_clock_tree [setting CTS_MAX_SKEW] \
  -buf_list [setting CTS_BUFFERS] \
  -root_buf [setting CTS_ROOT_BUFFER]
keep_spare_flops

# ============================================================================
# SRAM clock taps
# ============================================================================

# Each SRAM pair takes its clock from a net one to three stages above the
# leaf buffers of its input registers (fenced beside the pair at the
# floorplan), through a buffer of its own between the two clock pins. That
# puts the SRAM clocks about 30 ps ahead of those registers and keeps the
# 50 ps SRAM hold without buffers on about 140 inputs a pair. Taken straight
# off a tree net, the 25 fF clock pins slowed that branch and the SRAMs came
# late. The stage is chosen once the tree is timed, below.
proc tap_above {net} {
  [[[scan_driver $net] getInst] findITerm A] getNet
}

# Nets one, two and three stages above the leaves of most of the group's
# registers
proc sram_taps {group} {
  set votes {}
  foreach inst [$group getInsts] {
    if {[scan_is_flop [$inst getMaster]]} {
      dict incr votes [tap_above [[$inst findITerm CLK] getNet]]
    }
  }
  set best ""
  dict for {net count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $net
    }
  }
  list $best [tap_above $best] [tap_above [tap_above $best]]
}

set tap_drop [ord::microns_to_dbu [setting SRAM_TAP_DROP]]
set sram_taps {}
for {set cluster 0} {$cluster < 4} {incr cluster} {
  set pair [lrange $srams [expr {2 * $cluster}] [expr {2 * $cluster + 1}]]
  set taps [sram_taps [$block findGroup sram_inputs_$cluster]]
  lappend sram_taps $taps
  set tap [lindex $taps 1]

  set xs {}
  set ys {}
  foreach sram $pair {
    set iterm [$sram findITerm clk]
    $iterm connect $tap
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  set location [list [ord::dbu_to_microns [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]] \
                     [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $tap_drop}]]]

  insert_buffer -buffer_cell [setting SRAM_CLOCK_BUFFER] \
    -load_pins [lmap sram $pair { get_pins [$sram getName]/clk }] \
    -location $location \
    -buffer_name sram_clock_$cluster -net_name sram_clock_$cluster
}
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean arrival of the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# ============================================================================
# SRAM clock tap stages
# ============================================================================

# Each pair keeps the stage whose lead over its input registers lies best
# in the band at every corner.
for {set cluster 0} {$cluster < 4} {incr cluster} {
  set sram   [lindex $srams [expr {2 * $cluster}]]
  set buffer [[scan_driver [[$sram findITerm clk] getNet]] getInst]
  set input  [$buffer findITerm A]
  set best_tap  [$input getNet]
  set best_cost [sram_lead_cost $cluster]
  foreach tap [lindex $sram_taps $cluster] {
    if {$tap eq $best_tap} {
      continue
    }
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set cost [sram_lead_cost $cluster]
    if {$cost < $best_cost} {
      set best_tap  $tap
      set best_cost $cost
    }
  }
  $input disconnect
  $input connect $best_tap
  estimate_parasitics -placement
  puts [format "cts: SRAM pair %d clocked from %s, ahead of its registers by %s ps" $cluster \
          [$best_tap getName] [join [lmap lead [sram_leads $cluster] { format %.1f $lead }] " "]]
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The PHY TX outputs leave partition flops and are timed against a top
# register near the mean arrival, while the adapter inputs run the other
# way, so the two hold margins move apart as the partition pins move. With
# clk_core buffered at its pin the tree clocked the pins about 30 ps ahead
# of the top's flops at SS, and the PHY TX outputs of the earliest
# partitions took about 660 hold buffers. Each pin is held back by delay
# buffers until its PHY TX outputs come within 25 ps of its adapter inputs
# in hold at FF. Routing takes about 25 ps more from the inputs, which run
# the die's height from the north edge, so the two end up level.
proc boundary_hold {partition} {
  set outputs [find_timing_paths -path_delay min -scenes FF -from [get_cells $partition] \
                 -to [get_ports {phy_tx_data[*]}] -group_path_count 1]
  set inputs  [find_timing_paths -path_delay min -scenes FF -from [get_ports {adp_tx_data[*] adp_tx_valid[*]}] \
                 -to [get_pins $partition/*] -group_path_count 1]
  lmap paths [list $outputs $inputs] { sta::time_sta_ui [[lindex $paths 0] slack] }
}

set delay_max         4
set routing_allowance 25
foreach partition {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
  set core_pin [get_pins $partition/clk_core]
  lassign [boundary_hold $partition] output_hold input_hold
  set outputs_before $output_hold
  set inputs_before  $input_hold
  set added 0
  while {$input_hold - $output_hold > $routing_allowance && $added < $delay_max} {
    insert_buffer -buffer_cell [setting CLOCK_DELAY_BUFFER] -load_pins $core_pin \
      -buffer_name core_clock_delay_${partition}_$added -net_name core_clock_delay_${partition}_$added
    detailed_placement
    estimate_parasitics -placement
    lassign [boundary_hold $partition] output_hold input_hold
    incr added
  }
  puts [format "cts: %s hold at FF, PHY TX %.1f to %.1f ps, adapter inputs %.1f to %.1f ps, clk_core %.1f ps at SS, %d delay buffers" \
          $partition $outputs_before $output_hold $inputs_before $input_hold [late_arrival $core_pin SS] $added]
}

# ============================================================================
# Partition scan clock pins
# ============================================================================

# In shift mode a partition's fclk_rx tree starts at its scan_clk pin and
# its clk_core tree at its clk_core pin, and its own constraints take both
# pins as clocked together. The scan_clk tree reached those pins up to
# 65 ps early at SS, which left the elastic buffer's crossings into clk_core
# short of hold in flat timing. Each scan_clk pin is held back by buffers
# until it is no earlier than the clk_core pin.
foreach partition {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
  set scan_pin [get_pins $partition/scan_clk]
  set core_pin [get_pins $partition/clk_core]
  set added 0
  while {[late_arrival $scan_pin shift_SS] < [late_arrival $core_pin shift_SS]
         && $added < [setting SCAN_CLOCK_DELAY_MAX]} {
    insert_buffer -buffer_cell [setting SCAN_CLOCK_DELAY_BUFFER] -load_pins $scan_pin \
      -buffer_name scan_clock_delay_${partition}_$added -net_name scan_clock_delay_${partition}_$added
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s scan_clk %.1f ps, clk_core %.1f ps in shift at SS, %d delay buffers" $partition \
          [late_arrival $scan_pin shift_SS] [late_arrival $core_pin shift_SS] $added]
}

repair_timing -setup -setup_margin [setting SETUP_MARGIN]
hook_repair_hold [setting HOLD_MARGIN]

detailed_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage
report_scene_slacks slacks.rpt
report_clock_trees clock_trees.rpt
report_clock_arrivals $srams
report_hold_buffers hold_buffers.rpt [setting HOLD_LIMIT_PCT]

save_stage
check_stage
check_spares [spare_count]
