# ============================================================================
# clocks.tcl : clock tree checks and reports
# ============================================================================

# Register clock pins on a net whose driver is not a buffer of the tree (a
# port, a clock gate or the test clock mux). The tree builder can leave a
# clock of ten registers or fewer so, and sign-off takes that as no tree.
# The tie nets of spare flops carry no clock.
proc bare_clock_nets {} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${::spare_prefix}* [$net getName]]} {
      continue
    }
    set sinks 0
    set driver_is_buffer 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver_is_buffer [string match {BUF*} [$master getName]]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0 && !$driver_is_buffer} {
      lappend bare [$net getName]
    }
  }
  return $bare
}

# Each bare net gets one buffer of the tree between its driver and its
# registers.
proc buffer_bare_clock_nets {buffer} {
  set index 0
  foreach net [bare_clock_nets] {
    puts "buffer_bare_clock_nets: $net"
    insert_buffer -buffer_cell $buffer -net $net \
      -buffer_name clkbuf_bare_$index -net_name clknet_bare_$index
    incr index
  }
  return $index
}

# Rising-edge arrival at every register clock pin, by scene and clock, as
# {scene {clock {pin {early late}}}} in ps with the derates applied.
proc clock_arrivals {} {
  set found {}
  set pins [all_registers -clock_pins]
  foreach scene [get_scenes] {
    set name [$scene name]
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
      foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $name $clock [get_full_name $pin] [list $early $late]
      }
    }
  }
  return $found
}

# Insertion and skew of each clock in each scene. The spread of the
# midpoints between early and late arrival is the skew of the tree itself,
# and the spread from the earliest early to the latest late arrival is the
# skew as timing reads it with the derates. The mean of the midpoints is
# the arrival that the port budgets count from.
proc report_clock_trees {file} {
  set channel [open $::stage_dir/$file w]
  puts $channel [format "%-10s %-10s %6s %9s %9s %9s %9s %9s %9s" \
    scene clock sinks early_ps late_ps mean_ps mid_min mid_max skew_ps]
  dict for {scene clocks} [clock_arrivals] {
    dict for {clock pins} $clocks {
      set earliest 1e9
      set latest -1e9
      set middles {}
      dict for {pin times} $pins {
        lassign $times early late
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
        lappend middles [expr {($early + $late) / 2.0}]
      }
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set low  [tcl::mathfunc::min {*}$middles]
      set high [tcl::mathfunc::max {*}$middles]
      puts $channel [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
        $scene $clock [dict size $pins] $earliest $latest $mean $low $high [expr {$high - $low}]]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Clock routing
# ----------------------------------------------------------------------------

# Nets that carry a non-default rule, which the router takes first.
proc ruled_nets {} {
  set ruled {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled [$net getName]
    }
  }
  return $ruled
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# How far the clock pins of SRAM pair CLUSTER lead the mean of their input
# registers (fenced in group sram_inputs_CLUSTER), in ps, one a corner.
proc sram_leads {cluster} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [[$block findGroup sram_inputs_$cluster] getInsts] {
    if {[scan_is_flop [$inst getMaster]]} {
      lappend registers [get_pins [$inst getName]/CLK]
    }
  }
  set sram [lindex [sram_instances] [expr {2 * $cluster}]]
  set clock_pin [get_pins [$sram getName]/clk]
  lmap corner [setting CORNERS] {
    expr {[mean [lmap pin $registers { late_arrival $pin $corner }]] - [late_arrival $clock_pin $corner]}
  }
}

# Ten times the worst distance outside the band, and the worst from its
# centre
proc sram_lead_cost {cluster} {
  set aim [setting SRAM_AHEAD]
  set low  [expr {$aim - [setting SRAM_AHEAD_MARGIN]}]
  set high [expr {$aim + [setting SRAM_AHEAD_MARGIN]}]
  set outside 0.0
  set off_centre 0.0
  foreach lead [sram_leads $cluster] {
    set outside [expr {max($outside, $low - $lead, $lead - $high)}]
    set off_centre [expr {max($off_centre, abs($lead - $aim))}]
  }
  expr {10.0 * $outside + $off_centre}
}
