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
