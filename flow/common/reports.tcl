# ============================================================================
# reports.tcl : timing, area and cell reports of a stage
# ============================================================================

# Runs one command a line in the caller's scope, all into one file.
proc report_to {file commands} {
  set mode {}
  foreach command [split $commands \n] {
    if {[string trim $command] ne ""} {
      uplevel 1 [list tee -file $::stage_dir/$file {*}$mode -quiet [list eval [string trim $command]]]
      set mode -append
    }
  }
}

proc scene_names {} {
  lmap scene [get_scenes] { $scene name }
}

# Paths are searched in every scene, so that each group shows its worst
# mode and corner.
proc report_stage {} {
  report_to timing_setup.rpt {
    report_checks -scenes [scene_names] -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
  }
  report_to timing_hold.rpt {
    report_checks -scenes [scene_names] -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
  }
  report_to summary.rpt {
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
    report_cell_usage
  }
  report_to violators.rpt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  report_to setup_by_scene.rpt {
    report_setup_by_scene
  }
  report_instance_groups
}

# Worst setup slack of each scene, one line each, for the run table
proc report_setup_by_scene {} {
  foreach scene [scene_names] {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 1] {
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
    }
    if {$worst eq ""} {
      puts "setup $scene none"
    } else {
      puts "setup $scene [sta::format_time $worst 1]"
    }
  }
}

# Cells, flops and area by top-level instance of the flat netlist, so the
# units of the RTL can be compared with their estimates. Spare cells and
# their ties form a group of their own.
proc report_instance_groups {} {
  array set cells {}
  array set flops {}
  array set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      set unit "(spares)"
    } elseif {![regexp {^(u_[^./]+)[./]} [$inst getName] -> unit]} {
      set unit "(top)"
    }
    if {![info exists cells($unit)]} {
      set cells($unit) 0
      set flops($unit) 0
      set area($unit) 0.0
    }
    incr cells($unit)
    incr flops($unit) [regexp {^(DFF|SDF)} [$master getName]]
    set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  set channel [open $::stage_dir/units.rpt w]
  puts $channel [format "%-28s %8s %8s %12s" unit cells flops area_um2]
  foreach unit [lsort [array names cells]] {
    puts $channel [format "%-28s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Clocks of the worst hold path through a cell, as "launch > capture"
proc hold_path_pair {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return "none > none"
  }
  set names {}
  foreach clock [list [get_property $worst startpoint_clock] [get_property $worst endpoint_clock]] {
    lappend names [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
  }
  join $names " > "
}

# Whether a hold buffer feeds a scan input, alone or through more hold
# buffers
proc hold_feeds_scan_input {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} {
      return 1
    }
    if {[string match hold* [$load getName]] && [hold_feeds_scan_input $load]} {
      return 1
    }
  }
  return 0
}

# Share of the standard-cell area (taps, fillers and spares aside) taken
# by the buffers that hold repair added (named hold*), those of them that
# feed scan inputs, and their count and area by the clocks of the worst
# hold path through each.
proc report_hold_buffers {file limit_pct {scan_limit_pct ""}} {
  set cell_area 0.0
  set spare_area 0.0
  set hold_area 0.0
  set scan_area 0.0
  set scan_buffers 0
  set pairs {}
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    if {[hold_feeds_scan_input $inst]} {
      incr scan_buffers
      set scan_area [expr {$scan_area + $area}]
    }
    set pair [hold_path_pair [get_cells [$inst getName]]]
    dict incr pairs $pair
    dict set areas $pair [expr {[dict exists $areas $pair] ? [dict get $areas $pair] + $area : $area}]
  }

  set share [expr {100.0 * $hold_area / $cell_area}]
  set channel [open $::stage_dir/$file w]
  puts $channel [format "%-24s %10.1f um2" "standard-cell area" $cell_area]
  puts $channel [format "%-24s %10.1f um2" "spare cell area" $spare_area]
  puts $channel [format "%-24s %10.1f um2" "hold buffer area" $hold_area]
  puts $channel [format "%-24s %10.2f %%   (limit %s %%)" "hold buffer share" $share $limit_pct]
  puts $channel [format "%-24s %10.1f um2" "scan input hold area" $scan_area]
  puts $channel [format "%-24s %10.2f %%   (limit %s %%, %d buffers)" "scan input hold share" \
                   [expr {100.0 * $scan_area / $cell_area}] \
                   [expr {$scan_limit_pct eq "" ? "none" : $scan_limit_pct}] $scan_buffers]
  puts $channel ""
  puts $channel [format "%-48s %8s %10s %8s" "launch > capture" buffers area_um2 share_%]
  foreach pair [lsort [dict keys $pairs]] {
    set area [dict get $areas $pair]
    puts $channel [format "%-48s %8d %10.2f %8.2f" $pair [dict get $pairs $pair] $area [expr {100.0 * $area / $cell_area}]]
  }
  close $channel
  return $share
}

# ----------------------------------------------------------------------------
# Slack by scene
# ----------------------------------------------------------------------------

# Worst and total negative slack of setup and hold in every scene, in ps.
proc report_scene_slacks {file} {
  set channel [open $::stage_dir/$file w]
  puts $channel [format "%-10s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%-10s %10.1f %12.1f %10.1f %12.1f" [$scene name] {*}$values]
  }
  close $channel
}
