# ============================================================================
# ltr_top_eco.toml : sign-off of the top's slip ECO
# ============================================================================

include = ["signoff/ltr_top.limits.toml", "signoff/grades/ltr_top_eco-$grade.toml"]
name    = "ltr_top_eco-$grade"
design  = "build/eco/src/design.json"

# Speed grade in MHz: 1000 (the specification's) or 1100
[vars]
grade = "1000"

[files]
synth = "build/eco/synth/ltr_top.v"
def   = "build/eco/ltr_top/final/ltr_top.def"
gds   = "build/eco/ltr_top/final/ltr_top.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ltr_cluster"
lef  = "build/ltr_cluster/views/ltr_cluster.lef"
gds  = "build/ltr_cluster/final/ltr_cluster.gds"
lib  = { slow = "build/ltr_cluster/views/$grade/ltr_cluster_SS.lib", typical = "build/ltr_cluster/views/$grade/ltr_cluster_TT.lib", fast = "build/ltr_cluster/views/$grade/ltr_cluster_FF.lib" }
report = "build/signoff/ltr_cluster-$grade/report.json"

[[mode]]
name = "func"
sdc  = ["constraints/ltr_top_func.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/ltr_top_shift.sdc"]

# ============================================================================
# Frozen layout
# ============================================================================

# The change is made in the metal of the release's routed top alone: no
# cell is added, removed, moved or resized, fill included, and the clock
# tree, pins and outline stay. Each net whose pins change is routed anew
# from its pins, and the slip nets run on M6 and M7 from the partitions to
# the register block, so every signal layer from M1 to M7 and its vias
# change. The layers listed are held: the grid's vias and metal above M7.
[frozen]
start  = "build/ltr_top/final/ltr_top.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO in the top's spare gates: STATUS.eb_slip closes LINK_OPEN.rx_open of its cluster"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's eight chains are stitched after placement, so the RTL ties scan_out low"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_pprot is accepted and ignored, and no register has a field in write data bits 31 to 29 (Kapiti-LTR interface, section 7.1)"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Scan inputs and chain tails are read only in shift mode, where every flop
# is on scan_clk. These entries come first so that they take those paths.
# The stitch by location picks the tail of the pclk chain, so any flop of
# the APB bridge may stand there.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_cluster*.scan_in"]
reason = "partition scan inputs, read only in shift mode, where every partition flop is on scan_clk"

[[crossing]]
scheme = "other"
from   = ["u_apb_bridge.*", "u_cluster*.scan_out"]
to     = ["scan_out"]
reason = "chain tails on scan_out, read only in shift mode, where every flop is on scan_clk"

[[crossing]]
scheme = "other"
from   = ["rst_rx*_n"]
to     = ["u_cluster*.rst_rx_n"]
reason = "each cluster's fclk_rx reset pin runs straight to its partition, whose own sign-off holds it to reset synchronisers in fclk_rx and clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_toggle"]
reason = "toggle-tagged APB request, pclk into a two-flop synchroniser in clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.ack_toggle"]
reason = "acknowledge toggle, clk_core into a two-flop synchroniser in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_strb"]
reason = "the APB access is held in pclk and taken into clk_core only once the synchronised request toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_rdata", "u_apb_bridge.hold_error"]
reason = "the response is held in clk_core and taken into pclk only once the synchronised acknowledge toggle has changed"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "core and APB reset pins, asserted asynchronously and released through reset synchronisers in each clock that they close"

# ============================================================================
# Power feed
# ============================================================================

