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
# Clock entry
# ============================================================================

# Placement pulls the fclk_rx test mux toward the scan pins on the north
# edge. It is moved beside the fclk_rx pin, so that no wire across the
# partition enters the 350 ps insertion budget.
set block   [ord::get_db_block]
set rx_pin  [$block findBTerm fclk_rx]
set pin_box [$rx_pin getBBox]
set mux_x   [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set mux_y   [expr {[setting CORE_MARGIN] + 0.27}]
foreach iterm [[$rx_pin getNet] getITerms] {
  place_inst -name [[$iterm getInst] getName] -location [list $mux_x $mux_y] -status PLACED
}

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch [setting SCAN_CHAINS] [setting SCAN_MAX_LENGTH] scan_in scan_out $clock_ports

# ============================================================================
# Spare cells
# ============================================================================

place_spares [setting SPARE_SITES] [setting SPARE_CELLS] [setting SPARE_TIE_LOW] [setting SPARE_TIE_HIGH]

# ============================================================================
# Repair and legalisation
# ============================================================================

estimate_parasitics -placement
repair_design

detailed_placement
fix_spares

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage
report_instance_groups

save_stage
check_stage
check_spares [spare_count]
