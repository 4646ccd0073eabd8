# ============================================================================
# hold_chain_slack.tcl : routed hold slack across every hold buffer
# ============================================================================

set run    $::env(RUN)
set mode   $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   [dict get {SS slow TT typical FF fast} $corner]

# Libraries as the sign-off run read them at this corner
set channel [open $run/timing/$mode/$corner/sta.tcl]
set text [read $channel]
close $channel
regexp -line {^set ::so::libs (\[list .*\])$} $text -> libraries
regexp -line {^set ::so::sdc (\[list .*\])$} $text -> sdc_files
regexp -line {^set ::so::root "(.*)"$} $text -> root
set libraries [subst $libraries]
set sdc_files [subst $sdc_files]

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The constraints source files relative to the project root, which is
# this checkout's rather than the release run's.
set ::clock_tree_built 1
set project [pwd]
foreach sdc $sdc_files {
  source [string map [list $root $project] $sdc]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set table [open $output w]
puts $table "instance\tarrival_in_ps\tarrival_out_ps\tslack_out_ps"
foreach instance [get_cells -quiet hold*] {
  set name [get_full_name $instance]
  set in  [get_pins $name/A]
  set out [get_pins $name/Y]
  set row [list $name]
  foreach pin [list $in $out] {
    set arrival [get_property $pin arrival_min_rise]
    lappend row $arrival
  }
  set slack [get_property $out slack_min]
  lappend row $slack
  puts $table [join $row \t]
}
close $table
puts "hold_chain_slack $mode $corner: [llength [get_cells -quiet hold*]] buffers"
