# ============================================================================
# ltr_top_slip.tcl : RX port closed on a buffer slip, in spare gates
# ============================================================================

source flow/ltr_top/setup.tcl

set corners [setting CORNERS]
read_libraries $corners
define_modes $corners
load_stage
source flow/common/rc.tcl
hook_settings

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting CLOCK_LAYERS]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Pin centre where the pin has shapes, else the centre of its cell
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  centre [$iterm getInst]
}

proc is_supply {iterm} {
  expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# ============================================================================
# Start layout
# ============================================================================

# The load rule below reads the start layout's own slews and loads.
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $stage_dir/${design_top}_start.spef
read_spef $stage_dir/${design_top}_start.spef
set ::clock_tree_built 1
read_modes
set slow_scene [lindex [get_scenes] 0]

# Master, place and status of every cell, and the shapes of every wire, so
# that the end of the script can show that no cell moved and that only the
# nets of the change carry new wires.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_shapes {wire} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set shapes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc wire_digests {} {
  set digests {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set digests [$net getName] [wire_shapes $wire]
    }
  }
  return $digests
}

set places_before [cell_places]
set wires_before  [wire_digests]

# ============================================================================
# Registers and slip flags
# ============================================================================

# Bits 0 to 3 of LINK_OPEN are rx_open of clusters 0 to 3, and the D pin of
# each scan register takes its next state.
proc link_open_register {bit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_registers.link_open\\\[$bit\\\]*" $name] && [scan_is_flop [$inst getMaster]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers for link_open\[$bit\]"
  }
  return [lindex $found 0]
}

# The slip flag leaves each partition on sts_eb_slip and reaches the
# register block through repeaters. Each stage is a net that carries the
# flag or its inverse, as {net inverted}. Repeaters are found by their
# Liberty function, because the repair also uses clock inverters
# (CKINVDCx20) as repeaters.
proc repeater_kind {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return ""
  } elseif {[get_property $cell is_buffer]} {
    return BUF
  } elseif {[get_property $cell is_inverter]} {
    return INV
  }
  return ""
}

proc slip_stages {partition} {
  set net [[[[ord::get_db_block] findInst $partition] findITerm sts_eb_slip] getNet]
  set stages {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue stage]
    lappend stages $stage
    lassign $stage net inverted
    foreach iterm [$net getITerms] {
      set kind [repeater_kind [[$iterm getInst] getMaster]]
      if {[$iterm isInputSignal] && $kind ne ""} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $stages
}

# Stage whose pins lie nearest a point, as {net inverted tap}, where the
# tap is the point of its nearest pin
proc nearest_stage {stages point} {
  set best ""
  foreach stage $stages {
    foreach iterm [[lindex $stage 0] getITerms] {
      set tap [pin_point $iterm]
      set gap [distance $tap $point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap {*}$stage $tap]
      }
    }
  }
  lrange $best 1 3
}

# ----------------------------------------------------------------------------
# Load rule
# ----------------------------------------------------------------------------

# A tap must carry its new branch within its driver's limit. The branch is
# estimated as a wire of the Manhattan distance from the tap to the site at
# the signal wire capacitance, plus the inputs that take the flag. The
# limit of a driver in place is the load at which its worst slew at the
# slow corner would reach the slew limit, scaled from its present load and
# slew. Slew grows less than in proportion to load, so this errs low. A
# spare buffer has no load yet, so its limit is the slew limit over ln 9
# times its Liberty drive resistance (the 10 to 90% slew of an RC load).
set wire_cap [expr {[rsz::wire_signal_capacitance $slow_scene] * 1e9}]

proc sta_net {net} {
  get_nets [$net getName]
}

proc net_load {net} {
  expr {[[sta_net $net] capacitance $::slow_scene max] * 1e15}
}

# Largest value of a Liberty pin's property over the corners' libraries
proc lib_pin_value {master pin property} {
  set values [lmap port [get_lib_pins -quiet */[$master getName]/$pin] { get_property $port $property }]
  if {![llength $values]} {
    error "eco: no Liberty pin [$master getName]/$pin"
  }
  tcl::mathfunc::max {*}$values
}

