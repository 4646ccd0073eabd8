# ============================================================================
# views.tcl : timing view and constraints of a hardened level
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold at the level above.
set corner [setting CORNER]
read_libraries [list $corner]
read_db $build_dir/final/$design_top.odb
read_spef $build_dir/final/$design_top.spef

set ::clock_tree_built 1
set_corner_role $corner
read_sdc [setting VIEW_SDC]
set_propagated_clock [all_clocks]

# Liberty view. A clock on several ports would have all its arcs refer to
# one of them, so each port needs a clock of its own here.
set library [setting VIEW_LIB]
if {$library ne ""} {
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] > 1} {
      error "views: clock [get_name $clock] has [llength [get_property $clock sources]] source pins"
    }
  }
  write_timing_model -library_name [file rootname [file tail $library]] -cell_name $design_top $library
}

# Constraints with every helper resolved, so that they read without the
# sign-off command's own files.
set constraints [setting VIEW_CONSTRAINTS]
if {$constraints ne ""} {
  write_sdc -no_timestamp -digits 3 $constraints
}
