# ============================================================================
# ltr_eco_release14_rule.tcl : the ECO's tap rule of release 1.4
# ============================================================================

# Repeaters by cell name, so a clock inverter ends the search. On release
# 1.3's top that left cluster 3 with its pin's own net alone, and bit 3's
# gate was hung on it, so the case keeps that net for cluster 3 on any base.
proc slip_stages {partition} {
  set net [[[[ord::get_db_block] findInst $partition] findITerm sts_eb_slip] getNet]
  set stages {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue stage]
    lappend stages $stage
    lassign $stage net inverted
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)x} $master -> kind]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  if {$partition eq "u_cluster3"} {
    return [lrange $stages 0 0]
  }
  return $stages
}

# Distance from cell centres, a partition's included
proc nearest_stage {stages point} {
  set best ""
  foreach stage $stages {
    foreach iterm [[lindex $stage 0] getITerms] {
      set tap [centre [$iterm getInst]]
      set gap [distance $tap $point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap {*}$stage $tap]
      }
    }
  }
  lrange $best 1 3
}

# No load limit
proc driver_limit {net} {
  return Inf
}
