# ============================================================================
# scan.tcl : scan flop swap and chain stitching on the database
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# The functional clock port behind a clock pin. Clock gates are followed
# through their clock input alone, and other cells (buffers, the test clock
# mux) through every input, so the first functional clock port found names
# the domain. Flops end a trace.
proc scan_clock_root {net {depth 0}} {
  if {$net eq "NULL" || $depth > 12} {
    return ""
  }
  set name [$net getName]
  if {[info exists ::scan_roots($name)]} {
    return $::scan_roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::scan_clock_ports} {
      set root [$bterm getName]
    }
  }
  set driver [scan_driver $net]
  if {$root eq "" && $driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![scan_is_flop $master]} {
      if {[string match ICG* [$master getName]]} {
        set inputs [list [$inst findITerm CLK]]
      } else {
        set inputs [$inst getITerms]
      }
      foreach iterm $inputs {
        if {[$iterm isInputSignal] && $root eq ""} {
          set root [scan_clock_root [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set ::scan_roots($name) $root
  return $root
}

proc scan_domain {inst} {
  scan_clock_root [[$inst findITerm CLK] getNet]
}

# Flops and input ports that reach a pin through a few levels of logic,
# at most 64 of them.
proc scan_cone_sources {net depth} {
  if {$net eq "NULL"} {
    return {}
  }
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  set driver [scan_driver $net]
  if {$driver eq ""} {
    return $found
  }
  set inst [$driver getInst]
  if {[scan_is_flop [$inst getMaster]]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [llength $found] < 64} {
      lappend found {*}[scan_cone_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# The first stage of a synchroniser reads exactly one flop of another
# domain, or one asynchronous input, within three levels of logic (the
# synchronous reset gate counts as one). A data register behind an elastic
# buffer reads several, and stays a scan flop.
proc scan_is_sync_stage {inst} {
  set domain [scan_domain $inst]
  set foreign 0
  foreach source [lsort -unique [scan_cone_sources [[$inst findITerm D] getNet] 3]] {
    if {$source in $::scan_async_ports} {
      incr foreign
    } elseif {[string match "*_p_odb__dbInst" $source] && [scan_domain $source] ne $domain} {
      incr foreign
    }
  }
  expr {$foreign == 1}
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Plain flops become scan flops of the same drive (DFFHQNx2 to SDFHx2,
# DFFLQNx1 to SDFLx1), in the flavour given or else their own. The kit has
# no scan flop with an asynchronous reset, and synchroniser first stages are
# kept plain so that no chain can end on one. The new cell takes the old
# name, place and nets.
proc scan_swap {scan_enable clock_ports async_ports {scan_flavour ""}} {
  set ::scan_clock_ports $clock_ports
  set ::scan_async_ports $async_ports
  array unset ::scan_roots
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
      lappend plain $inst
    }
  }

  foreach inst $plain {
    regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour
    if {[scan_is_sync_stage $inst]} {
      lappend kept [$inst getName]
      continue
    }
    if {$scan_flavour ne ""} {
      set flavour $scan_flavour
    }
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name   [$inst getName]
    set pins   {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {VDD VSS}} {
        lappend pins $pin [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan_swap: $swapped flops swapped, [llength $kept] synchroniser stages kept plain"
  foreach name $kept {
    puts "scan_swap: kept $name"
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands of rows, west to east in one band and back in the
# next, so that each link is short.
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_connect_output {block port net} {
  set bterm  [$block findBTerm $port]
  set driver [scan_driver [$bterm getNet]]
  # The RTL ties scan_out low, and synthesis leaves a tie cell with a
  # buffer on each port. The buffer is kept as the port driver.
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  }
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
}

# Chains are shared out between clock domains by flop count, each domain
# is cut into slices west to east, and each slice is ordered by place.
# Falling-edge flops lead their chains, so that no rising-edge flop feeds
# one in the same shift cycle. Chain ports are numbered from first.
proc scan_stitch {chains max_length scan_in scan_out clock_ports {first 0}} {
  set ::scan_clock_ports $clock_ports
  array unset ::scan_roots
  set block [ord::get_db_block]
  set band [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend domains [scan_domain $inst] $inst
    }
  }

  # Chains by domain: the fewest that keep each within the limit, then one
  # more at a time to the domain with the longest chains
  set shares {}
  dict for {domain insts} $domains {
    dict set shares $domain [expr {int(ceil(double([llength $insts]) / $max_length))}]
  }
  if {[tcl::mathop::+ {*}[dict values $shares]] > $chains} {
    error "scan_stitch: the flops need more than $chains chains of $max_length"
  }
  while {[tcl::mathop::+ {*}[dict values $shares]] < $chains} {
    set longest ""
    dict for {domain share} $shares {
      set length [expr {double([llength [dict get $domains $domain]]) / $share}]
      if {$longest eq "" || $length > $best} {
        set longest $domain
        set best $length
      }
    }
    dict incr shares $longest
  }

  # Cut and link
  set chain 0
  dict for {domain insts} $domains {
    set share [dict get $shares $domain]
    set keyed [lmap inst $insts { list [lindex [scan_center $inst] 0] $inst }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set size [expr {int(ceil(double([llength $sorted]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
      set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set falling {}
      set rising {}
      foreach inst $slice {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
          lappend falling $inst
        } else {
          lappend rising $inst
        }
      }
      set order [concat [scan_order $falling $band] [scan_order $rising $band]]

      set port [expr {$first + $chain}]
      set net [[$block findBTerm "$scan_in\[$port\]"] getNet]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
          [$inst findITerm QN] connect $net
        }
      }
      scan_connect_output $block "$scan_out\[$port\]" $net
      puts [format "scan_stitch: chain %d  domain %-10s  flops %4d  falling %4d" \
              $port $domain [llength $order] [llength $falling]]
      incr chain
    }
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Restitch in clock order
# ----------------------------------------------------------------------------

proc scan_is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc scan_is_link_cell {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

# The scan input pin fed by a net, directly or through the buffers and
# inverters on the link. Rebuffering by timing repair can move a link
# behind the flop's own output inverter and a second inverter, so both
# are followed.
proc scan_next_input {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_link_cell [$inst getMaster]]} {
      set found [scan_next_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_leads_to {net exit} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$exit getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_link_cell [$inst getMaster]]
        && [scan_leads_to [[$inst findITerm Y] getNet] $exit]} {
      return 1
    }
  }
  return 0
}

# The input that takes a chain's last flop toward its scan_out port: the
# port itself or the input of the first buffer on the way. A buffer whose
# output also drives other loads belongs to the function and ends the walk.
proc scan_chain_exit {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set exit $bterm
  while {[set driver [scan_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![scan_is_buffer [$inst getMaster]]
        || ($exit ne $bterm && ([llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0))} {
      break
    }
    set exit [$inst findITerm A]
    set net [$exit getNet]
  }
  return $exit
}

# Buffers and inverters left with no load after the links are cut, with
# their nets
proc scan_remove_idle {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  set removed 1
  if {$input ne "NULL" && [llength [$input getBTerms]] == 0} {
    set driver [scan_driver $input]
    if {$driver ne "" && [scan_is_link_cell [[$driver getInst] getMaster]]} {
      incr removed [scan_remove_idle [$driver getInst]]
    }
  }
  return $removed
}

# Each chain keeps its flops, ports and domain, and is reordered once the
# clock trees exist: falling-edge flops first, then the flops of one clock
# leaf (buffer or gate) after another, so that a shift hop mostly sees the
# skew of one leaf. Leaves are visited in bands of rows as in scan_order.
# Chains never mix domains, so every hop stays on one tree and needs no
# lock-up latch.
proc scan_restitch {scan_in scan_out} {
  set block [ord::get_db_block]
  set band [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chains 0
  set removed 0
  set elsewhere {}

  foreach bterm [$block getBTerms] {
    if {![regexp "^${scan_in}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> port]} {
      continue
    }

    # Trace
    set entry [scan_next_input [$bterm getNet]]
    if {$entry eq ""} {
      lappend elsewhere $port
      continue
    }
    set entry_net [$entry getNet]
    set flops {}
    set input $entry
    while {$input ne ""} {
      set inst [$input getInst]
      if {$inst in $flops} {
        error "scan_restitch: chain $port loops at [$inst getName]"
      }
      lappend flops $inst
      set input [scan_next_input [[$inst findITerm QN] getNet]]
    }
    set exit [scan_chain_exit $block "$scan_out\[$port\]"]

    # A chain that passes through a partition is traced only to its pin, and
    # stays as placed.
    if {![scan_leads_to [[[lindex $flops end] findITerm QN] getNet] $exit]} {
      puts "scan_restitch: chain $port left as placed, its trace stops at [[lindex $flops end] getName]"
      continue
    }

    # Cut
    set buffers {}
    foreach inst $flops {
      set net [[$inst findITerm SI] getNet]
      set driver [scan_driver $net]
      if {$net ne $entry_net && $driver ne "" && [scan_is_link_cell [[$driver getInst] getMaster]]} {
        lappend buffers [[$driver getInst] getName]
      }
      [$inst findITerm SI] disconnect
    }
    set driver [scan_driver [$exit getNet]]
    if {$driver ne "" && [scan_is_link_cell [[$driver getInst] getMaster]]} {
      lappend buffers [[$driver getInst] getName]
    }

    # The scan_out port buffer is fixed beside its pin and kept from
    # repair, so its mark is lifted for the new link alone.
    set kept ""
    if {[string match *_p_odb__dbITerm $exit] && [[$exit getInst] isDoNotTouch]} {
      set kept [$exit getInst]
      $kept setDoNotTouch 0
    }
    $exit disconnect
    foreach name [lsort -unique $buffers] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        incr removed [scan_remove_idle $inst]
      }
    }

    # Order
    set falling {}
    set leaves {}
    foreach inst $flops {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
      }
    }
    set drivers {}
    dict for {net members} $leaves {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        set driver [[lindex $members 0] findITerm CLK]
      }
      lappend drivers [$driver getInst]
      set leaf_of([$driver getInst]) $net
    }
    set order [scan_order $falling $band]
    foreach driver [scan_order [lsort -unique $drivers] $band] {
      lappend order {*}[scan_order [dict get $leaves $leaf_of($driver)] $band]
    }
    array unset leaf_of

    # Link
    set net $entry_net
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    $exit connect $net
    if {$kept ne ""} {
      $kept setDoNotTouch 1
    }

    puts [format "scan_restitch: chain %d  flops %4d  falling %4d  leaves %4d" \
            $port [llength $order] [llength $falling] [dict size $leaves]]
    incr chains
  }
  if {[llength $elsewhere]} {
    puts "scan_restitch: chains [lsort -integer $elsewhere] reach no scan flop of this level"
  }
  puts "scan_restitch: $chains chains, $removed link buffers and inverters removed"
  return $chains
}

# ----------------------------------------------------------------------------
# Flop flavour by slack
# ----------------------------------------------------------------------------

# Scan flops of the given flavour whose worst setup slack, at D or behind
# QN, is under the floor are given the flavour of the tree instead, so
# that the repair does not grow their logic to pay for a slower flop.
proc scan_flavour_by_slack {flavour fallback floor} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp "^(SDF\[HL\]x\[0-9\])_ASAP7_75t_$flavour\$" $name -> cell]
        || [string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set slack [expr {min([get_property [get_pins [$inst getName]/D] slack_max],
                         [get_property [get_pins [$inst getName]/QN] slack_max])}]
    if {$slack < $floor} {
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_$fallback]
      incr swapped
    }
  }
  puts "scan_flavour_by_slack: $swapped flops under $floor ps back to $fallback"
  return $swapped
}
