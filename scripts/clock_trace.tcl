# ============================================================================
# clock_trace.tcl : clk_core tree stages to the top's sinks
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl

set corner [setting CORNER SS]
set layout [setting TRACE_DB]
set spef   [setting TRACE_SPEF]
set sdc    [setting TRACE_SDC]

foreach path [list $layout $spef $sdc] {
  if {![file isfile $path]} {
    puts "FAIL clock_trace $corner: cannot run, $path is missing"
    exit 1
  }
}

# ============================================================================
# Layout, parasitics and constraints
# ============================================================================

read_libraries [list $corner]
read_db $layout
read_spef $spef

set ::clock_tree_built 1
set_corner_role $corner
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

set block [ord::get_db_block]
set served {}

# ============================================================================
# Tree walk
# ============================================================================

# Rising clk_core arrival at a pin, early and late, in ps
proc arrival {pin_name} {
  if {[info exists ::arrivals($pin_name)]} {
    return $::arrivals($pin_name)
  }
  set ::arrivals($pin_name) {}
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if {$clock eq "clk_core"} {
      set ::arrivals($pin_name) [list $early $late]
    }
  }
  return $::arrivals($pin_name)
}

# Input of a tree cell that carries clk_core: A of a buffer or inverter,
# CLK of a clock gate, the clk_core leg of the test mux
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [llength [arrival [$inst getName]/[[$iterm getMTerm] getName]]]} {
      return $iterm
    }
  }
  return ""
}

# Tree cells from the clk_core port down to a sink, each as
# {instance master x y early late}
proc stages_to {iterm {kind ""}} {
  set stages {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {$kind ne ""} {
      dict set ::served [$inst getName] $kind 1
    }
    lassign [$inst getLocation] x y
    set times [arrival [$inst getName]/[[$driver getMTerm] getName]]
    set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] \
                                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] {*}$times]]
    set iterm [clock_input $inst]
    if {$iterm eq ""} {
      break
    }
  }
  return $stages
}

proc short {master} {
  regsub {_ASAP7_75t_} $master {_} master
  return $master
}

# ============================================================================
# Sinks
# ============================================================================

set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend srams $inst
  } else {
    lappend partitions $inst
  }
}

set output [open $stage_dir/clock_trace_$corner.tsv w]
puts $output [join {kind sink depth instance master x_um y_um early_ps late_ps branch} \t]

# Every stage to each SRAM clock pin and partition clk_core pin
foreach {kind insts pin} [list sram $srams clk partition $partitions clk_core] {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set iterm [$inst findITerm $pin]
    set sink [$inst getName]/$pin
    set depth 0
    foreach stage [stages_to $iterm $kind] {
      puts $output [join [list $kind $sink $depth {*}$stage] \t]
      incr depth
    }
    puts $output [join [list $kind $sink $depth $sink - - - {*}[arrival $sink]] \t]
  }
}

# The top's own clk_core flops: depth, leaf and arrival. The SRAM input
# registers are those fenced beside each pair.
set fenced {}
for {set pair 0} {$pair < 4} {incr pair} {
  set group [$block findGroup sram_inputs_$pair]
  if {$group eq "NULL"} {
    continue
  }
  foreach inst [$group getInsts] {
    dict set fenced [$inst getName] $pair
  }
}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set times [arrival $name]
  if {![llength $times]} {
    continue
  }
  set kind [expr {[dict exists $fenced [$inst getName]] ? "sram_input_[dict get $fenced [$inst getName]]" : "flop"}]
  set stages [stages_to [$inst findITerm [file tail $name]] [expr {$kind eq "flop" ? "flop" : "sram_input"}]]
  set leaf [lindex $stages end]
  set branch [join [lmap stage [lrange $stages 3 end-1] { format "%s %.1f" [lindex $stage 0] [lindex $stage 5] }] " > "]
  puts $output [join [list $kind $name [llength $stages] [lindex $leaf 0] [short [lindex $leaf 1]] \
                        [lindex $leaf 2] [lindex $leaf 3] {*}$times $branch] \t]
}

# Tree cells by master and by the sinks that they serve
set cells {}
set names [lsort -dictionary [dict keys $::served]]
foreach name $names {
  set master [short [[[$block findInst $name] getMaster] getName]]
  dict incr cells "[join [lsort [dict keys [dict get $::served $name]]] +] $master"
}
foreach key [lsort [dict keys $cells]] {
  puts $output [join [list cells {*}$key [dict get $cells $key] - - - - -] \t]
}
close $output
puts "clock_trace $corner: [llength $srams] SRAMs, [llength $partitions] partitions, $stage_dir/clock_trace_$corner.tsv"
exit 0
