..
   ==========================================================================
   ltr_top-49-gate-branch.rst : the top's hold buffers and clock tree after
   release run 1.7.1
   ==========================================================================

=====================================================================
Runs ltr_top-49 to 53: the eye centre's clock gate and the top's tree
=====================================================================

Release run 1.7.1 (ltr_top-47) missed the top's cell area goal with
4.43% of hold buffers, and ltr_top-48 showed that most of them end on
the register block's eye tables (``u_registers.lane_width``,
``lane_start``, ``lane_low``, ``lane_high``) and on
``u_result_store.pair_wdata``, which take the results of the eye
centre's lane registers. Those registers sit behind the eye centre's
lane clock gate ``u_eye_center.u_lane_clock_gate.u_icg`` (1,476
registers). The builds below are development builds of the top on the
same partition, made at 8 threads a layout stage (the release run makes
4), and judged by sign-off's slack check and the project's flat timing
and clock report on sign-off runs of their own. Standard-cell area is
the flow's report at the routed stage, about 37 um2 below sign-off's
cell area (spare cells and the rest that sign-off counts).

1. The eye centre's gate at the tree
====================================

Before its hold repair, the tree stage of the release run's rebuild had
244 hold misses at FF from the eye centre into the register block (TNS
-2,573 ps), against 18 (-91 ps) in a rebuild of release 1.7's commit;
on global-route estimates there were 339 (WNS -34 ps, TNS -5,897 ps).
The tree taps the gate early, while the eye tables hang off long trunk
wires.

ltr_top-49 held the gate back at the tree stage alone: BUFx2 delay
buffers at the gate's clock pin, one at a time while the summed hold
shortfall at FF under 10 ps of the branch's paths (out of the branch,
into it and onto the gate's enable) falls. It took two buffers (shortfall
9,759 to 5,958 ps on placement estimates), and the tree's hold repair
inserted 189 buffers in place of 615. The routed top kept 3.18% of hold
buffers, 3,719.4 um2 of standard cells: not enough for the goal.

ltr_top-50 also held the gate back at global route on global-route
estimates, four more buffers, and reached 3,642.3 um2 with 1.22% of hold
buffers. The eye branch then came out far later than the rest of the
tree, the mean register arrival moved with it, and the adapter inputs'
setup at 1.1 GHz read -19.3 ps on the routed stage's timing
(``adp_tx_valid[1]`` into u_cluster1).

ltr_top-51 bounded the branch's latest register at SS by the latest
other clk_core register and had the partition clk_core pins follow the
mean arrival at global route (one delay buffer each). It reached
3,637.6 um2 with 1.11% of hold buffers, but sign-off's slack check failed
by 0.42 ps on ``adp_tx_valid[1]`` and the clock report read 123.0 ps of
clk_core skew across the hierarchy (limit 100 ps) and 563.4 ps of
insertion. On sign-off's extraction the eye branch's registers averaged
554.9 ps at SS and the eye tables 477.6 ps: the branch had overshot.
Raising the routed repair's price of period against area changed
nothing: ``adp_tx_valid[1]``'s input buffer is kept, and the repair took
back every step on that path.

2. Global-route estimates of the tree
=====================================

ltr_top-51's routed top was timed three ways in one session: on
sign-off's extraction, on placement estimates and on a fresh global route
with its estimates.

===================================  ==========  ==========  ============
ltr_top-51, routed                   extraction  placement   global route
===================================  ==========  ==========  ============
hold shortfall at FF under 10 ps,    1           133         1,168
eye branch's paths (ps)
ends launched from the branch        0           0           42
under 0 ps at FF
latest eye table register at SS      516.4       504.0       597.6
latest of 201 eye branch registers   558.8       567.9       601.1
at SS
mean clk_core register arrival at    473.8       476.6       528.9
SS
===================================  ==========  ==========  ============

Global-route estimates read the tree's long trunk wires far slower than
the extraction, and the eye tables lie behind them. The hold repair of
the global-route stage, which inserted most of the release run's hold
buffers, worked on those estimates. ltr_top-52 kept the tree stage's
two buffers, dropped the global-route balance and the pin follow, and
repaired hold at global route on placement estimates, leaving the rest to
the routed stage's repair on extraction (249 buffers there). It reached
3,637.6 um2 with 1.07% of hold buffers, and sign-off's slack check
passed at 1.1 GHz with +8.5 ps of setup and +4.9 ps of hold. Flat timing
passed in every mode and corner. The clock report failed on 109.8 ps of
skew across the hierarchy, from result store pair 1's write registers at
548.5 ps at SS to SRAM 4's clock pin at 438.7 ps: five tree levels of
BUFx4 and BUFx8 between the trunk and those registers.

3. The latest branch at the routed stage
========================================

ltr_top-53 (commit ``ce8f6f2``) adds a step to the routed stage's clock
balance: while the latest clk_core sink is later than 520 ps at SS, the
five lowest tree buffers above it are sized within the tree's Vt on
sign-off's extraction, on a cost that counts the latest sink over the
whole tree. Its first round took pair 1's registers from 530.7 to
517.9 ps, its second, after SRAM pair 1 moved one stage nearer the root,
from 540.1 to 518.6 ps.

==============================  ==========  ==========  ==========
Top                             ltr_top-51  ltr_top-52  ltr_top-53
==============================  ==========  ==========  ==========
standard cells, routed (um2)    3,637.6     3,637.6     3,635.5
hold buffers, routed            1.11%       1.07%       1.02%
sign-off setup, 1.1 GHz (ps)    -0.42       +8.5        +9.5
sign-off hold (ps)              +8.8        +4.9        +4.9
flat timing                     pass        pass        pass
clk_core insertion at SS (ps)   563.4       548.5       516.9
skew across the hierarchy (ps)  123.0       109.8       78.2
scan_clk skew across, every     123.0       109.8       86.7
tree (ps)
==============================  ==========  ==========  ==========

A release run of ``ce8f6f2`` at 4 threads a stage built the same
layouts (ltr_cluster-38 equals ltr_cluster-37, ltr_top-54 equals
ltr_top-53). The partition passed at both grades. The top's first
sign-off run read 3,672.8 um2 of cells against the goal of 3,695 and
passed every check but goals, which failed only because the pending row
of the cell area had nothing left to fail under:

::

    FAIL  goals        12 of 13 items passed, 0 s
            fail pending/cell_area_um2: nothing fails under the pending row ltr_top:goals:cell_area_um2: remove the row

The run was stopped there, the rows of both tops were removed
(``acaab06``), and release run 1.7.2 was made from that commit. Its
figures are in the Kapiti-LTR release history.
