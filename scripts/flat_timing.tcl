# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl

set mode   [setting MODE func]
set corner [setting CORNER SS]

# The script runs itself inside a catch, so that an error of any step ends
# in a FAIL line too.
if {![info exists ::inside_catch]} {
  set ::inside_catch 1
  if {[catch {source [info script]} message]} {
    puts "FAIL flat_timing $mode $corner: cannot run, $message"
    exit 1
  }
  exit 0
}

proc fail {text} {
  puts "FAIL flat_timing $::mode $::corner: $text"
  exit 1
}

proc required_file {path} {
  if {![file isfile $path]} {
    fail "cannot run, $path is missing"
  }
  return $path
}

# ============================================================================
# Inputs
# ============================================================================

set top_run     [setting TOP_RUN build/signoff/ltr_top]
set cluster_run [setting CLUSTER_RUN build/signoff/ltr_cluster]

set top_netlist     [required_file $top_run/layout/final.v]
set cluster_netlist [required_file $cluster_run/layout/final.v]
set top_spef        [required_file $top_run/parasitics/$corner.spef]
set cluster_spef    [required_file $cluster_run/parasitics/$corner.spef]
set top_sdc         [required_file [setting TOP_SDC]]
set cluster_sdc     [required_file [setting CLUSTER_SDC]]

# Module names and the partition's placements, from the netlists' text
proc module_name {netlist} {
  set channel [open $netlist]
  set text [read $channel 4096]
  close $channel
  if {![regexp -line {^\s*module\s+(\S+)} $text -> name]} {
    fail "cannot run, no module in $netlist"
  }
  return $name
}

set top_module     [module_name $top_netlist]
set cluster_module [module_name $cluster_netlist]

set channel [open $top_netlist]
set top_text [read $channel]
close $channel

set partitions [dict create]
foreach {- instance body} [regexp -all -inline "\\n\\s*$cluster_module\\s+(\\S+)\\s*\\((\[^;\]*)\\);" $top_text] {
  set ports [dict create]
  foreach {- port net} [regexp -all -inline {\.(\w+)\s*\(\s*\\?([^\s)]+)\s*\)} $body] {
    dict set ports $port $net
  }
  dict set partitions $instance $ports
}
unset top_text
if {[dict size $partitions] == 0} {
  fail "cannot run, $top_netlist places no $cluster_module"
}

# ============================================================================
# Libraries
# ============================================================================

foreach lef [concat [setting TECH_LEF] [setting SC_LEFS] [setting FLAT_MACRO_LEFS]] {
  read_lef $lef
}
foreach library [concat [setting LIBS_$corner] [setting FLAT_MACRO_LIBS]] {
  read_liberty $library
}

# ============================================================================
# Flat netlist and parasitics
# ============================================================================

read_verilog $cluster_netlist
read_verilog $top_netlist
link_design -hier $top_module

proc read_parasitics {} {
  read_spef $::top_spef
  foreach instance [dict keys $::partitions] {
    read_spef -path $instance $::cluster_spef
  }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

source $top_sdc

# The top's constraints see each partition as a block, so the crossings
# inside it have no exception there. The partition's own constraints are
# read once for each placement in a separate interpreter, and only their
# exceptions between cells are applied, under the instance name.
proc scoped_objects {kind instance args} {
  set options {}
  set patterns {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend options $word
    } else {
      foreach pattern $word {
        lappend patterns $instance/$pattern
      }
    }
  }
  return [get_$kind {*}$options $patterns]
}

proc scoped_exception {command args} {
  if {[lsearch -glob $args *OUTSIDE*] >= 0} {
    incr ::exceptions_skipped
    return
  }
  $command {*}$args
  incr ::exceptions_applied
}

set exceptions_applied 0
set exceptions_skipped 0
set_corner_role $corner
foreach instance [dict keys $partitions] {
  set reader [interp create]
  $reader eval {proc unknown {args} {}}
  $reader eval [list set ::env(SIGNOFF_ROLE) $::env(SIGNOFF_ROLE)]
  $reader alias source list
  foreach kind {cells pins} {
    $reader alias get_$kind scoped_objects $kind $instance
  }
  foreach command {get_ports get_clocks all_inputs all_outputs all_clocks all_registers} {
    $reader alias $command list OUTSIDE
  }
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command scoped_exception $command
  }
  set channel [open $cluster_sdc]
  $reader eval [read $channel]
  close $channel
  interp delete $reader
}
puts [format "flat_timing  %-5s %-2s  exceptions  %d from the partition's constraints, %d on its ports left to the top" \
        $mode $corner $exceptions_applied $exceptions_skipped]

