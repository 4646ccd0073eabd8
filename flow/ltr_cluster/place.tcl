# ============================================================================
# place.tcl : global placement, scan chains and design repair
# ============================================================================

source flow/ltr_cluster/setup.tcl

read_libraries [setting CORNERS_PLACE SS]
load_stage
read_constraints [setting SDC_FUNC]
source flow/common/rc.tcl

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch [setting SCAN_CHAINS] [setting SCAN_MAX_LENGTH] scan_in scan_out $clock_ports

# ============================================================================
# Repair and legalisation
# ============================================================================

estimate_parasitics -placement
repair_design

detailed_placement

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage
report_instance_groups

save_stage
check_stage