proc slew_and_limit {net} {
  tee -variable text -quiet [list report_check_types -max_slew -verbose -net [sta_net $net]]
  if {![regexp {max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)} $text -> limit slew]} {
    error "eco: no slew check on net [$net getName]"
  }
  list $slew $limit
}

proc driver_limit {net} {
  lassign [slew_and_limit $net] slew limit
  expr {[net_load $net] * $limit / max($slew, 1.0)}
}

proc buffer_limit {master slew_limit} {
  expr {$slew_limit / (log(9) * [lib_pin_value $master Y drive_resistance])}
}

proc wire_load {from to} {
  expr {[distance $from $to] / double($::units) * $::wire_cap}
}

# Input load of the pins of a form's cells that take the role given
proc role_load {cells role} {
  set load 0.0
  foreach {inst pins} $cells {
    dict for {pin name} $pins {
      if {$name eq $role} {
        set load [expr {$load + [lib_pin_value [$inst getMaster] $pin capacitance]}]
      }
    }
  }
  return $load
}

# Free spare of a kind nearest a point, as {site inst}
proc nearest_spare {sites kind point} {
  set best ""
  dict for {site cells} $sites {
    foreach {free inst} $cells {
      if {$free eq $kind} {
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $site $inst]
        }
      }
    }
  }
  lrange $best 1 2
}

# A flow setting may name a Tcl file that replaces the procedures above,
# to map the change by another rule.
if {[setting ECO_TAP_RULE] ne ""} {
  source [setting ECO_TAP_RULE]
}

# ----------------------------------------------------------------------------
# Slip stages of each bit
# ----------------------------------------------------------------------------

set bits {}
set sum_x 0
set sum_y 0
set partitions [partition_instances]
for {set bit 0} {$bit < [llength $partitions]} {incr bit} {
  set register [link_open_register $bit]
  dict set bits $bit register $register
  dict set bits $bit old_net [[$register findITerm D] getNet]
  dict set bits $bit stages [slip_stages [lindex $partitions $bit]]
  lassign [centre $register] x y
  incr sum_x $x
  incr sum_y $y
}
set register_centre [list [expr {$sum_x / [dict size $bits]}] [expr {$sum_y / [dict size $bits]}]]

# ============================================================================
# Spare sites
# ============================================================================

# A spare is free while every input is on its site's tie net and its
# output is open.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_supply $iterm]} {
      continue
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${::spare_prefix}* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Free gates of each site as a list of cell type (NOR2x1) and instance
set sites {}
foreach inst [spare_insts] {
  if {![regexp "^${spare_prefix}(\\d+)_\\d+\$" [$inst getName] -> site]} {
    continue
  }
  if {![spare_is_flop [$inst getMaster]] && [spare_is_free $inst]} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
    dict lappend sites $site $kind $inst
  }
}

set order {}
dict for {site cells} $sites {
  set sum_x 0
  set sum_y 0
  foreach {kind inst} $cells {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $cells] / 2}]
  dict set site_centres $site [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend order [list [distance [dict get $site_centres $site] $register_centre] $site]
}
set site_order [lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }]

# ============================================================================
# Mapping
# ============================================================================

# Each form gives the new next state, old AND NOT slip, from a slip stage
# of the polarity named. Its pins take the old D net, the slip stage or
# the first cell's output, and a pin left out stays on its tie: AO22 with
# B1 and B2 low is an AND, NAND2 with both inputs joined an inverter and
# AOI21 with A1 and A2 joined a NOR. Forms of fewer cells come first.
set forms {
  {inverted {AO22x1 {A1 old A2 slip}}}
  {true     {INVx2 {A old} NOR2x1 {A first B slip}}}
  {true     {NAND2x1 {A old B old} AOI21x1 {A1 first A2 first B slip}}}
}

# The cells of a form taken from a site's free list and the list left,
# or nothing where the site lacks one of them
proc take_cells {site_cells form_cells} {
  set taken {}
  foreach {kind pins} $form_cells {
    set index [lsearch -exact $site_cells $kind]
    while {$index >= 0 && $index % 2} {
      set index [lsearch -exact -start [expr {$index + 1}] $site_cells $kind]
    }
    if {$index < 0} {
      return {}
    }
    lappend taken [lindex $site_cells [expr {$index + 1}]] $pins
    set site_cells [lreplace $site_cells $index [expr {$index + 1}]]
  }
  list $taken $site_cells
}

