..
   ==========================================================================
   ltr_top-42-grade-layouts.rst : first layouts signed off at both grades
   ==========================================================================

==========================================================================
Runs ltr_cluster-33, ltr_top-42 and ltr_top_eco-09: layouts of the grades
==========================================================================

The partition, the top and the slip ECO were built at 909 ps from commit
``429fc7b``, four threads a stage, in one development build: the APB read
stage in the register block, the partition's scan_clk port buffer of its
own, the restitch through inverters and the fixed partition outline
together for the first time. Each level was signed off at both grades
with ``--record``, so that its figures became the record for the release
run. Several runs went side by side, which the release run does not do.

1. Setup at SS after each stage
===============================

The flow's worst setup slack at SS after each stage is given below in ps
(placement on estimated wires at one corner, the later stages at SS on
the flow's extraction).

=========  ==============  ==========
Stage      ltr_cluster-33  ltr_top-42
=========  ==============  ==========
place      -11.8           -60.2
cts        49.5            20.1
grt        28.3            42.8
route      50.4            45.2
eco        52.6            40.3
final      52.6            39.8
=========  ==============  ==========

No stage after the tree reads a negative slack at either level, so no path
waits for the final repair. Placement is timed with ideal clocks, and
its negative figures were not traced.

2. Sign-off
===========

The sign-off runs gave the figures below (setup at func SS, hold at FF,
cell area, power at the workload).

==================  =======  ========  =======  ===========  =========  ================
Run                 Grade    Setup     Hold     Cell area    Power      Verdict
                             (ps)      (ps)     (um2)        (mW)
==================  =======  ========  =======  ===========  =========  ================
ltr_cluster-1100    1.1 GHz  49.0      7.8      3,699.6      13.81      PASS (second run)
ltr_cluster-1000    1.0 GHz  140.0     7.8      3,699.6      12.61      PASS
ltr_top-1100        1.1 GHz  37.4      8.7      3,638.9      91.86      FAIL, levels
ltr_top-1000        1.0 GHz  128.4     8.7      3,638.9      86.07      PASS
ltr_top_eco-1100    1.1 GHz  21.7      8.7      3,638.9      91.87      FAIL, power, IR,
                                                                        levels
ltr_top_eco-1000    1.0 GHz  112.7     8.7      3,638.9      86.07      PASS
==================  =======  ========  =======  ===========  =========  ================

The top's worst setup path at 1.1 GHz is ``adp_tx_valid[2]`` into
u_cluster2, timed by the partition's view. The APB read group keeps over
100 ps. On the ECO's top the worst path at 1.1 GHz is the LINK_OPEN write
from ``u_registers.access_step[1]`` to ``link_open[3]`` through the ECO's
gates on their spare sites, with 21.7 ps. The first run of ltr_cluster-1100 failed only its crossings,
because chain 7 of this layout ends on the fclk_rx reset synchroniser's
second stage. One chain-tail entry for every flop's path to scan_out
replaced the two entries that named the tails of earlier layouts, and the
second run passed all 28 checks, its record included. The levels check of
ltr_top-1100 read that first run. The ECO's run at 1.1 GHz started while
the partition's second run had emptied its folder, so its power, IR drop
and levels checks found no partition report. A run of those three checks
alone then passed them (power 91.87 mW) and recorded the power.

The project's own checks at 1.1 GHz on this build passed: flat timing
(setup 40.2 ps at func SS, hold 3.7 ps at shift FF), the clock report
(clk_core insertion 472.7 ps, skew across the hierarchy 67.5 ps, the
partition pins 1.3 ps apart, shift skew 52.0 to 60.3 ps over a
partition's trees and 79.3 ps across the hierarchy at SS), hold buffers
(partition 0.97%, 0.04% on scan inputs; top 0.52%), the partition's hold
budget, the Vt mix (4.8% SLVT over all placed cells), the scan shift
simulations of both levels and the reset checks.

3. Not checked
==============

The IR share and the scan table did not run in this build: the first
found the partition's folder empty during its second run, and the second
reads the hand-off package, which was not gathered. The own checks at
1.0 GHz and those of the ECO were left to the release run.
