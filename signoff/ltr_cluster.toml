# ============================================================================
# ltr_cluster.toml : sign-off configuration of the cluster partition
# ============================================================================

include = "signoff/ltr_cluster.limits.toml"
design  = "designs/ltr_cluster.json"

[files]
synth = "build/ltr_cluster/synth/ltr_cluster.v"
def   = "build/ltr_cluster/final/ltr_cluster.def"
gds   = "build/ltr_cluster/final/ltr_cluster.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ltr_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ltr_cluster_shift.sdc"]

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

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
