# ============================================================================
# setup.tcl : common start of every cluster partition stage
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/database.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set clock_ports {clk_core fclk_rx}
