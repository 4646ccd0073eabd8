# ============================================================================
# checks.tcl : constraint and layout checks that stop a stage
# ============================================================================

# Reads an SDC file, into a mode if one is named, and stops on a name that
# matches nothing or a command that does nothing, as the timer only warns
# of both.
proc read_constraints {file {mode ""}} {
  set command [list read_sdc $file]
  if {$mode ne ""} {
    set command [list read_sdc -mode $mode $file]
  }
  tee -variable text -quiet $command
  puts -nonewline $text
  set faults [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*(not found|does nothing).*$} $text]
  if {[llength $faults]} {
    error "read_constraints: $file names what is not in the design:\n[join $faults \n]"
  }
}

# Stops on an unconstrained endpoint or port, an unclocked register, an
# illegal placement or a supply net in pieces.
proc check_stage {} {
  tee -variable text -quiet {check_setup -verbose}
  set channel [open $::stage_dir/check_setup.rpt w]
  puts -nonewline $channel $text
  close $channel

  # Spare flops have their clock pins tied, so they may be the only
  # unclocked registers.
  set gaps 0
  set unclocked 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There are [0-9]+ unclocked register} $line]} {
      set unclocked 1
    } elseif {[regexp {^Warning:} $line]} {
      set unclocked 0
      incr gaps
    } elseif {$unclocked && [regexp {^\s+(\S+)} $line -> pin] && ![string match ${::spare_prefix}* $pin]} {
      incr gaps
    }
  }
  if {$gaps} {
    error "check_stage: the constraints leave gaps, see $::stage_dir/check_setup.rpt"
  }
  check_placement
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::stage_dir/power_grid_$net.rpt
  }
}
