# ============================================================================
# hold_budget.tcl : hold slack and hold buffers by clock pair
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/spares.tcl

set step   [setting BUDGET_STEP scene]
set mode   [setting MODE]
set corner [setting CORNER]

# The script runs itself inside a catch, so that an error of any step ends
# in a FAIL line too.
if {![info exists ::inside_catch]} {
  set ::inside_catch 1
  if {[catch {source [info script]} message]} {
    puts "FAIL hold_budget $design_top $step $mode $corner: cannot run, $message"
    exit 1
  }
  exit 0
}

proc fail {text} {
  puts "FAIL hold_budget $::design_top $::step $::mode $::corner: $text"
  exit 1
}

proc required_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "cannot run, input '$path' is missing"
  }
  return $path
}

proc ps {value} {
  format %.1f $value
}

# ============================================================================
# Scene: one mode at one corner
# ============================================================================

# Where a path starts or ends, in the terms of the hold budget
proc place_of {start end} {
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set start_cell [expr {[string first / $start_name] >= 0 ? [$start instance] : ""}]
  set end_cell   [expr {[string first / $end_name] >= 0 ? [$end instance] : ""}]
  set start_master [expr {$start_cell eq "" ? "" : [get_property $start_cell ref_name]}]
  set end_master   [expr {$end_cell eq "" ? "" : [get_property $end_cell ref_name]}]

  if {[file tail $end_name] eq "SI" || [string match scan_in* $start_name]} {
    return "scan chains"
  }
  if {$start_master in $::sram_masters} {
    return "SRAM read data"
  }
  if {$end_master in $::sram_masters} {
    return "SRAM inputs"
  }
  if {[regexp {(^|[./])u_(rx|tx)_crossbar[./]} $end_name]
      || ($end_master in $::block_masters && [regexp {^adp_tx_} [file tail $end_name]])} {
    return "crossbar inputs"
  }
  foreach {cell master name} [list $end_cell $end_master $end_name $start_cell $start_master $start_name] {
    if {$cell eq "" || $master in $::block_masters} {
      regsub {\[[0-9]+\]$} [file tail $name] {} bus
      return "partition boundary, $bus"
    }
  }
  return "core logic"
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Clocks, place and slack of the worst hold path through a hold buffer
proc buffer_owner {name} {
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set worst ""
  foreach path [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return [list none none "on no hold path" none]
  }
  list [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]] \
    [place_of [get_property $worst startpoint] [get_property $worst endpoint]] [ps [get_property $worst slack]]
}

