# ============================================================================
# views.tcl : timing view of a hardened level at one corner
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
read_sdc [setting VIEW_SDC]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $stage_dir/${design_top}_$corner.lib