# ----------------------------------------------------------------------------
# Sites and taps
# ----------------------------------------------------------------------------

# Each bit takes the nearest site that can hold one of its forms, and
# there the form of fewest cells that the polarity of the slip stage
# nearest the site allows. Where the branch from that stage to the site
# would overload the stage's driver, the nearest free spare buffer to the
# tap drives the branch instead.
dict for {bit data} $bits {
  set placed 0
  foreach site $site_order {
    set site_point [dict get $site_centres $site]
    lassign [nearest_stage [dict get $data stages] $site_point] slip_net inverted tap
    foreach form $forms {
      lassign $form polarity cells
      if {($polarity eq "inverted") != $inverted} {
        continue
      }
      set result [take_cells [dict get $sites $site] $cells]
      if {![llength $result]} {
        continue
      }
      lassign $result taken left
      dict set sites $site $left
      set pins [role_load $taken slip]
      set load [expr {[net_load $slip_net] + [wire_load $tap $site_point] + $pins}]
      set limit [driver_limit $slip_net]
      set rule [format "tap %s %.1f of %.1f fF" [$slip_net getName] $load $limit]
      set buffer ""

      if {$load > $limit} {
        lassign [nearest_spare $sites BUFx4 $tap] buffer_site buffer
        if {$buffer eq ""} {
          error "eco: bit $bit overloads [$slip_net getName] ($rule) and no spare buffer is free"
        }
        set index [lsearch -exact [dict get $sites $buffer_site] $buffer]
        dict set sites $buffer_site [lreplace [dict get $sites $buffer_site] [expr {$index - 1}] $index]
        set master [$buffer getMaster]
        set stub [expr {[net_load $slip_net] + [wire_load $tap [centre $buffer]] + [lib_pin_value $master A capacitance]}]
        set branch [expr {[wire_load [centre $buffer] $site_point] + $pins}]
        set buffer_max [buffer_limit $master [lindex [slew_and_limit $slip_net] 1]]
        append rule [format ", buffer %s %.1f of %.1f fF, branch %.1f of %.1f fF" \
                       [$buffer getName] $stub $limit $branch $buffer_max]
        if {$stub > $limit || $branch > $buffer_max} {
          error "eco: bit $bit has no tap within its driver's limit ($rule)"
        }
      }

      dict set bits $bit site $site
      dict set bits $bit slip_net $slip_net
      dict set bits $bit polarity $polarity
      dict set bits $bit cells $taken
      dict set bits $bit buffer $buffer
      dict set bits $bit rule $rule
      set placed 1
      break
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "eco: no free spare site holds the change of bit $bit"
  }
}

# ============================================================================
# Connections
# ============================================================================

global_route -start_incremental

# Spare gates and their tie nets are kept from repair, so the keep is
# lifted for the move and set again after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list $inst [$inst isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend kept $old [$old isDoNotTouch]
  }
  foreach {object keep} $kept {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object keep} $kept {
    $object setDoNotTouch $keep
  }
}

