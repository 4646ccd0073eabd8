# ============================================================================
# ltr_cluster.toml : sign-off configuration of the cluster partition
# ============================================================================

include = ["signoff/ltr_cluster.limits.toml", "signoff/grades/ltr_cluster-$grade.toml"]
name    = "ltr_cluster-$grade"
design  = "designs/ltr_cluster.json"

# Speed grade in MHz: 1000 (the specification's) or 1100
[vars]
grade = "1000"

[files]
synth = "build/ltr_cluster/synth/ltr_cluster.v"
def   = "build/ltr_cluster/final/ltr_cluster.def"
gds   = "build/ltr_cluster/final/ltr_cluster.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ltr_cluster_func.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/ltr_cluster_shift.sdc"]

# ============================================================================
# Clocks
# ============================================================================

# In shift mode the clk_core port carries scan_clk as a clock of its own,
# which the top drives after the scan_clk port. It is held to the limits
# of scan_clk.
[[timing.clock]]
name           = ["scan_clk_core"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ============================================================================
# Port budgets of the partition
# ============================================================================

# The adapter ports leave 100 ps of the top's 450 ps to its wires, and the
# control ports 100 ps of 400 ps.
[[timing.port]]
name      = ["adp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = ["ctl_*", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["res_*", "sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["phy_rx_*"]
modes    = ["func"]
input_ns = [0.040, 0.350]
against  = "pin"

[[timing.port]]
name      = ["phy_tx_*"]
modes     = ["func"]
output_ns = [0.0, 0.350]

# In shift mode PHY RX data is timed against the scan_clk pin, as against
# the fclk_rx pin in functional mode, so that its falling-edge capture keeps
# half a cycle for hold.
[[timing.port]]
name     = ["phy_rx_*"]
modes    = ["shift"]
input_ns = [0.0, 5.0]
against  = "pin"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan, so the RTL ties scan_out low"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Chains end on whichever fclk_rx flop lies last in clock order, and
# that changes between layouts (buffer entries, a write pointer bit, a
# reset synchroniser stage). Their scan outputs are read only in shift
# mode. This entry comes first so that it takes those paths from the
# schemes below.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
reason = "chain tails on scan_out, read only in shift mode, where every flop is on scan_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.wr_pointer*"]
reason = "Johnson-coded write pointer of the elastic buffer, one bit a step, through a two-flop synchroniser into clk_core"


[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.entry*"]
reason = "buffer entries are read only a cycle or more after the synchronised write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_rx_n"]
modes  = ["func"]
reason = "the fclk_rx domain reset pin, synchronised in fclk_rx (eight stages) and in clk_core (two stages)"
