# ============================================================================
# hold_trace.tcl : hold paths through the top's hold buffers
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl

set mode   [setting MODE func]
set corner [setting CORNER FF]
set layout [setting TRACE_DB]
set spef   [setting TRACE_SPEF]
set sdc    [setting TRACE_SDC]
set extra  [setting TRACE_ENDPOINTS]

foreach path [concat $layout $spef $sdc $extra] {
  if {![file isfile $path]} {
    puts "FAIL hold_trace $mode $corner: cannot run, $path is missing"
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

# ============================================================================
# Path figures
# ============================================================================

proc ps {value} {
  format %.1f $value
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Rising arrival at a clock pin, early or late, in ps
proc clock_arrival {pin side} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    return [expr {$side eq "early" ? $early : $late}]
  }
  return -
}

# Launch clock at the first pin (a flop's clock pin, or a partition's
# clk_core pin for a path from its outputs), capture clock, data arrival, required time, the delay of
# the hold buffers on the path (their cells and the wires that they
# drive) and their number, all in ps
proc path_figures {path} {
  set points [get_property $path points]
  set hold_delay 0.0
  set hold_cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set launch [clock_arrival $pin early]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
        set launch [clock_arrival [get_pins [$inst getName]/clk_core] early]
      }
    }
    if {$previous ne "" && [string match hold* [lindex $previous 0]]} {
      set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
    }
    if {[string match hold*/A $name]} {
      incr hold_cells
    }
    set previous [list $name $arrival]
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture [expr {$capture_pin eq "NULL" || $capture_pin eq "" ? "-" : [clock_arrival $capture_pin late]}]
  list $launch $capture [ps [get_property $path arrival]] [ps [get_property $path required]] \
    [format %.1f $hold_delay] $hold_cells
}

# Where the path ends, as the hold budget names it
proc place_of {end_name start_name} {
  set end_cell [file dirname $end_name]
  if {[file tail $end_name] eq "SI" || [string match scan_in* $start_name]} {
    return "scan chains"
  }
  if {[regexp {u_sram\.u_ram} $start_name]} {
    return "SRAM read data"
  }
  if {[regexp {u_sram\.u_ram} $end_cell]} {
    return "SRAM inputs"
  }
  if {[regexp {^u_cluster\d+/([a-z_]+)} $start_name -> port]} {
    return "partition boundary, $port"
  }
  if {[regexp {^u_cluster\d+/([a-z_]+)} $end_name -> port] || [string first / $start_name] < 0} {
    return "partition boundary, [expr {[info exists port] ? $port : $start_name}]"
  }
  return "core logic"
}

proc end_row {kind endpoint names} {
  set buffers [llength $names]
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    return [join [list $kind $endpoint $buffers missing] \t]
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return [join [list $kind $endpoint $buffers unconstrained] \t]
  }
  set start [get_full_name [get_property $path startpoint]]
  join [list $kind $endpoint $buffers [ps [get_property $path slack]] \
          [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
          {*}[path_figures $path] $start [place_of $endpoint $start] [join $names ,]] \t
}

# ============================================================================
# Hold buffers and their endpoints
# ============================================================================

# Each hold buffer counts for the endpoint of the worst hold path through
# its input.
set served {}
set unowned 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set input [get_pins [$inst getName]/A]
  set path [lindex [find_timing_paths -path_delay min -through $input -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    incr unowned
    continue
  }
  dict lappend served [get_full_name [get_property $path endpoint]] [$inst getName]
}

set output [open $stage_dir/hold_trace_${mode}_$corner.tsv w]
puts $output [join {kind endpoint buffers slack_ps launch_clock capture_clock launch_ps capture_ps \
                      arrival_ps required_ps hold_delay_ps hold_cells startpoint place buffer_names} \t]
dict for {endpoint names} $served {
  puts $output [end_row buffered $endpoint $names]
}

# Endpoints that another layout buffered
if {$extra ne ""} {
  set channel [open $extra]
  foreach endpoint [split [string trim [read $channel]] \n] {
    if {$endpoint ne "" && ![dict exists $served $endpoint]} {
      puts $output [end_row other $endpoint {}]
    }
  }
  close $channel
}
close $output
puts "hold_trace $mode $corner: [dict size $served] endpoints, $unowned buffers on no hold path, $stage_dir/hold_trace_${mode}_$corner.tsv"
exit 0
