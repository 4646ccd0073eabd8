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

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------

# The tree balances the branch behind a clock gate on the mean of the other
# registers, while the registers that exchange data with the branch lie
# anywhere in that spread and share little of its path. The eye centre's
# lane results reach the register block's eye tables and the result store
# through one gate or none, so a branch that comes a few picoseconds early
# puts hundreds of those short paths under the hold margin of the routed
# stages, and each of them takes a chain of hold buffers. The clock of each
# gate other than the SRAMs' is therefore held back by delay buffers, one
# at a time while that lowers the hold shortfall at FF below
# HOLD_MARGIN_ROUTED, summed over the endpoints of paths out of the branch,
# into it and onto the gate's enable. A buffer that raises it, or that puts
# the branch's latest register after the latest other clk_core register at
# SS, is taken out again, so that the tree's skew and insertion do not
# grow. The refresh script places the buffer and times it anew.

# Flops behind a gate, through buffers and inverters
proc gate_branch_flops {gate} {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[scan_is_flop $master]} {
        lappend flops [$inst getName]
      }
    }
  }
  return $flops
}

proc hold_shortfall {paths margin} {
  set sum 0.0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < $margin} {
      set sum [expr {$sum + $margin - $slack}]
    }
  }
  return $sum
}

proc gate_branch_shortfall {gate flops margin} {
  set cells [get_cells $flops]
  set ends [concat [get_pins [$gate getName]/ENA] [get_pins -of_objects $cells -filter "direction == input"]]
  set count 100000
  expr {[hold_shortfall [find_timing_paths -path_delay min -scenes FF -from $cells \
                           -group_path_count $count -endpoint_path_count 1 -slack_max $margin] $margin]
        + [hold_shortfall [find_timing_paths -path_delay min -scenes FF -to $ends \
                             -group_path_count $count -endpoint_path_count 1 -slack_max $margin] $margin]}
}

# Latest late arrival at SS over clock pins, in ps
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
    if {[regexp -line {^\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set latest [expr {max($latest, $late)}]
    }
  }
  return $latest
}

proc balance_gate_branches {skip refresh} {
  set block [ord::get_db_block]
  set margin [setting HOLD_MARGIN_ROUTED]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $skip} {
      continue
    }
    set flops [gate_branch_flops $gate]
    if {![llength $flops]} {
      continue
    }
    set own [lmap flop $flops { get_pins $flop/CLK }]
    array unset in_branch
    foreach flop $flops {
      set in_branch($flop) 1
    }
    set others {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
      if {![info exists in_branch([regsub {/[^/]+$} [get_full_name $pin] {}])]} {
        lappend others $pin
      }
    }
    set ceiling [latest_arrival $others]
    set clock_pin [$gate findITerm CLK]
    set before [gate_branch_shortfall $gate $flops $margin]
    set shortfall $before
    set added 0
    while {$added < [setting GATE_CLOCK_DELAY_MAX]} {
      set feed [$clock_pin getNet]
      set name gate_clock_delay_${::stage}_[regsub -all {[^A-Za-z0-9_]} [$gate getName] _]_$added
      insert_buffer -buffer_cell [setting GATE_CLOCK_DELAY_BUFFER] -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name $name -net_name $name
      uplevel #0 $refresh
      set tried [gate_branch_shortfall $gate $flops $margin]
      if {$tried >= $shortfall || [latest_arrival $own] > $ceiling} {
        set net [$clock_pin getNet]
        set buffer [[scan_driver $net] getInst]
        $clock_pin disconnect
        [$buffer findITerm A] disconnect
        $clock_pin connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        uplevel #0 $refresh
        break
      }
      set shortfall $tried
      incr added
    }
    puts [format "%s: %s branch of %d registers, hold shortfall at FF %.0f to %.0f ps under %s ps, %d delay buffers, latest register %.1f ps at SS against %.1f ps elsewhere" \
            $::stage [$gate getName] [llength $flops] $before $shortfall $margin $added [latest_arrival $own] $ceiling]
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins held back
# ----------------------------------------------------------------------------

# Worst hold slack at FF of a partition's PHY TX outputs and of the adapter
# inputs into it
proc boundary_hold {partition} {
  set outputs [find_timing_paths -path_delay min -scenes FF -from [get_cells $partition] \
                 -to [get_ports {phy_tx_data[*]}] -group_path_count 1]
  set inputs  [find_timing_paths -path_delay min -scenes FF -from [get_ports {adp_tx_data[*] adp_tx_valid[*]}] \
                 -to [get_pins $partition/*] -group_path_count 1]
  lmap paths [list $outputs $inputs] { sta::time_sta_ui [[lindex $paths 0] slack] }
}

proc boundary_gap {partitions} {
  mean [lmap partition $partitions { lassign [boundary_hold $partition] output input; expr {$input - $output} }]
}

# Delay buffers at every partition clk_core pin, the same number at each,
# while the adapter inputs' hold at FF exceeds the PHY TX outputs' by more
# than CORE_PIN_HOLD_ALLOWANCE on the mean of the partitions. Both count
# from the mean register arrival, so the step follows it when the top's
# registers move.
proc hold_back_partition_pins {partitions refresh} {
  set holds_before [lmap partition $partitions { boundary_hold $partition }]
  set added 0
  while {[boundary_gap $partitions] > [setting CORE_PIN_HOLD_ALLOWANCE] && $added < [setting CORE_PIN_DELAY_MAX]} {
    foreach partition $partitions {
      set name core_clock_delay_${::stage}_${partition}_$added
      insert_buffer -buffer_cell [setting CLOCK_DELAY_BUFFER] -load_pins [get_pins $partition/clk_core] \
        -buffer_name $name -net_name $name
    }
    uplevel #0 $refresh
    incr added
  }
  foreach partition $partitions before $holds_before {
    lassign $before output_before input_before
    lassign [boundary_hold $partition] output_hold input_hold
    puts [format "%s: %s hold at FF, PHY TX %.1f to %.1f ps, adapter inputs %.1f to %.1f ps, clk_core %.1f ps at SS, %d delay buffers" \
            $::stage $partition $output_before $output_hold $input_before $input_hold \
            [late_arrival [get_pins $partition/clk_core] SS] $added]
  }
}

# ----------------------------------------------------------------------------
# Latest branch of clk_core
# ----------------------------------------------------------------------------

# Latest late clk_core latency at SS over every sink, the partitions' own
# trees included through their views, and the sink that has it
proc latest_core_sink {} {
  with_output_to_variable text {report_clock_latency -clock clk_core -scenes SS -include_internal_latency -digits 3}
  set rise [lindex [regexp -inline {rise -> rise.*?\n-+\n[^\n]*} $text] 0]
  if {![regexp -line {^ {8,}([-0-9.]+) network latency (\S+)$} $rise -> latest pin]} {
    error "latest_core_sink: no latest clk_core sink in the latency report"
  }
  list $latest $pin
}

# Tree buffers that clock a pin, from the pin up, as far as the first
# cell that is not a buffer
proc clock_path_buffers {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

