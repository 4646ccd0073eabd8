# ============================================================================
# setup.tcl : common start of every cluster partition stage
# ============================================================================

source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/database.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/common/clocks.tcl
source [setting PNR_HOOKS]

set clock_ports [setting SCAN_CLOCK_PORTS]
set async_ports [setting SCAN_ASYNC_PORTS]