# A test case can add its own constraints here.
if {[setting EXTRA_SDC] ne ""} {
  source [required_file [setting EXTRA_SDC]]
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The arrivals asked for while the constraints were read keep the nets'
# reduced models from before the loads were set, so parasitics are read
# again.
read_parasitics

# ============================================================================
# Slack
# ============================================================================

set summary [open $stage_dir/flat_timing.rpt w]

proc figure {line} {
  puts $line
  puts $::summary $line
}

# Drivers without parasitics. Unused inputs and unused cell outputs drive
# no wire and are listed too, so only those with loads count.
report_parasitic_annotation -report_unannotated > $stage_dir/annotation.rpt
set channel [open $stage_dir/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
if {[lsearch -regexp $annotation {^Found \d+ unannotated drivers}] < 0} {
  fail "cannot run, the parasitic annotation report was not read"
}
set unannotated {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
figure [format "flat_timing  %-5s %-2s  parasitics  unannotated loaded drivers %d" $mode $corner [llength $unannotated]]
if {[llength $unannotated]} {
  fail "cannot run, no parasitics on [llength $unannotated] loaded nets, first [lindex $unannotated 0]"
}

set failures {}
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  figure [format "flat_timing  %-5s %-2s  %-5s  wns %8.1f ps  tns %10.1f ps  failing %6d" \
            $mode $corner $check $wns $tns $failing]
  if {$wns < 0} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend failures [format "%s %.1f ps, %d endpoints, worst %s to %s" $check $wns $failing \
                        [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/$check.rpt
}

# ============================================================================
# Boundary paths
# ============================================================================

# Registers of the top and of the partitions, by the partitions' names
set top_registers {}
set partition_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[dict exists $partitions [lindex [split $name /] 0]]} {
    lappend partition_registers $cell
  } else {
    lappend top_registers $cell
  }
}

set classes [list \
  partition>top    $partition_registers $top_registers \
  top>partition    $top_registers       $partition_registers \
  input>partition  [all_inputs]         $partition_registers \
  partition>output $partition_registers [all_outputs]]

set boundary [open $stage_dir/boundary.rpt w]
foreach {class from to} $classes {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from $from -to $to -path_delay $side \
                 -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      figure [format "flat_timing  %-5s %-2s  %-5s  %-16s  no path" $mode $corner $check $class]
      continue
    }
    set worst [lindex $paths 0]
    figure [format "flat_timing  %-5s %-2s  %-5s  %-16s %8.1f ps  %s -> %s" \
              $mode $corner $check $class [get_property $worst slack] \
              [get_full_name [get_property $worst startpoint]] \
              [get_full_name [get_property $worst endpoint]]]
    puts $boundary "# $class $check"
    with_output_to_variable text [list report_checks -from $from -to $to -path_delay $side \
                                    -group_path_count 5 -endpoint_path_count 1 -format end -digits 1]
    puts $boundary $text
  }
}
close $boundary

# ============================================================================
# Clock arrivals
# ============================================================================

# Rising-edge arrivals in ps at every register and macro clock pin, at the
# loads inside each partition of its clock pins' nets, and at the input
# registers of each SRAM, for the clock report.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text
}

set dump [open $stage_dir/clock_arrivals.tsv w]
puts $dump "kind\tlevel\tpin\tclock\tearly_ps\tlate_ps\towner"

proc dump_pin {kind level pin {owner -}} {
  foreach {- clock early late} [arrivals $pin] {
    puts $::dump "$kind\t$level\t[get_full_name $pin]\t$clock\t$early\t$late\t$owner"
  }
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  expr {[dict exists $::partitions $head] ? $head : "top"}
}

set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pin_of [file dirname $name] $pin
  set on_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  dump_pin [expr {$on_macro ? "macro" : "sink"}] [level_of $name] $pin
}

dict for {instance ports} $partitions {
  foreach port {clk_core fclk_rx scan_clk} {
    if {![dict exists $ports $port]} {
      continue
    }
    set net [get_nets -quiet [dict get $ports $port]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[string match $instance/* [get_full_name $pin]]} {
        dump_pin partition_pin $instance $pin $port
      }
    }
  }
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [get_cells [$inst getName]]
  }
}
foreach sram $srams {
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set instance [file dirname [get_full_name $start]]
    if {[dict exists $clock_pin_of $instance]} {
      dict set registers $instance [dict get $clock_pin_of $instance]
    }
  }
  dict for {instance pin} $registers {
    dump_pin sram_input top $pin [get_full_name $sram]
  }
}
close $dump

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  figure "FAIL flat_timing $mode $corner: $failure"
}
close $summary
if {[llength $failures]} {
  exit 1
}
puts "flat_timing $mode $corner: PASS"
exit 0
