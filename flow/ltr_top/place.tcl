# ============================================================================
# place.tcl : global placement, scan chains and design repair of the top
# ============================================================================

source flow/ltr_top/setup.tcl
source flow/ltr_top/port_buffers.tcl

read_libraries [setting CORNERS_PLACE SS]
load_stage
read_constraints [setting SDC_FUNC]
source flow/common/rc.tcl
hook_settings

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -skip_io -density [setting PLACE_DENSITY]

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch [setting SCAN_CHAINS] [setting SCAN_MAX_LENGTH] scan_in scan_out $clock_ports [setting SCAN_FIRST_CHAIN]

# ============================================================================
# Scan port buffers
# ============================================================================

# The scan_in ports of the chains reach their first flops only now, and
# get their buffers here. The scan_out ports keep the buffers that
# synthesis put on them, tied low until now. Both go beside their pins.
set db    [ord::get_db]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
    continue
  }
  # The net and the buffer take different names, since parasitics files
  # map both through one name table.
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster [setting PORT_BUFFER]] ${base}_buffer]
  set buffered [odb::dbNet_create $block ${base}_buffered]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}
global_connect
place_port_buffers [ord::microns_to_dbu [setting PORT_BUFFER_REACH]]

# ============================================================================
# Spare cells
# ============================================================================

place_spares [setting SPARE_SITES] [setting SPARE_CELLS] [setting SPARE_TIE_LOW] [setting SPARE_TIE_HIGH]

# ============================================================================
# Repair and legalisation
# ============================================================================

# scan_en is held by case analysis here but drives every scan flop when
# shifting, so its port net is buffered too.
# The tree step finds the test mux from the scan_clk port through buffers
# alone and builds the partitions' scan_clk trunk itself, so repair leaves
# that net to it.
set_dont_touch [get_nets scan_clk]
estimate_parasitics -placement
hook_repair_design

# The register read mux gathers the partitions' map outputs from the whole
# die width, and needs buffering by timing even with ideal clocks.
repair_timing -setup
unset_dont_touch [get_nets scan_clk]

detailed_placement
fix_spares

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage

save_stage
check_stage
check_spares [spare_count]
