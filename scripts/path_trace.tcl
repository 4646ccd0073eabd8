# ============================================================================
# path_trace.tcl : one top setup path, cell by cell, at SS
# ============================================================================

set def    $::env(TRACE_DEF)
set views  $::env(TRACE_VIEWS)
set spef   [expr {[info exists ::env(TRACE_SPEF)] ? $::env(TRACE_SPEF) : ""}]
set from   [expr {[info exists ::env(TRACE_FROM)] ? $::env(TRACE_FROM) : "u_apb_bridge.access_addr*"}]
set to     [expr {[info exists ::env(TRACE_TO)] ? $::env(TRACE_TO) : "u_registers.response_data*"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $views/ltr_cluster.lef] {
  read_lef $lef
}
foreach library [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS) $views/ltr_cluster_SS.lib] {
  read_liberty $library
}
read_def $def

# Routed layouts take the flow's own extraction. Earlier stages are timed on
# placement estimates, with the flow's wire settings.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built [expr {[info exists ::env(TRACE_IDEAL)] ? 0 : 1}]
source $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A bit of a bus is picked by its plain name, since the pattern matcher
# reads the brackets of the database's names as a character class.
proc pick {pattern bit} {
  set cells [get_cells $pattern]
  if {$bit eq ""} {
    return $cells
  }
  set picked {}
  foreach cell $cells {
    if {[string first "\[$bit\]" [string map {\\ {}} [get_full_name $cell]]] >= 0} {
      lappend picked $cell
    }
  }
  return $picked
}
set from_bit [expr {[info exists ::env(TRACE_FROM_BIT)] ? $::env(TRACE_FROM_BIT) : ""}]
set to_bit   [expr {[info exists ::env(TRACE_TO_BIT)] ? $::env(TRACE_TO_BIT) : ""}]

set through {}
if {[info exists ::env(TRACE_THROUGH)]} {
  foreach instance $::env(TRACE_THROUGH) {
    lappend through -through [get_pins $instance/Y]
  }
}

report_checks -path_delay max -from [pick $from $from_bit] -to [pick $to $to_bit] {*}$through \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
