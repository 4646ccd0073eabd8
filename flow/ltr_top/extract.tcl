# ============================================================================
# extract.tcl : parasitics of a layout as sign-off extracts them
# ============================================================================

source flow/common/settings.tcl

foreach lef [concat [setting TECH_LEF] [setting SC_LEFS] [setting MACRO_LEFS]] {
  read_lef $lef
}
read_def [setting EXTRACT_DEF]

# The technology LEF gives the cuts no resistance, and sign-off takes the
# kit's own, which its RC script states in kohm.
set channel [open [setting RC_TCL]]
foreach {- layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [setting EXTRACT_SPEF]
