# ============================================================================
# ltr_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/ltr_top.limits.toml"
design  = "design.json"

[files]
synth = "build/ltr_top/synth/ltr_top.v"
def   = "build/ltr_top/final/ltr_top.def"
gds   = "build/ltr_top/final/ltr_top.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ltr_cluster"
lef  = "build/ltr_cluster/views/ltr_cluster.lef"
gds  = "build/ltr_cluster/final/ltr_cluster.gds"
lib  = { slow = "build/ltr_cluster/views/ltr_cluster_SS.lib", typical = "build/ltr_cluster/views/ltr_cluster_TT.lib", fast = "build/ltr_cluster/views/ltr_cluster_FF.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/ltr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ltr_top_shift.sdc"]
