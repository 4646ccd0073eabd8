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
# SRAM clock gates off the tree
# ============================================================================

# The tree builder would give the SRAM clock gates a branch of their own,
# clocked well before the SRAMs' input registers. Their clock pins are taken
# off here and hung on the register tree once it is built. Each gate drives
# a 25 fF SRAM clock pin, which the x1 gate of synthesis would reach with
# about 220 ps of slew at TT, so it takes SRAM_CLOCK_GATE (about 30 ps).
set srams [sram_instances]
set gate_master [[ord::get_db] findMaster [setting SRAM_CLOCK_GATE]]
foreach sram $srams {
  set gate [sram_clock_gate $sram]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
}

# ============================================================================
# Partition scan clock pins off the tree
# ============================================================================

# On the scan_clk tree among the two test muxes, the partitions' scan_clk
# pins were reached by way of the die's centre and clocked after their
# clk_core pins. They are taken off here and get a trunk of their own.
set partitions [partition_instances]
foreach partition $partitions {
  [[$block findInst $partition] findITerm scan_clk] disconnect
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
# Partition clock trunk
# ============================================================================

# The tree reached the outer partitions over about 85 um more wire than
# the inner two, and delay buffers on the inner branches made up for it at
# SS. Wire delay is the same at every corner while cell delay falls by
# almost half at FF, so those pins drifted 13 ps apart. Each pin's leaf
# buffer is therefore moved beside its pin and fed through a buffer midway
# between each pair of neighbours, from a trunk root beside the tree's
# root buffer. Hung on that buffer's output, the trunk slowed the top's
# own tree by about 17 ps at SS.
proc tree_nets {pin} {
  set nets {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    lappend nets $net
    set driver [scan_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set paths [lmap partition $partitions { tree_nets [get_pins $partition/clk_core] }]
set common_net ""
foreach net [lindex $paths 0] {
  if {[llength [lsearch -all -exact [concat {*}$paths] $net]] == [llength $paths]} {
    set common_net $net
    break
  }
}
if {$common_net eq ""} {
  error "cts: no tree net leads to every partition clk_core pin"
}
set root_buffer [[scan_driver $common_net] getInst]
set trunk_tap [[$root_buffer findITerm A] getNet]

set trunk_rise [ord::microns_to_dbu [setting CORE_CLOCK_TRUNK_RISE]]
set by_x {}
foreach partition $partitions {
  set box [[[$block findInst $partition] findITerm clk_core] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + $trunk_rise}]
  set net [[[$block findInst $partition] findITerm clk_core] getNet]
  if {[llength [$net getITerms]] != 2} {
    error "cts: the clk_core pin of $partition shares its net [$net getName]"
  }
  set leaf [[scan_driver $net] getInst]
  set feed [[$leaf findITerm A] getNet]
  $leaf setLocation $x $y
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $trunk_tap

  # A branch buffer that fed this leaf alone is left driving nothing and is
  # removed, up to the first net that keeps other loads.
  while {[llength [$feed getITerms]] < 2} {
    set driver [scan_driver $feed]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "cts: moving [$leaf getName] left [$feed getName] without loads"
    }
    set above [[[$driver getInst] findITerm A] getNet]
    puts "cts: [[$driver getInst] getName] drove [$leaf getName] alone and is removed"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $feed
    set feed $above
  }
  lappend by_x [list $x $y [$leaf getName]]
}

set by_x [lsort -integer -index 0 $by_x]
foreach {west east} $by_x side {0 1} {
  set location [list [ord::dbu_to_microns [expr {([lindex $west 0] + [lindex $east 0]) / 2}]] \
                     [ord::dbu_to_microns [lindex $west 1]]]
  insert_buffer -buffer_cell [setting CORE_CLOCK_TRUNK_BUFFER] \
    -load_pins [list [get_pins [lindex $west 2]/A] [get_pins [lindex $east 2]/A]] \
    -location $location -buffer_name core_clock_trunk_$side -net_name core_clock_trunk_$side
}

set pair_inputs [lmap entry [list [lindex $by_x 0] [lindex $by_x 2]] {
  get_pins [[[scan_driver [[[$block findInst [lindex $entry 2]] findITerm A] getNet]] getInst] getName]/A
}]
lassign [$root_buffer getLocation] root_x root_y
insert_buffer -buffer_cell [setting CORE_CLOCK_TRUNK_BUFFER] -load_pins $pair_inputs \
  -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
  -buffer_name core_clock_trunk_root -net_name core_clock_trunk_root
puts "cts: partition clk_core trunk from [$trunk_tap getName] beside [$root_buffer getName], leaves [join [lmap entry $by_x { lindex $entry 2 }] { }]"

# ============================================================================
# SRAM clock taps
# ============================================================================

# Each SRAM pair takes its clock from a net one to four stages above the
# leaf buffers of its input registers (fenced beside the pair at the
# floorplan), through a buffer of its own between the two clock gates,
# each placed beside its SRAM clock pin. That puts the SRAM clocks about
# 30 ps ahead of those registers and keeps the 50 ps SRAM hold without
# buffers on about 140 inputs a pair. Taken straight off a tree net, the
# 25 fF clock pins slowed that branch and the SRAMs came late. The gate
# adds about 35 ps at SS, so the tap can lie a stage higher than without
# it. The stage is chosen once the tree is timed, below.
proc tap_above {net} {
  [[[scan_driver $net] getInst] findITerm A] getNet
}

# Nets one to SRAM_TAP_STAGES stages above the leaves of most of the
# group's registers, up to the first driver that is not a buffer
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
  set taps [list $best]
  while {[llength $taps] < [setting SRAM_TAP_STAGES]} {
    set driver [scan_driver [lindex $taps end]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend taps [[[$driver getInst] findITerm A] getNet]
  }
  return $taps
}

set tap_drop [ord::microns_to_dbu [setting SRAM_TAP_DROP]]
set sram_taps {}
for {set cluster 0} {$cluster < 4} {incr cluster} {
  set pair [lrange $srams [expr {2 * $cluster}] [expr {2 * $cluster + 1}]]
  set taps [sram_taps [$block findGroup sram_inputs_$cluster]]
  lappend sram_taps $taps
  set tap [lindex $taps [expr {min(2, [llength $taps] - 1)}]]

  set xs {}
  set ys {}
  set gates {}
  foreach sram $pair {
    set gate [sram_clock_gate $sram]
    lappend gates $gate
    set box [[$sram findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $gate setLocation $x [$box yMin]
    [$gate findITerm CLK] connect $tap
    lappend xs $x
    lappend ys [$box yMin]
  }
  set location [list [ord::dbu_to_microns [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]] \
                     [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $tap_drop}]]]

  insert_buffer -buffer_cell [setting SRAM_CLOCK_BUFFER] \
    -load_pins [lmap gate $gates { get_pins [$gate getName]/CLK }] \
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
  set buffer [sram_clock_buffer $sram]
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
# Clock gate branches
# ============================================================================

# The branch behind the eye centre's lane clock gate is held back to the
# registers that exchange data with it (reports.tcl, balance_gate_branches),
# on placement wires.
balance_gate_branches [lmap sram $srams { [sram_clock_gate $sram] getName }] {
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The PHY TX outputs leave partition flops and are timed against a top
# register near the mean arrival, while the adapter inputs run the other
# way, so the two hold margins move apart as the partition pins move. With
# clk_core buffered at its pin the tree clocked the pins about 30 ps ahead
# of the top's flops at SS, and the PHY TX outputs of the earliest
# partitions took about 660 hold buffers. The pins are held back by delay
# buffers until the PHY TX outputs come within 25 ps of the adapter inputs
# in hold at FF on the mean of the four partitions, and every pin takes the
# same number, so that the branches keep the same cells. Routing takes
# about 25 ps more from the inputs, which run the die's height from the
# north edge, so the two end up level (reports.tcl,
# hold_back_partition_pins).
hold_back_partition_pins $partitions {
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Partition scan clock pins
# ============================================================================

# The scan_clk pins are fed from the scan_clk input of the clk_core test
# mux, which the tree reaches first, out both ways along the partitions'
# north edge. The trunk has a buffer at each partition, repeaters at most
# SCAN_CLOCK_TRUNK_STEP apart between them, and a driver of the pin's own
# where the trunk goes on. The pclk mux's input is balanced to pclk's
# shorter tree, so it comes about 180 ps later at SS.
proc scan_clock_taps {} {
  set taps {}
  set nets [list [[ord::get_db_block] findNet scan_clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend taps $iterm
      }
    }
  }
  return $taps
}

set net [[sta::sta_to_db_pin [get_pins [lindex $partitions 0]/clk_core]] getNet]
while {[string match BUF* [[[set mux [[scan_driver $net] getInst]] getMaster] getName]]} {
  set net [[$mux findITerm A] getNet]
}
set taps {}
foreach tap [scan_clock_taps] {
  if {[$tap getInst] eq $mux} {
    lappend taps $tap
  }
}
if {[llength $taps] != 1} {
  error "cts: [llength $taps] scan_clk inputs on the clk_core test mux [$mux getName]"
}
set tap [lindex $taps 0]
set tap_x [ord::dbu_to_microns [lindex [[$tap getInst] getLocation] 0]]

set west {}
set east {}
foreach partition $partitions {
  set box [[[$block findInst $partition] findITerm scan_clk] getBBox]
  set pin_x($partition) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set trunk_y [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu [setting SCAN_CLOCK_TRUNK_RISE]]}]]
  [[$block findInst $partition] findITerm scan_clk] connect [$tap getNet]
  if {$pin_x($partition) < $tap_x} {
    lappend west [list $pin_x($partition) $partition]
  } else {
    lappend east [list $pin_x($partition) $partition]
  }
}

set step [setting SCAN_CLOCK_TRUNK_STEP]
foreach side [list [lsort -real -decreasing -index 0 $west] [lsort -real -index 0 $east]] {
  set rest [lmap entry $side { lindex $entry 1 }]
  set x $tap_x
  while {[llength $rest]} {
    set partition [lindex $rest 0]
    set loads [lmap other $rest { get_pins $other/scan_clk }]
    set hops [expr {max(1, int(ceil(abs($pin_x($partition) - $x) / $step)))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set name scan_clk_trunk_${partition}_$hop
      insert_buffer -buffer_cell [setting SCAN_CLOCK_TRUNK_BUFFER] -load_pins $loads \
        -location [list [expr {$x + ($pin_x($partition) - $x) * $hop / $hops}] $trunk_y] \
        -buffer_name $name -net_name $name
    }
    if {[llength $rest] > 1} {
      insert_buffer -buffer_cell [setting SCAN_CLOCK_TRUNK_BUFFER] -load_pins [get_pins $partition/scan_clk] \
        -location [list $pin_x($partition) $trunk_y] \
        -buffer_name scan_clk_driver_$partition -net_name scan_clk_driver_$partition
    }
    set x $pin_x($partition)
    set rest [lrange $rest 1 end]
  }
}
detailed_placement
estimate_parasitics -placement

# In shift mode a partition's fclk_rx tree starts at its scan_clk pin and
# passes its test clock mux, and ends about 87 ps later at SS than its
# clk_core tree does from the clk_core pin. Each scan_clk pin is therefore
# clocked ahead of the clk_core pin by a lead, aimed at each corner inside
# the bands that the partition's shift constraints allow. Delay buffers
# are added at the pin while the lead at SS is above its aim, and the
# pin's own buffers are then sized for the aims of all corners.
lassign [scan_lead_band SS] lead_aim
set lead_high [expr {$lead_aim + [setting SCAN_CLOCK_LEAD_TOLERANCE]}]

foreach partition $partitions {
  set pin [get_pins $partition/scan_clk]
  set added 0
  while {[scan_clock_lead $partition SS] > $lead_high && $added < [setting SCAN_CLOCK_DELAY_MAX]} {
    insert_buffer -buffer_cell [setting SCAN_CLOCK_DELAY_BUFFER] -load_pins $pin \
      -buffer_name scan_clock_delay_${partition}_$added -net_name scan_clock_delay_${partition}_$added
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  size_scan_branch $partition
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %s scan_clk lead over clk_core %s ps at SS TT FF, %d delay buffers" $partition \
          [join [lmap corner {SS TT FF} { format %.1f [scan_clock_lead $partition $corner] }] " "] $added]
}

# ============================================================================
# pclk registers in shift mode
# ============================================================================

# In shift mode the pclk registers hang on the pclk test mux, whose scan_clk
# input the tree balances to pclk's shorter tree, so they came about 60 ps
# before the top's clk_core registers at SS and set the block's earliest
# register. Delay buffers at that input bring their mean arrival to within
# SCAN_PCLK_TOLERANCE of the clk_core registers' mean.
proc mean_shift_arrival {pins} {
  mean [lmap pin $pins { late_arrival $pin shift_SS }]
}

# Clock pins of the top's own flops on a functional clock
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[scan_is_flop [[[sta::sta_to_db_pin $pin] getInst] getMaster]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set_mode func
set pclk_pins [flop_clock_pins pclk]
set core_pins [flop_clock_pins clk_core]
set net [[sta::sta_to_db_pin [lindex $pclk_pins 0]] getNet]
while {[string match BUF* [[[set pclk_mux [[scan_driver $net] getInst]] getMaster] getName]]} {
  set net [[$pclk_mux findITerm A] getNet]
}
set pclk_input ""
foreach tap [scan_clock_taps] {
  if {[$tap getInst] eq $pclk_mux} {
    set pclk_input [get_pins [$pclk_mux getName]/[[$tap getMTerm] getName]]
  }
}
if {$pclk_input eq ""} {
  error "cts: no scan_clk input on the pclk test mux [$pclk_mux getName]"
}

set core_mean [mean_shift_arrival $core_pins]
set added 0
while {$core_mean - [mean_shift_arrival $pclk_pins] > [setting SCAN_PCLK_TOLERANCE] && $added < [setting SCAN_CLOCK_DELAY_MAX]} {
  insert_buffer -buffer_cell [setting SCAN_CLOCK_DELAY_BUFFER] -load_pins $pclk_input \
    -buffer_name scan_pclk_delay_$added -net_name scan_pclk_delay_$added
  detailed_placement
  estimate_parasitics -placement
  incr added
}
puts [format "cts: pclk registers %.1f ps and clk_core registers %.1f ps in shift at SS, %d delay buffers" \
        [mean_shift_arrival $pclk_pins] $core_mean $added]

# ============================================================================
# Scan chains in clock order
# ============================================================================

scan_restitch scan_in scan_out
estimate_parasitics -placement
hook_repair_design

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_timing -setup -setup_margin [setting SETUP_MARGIN_TREE]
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