# One VDD and one VSS bump every 40 um each way, as the package feeds the
# block. Each lies on the centre line of an M9 strap of its net, where an M8
# strap of that net crosses it, and the VSS rows stand 2.5 um above the
# VDD rows.
[power]
sources.VDD = [
  ["M9", 14.28, 20.60], ["M9", 54.28, 20.60], ["M9", 94.28, 20.60], ["M9", 134.28, 20.60], ["M9", 174.28, 20.60], ["M9", 214.28, 20.60], ["M9", 254.28, 20.60], ["M9", 294.28, 20.60], ["M9", 334.28, 20.60], ["M9", 374.28, 20.60], ["M9", 414.28, 20.60], ["M9", 454.28, 20.60], ["M9", 494.28, 20.60], ["M9", 534.28, 20.60], ["M9", 574.28, 20.60], ["M9", 614.28, 20.60],
  ["M9", 14.28, 60.60], ["M9", 54.28, 60.60], ["M9", 94.28, 60.60], ["M9", 134.28, 60.60], ["M9", 174.28, 60.60], ["M9", 214.28, 60.60], ["M9", 254.28, 60.60], ["M9", 294.28, 60.60], ["M9", 334.28, 60.60], ["M9", 374.28, 60.60], ["M9", 414.28, 60.60], ["M9", 454.28, 60.60], ["M9", 494.28, 60.60], ["M9", 534.28, 60.60], ["M9", 574.28, 60.60], ["M9", 614.28, 60.60],
  ["M9", 14.28, 100.60], ["M9", 54.28, 100.60], ["M9", 94.28, 100.60], ["M9", 134.28, 100.60], ["M9", 174.28, 100.60], ["M9", 214.28, 100.60], ["M9", 254.28, 100.60], ["M9", 294.28, 100.60], ["M9", 334.28, 100.60], ["M9", 374.28, 100.60], ["M9", 414.28, 100.60], ["M9", 454.28, 100.60], ["M9", 494.28, 100.60], ["M9", 534.28, 100.60], ["M9", 574.28, 100.60], ["M9", 614.28, 100.60],
  ["M9", 14.28, 140.60], ["M9", 54.28, 140.60], ["M9", 94.28, 140.60], ["M9", 134.28, 140.60], ["M9", 174.28, 140.60], ["M9", 214.28, 140.60], ["M9", 254.28, 140.60], ["M9", 294.28, 140.60], ["M9", 334.28, 140.60], ["M9", 374.28, 140.60], ["M9", 414.28, 140.60], ["M9", 454.28, 140.60], ["M9", 494.28, 140.60], ["M9", 534.28, 140.60], ["M9", 574.28, 140.60], ["M9", 614.28, 140.60]
]
sources.VSS = [
  ["M9", 11.08, 23.10], ["M9", 51.08, 23.10], ["M9", 91.08, 23.10], ["M9", 131.08, 23.10], ["M9", 171.08, 23.10], ["M9", 211.08, 23.10], ["M9", 251.08, 23.10], ["M9", 291.08, 23.10], ["M9", 331.08, 23.10], ["M9", 371.08, 23.10], ["M9", 411.08, 23.10], ["M9", 451.08, 23.10], ["M9", 491.08, 23.10], ["M9", 531.08, 23.10], ["M9", 571.08, 23.10], ["M9", 611.08, 23.10],
  ["M9", 11.08, 63.10], ["M9", 51.08, 63.10], ["M9", 91.08, 63.10], ["M9", 131.08, 63.10], ["M9", 171.08, 63.10], ["M9", 211.08, 63.10], ["M9", 251.08, 63.10], ["M9", 291.08, 63.10], ["M9", 331.08, 63.10], ["M9", 371.08, 63.10], ["M9", 411.08, 63.10], ["M9", 451.08, 63.10], ["M9", 491.08, 63.10], ["M9", 531.08, 63.10], ["M9", 571.08, 63.10], ["M9", 611.08, 63.10],
  ["M9", 11.08, 103.10], ["M9", 51.08, 103.10], ["M9", 91.08, 103.10], ["M9", 131.08, 103.10], ["M9", 171.08, 103.10], ["M9", 211.08, 103.10], ["M9", 251.08, 103.10], ["M9", 291.08, 103.10], ["M9", 331.08, 103.10], ["M9", 371.08, 103.10], ["M9", 411.08, 103.10], ["M9", 451.08, 103.10], ["M9", 491.08, 103.10], ["M9", 531.08, 103.10], ["M9", 571.08, 103.10], ["M9", 611.08, 103.10],
  ["M9", 11.08, 143.10], ["M9", 51.08, 143.10], ["M9", 91.08, 143.10], ["M9", 131.08, 143.10], ["M9", 171.08, 143.10], ["M9", 211.08, 143.10], ["M9", 251.08, 143.10], ["M9", 291.08, 143.10], ["M9", 331.08, 143.10], ["M9", 371.08, 143.10], ["M9", 411.08, 143.10], ["M9", 451.08, 143.10], ["M9", 491.08, 143.10], ["M9", 531.08, 143.10], ["M9", 571.08, 143.10], ["M9", 611.08, 143.10]
]

# ============================================================================
# Goals of the ECO
# ============================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch puts one new term, AND NOT the cluster's slip flag, in front
# of the D pin of each of the four rx_open registers. For each bit three
# nets are routed anew: the old next-state net, which loses the D pin, the
# new D net, and the slip stage that the gate taps, which gains an input. A
# bit whose stage carries the flag itself needs a second gate to invert
# the old next state, and the net between the two gates is a fourth. Where
# the branch from the stage to the site would load the stage's driver past
# its limit, a spare buffer beside the tap drives the branch, which adds
# the buffer's own output net. Each spare site whose cells are used loses
# their inputs from its tie net, and a buffered bit can use a second site.
# At most: 4 x 5 + 4 x 2 = 28 nets. The release 1.3 layout takes 18 (two
# gates a bit on two sites, no buffer).
[[goal]]
figure = "nets_rerouted"
max = 28

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
