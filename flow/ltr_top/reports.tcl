# ============================================================================
# reports.tcl : partition pin and SRAM clock arrivals of the top
# ============================================================================

# Late rising arrival of the first clock at a pin in one scene, in ps
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp -line {^\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "late_arrival: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# SRAM instances in store order, where SRAMs 2c and 2c+1 hold cluster c
proc sram_instances {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting SRAM_MASTER]} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { $block findInst $name }
}

# Clock gate of an SRAM, and the tap buffer that drives the gate
proc sram_clock_gate {sram} {
  [scan_driver [[$sram findITerm clk] getNet]] getInst
}

proc sram_clock_buffer {sram} {
  [scan_driver [[[sram_clock_gate $sram] findITerm CLK] getNet]] getInst
}

# Partition instances in name order
proc partition_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [setting PARTITION_MASTER]} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# Lead of a partition's clk_core pin over its scan_clk pin in shift mode
proc scan_clock_lead {partition corner} {
  expr {[late_arrival [get_pins $partition/clk_core] shift_$corner]
        - [late_arrival [get_pins $partition/scan_clk] shift_$corner]}
}

# Buffers that feed one partition pin and nothing else, leaf first
proc branch_buffers {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

# Tries every cell of its list on each buffer in turn and keeps the best,
# twice over. Returns whether any buffer ends in another cell.
proc size_for_cost {buffers cell_lists cost_command} {
  set before [lmap inst $buffers { [$inst getMaster] getName }]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $buffers cells $cell_lists {
      set name [$inst getName]
      set best_cell [[$inst getMaster] getName]
      set best_cost [uplevel #0 $cost_command]
      foreach cell $cells {
        if {$cell eq $best_cell} {
          continue
        }
        replace_cell $name $cell
        set cost [uplevel #0 $cost_command]
        if {$cost < $best_cost - 0.05} {
          set best_cell $cell
          set best_cost $cost
        }
      }
      if {[[$inst getMaster] getName] ne $best_cell} {
        replace_cell $name $best_cell
      }
    }
  }
  expr {[lmap inst $buffers { [$inst getMaster] getName }] ne $before}
}

# Aim, floor and ceiling of the shift lead at a corner
proc scan_lead_band {corner} {
  foreach {name aim low high} [setting SCAN_CLOCK_LEAD] {
    if {$name eq $corner} {
      return [list $aim $low $high]
    }
  }
  error "scan_lead_band: no lead set for $corner"
}

# Distance of a partition's shift lead from its aim at each corner, with
# any excess over the corner's band, less a guard, weighted tenfold
proc scan_lead_cost {partition} {
  set cost 0.0
  set guard [setting SCAN_CLOCK_LEAD_GUARD]
  foreach {corner aim low high} [setting SCAN_CLOCK_LEAD] {
    set lead [scan_clock_lead $partition $corner]
    set cost [expr {$cost + abs($lead - $aim)
                    + 10 * (max(0, $low + $guard - $lead) + max(0, $lead - $high + $guard))}]
  }
  return $cost
}

# Sizes the buffers that feed a partition's scan_clk pin alone for its
# lead, and returns whether any changed
proc size_scan_branch {partition} {
  set buffers [branch_buffers [get_pins $partition/scan_clk]]
  size_for_cost $buffers [lrepeat [llength $buffers] [setting SCAN_CLOCK_TRIM_BUFFERS]] \
    [list scan_lead_cost $partition]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# clk_core at the four partition pins and at each SRAM pair against its
# input registers, for each functional corner. The partition pins are
# clocked early by the tree inside the partition, which its views give.
proc report_clock_arrivals {srams} {
  set block [ord::get_db_block]
  set channel [open $::stage_dir/clocks.rpt w]
  foreach corner [setting CORNERS] {
    puts $channel "corner $corner"
    with_output_to_variable text \
      [list report_clock_latency -scenes $corner -clock clk_core -include_internal_latency -digits 1]
    puts $channel $text

    set pins [get_pins {u_cluster0/clk_core u_cluster1/clk_core u_cluster2/clk_core u_cluster3/clk_core}]
    set arrivals [lmap pin $pins { late_arrival $pin $corner }]
    puts $channel [format "  %-22s %s ps, spread %.1f ps" "partition clk_core pins" \
                     [join [lmap value $arrivals { format %.1f $value }] " "] [spread $arrivals]]

    for {set cluster 0} {$cluster < 4} {incr cluster} {
      set registers {}
      foreach inst [[$block findGroup sram_inputs_$cluster] getInsts] {
        if {[scan_is_flop [$inst getMaster]]} {
          lappend registers [late_arrival [get_pins [$inst getName]/CLK] $corner]
        }
      }
      foreach sram [lrange $srams [expr {2 * $cluster}] [expr {2 * $cluster + 1}]] {
        set clock [late_arrival [get_pins [$sram getName]/clk] $corner]
        puts $channel [format "  %-40s clk %6.1f ps, input registers %6.1f ps, ahead by %5.1f ps" \
                         [$sram getName] $clock [mean $registers] [expr {[mean $registers] - $clock}]]
      }
    }
  }
  close $channel
}
