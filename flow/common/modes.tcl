# ============================================================================
# modes.tcl : functional and shift modes at every corner
# ============================================================================

# The functional mode takes over the scenes that define_corners made, named
# after the corners (SS, TT, FF). Shift mode gets a mode and a scene of its
# own at each corner (shift_SS and so on), because the partition's shift
# constraints differ by corner. Scenes get parasitics only when they exist
# at the time of estimate_parasitics or read_spef, so they are made right
# after the libraries are read.
proc define_modes {corners} {
  set ::shift_modes {}
  set_mode func
  foreach corner $corners {
    set_mode shift_$corner
    define_scene shift_$corner -mode shift_$corner \
      -liberty [concat [setting LIBS_$corner] [setting MACRO_LIBS_$corner]]
    lappend ::shift_modes shift_$corner
  }
  set_mode func
}

# Once clock_tree_built is set, port delays count from the mean clock
# arrival that the constraints find with the parasitics of the moment, so
# they are read after those.
proc read_modes {} {
  set modes [list func [setting SDC_FUNC]]
  foreach mode $::shift_modes {
    lappend modes $mode [setting SDC_SHIFT]
  }
  foreach {mode file} $modes {
    if {$mode ne "func"} {

      set_corner_role [string range $mode 6 end]
    }
    read_constraints $file $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# The test-mode ports are constant in both modes, so the timer gives the
# nets behind them no slew, while sign-off checks the slew of every net.
# Design repair runs with their case analysis lifted, and the modes are
# read again after it.
proc repair_design_every_net {} {
  foreach mode [concat func $::shift_modes] {
    set_mode $mode
    foreach port [setting STATIC_TEST_PORTS] {
      unset_case_analysis [get_ports $port]
    }
  }
  set_mode func
  hook_repair_design
  read_modes
}

# Hold repair with a margin for each path group: functional paths inside
# the level, functional paths from and to its clk_core ports, and every
# path of shift mode. The margin above the smallest one is lent to a group
# for the repair alone, as hold uncertainty on the clocks of its mode, and
# for the ports as a minimum port delay below their clock's mean arrival.
# The constraints are read again after it.
proc repair_hold_by_group {func_margin port_margin shift_margin} {
  set floor [expr {min($func_margin, $port_margin, $shift_margin)}]
  set uncertainty [setting HOLD_UNCERTAINTY]
  foreach mode [concat func $::shift_modes] {
    set margin [expr {$mode eq "func" ? $func_margin : $shift_margin}]
    set_mode $mode
    if {$margin > $floor} {
      set_clock_uncertainty -hold [expr {$uncertainty + $margin - $floor}] [all_clocks]
    }
  }

  set_mode func
  set lend [expr {$port_margin - $func_margin}]
  if {$lend > 0} {
    set outside [at_mean_arrival clk_core]
    set_input_delay  {*}$outside -min [expr {-$lend}] [get_ports [setting HOLD_PORT_INPUTS]]
    set_output_delay {*}$outside -min [expr {-$lend}] [get_ports [setting HOLD_PORT_OUTPUTS]]
  }

  hook_repair_hold $floor
  read_modes
}
