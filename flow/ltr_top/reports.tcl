# ============================================================================
# reports.tcl : partition pin and SRAM clock arrivals of the top
# ============================================================================

# Late rising arrival of the first clock at a pin in one scene, in ps
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp -line {^\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "late_arrival: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# SRAM instances in store order, where SRAMs 2c and 2c+1 hold cluster c
proc sram_instances {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting SRAM_MASTER]} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { $block findInst $name }
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# clk_core at the four partition pins and at each SRAM pair against its
# input registers, for each functional corner. The partition pins are
# clocked early by the tree inside the partition, which its views give.
proc report_clock_arrivals {srams} {
  set block [ord::get_db_block]
  set channel [open $::stage_dir/clocks.rpt w]
  foreach corner [setting CORNERS] {
    puts $channel "corner $corner"
    with_output_to_variable text \
      [list report_clock_latency -scenes $corner -clock clk_core -include_internal_latency -digits 1]
    puts $channel $text

    set pins [get_pins {u_cluster0/clk_core u_cluster1/clk_core u_cluster2/clk_core u_cluster3/clk_core}]
    set arrivals [lmap pin $pins { late_arrival $pin $corner }]
    puts $channel [format "  %-22s %s ps, spread %.1f ps" "partition clk_core pins" \
                     [join [lmap value $arrivals { format %.1f $value }] " "] [spread $arrivals]]

    for {set cluster 0} {$cluster < 4} {incr cluster} {
      set registers {}
      foreach inst [[$block findGroup sram_inputs_$cluster] getInsts] {
        if {[scan_is_flop [$inst getMaster]]} {
          lappend registers [late_arrival [get_pins [$inst getName]/CLK] $corner]
        }
      }
      foreach sram [lrange $srams [expr {2 * $cluster}] [expr {2 * $cluster + 1}]] {
        set clock [late_arrival [get_pins [$sram getName]/clk] $corner]
        puts $channel [format "  %-40s clk %6.1f ps, input registers %6.1f ps, ahead by %5.1f ps" \
                         [$sram getName] $clock [mean $registers] [expr {[mean $registers] - $clock}]]
      }
    }
  }
  close $channel
}
