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

proc report_stage {} {
  report_to timing_setup.rpt {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
  }
  report_to timing_hold.rpt {
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1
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
  report_instance_groups
}

# Cells, flops and area by top-level instance of the flat netlist, so the
# units of the RTL can be compared with their estimates.
proc report_instance_groups {} {
  array set cells {}
  array set flops {}
  array set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(u_[^./]+)[./]} [$inst getName] -> unit]} {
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
