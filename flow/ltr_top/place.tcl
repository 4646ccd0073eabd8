# ============================================================================
# place.tcl : global placement, scan chains and design repair of the top
# ============================================================================

source flow/ltr_top/setup.tcl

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
# Repair and legalisation
# ============================================================================

# scan_en is held by case analysis here but drives every scan flop when
# shifting, so its port net is buffered too.
estimate_parasitics -placement
hook_repair_design

# The register read mux gathers the partitions' map outputs from the whole
# die width, and needs buffering by timing even with ideal clocks.
repair_timing -setup

detailed_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage

save_stage
check_stage
