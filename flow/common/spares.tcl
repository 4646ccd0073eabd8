# ============================================================================
# spares.tcl : spare cells spread over the rows
# ============================================================================

# Spare cells carry the prefix below, and their tie cells and tie nets too,
# so that an ECO finds them by name.
set spare_prefix spare_

# Inputs that are active low are tied high, so that a spare flop never sits
# in reset. Every other input is tied low.
set spare_high_pins {RESETN SETN}

proc spare_is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Row length inside a square bin, times the row height, over the bin's area
proc spare_bin_cover {rows x0 y0 pitch} {
  set covered 0.0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set dx [expr {min($rx1, $x0 + $pitch) - max($rx0, $x0)}]
    set dy [expr {min($ry1, $y0 + $pitch) - max($ry0, $y0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  expr {$covered / (double($pitch) * $pitch)}
}

# Cell area of the level's standard cells by square tile, as global
# placement left them
proc spare_density {core tile} {
  lassign $core cx0 cy0
  set density {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $tile - $cx0 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile - $cy0 / $tile}]
    dict incr density $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
  }
  return $density
}

# Bins at least half covered by rows. In each, the site is the middle of
# the tile with the least cell area among the tiles whose middle lies on a
# row, so that spares take free room and push no logic aside. Lines of
# bins run west to east and back again, so that bins dropped evenly along
# the list are spread over the whole core.
proc spare_bins {rows core pitch tile density} {
  lassign $core cx0 cy0 cx1 cy1
  set columns [expr {max(1, int(round(double($cx1 - $cx0) / $pitch)))}]
  set lines   [expr {max(1, int(round(double($cy1 - $cy0) / $pitch)))}]
  set step_x  [expr {double($cx1 - $cx0) / $columns}]
  set step_y  [expr {double($cy1 - $cy0) / $lines}]
  set bins {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set k 0} {$k < $columns} {incr k} {
      set i [expr {$j % 2 ? $columns - 1 - $k : $k}]
      set x0 [expr {int($cx0 + $i * $step_x)}]
      set y0 [expr {int($cy0 + $j * $step_y)}]
      set size [expr {int(min($step_x, $step_y))}]
      set mid_x [expr {int($x0 + $step_x / 2)}]
      set mid_y [expr {int($y0 + $step_y / 2)}]
      if {[spare_bin_cover $rows [expr {$mid_x - $size / 2}] [expr {$mid_y - $size / 2}] $size] < 0.5} {
        continue
      }
      set best ""
      set first_x [expr {($mid_x - $size / 2 - $cx0) / $tile}]
      set first_y [expr {($mid_y - $size / 2 - $cy0) / $tile}]
      set count   [expr {max(1, $size / $tile)}]
      for {set tx $first_x} {$tx < $first_x + $count} {incr tx} {
        for {set ty $first_y} {$ty < $first_y + $count} {incr ty} {
          set x [expr {$cx0 + $tx * $tile + $tile / 2}]
          set y [expr {$cy0 + $ty * $tile + $tile / 2}]
          set row_y ""
          foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
              set row_y $ry0
              break
            }
          }
          if {$row_y eq ""} {
            continue
          }
          set used [expr {[dict exists $density $tx,$ty] ? [dict get $density $tx,$ty] : 0}]
          set cost [list $used [expr {abs($x - $mid_x) + abs($y - $mid_y)}]]
          if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
              ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
            set best [list $cost $x $row_y]
          }
        }
      }
      if {$best ne ""} {
        lappend bins [lrange $best 1 2]
      }
    }
  }
  return $bins
}

