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
  tee -file $::stage_dir/check_setup.rpt -variable text -quiet {check_setup -verbose}
  if {[regexp {Warning:} $text]} {
    error "check_stage: the constraints leave gaps, see $::stage_dir/check_setup.rpt"
  }
  check_placement
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::stage_dir/power_grid_$net.rpt
  }
}
