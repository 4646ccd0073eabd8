# ============================================================================
# path_groups.tcl : worst setup path of every endpoint of a run
# ============================================================================

source flow/common/settings.tcl

set run    [setting PATH_RUN]
set sdc    [setting PATH_SDC]
set corner [setting CORNER SS]
set report [setting PATH_REPORT $stage_dir/setup_paths.rpt]

foreach path [list $run/layout/final.v $run/parasitics/$corner.spef $sdc] {
  if {![file isfile $path]} {
    puts "FAIL path_groups: cannot run, $path is missing"
    exit 1
  }
}

# ============================================================================
# Netlist and parasitics of the sign-off run
# ============================================================================

foreach library [concat [setting LIBS_$corner] [setting PATH_MACRO_LIBS]] {
  read_liberty $library
}

set channel [open $run/layout/final.v]
regexp -line {^\s*module\s+(\S+)} [read $channel 4096] -> module
close $channel
read_verilog $run/layout/final.v
link_design $module

read_spef $run/parasitics/$corner.spef

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

source $sdc
set_propagated_clock [all_clocks]

# The port budgets ask for clock arrivals while the SDC is read, after
# which a later set_load no longer reaches the nets' reduced models. The
# parasitics are read again to match sign-off's timing.
read_spef $run/parasitics/$corner.spef

# ============================================================================
# Paths
# ============================================================================

# One path an endpoint, input pins shown so that each net's delay stands
# on a line of its own. PATH_THROUGH narrows the report to paths through
# the pins that it names, which a worse path to the same endpoint would
# otherwise hide.
set through {}
foreach pattern [setting PATH_THROUGH] {
  lappend through -through [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
}
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 {*}$through \
  -format full -fields {input_pins} -digits 4 > $report

report_worst_slack -max -digits 4
report_tns -digits 4
puts "path_groups report $report"