# The bin pitch starts from the row area over the site count and shrinks
# until enough bins lie on rows. Surplus bins are dropped evenly.
proc spare_sites {count} {
  set block [ord::get_db_block]
  set rows {}
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  set core [$block getCoreArea]
  set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # Tiles of eight rows square
  set tile [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set density [spare_density $core $tile]

  # Each box of a fence in SPARE_FENCES takes one site, in the row nearest
  # its middle. Its cells join the fence's group, since the legaliser keeps
  # every other cell out of a fence.
  set fenced {}
  foreach name [setting SPARE_FENCES] {
    set group [$block findGroup $name]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      error "spares: no fence $name"
    }
    foreach box [[$group getRegion] getBoundaries] {
      set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx0 < [$box xMin] || $rx1 > [$box xMax] || $ry0 < [$box yMin] || $ry1 > [$box yMax]} {
          continue
        }
        set distance [expr {abs($ry0 - $mid_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [expr {min(max($mid_x, $rx0), $rx1)}] $ry0]
        }
      }
      if {$best eq ""} {
        error "spares: fence $name has a box with no row inside"
      }
      lappend fenced [list {*}[lrange $best 1 2] $group]
    }
  }
  set count [expr {$count - [llength $fenced]}]

  set pitch [expr {sqrt($area / $count)}]
  set bins [spare_bins $rows $core $pitch $tile $density]
  for {set round 0} {[llength $bins] < $count} {incr round} {
    if {$round == 40} {
      error "spares: the rows hold fewer than $count bins"
    }
    set pitch [expr {$pitch * 0.95}]
    set bins [spare_bins $rows $core $pitch $tile $density]
  }
  set total [llength $bins]
  set sites {}
  for {set k 0} {$k < $count} {incr k} {
    lappend sites [lindex $bins [expr {int(($k + 0.5) * $total / $count)}]]
  }
  puts [format "spares: %d sites from %d bins of %.2f um, %d in fences" $count $total \
          [ord::dbu_to_microns [expr {int($pitch)}]] [llength $fenced]]
  return [concat $sites $fenced]
}

# ----------------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------------

# cells is a list of master and count, shared out over the sites so that a
# type with fewer cells than sites lands on sites spread evenly. Each site
# gets its own tie cells. Spares start at their site as placed, and the
# legaliser that follows moves them to free rows beside it.
proc place_spares {site_count cells tie_low tie_high} {
  global spare_prefix spare_high_pins
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set sites [spare_sites $site_count]

  set plan {}
  foreach {name count} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    for {set k 0} {$k < $count} {incr k} {
      dict lappend plan [expr {int($k * double($site_count) / $count)}] $master
    }
  }

  set created 0
  for {set s 0} {$s < $site_count} {incr s} {
    lassign [lindex $sites $s] x y group
    set tag [format %s%02d $spare_prefix $s]
    set ties {}
    set index 0
    foreach master [dict get $plan $s] {
      set inst [odb::dbInst_create $block $master ${tag}_[incr index]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne ""} {
        $group addInst $inst
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
        if {![dict exists $ties $level]} {
          set tie_master [$db findMaster [expr {$level eq "high" ? $tie_high : $tie_low}]]
          set tie [odb::dbInst_create $block $tie_master ${tag}_tie_$level]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          if {$group ne ""} {
            $group addInst $tie
          }
          set net [odb::dbNet_create $block ${tag}_$level]
          foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect $net
            }
          }
          dict set ties $level $net
        }
        [$inst findITerm [$mterm getName]] connect [dict get $ties $level]
      }
      incr created
    }
  }
  global_connect

  # Gates and ties are kept from resizing and removal. Flops stay free
  # until the clock tree is built, since the tree builder stops on a flop
  # that is kept.
  foreach inst [spare_insts] {
    if {![spare_is_flop [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $created cells on $site_count sites"
}

proc spare_insts {} {
  global spare_prefix
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    set inst
  }
}

proc spare_count {} {
  set total 0
  foreach {name count} [setting SPARE_CELLS] {
    incr total $count
  }
  return $total
}

proc fix_spares {} {
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
  }
}

proc keep_spare_flops {} {
  foreach inst [spare_insts] {
    if {[spare_is_flop [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Stops a stage where a step has removed, moved or wired a spare: every
# spare input must sit on its own tie net and every output must be open.
proc check_spares {expected} {
  global spare_prefix
  set insts [spare_insts]
  set faults {}
  set cells 0
  foreach inst $insts {
    if {[string match ${spare_prefix}*_tie_* [$inst getName]]} {
      continue
    }
    incr cells
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      } elseif {$net eq "NULL" || ![string match ${spare_prefix}* [$net getName]]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    }
  }
  if {$cells != $expected} {
    lappend faults "$cells spare cells, $expected planned"
  }
  if {[llength $faults]} {
    error "check_spares: [join [lrange $faults 0 19] {; }]"
  }
  puts "check_spares: $cells spare cells, all tied and open"
}