# The old D net, the slip stage, the new nets and the tie net of every
# moved input are the nets whose pins change. A buffered bit's gates take
# the flag from the buffer's own branch net.
set touched {}
set used {}
set slip_pins {}
set mapping {}
dict for {bit data} $bits {
  set register [dict get $data register]
  set cells    [dict get $data cells]
  set nets [dict create old [dict get $data old_net] slip [dict get $data slip_net] \
              next [odb::dbNet_create $block eco_rx_open_next_$bit]]
  if {[llength $cells] == 4} {
    dict set nets first [odb::dbNet_create $block eco_rx_open_old_n_$bit]
  }
  set buffer [dict get $data buffer]
  if {$buffer ne ""} {
    set branch [odb::dbNet_create $block eco_rx_open_slip_$bit]
    set input [$buffer findITerm A]
    lappend touched [dict get $nets slip] [$input getNet]
    move_pin $input [dict get $nets slip]
    move_pin [$buffer findITerm Y] $branch
    dict set nets slip $branch
    lappend used [$buffer getName]
  }
  set last [lindex $cells end-1]
  foreach {inst pins} $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[is_supply $iterm]} {
        continue
      } elseif {[$iterm isOutputSignal]} {
        move_pin $iterm [dict get $nets [expr {$inst eq $last ? "next" : "first"}]]
      } elseif {[dict exists $pins $pin]} {
        lappend touched [$iterm getNet]
        move_pin $iterm [dict get $nets [dict get $pins $pin]]
        if {[dict get $pins $pin] eq "slip"} {
          lappend slip_pins [$inst getName]/$pin
        }
      }
    }
    lappend used [$inst getName]
  }
  move_pin [$register findITerm D] [dict get $nets next]
  lappend touched {*}[dict values $nets]

  set gates [lmap {inst pins} $cells { format "%s (%s)" [$inst getName] [[$inst getMaster] getName] }]
  lappend mapping [format "bit %d  site %s  %s  old %s  slip %s (%s)  %s" $bit [dict get $data site] \
                     [join $gates ", "] [[dict get $nets old] getName] [[dict get $nets slip] getName] \
                     [dict get $data polarity] [dict get $data rule]]
}
set touched [lsort -unique $touched]
set touched_names [lsort [lmap net $touched { $net getName }]]
foreach line $mapping {
  puts "eco: $line"
}

# ============================================================================
# Routing
# ============================================================================

# The touched nets are routed anew from their pins. No cell moves, so the
# fill stays as it was.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Clock guard
# ----------------------------------------------------------------------------

# Held wires get only default spacing from the router, so without a guard
# new wires ran at half the clock rule's spacing beside clock wires. Every
# clock wire is fenced for the ECO's routing by an obstruction as far out
# as the extraction rules give it coupling on its layer, so that its
# extraction does not change. Crossings on the layers above and below
# remain. Within 1 um of a pin of the change the fence
# stands only at the clock rule's spacing, because a flop's D pin beside
# its own clock pin was left unreachable by the wider fence.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set clock_guard      {M2 0.144 M3 0.144 M4 0.24 M5 0.24 M6 0.288 M7 0.288}
set clock_guard_pins {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set window [expr {round(1.0 * $units)}]
set pin_windows {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                              [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}

proc near_pin {windows x0 y0 x1 y1} {
  foreach box $windows {
    lassign $box wx0 wy0 wx1 wy1
    if {$x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
      return 1
    }
  }
  return 0
}

set guards {}
set narrow 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {![dict exists $clock_guard [$layer getName]]} {
      continue
    }
    set margin [expr {round([dict get $clock_guard [$layer getName]] * $units)}]
    if {[near_pin $pin_windows [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                               [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]} {
      set margin [expr {round([dict get $clock_guard_pins [$layer getName]] * $units)}]
      incr narrow
    }
    lappend guards [odb::dbObstruction_create $block $layer \
                      [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                      [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
  }
}
puts "eco: [llength $guards] clock wire guards, $narrow of them at the clock rule's spacing beside the change's pins"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router moves wires of other nets aside to make room, so every other
# net is held as a special net whose wire shapes stand as fixed metal. The
# original wires are only detached meanwhile, and come back unchanged.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || $net in $touched} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire $special
}
puts "eco: [expr {[llength $held] / 3}] nets held while [llength $touched] are routed"

detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -verbose 1

foreach {net wire special} $held {
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

# The whole layout is checked again with every wire in place.
drt::check_drc -output_file $stage_dir/drc_check.rpt

save_stage
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL_NAME]] \
  $stage_dir/${design_top}_netlist.v

# ============================================================================
# Checks of the change
# ============================================================================

set moved {}
set places_after [cell_places]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend moved $name
  }
}

set others {}
set wires_after [wire_digests]
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  if {$name in $touched_names} {
    continue
  }
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  set after  [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
  if {$before ne $after} {
    lappend others $name
  }
}

# The spares that the change did not use must still be tied and open.
set faults {}
foreach inst [spare_insts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}*_tie_* $name] && $name ni $used && ![spare_is_free $inst]} {
    lappend faults "$name is wired"
  }
}

