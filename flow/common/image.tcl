# ============================================================================
# image.tcl : picture of a placed or routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# Signal nets and names hide the cells at this scale.
set options [list {Misc/Instances/Names false}]

# The viewer draws a marker for each port only while its net and the pin
# names are shown. With IMAGE_PIN_MARKERS the wires are hidden by shape
# instead, and the picture leaves room for the markers beyond the die.
set area {}
if {[info exists ::env(IMAGE_PIN_MARKERS)]} {
  lappend options {{Shape Types/Routing/Segments} false} {{Shape Types/Routing/Vias} false}
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {0.04 * max([$die dx], [$die dy]) / $dbu}]
  set area [list -area [list \
    [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]]
} else {
  lappend options {Nets/Signal false} {Nets/Clock false} {{Shape Types/Pin Names} false}
}

# The top's supply straps on M8 and M9 cover the partitions and SRAMs, and
# at a whole-die scale the rails of M1 and M2 cover the cells.
if {[info exists ::env(IMAGE_HIDE_SUPPLY)]} {
  lappend options {Nets/Power false} {Nets/Ground false}
}
if {[info exists ::env(IMAGE_HIDE_LAYERS)]} {
  foreach layer $::env(IMAGE_HIDE_LAYERS) {
    lappend options [list Layers/$layer false]
  }
}

# Cells are below a pixel at a whole-die scale, so their density shows them.
if {[info exists ::env(IMAGE_DENSITY)]} {
  lappend options {{Heat Maps/Placement Density} true}
}
if {[info exists ::env(IMAGE_DENSITY_GRID)]} {
  gui::set_heatmap Placement GridX $::env(IMAGE_DENSITY_GRID)
  gui::set_heatmap Placement GridY $::env(IMAGE_DENSITY_GRID)
}

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05}]
save_image -resolution $resolution {*}$area {*}$arguments $::env(IMAGE)
