# ============================================================================
# floorplan.tcl : outline, pins, taps, grid and scan flops
# ============================================================================

source flow/ltr_cluster/setup.tcl

read_libraries [setting CORNERS_PLACE SS]
load_netlist [setting PREVIOUS]
read_constraints [setting SDC_FUNC]
source flow/common/rc.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]

# ============================================================================
# Outline
# ============================================================================

# Cell area as it will be placed, each plain flop counted as its scan twin
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

foreach library [$db getLibs] {
  if {[set site [$library findSite [setting PLACE_SITE]]] ne "NULL"} {
    break
  }
}
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set margin      [setting CORE_MARGIN]

# The core is the plan's, sized once from the first synthesis at the
# planned utilisation and aspect. Later netlists keep it, so that a few
# more sites of logic do not move the partition's edges or its die past
# the limit.
set rows        [expr {int(round([setting CORE_HEIGHT] / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(round([setting CORE_WIDTH] / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um (%d rows), %.1f %% of it" \
        $cell_area $scan_growth $core_width $core_height $rows \
        [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]

initialize_floorplan -site [setting PLACE_SITE] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source [setting TRACKS_TCL]

# ============================================================================
# Pins
# ============================================================================

proc bus {name low count} {
  set bits {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge: physical lanes west to east in the PHY's bump order, each
# lane's RX and TX bits together, the forwarded clock between lanes 8 and 9.
set south {}
for {set lane 0} {$lane < 18} {incr lane} {
  lappend south {*}[bus phy_rx_data [expr {16 * $lane}] 16]
  lappend south {*}[bus phy_tx_data [expr {16 * $lane}] 16]
  if {$lane == 8} {
    lappend south fclk_rx rst_rx_n
  }
}

# North edge: logical lanes west to east, each with its adapter words, map
# entries and error counts, and the single control bits in the middle. The
# scan ports take the two ends.
set north [list scan_clk scan_mode scan_en {*}[bus scan_in 0 8]]
for {set lane 0} {$lane < 18} {incr lane} {
  if {$lane < 16} {
    lappend north {*}[bus adp_tx_data [expr {16 * $lane}] 16]
    lappend north {*}[bus adp_rx_data [expr {16 * $lane}] 16]
    lappend north {*}[bus sts_rx_map [expr {5 * $lane}] 5]
  }
  lappend north {*}[bus res_lane [expr {7 * $lane}] 7]
  lappend north {*}[bus sts_tx_map [expr {5 * $lane}] 5]
  if {$lane == 8} {
    lappend north clk_core core_rst_n adp_tx_valid adp_tx_ready adp_rx_valid \
      ctl_tx_prbs ctl_active ctl_check_en ctl_reseed ctl_count_clear ctl_count_en \
      ctl_map_load ctl_map_wr ctl_map_tx {*}[bus ctl_map_index 0 5] \
      {*}[bus ctl_map_value 0 5] ctl_rx_open ctl_tx_open ctl_eb_clear \
      sts_eb_slip sts_rx_reset
  }
}
lappend north {*}[bus scan_out 0 8]

set placed [concat $south $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}

# Pins sit on tracks of the pin layer, spread evenly over the core width.
set pin_layer [setting PIN_LAYER]
set pin_width [ord::dbu_to_microns [[$tech findLayer $pin_layer] getWidth]]
set pin_size  [list $pin_width [setting PIN_DEPTH]]
set tracks {}
foreach x [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridX] {
  set x [ord::dbu_to_microns $x]
  if {$x >= $margin && $x <= $margin + $core_width} {
    lappend tracks $x
  }
}

set depth [setting PIN_DEPTH]
foreach {edge names y} [list south $south [expr {$depth / 2}] north $north [expr {$die_height - $depth / 2}]] {
  set count [llength $names]
  set step  [expr {double([llength $tracks]) / $count}]
  if {$step < 3} {
    error "floorplan: $count pins do not fit the $edge edge at three tracks apart"
  }
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int($step * ($index + 0.5))}]]
    place_pin -pin_name [lindex $names $index] -layer $pin_layer \
      -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
  }
}

# ============================================================================
# Taps and power grid
# ============================================================================

tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL_NAME] \
  -endcap_master  [setting TAP_CELL_NAME]

source flow/ltr_cluster/pdn.tcl

# ============================================================================
# Scan flops
# ============================================================================

scan_swap scan_en $clock_ports $async_ports [setting SCAN_FLOP_VT]

# ============================================================================
# Results
# ============================================================================

report_to floorplan.rpt {
  puts [format "die        %.3f x %.3f um" $die_width $die_height]
  puts [format "core       %.3f x %.3f um" $core_width $core_height]
  report_design_area
  report_cell_usage
}
report_instance_groups

save_stage
