# ============================================================================
# hold_buffers.tcl : hold buffer share of a level by clock pair
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl

set def   [setting CHECK_DEF]
set sdc   [setting CHECK_SDC]
set limit [setting HOLD_LIMIT]
set scan_limit [setting HOLD_SCAN_LIMIT]

# The script runs itself inside a catch, so that an error of any step ends
# in a FAIL line too.
if {![info exists ::inside_catch]} {
  set ::inside_catch 1
  if {[catch {source [info script]} message]} {
    puts "FAIL hold_buffers $design_top: cannot run, $message"
    exit 1
  }
  exit 0
}

foreach path [list $def $sdc] {
  if {![file isfile $path]} {
    puts "FAIL hold_buffers $design_top: cannot run, $path is missing"
    exit 1
  }
}

# Clock domains come from the functional constraints at the setup corner.
read_libraries SS
read_def $def
read_sdc $sdc

set share [report_hold_buffers hold_buffers.rpt $limit $scan_limit]

# The report's own lines, in the fixed form of the checks
set channel [open $stage_dir/hold_buffers.rpt]
set lines [split [read $channel] \n]
close $channel

regexp {standard-cell area\s+([0-9.]+)} [join $lines \n] -> cell_area
regexp {scan input hold share\s+([0-9.]+) %.*, (\d+) buffers} [join $lines \n] -> scan_share scan_buffers
set buffers 0
set pairs {}
foreach line $lines {
  if {[regexp {^(.*\S)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> pair count area pair_share]} {
    incr buffers $count
    lappend pairs [format "hold_buffers  %-12s pair   %-48s %6d  %8.2f um2  %5.2f %%" \
                     $design_top $pair $count $area $pair_share]
  }
}

set verdict [expr {$share < $limit ? "pass" : "FAIL"}]
set scan_verdict [expr {$scan_limit eq "" || $scan_share < $scan_limit ? "pass" : "FAIL"}]
puts [format "hold_buffers  %-12s share  %5.2f %% of %.1f um2, %d buffers  limit %s %%  %s" \
        $design_top $share $cell_area $buffers $limit $verdict]
puts [format "hold_buffers  %-12s scan   %5.2f %% on scan inputs, %d buffers  limit %s %%  %s" \
        $design_top $scan_share $scan_buffers [expr {$scan_limit eq "" ? "none" : $scan_limit}] $scan_verdict]
foreach pair $pairs {
  puts $pair
}
if {$verdict eq "FAIL"} {
  puts [format "FAIL hold_buffers %s: %.2f %% of the standard-cell area, limit %s %%" $design_top $share $limit]
  exit 1
}
if {$scan_verdict eq "FAIL"} {
  puts [format "FAIL hold_buffers %s: %.2f %% of the standard-cell area on scan inputs, limit %s %%" \
          $design_top $scan_share $scan_limit]
  exit 1
}
puts "hold_buffers $design_top: PASS"
exit 0
