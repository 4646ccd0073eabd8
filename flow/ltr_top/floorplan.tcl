# ============================================================================
# floorplan.tcl : die, partitions, SRAM pairs, pins and grid of the top
# ============================================================================

source flow/ltr_top/setup.tcl
source flow/ltr_top/port_buffers.tcl

read_libraries [setting CORNERS_PLACE SS]
load_netlist [setting PREVIOUS]
read_constraints [setting SDC_FUNC]
source flow/common/rc.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

# ============================================================================
# Placement steps
# ============================================================================

proc common_step {values} {
  set step 1
  foreach value $values {
    set a $step
    set b $value
    while {$b != 0} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set step [expr {$step / $a * $value}]
  }
  return $step
}

proc round_up {value step} {
  expr {int(ceil(double($value) / $step)) * $step}
}

proc round_down {value step} {
  expr {int(floor(double($value) / $step)) * $step}
}

set site [[$db findMaster [setting TAP_CELL_NAME]] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set vertical_pitches   {}
set horizontal_pitches {}
foreach name {M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend vertical_pitches [$layer getPitchX]
  } else {
    lappend horizontal_pitches [$layer getPitchY]
  }
}

# A partition moves by whole sites and whole tracks of every layer that can
# reach its pins, so its pins and grid land on the top's tracks. An SRAM has
# pins on M4 alone and moves by whole sites and M5 tracks.
set partition_x_step [common_step [concat $site_width $vertical_pitches]]
set y_step           [common_step $horizontal_pitches]
set sram_x_step      [common_step [list $site_width [[$tech findLayer M5] getPitchX]]]

# ============================================================================
# Macros by master
# ============================================================================

set cluster_master [$db findMaster ltr_cluster]
set sram_master    [$db findMaster fakeram_256x128]

set partitions {}
set srams      {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltr_cluster"} {
    lappend partitions [$inst getName]
  } elseif {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}

# Names sort into cluster order (u_cluster0 to u_cluster3), and the SRAMs
# into store order, where SRAMs 2c and 2c+1 hold cluster c.
set partitions [lmap name [lsort -dictionary $partitions] { $block findInst $name }]
set srams      [lmap name [lsort -dictionary $srams] { $block findInst $name }]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
  error "floorplan: expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

set partition_width  [$cluster_master getWidth]
set partition_height [$cluster_master getHeight]
set sram_width       [$sram_master getWidth]
set sram_height      [$sram_master getHeight]

# ============================================================================
# Port buffer band
# ============================================================================

# Rows under the partitions hold the buffers of the PHY ports, each below
# its pin, so a PHY wire runs a few micrometres from the die edge through
# its buffer to the partition pin. The band takes as many rows as the
# busiest partition's buffers need at the planned fill.
set buffered_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict set buffered_ports [get_name $port] 1
}

set south_ports 0
foreach inst $partitions {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $partition_height / 2} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $buffered_ports [$bterm getName]]} {
        incr count
      }
    }
  }
  set south_ports [expr {max($south_ports, $count)}]
}

set buffer_width [[$db findMaster [setting PORT_BUFFER]] getWidth]
set band_rows [expr {int(ceil(double($south_ports) * $buffer_width / ($partition_width * [setting PORT_BAND_FILL])))}]

# ============================================================================
# Die
# ============================================================================

# Partitions abut the west and east edges with channels of at least the
# planned width between them. The specification allows at most 12 um.
set partition_pitch [round_up [expr {$partition_width + [ord::microns_to_dbu [setting PARTITION_CHANNEL]]}] $partition_x_step]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > [ord::microns_to_dbu 12]} {
  error "floorplan: partition channel of [ord::dbu_to_microns $channel] um is over 12 um"
}

# The outline keeps the 4:1 shape of the row of partitions. The rows are
# cut by a macro's own halo and the tap cell halo beyond it, so the band
# ends two halos below the partitions.
set margin      [round_up [ord::microns_to_dbu [setting CORE_MARGIN]] $row_height]
set band_top    [expr {$margin + $band_rows * $row_height}]
set partition_y [round_up [expr {$band_top + 2 * [ord::microns_to_dbu [setting MACRO_HALO]]}] $y_step]
set sram_y      [round_up [expr {$partition_y + $partition_height + [ord::microns_to_dbu [setting SRAM_GAP]]}] $y_step]
set logic_y     [round_up [expr {$partition_y + $partition_height + [ord::microns_to_dbu [setting MACRO_HALO]]}] $row_height]