proc run_scene {} {
  set layout [required_file [setting CHECK_DB]]
  set spef   [required_file [setting CHECK_SPEF]]
  set sdc    [required_file [setting CHECK_SDC]]
  set paths_kept [setting PATHS_KEPT 3]

  read_libraries [list $::corner]
  read_db $layout
  read_spef $spef

  set ::clock_tree_built 1
  set_corner_role $::corner
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # The mean arrivals that the constraints asked for kept the nets' reduced
  # models from before the loads were set, so parasitics are read again.
  read_spef $spef

  set ::sram_masters {}
  set ::block_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match fakeram* [$master getName]]} {
        lappend ::sram_masters [$master getName]
      } else {
        lappend ::block_masters [$master getName]
      }
    }
  }
  set ::sram_masters  [lsort -unique $::sram_masters]
  set ::block_masters [lsort -unique $::block_masters]

  set table [open $::stage_dir/${::mode}_$::corner.tsv w]
  puts $table [join [list scene $::mode $::corner] \t]

  # Hold: the worst path of every endpoint, so each endpoint counts under
  # the clocks of its own worst path.
  set hold_paths [find_timing_paths -path_delay min -group_path_count 10000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set pairs {}
  foreach path $hold_paths {
    set slack  [get_property $path slack]
    set start  [get_property $path startpoint]
    set end    [get_property $path endpoint]
    set pair   [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    set place  [place_of $start $end]
    dict lappend pairs $pair [list $slack [get_full_name $start] [get_full_name $end] $place]
  }
  set failing 0
  dict for {pair ends} $pairs {
    set worst [lindex $ends 0]
    set count_failing 0
    foreach end $ends {
      if {[lindex $end 0] < 0} {
        incr count_failing
      }
    }
    incr failing $count_failing
    puts $table [join [list hold {*}$pair [llength $ends] $count_failing [ps [lindex $worst 0]]] \t]
    foreach end [lrange $ends 0 [expr {$paths_kept - 1}]] {
      lassign $end slack start finish place
      puts $table [join [list path hold {*}$pair [ps $slack] $start $finish $place] \t]
    }
  }
  puts $table [join [list endpoints hold [llength $hold_paths] $failing] \t]

  # Crossings carry no hold check, only the bound of their maximum delay,
  # which the setup paths between two different clocks show.
  set bound_paths [find_timing_paths -path_delay max -group_path_count 10000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set bounds {}
  foreach path $bound_paths {
    set launch  [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {$launch eq $capture} {
      continue
    }
    dict lappend bounds [list $launch $capture] \
      [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict for {pair ends} $bounds {
    puts $table [join [list bound {*}$pair [llength $ends] [ps [lindex $ends 0 0]]] \t]
    foreach end [lrange $ends 0 [expr {$paths_kept - 1}]] {
      lassign $end slack start finish
      puts $table [join [list path bound {*}$pair [ps $slack] $start $finish -] \t]
    }
  }

  # Hold buffers and the standard-cell area (taps, fillers and spares aside)
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      puts $table [join [list buffer [$inst getName] [format %.4f $area] {*}[buffer_owner [$inst getName]]] \t]
    }
  }
  puts $table [join [list area [format %.2f $cell_area]] \t]

  # Worst path of every pair in full
  set details [open $::stage_dir/${::mode}_${::corner}_paths.rpt w]
  dict for {pair ends} $pairs {
    lassign [lindex $ends 0] slack start finish
    if {[lindex $pair 0] eq "none"} {
      continue
    }
    puts $details "# hold [join $pair { > }]"
    set to [get_pins -quiet $finish]
    if {$to eq ""} {
      set to [get_ports $finish]
    }
    with_output_to_variable text [list report_checks -from [get_clocks [lindex $pair 0]] \
                                    -to $to -path_delay min -format full_clock_expanded -digits 1]
    puts $details $text
  }
  close $details

  puts $table end
  close $table
  puts [format "hold_budget  %-12s %-5s %-2s  endpoints %d  failing %d  worst %s ps" \
          $::design_top $::mode $::corner [llength $hold_paths] $failing \
          [expr {[llength $hold_paths] ? [ps [get_property [lindex $hold_paths 0] slack]] : "none"}]]
}

if {$step eq "scene"} {
  run_scene
  exit 0
}

# ============================================================================
# Summary: the report of a level from its scene tables
# ============================================================================

proc read_lines {path} {
  set channel [open [required_file $path]]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lsearch -all -inline -not -regexp $lines {^#}]
}

proc run_summary {} {
  set scene_dir [setting SCENE_DIR]
  set flat_dir  [setting FLAT_DIR]
  set limit     [setting HOLD_LIMIT]
  set modes     [setting BUDGET_MODES "func shift"]
  set corners   [setting BUDGET_CORNERS "SS TT FF"]
  set ::mode    [join $modes ,]
  set ::corner  [join $corners ,]

  set failures {}
  set holds {}
  set paths {}
  set bounds {}
  set claims {}
  set cell_area ""

  # Scene tables, each read whole or counted as a failure
  foreach mode $modes {
    foreach corner $corners {
      set path $scene_dir/${mode}_$corner.tsv
      if {![file isfile $path]} {
        lappend failures "$mode $corner: no scene table $path"
        continue
      }
      set lines [read_lines $path]
      if {[lindex $lines 0] ne [join [list scene $mode $corner] \t] || [lindex $lines end] ne "end"} {
        lappend failures "$mode $corner: scene table $path is incomplete"
        continue
      }
      set endpoints ""
      foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
          hold {
            lassign $fields - launch capture count failing worst
            lappend holds [list $mode $corner $launch $capture $count $failing $worst]
          }
          bound {
            lassign $fields - launch capture count worst
            lappend bounds [list $mode $corner $launch $capture $count $worst]
          }
          path {
            lappend paths [list $mode $corner {*}[lrange $fields 1 end]]
          }
          buffer {
            lassign $fields - name area launch capture place slack
            if {![string is double -strict $slack] && $slack ne "none"} {
              lappend failures "$mode $corner: buffer line without a slack in $path: $line"
              continue
            }
            dict set claims $corner $mode $name [list $area $launch $capture $place $slack]
          }
          area {
            set cell_area [lindex $fields 1]
          }
          endpoints {
            lassign $fields - - endpoints failing
            if {$failing > 0} {
              lappend failures "$mode $corner: $failing endpoints fail hold"
            }
          }
          default {
            lappend failures "$mode $corner: line not understood in $path: $line"
          }
        }
      }
      if {$endpoints eq "" || $endpoints == 0} {
        lappend failures "$mode $corner: scene table $path holds no hold endpoints"
      }
    }
  }
  if {$cell_area eq "" || $cell_area <= 0} {
    lappend failures "no standard-cell area in the scene tables"
    set cell_area 0.0
  }

  # Each hold buffer counts under the worst hold path through it over
  # every mode and corner.
  set buffers {}
  foreach corner $corners {
    foreach mode $modes {
      if {![dict exists $claims $corner $mode]} {
        continue
      }
      dict for {name owner} [dict get $claims $corner $mode] {
        set slack [lindex $owner 4]
        if {$slack eq "none"} {
          if {![dict exists $buffers $name]} {
            dict set buffers $name $owner
          }
          continue
        }
        set kept [expr {[dict exists $buffers $name] ? [lindex [dict get $buffers $name] 4] : "none"}]
        if {$kept eq "none" || $slack < $kept} {
          dict set buffers $name $owner
        }
      }
    }
  }

  # Flat hold of the hierarchy, from the flat timing reports
  set flats {}
  if {$flat_dir ne ""} {
    foreach mode $modes {
      foreach corner $corners {
        set path $flat_dir/${mode}_$corner/flat_timing.rpt
        if {![file isfile $path]} {
          lappend failures "$mode $corner: no flat timing report $path"
          continue
        }
        set found 0
        foreach line [read_lines $path] {
          if {[regexp {^flat_timing\s+\S+\s+\S+\s+hold\s+wns\s+(\S+) ps\s+tns\s+(\S+) ps\s+failing\s+(\d+)} $line -> wns tns failing]} {
            lappend flats [list $mode $corner all $wns "$failing failing, tns $tns ps"]
            incr found
            if {$wns < 0} {
              lappend failures "$mode $corner: flat hold $wns ps"
            }
          } elseif {[regexp {^flat_timing\s+\S+\s+\S+\s+hold\s+(\S+)\s+(\S+) ps\s+(.*)$} $line -> class wns ends]} {
            lappend flats [list $mode $corner $class $wns $ends]
          } elseif {[regexp {^FAIL } $line]} {
            lappend failures "$mode $corner: flat timing says $line"
          }
        }
        if {!$found} {
          lappend failures "$mode $corner: no hold line in $path"
        }
      }
    }
  }

  # Hold buffers by clock pair and by place
  set hold_area 0.0
  set by_pair {}
  set by_place {}
  dict for {name owner} $buffers {
    lassign $owner area launch capture place -
    set hold_area [expr {$hold_area + $area}]
    foreach {table key} [list by_pair "$launch > $capture" by_place $place] {
      set entry [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0}}]
      dict set $table $key [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
    }
  }
  set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
  if {$share >= $limit} {
    lappend failures [format "hold buffers take %.2f %% of the standard-cell area, limit %s %%" $share $limit]
  }

  # Report
  set report [open $::stage_dir/$::design_top.rpt w]
  puts $report "Hold budget of $::design_top"
  puts $report ""
  puts $report "1. Hold slack by clock pair, ps (each endpoint under the clocks of its worst path)"
  puts $report [format "%-6s %-6s %-10s %-10s %9s %8s %9s" mode corner launch capture endpoints failing worst]
  foreach row $holds {
    puts $report [format "%-6s %-6s %-10s %-10s %9s %8s %9s" {*}$row]
  }
  puts $report ""
  puts $report "2. Worst paths of each pair, ps"
  foreach row $paths {
    lassign $row mode corner kind launch capture slack start end place
    puts $report [format "%-6s %-6s %-5s %-10s %-10s %9s  %s -> %s  (%s)" $mode $corner $kind $launch $capture $slack $start $end $place]
  }
  puts $report ""
  puts $report "3. Paths bounded by maximum delay between two clocks or to an unclocked end, ps (no hold check)"
  puts $report [format "%-6s %-6s %-10s %-10s %9s %9s" mode corner launch capture paths worst]
  foreach row $bounds {
    puts $report [format "%-6s %-6s %-10s %-10s %9s %9s" {*}$row]
  }
  puts $report ""
  puts $report [format "4. Hold buffers: %d, %.2f um2, %.2f %% of %.2f um2 of standard cells (limit %s %%)" \
                  [dict size $buffers] $hold_area $share $cell_area $limit]
  puts $report [format "%-32s %8s %10s %8s" "launch > capture" buffers area_um2 share_%]
  foreach key [lsort [dict keys $by_pair]] {
    lassign [dict get $by_pair $key] count area
    puts $report [format "%-32s %8d %10.2f %8.2f" $key $count $area [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}]]
  }
  puts $report ""
  puts $report [format "%-40s %8s %10s %8s" "place" buffers area_um2 share_%]
  foreach key [lsort [dict keys $by_place]] {
    lassign [dict get $by_place $key] count area
    puts $report [format "%-40s %8d %10.2f %8.2f" $key $count $area [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}]]
  }
  if {$flat_dir ne ""} {
    puts $report ""
    puts $report "5. Flat hold of the hierarchy, ps"
    foreach row $flats {
      puts $report [format "%-6s %-6s %-16s %9s  %s" {*}$row]
    }
  }
  puts $report ""
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
  close $report

  # Figures and verdict
  set worst ""
  foreach row $holds {
    if {[lindex $row 2] ne "none" && ($worst eq "" || [lindex $row 6] < $worst)} {
      set worst [lindex $row 6]
    }
  }
  puts [format "hold_budget  %-12s hold worst %s ps over %d pairs and scenes, buffers %.2f %% (limit %s %%)" \
          $::design_top $worst [llength $holds] $share $limit]
  foreach key [lsort [dict keys $by_place]] {
    lassign [dict get $by_place $key] count area
    puts [format "hold_budget  %-12s buffers  %-36s %6d  %5.2f %%" $::design_top $key $count \
            [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}]]
  }
  foreach row $flats {
    if {[lindex $row 2] eq "all"} {
      puts [format "hold_budget  %-12s flat %-5s %-2s hold %s ps" $::design_top {*}[lrange $row 0 1] [lindex $row 3]]
    }
  }
  foreach failure $failures {
    puts "FAIL hold_budget $::design_top: $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "hold_budget $::design_top: PASS"
}

if {$step eq "summary"} {
  run_summary
  exit 0
}
fail "unknown step $step"
