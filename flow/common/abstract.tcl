# ============================================================================
# abstract.tcl : LEF abstract of a finished level
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl

read_libraries [list SS]
read_db $build_dir/final/$design_top.odb

file mkdir $stage_dir
write_abstract_lef -bloat_occupied_layers $stage_dir/$design_top.lef
