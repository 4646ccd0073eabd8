# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

set top        $::env(SYNTH_TOP)
set result_dir $::env(SYNTH_DIR)
file mkdir $result_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library gives the units, so the kit's cells come before macros.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# ----------------------------------------------------------------------------
# Registers and design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and constant copies, so that the
# sign-off comparison with the RTL pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $result_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                    > $result_dir/results.rpt
report_cell_usage                 > $result_dir/cells_by_module.rpt
report_cell_usage -flat           > $result_dir/cells.rpt
report_estimate -path_count 4     > $result_dir/estimate.rpt
report_checks -path_count 20      > $result_dir/paths.rpt
report_self_check                 > $result_dir/self_check.rpt
write_register_record $result_dir/registers.tsv

write_netlist $result_dir/$top.v