set die_width  [round_up [expr {3 * $partition_pitch + $partition_width}] $site_width]
set die_height [expr {int(round(double($die_width) / [setting DIE_ASPECT] / $row_height)) * $row_height}]
set needed     [round_up [expr {$sram_y + $sram_height + [ord::microns_to_dbu [setting BAND_MIN]] + $margin}] $row_height]
set die_height [expr {max($die_height, $needed)}]

initialize_floorplan -site [$site getName] \
  -die_area  [lmap value [list 0 0 $die_width $die_height] { ord::dbu_to_microns $value }] \
  -core_area [lmap value [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] { ord::dbu_to_microns $value }]
source [setting TRACKS_TCL]

# Between the band and the logic rows, rows stay only in the channels
# between the partitions. The tap cell halo cuts them back from each
# partition below.
set channel_rows {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y >= $band_top && $row_y < $logic_y} {
    lappend channel_rows [list [$row getName] $row_y [$row getOrient] [$row getSite]]
    odb::dbRow_destroy $row
  }
}

foreach row $channel_rows {
  lassign $row name row_y orient row_site
  for {set cluster 0} {$cluster < 3} {incr cluster} {
    set row_x [expr {$margin + [round_up [expr {$cluster * $partition_pitch + $partition_width - $margin}] $site_width]}]
    set sites [expr {(($cluster + 1) * $partition_pitch - $row_x) / $site_width}]
    odb::dbRow_create $block ${name}_channel_$cluster $row_site $row_x $row_y $orient HORIZONTAL $sites $site_width
  }
}

puts [format "floorplan: die %.3f x %.3f um, partition channel %.3f um, %d band rows for %d port buffers, %d rows in each channel" \
        [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] [ord::dbu_to_microns $channel] \
        $band_rows $south_ports [llength $channel_rows]]

# ============================================================================
# Partitions
# ============================================================================

# Cluster 0 to 3 west to east along the south edge, lane pins facing the PHY
set halo [ord::microns_to_dbu [setting MACRO_HALO]]

set cluster 0
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation [expr {$cluster * $partition_pitch}] $partition_y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr cluster
}

# ============================================================================
# SRAM pairs
# ============================================================================

# Each pair stands over its partition's control pins, which feed the write
# registers in the channel between the two SRAMs.
set control_low  ""
set control_high ""
foreach mterm [$cluster_master getMTerms] {
  if {[regexp {^(ctl|res|sts)_} [$mterm getName]]} {
    set box [$mterm getBBox]
    if {$control_low eq "" || [$box xMin] < $control_low} {
      set control_low [$box xMin]
    }
    if {$control_high eq "" || [$box xMax] > $control_high} {
      set control_high [$box xMax]
    }
  }
}

set sram_channel [ord::microns_to_dbu [setting SRAM_CHANNEL]]
set pair_width   [expr {2 * $sram_width + $sram_channel}]

for {set cluster 0} {$cluster < 4} {incr cluster} {
  set partition_x [expr {$cluster * $partition_pitch}]
  set left [expr {$partition_x + ($control_low + $control_high) / 2 - $pair_width / 2}]
  set left [expr {min(max($left, $partition_x), $partition_x + $partition_width - $pair_width)}]
  set left [round_down $left $sram_x_step]
  set right [round_up [expr {$left + $sram_width + $sram_channel}] $sram_x_step]

  # The west SRAM is mirrored, so both pin edges face the channel
  lassign [lrange $srams [expr {2 * $cluster}] [expr {2 * $cluster + 1}]] west east
  $west setOrient MY
  $west setLocation $left $sram_y
  $east setOrient R0
  $east setLocation $right $sram_y

  foreach inst [list $west $east] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows are cut around each macro and its halo, which keeps cells clear of
# the SRAM edges and pins.
tapcell \
  -distance       [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL_NAME] \
  -endcap_master  [setting TAP_CELL_NAME] \
  -halo_width_x   [setting MACRO_HALO] \
  -halo_width_y   [setting MACRO_HALO]

# ============================================================================
# Pins and power grid
# ============================================================================

source flow/ltr_top/pins.tcl
source flow/ltr_top/pdn.tcl

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer before any logic or partition pin.
# Clock ports are left out and keep their single load, except clk_core,
# whose pin lies 47 um below its mux at the foot of the middle channel. It
# gets a buffer of the tree's root size at the pin, which drives the
# channel's height, and the tree is built behind it.
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER]
set clock_net    [$block findNet clk_core]
set clock_buffer [odb::dbInst_create $block [$db findMaster [setting CTS_ROOT_BUFFER]] clk_core_buffer]
set buffered     [odb::dbNet_create $block clk_core_buffered]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
[$clock_buffer findITerm A] connect $clock_net
[$clock_buffer findITerm Y] connect $buffered
global_connect

