# ============================================================================
# database.tcl : loading and saving the database of a stage
# ============================================================================

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::design_top
}

proc load_stage {} {
  read_db [setting PREVIOUS]
}

# The DEF goes beside the database, since sign-off and the viewer cannot
# read this database format.
proc save_stage {} {
  write_db  $::stage_dir/$::design_top.odb
  write_def $::stage_dir/$::design_top.def
  write_verilog $::stage_dir/$::design_top.v
}