set channel [open $stage_dir/drc_check.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
write_lines $stage_dir/eco_nets.txt $touched_names
write_lines $stage_dir/eco_spares.txt [lsort $used]
write_lines $stage_dir/eco_mapping.rpt [concat $mapping [list \
  "nets of the change [llength $touched_names]: [join $touched_names { }]" \
  "cells moved, added, removed or changed [llength $moved]" \
  "other nets with new wires [llength $others]" \
  "routing violations $violations"]]

if {[llength $moved] || [llength $others] || [llength $faults] || $violations} {
  error "eco: [llength $moved] cells changed ([lrange $moved 0 4]), [llength $others] other nets\
         rerouted ([lrange $others 0 4]), $violations routing violations, [join $faults {; }]"
}
puts "eco: [llength $touched_names] nets rerouted, no cell moved, no routing violation"

# ============================================================================
# Parasitics and results
# ============================================================================

extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $stage_dir/$design_top.spef
read_spef $stage_dir/$design_top.spef
set ::clock_tree_built 1
read_modes

check_antennas -report_file $stage_dir/antennas.rpt
report_stage
report_scene_slacks slacks.rpt
report_clock_trees clock_trees.rpt
report_clock_arrivals [sram_instances]
report_hold_buffers hold_buffers.rpt [setting HOLD_LIMIT_PCT]
check_stage

# ----------------------------------------------------------------------------
# Paths through the new gates
# ----------------------------------------------------------------------------

# The worst setup and hold path through the output of each gate of the
# change, and through each input that takes a slip flag, in every scene
proc path_line {through pin scene} {
  set line [format "%-20s %-9s" $through $scene]
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene] 0]
    if {$path eq ""} {
      append line [format "  %s none" $check]
    } else {
      set slack [get_property $path slack]
      append line [format "  %s %7.1f %s -> %s" $check $slack \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        lappend ::path_faults [format "%s through %s at %s %.1f ps" $check $through $scene $slack]
      }
    }
  }
  return $line
}
set path_faults {}

set table [list [format "%-20s %-9s  %s" pin scene "check slack_ps start -> end"]]
foreach name [lsort $used] {
  foreach scene [scene_names] {
    lappend table [path_line $name/Y [get_pins $name/Y] $scene]
  }
}
foreach name $slip_pins {
  foreach scene [scene_names] {
    lappend table [path_line $name [get_pins $name] $scene]
  }
}
write_lines $stage_dir/eco_paths.rpt $table
report_to eco_paths_full.rpt {
  report_checks -through [get_pins [lmap name $used { string cat $name /Y }]] -scenes [scene_names] -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 1
  report_checks -through [get_pins [lmap name $used { string cat $name /Y }]] -scenes [scene_names] -path_delay min -group_path_count 8 -fields {slew cap fanout} -digits 1
}

# ----------------------------------------------------------------------------
# Stop on the change's own faults
# ----------------------------------------------------------------------------

# The database is saved by now, so a stop here fails the make target, which
# removes it, while the reports stay for the diagnosis.
# A violator of the base's own final report counts only if the change made
# it worse, by more than 1% of its limit.
proc violators {text} {
  set found {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value]} {
      dict set found "$check $pin" [list $value $limit]
    }
  }
  return $found
}
set channel [open [file join [file dirname $::env(PREVIOUS)] violators.rpt]]
set base_violators [violators [read $channel]]
close $channel

tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical {}
dict for {key entry} [violators $text] {
  lassign $entry value limit
  if {[dict exists $base_violators $key]} {
    set before [lindex [dict get $base_violators $key] 0]
    if {$value <= $before + 0.01 * $limit} {
      puts [format "eco: %s %s (limit %s) stands in the base at %s" $key $value $limit $before]
      continue
    }
  }
  lappend electrical [format "%s %s (limit %s)" $key $value $limit]
}
foreach fault [concat $electrical $path_faults] {
  puts "FAIL eco_slip $design_top: $fault"
}
if {[llength $electrical] || [llength $path_faults]} {
  error "eco: [llength $electrical] slew, capacitance or fanout violators and [llength $path_faults]\
         failing paths of the change, see $stage_dir/violators.rpt and $stage_dir/eco_paths.rpt"
}
puts "eco: no slew, capacitance or fanout violator, every path of the change met at [join [scene_names] {, }]"