# The tree builder put a root buffer of its own on the pin's net, beside
# the mux 47 um up, so the clock crossed the channel three times. Kept
# from that net, it starts the tree behind this buffer.
$clock_net setDoNotTouch 1
place_port_buffers [ord::microns_to_dbu [setting PORT_BUFFER_REACH]]

# The band is fenced for the buffers that stand in it, since a cell of the
# training logic placed there would reach its fanout over a partition.
set region [odb::dbRegion_create $block port_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $margin $margin [expr {$die_width - $margin}] $band_top
set group [odb::dbGroup_create $region port_band]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [string match BUF* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] < $band_top} {
    $group addInst $inst
  }
}
puts "floorplan: [llength [$group getInsts]] port buffers fenced in the band"

# ============================================================================
# Channel rows
# ============================================================================

# The channels take taps, the fixed port and clock buffers, spare cells,
# decaps and fillers, but no placed logic. Their neighbours are partition
# pins that face north or south, so a cell of the training logic placed
# there would reach its fanout over up to 47 um of the channel's height.
# A fence with no members keeps them clear as the band's fence does. A
# placement blockage would fail the placement check on every fixed cell
# under it.
set region [odb::dbRegion_create $block channels]
$region setRegionType INCLUSIVE
for {set cluster 0} {$cluster < 3} {incr cluster} {
  set channel_x [expr {$cluster * $partition_pitch + $partition_width}]
  odb::dbBox_create $region $channel_x $band_top [expr {$channel_x + $channel}] $logic_y
}
odb::dbGroup_create $region channel_cells

# ============================================================================
# Scan flops
# ============================================================================

scan_swap scan_en $clock_ports $async_ports

# ============================================================================
# SRAM input registers
# ============================================================================

# The flop behind an SRAM input pin, through buffers and inverters
proc input_register {iterm} {
  for {set level 0} {$level < 4} {incr level} {
    set driver [scan_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# The flops that drive a pair's SRAM inputs are fenced into the channel
# between its two SRAMs, so every SRAM input arrives over a short wire of
# known length. That is what holds the SRAMs' 50 ps of hold. Each SRAM's
# clock gate joins them, since the tree step places it beside the clock pin.
for {set cluster 0} {$cluster < 4} {incr cluster} {
  lassign [lrange $srams [expr {2 * $cluster}] [expr {2 * $cluster + 1}]] west east
  set region [odb::dbRegion_create $block sram_channel_$cluster]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {[[$west getBBox] xMax] + $halo}] [[$west getBBox] yMin] \
    [expr {[[$east getBBox] xMin] - $halo}] [[$west getBBox] yMax]
  set group [odb::dbGroup_create $region sram_inputs_$cluster]

  foreach sram [list $west $east] {
    set gate [[scan_driver [[$sram findITerm clk] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "floorplan: [$sram getName] is clocked by [$gate getName], not a clock gate"
    }
    $group addInst $gate

    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set flop [input_register $iterm]
      if {$flop ne "" && [$flop getGroup] eq "NULL"} {
        $group addInst $flop
      }
    }
  }
  puts "floorplan: [llength [$group getInsts]] SRAM input registers and clock gates fenced beside cluster $cluster"
}

# ============================================================================
# Results
# ============================================================================

set macro_table {}
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  lappend macro_table [format "%-36s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
                         [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                         [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

report_to floorplan.rpt {
  puts [format "die        %.3f x %.3f um" [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
  puts [format "channel    %.3f um" [ord::dbu_to_microns $channel]]
  puts [join $macro_table \n]
  report_design_area
  report_cell_usage
}
report_instance_groups

save_stage
