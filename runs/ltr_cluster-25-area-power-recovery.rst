..
   ==========================================================================
   ltr_cluster-25-area-power-recovery.rst : partition area and power
   ==========================================================================

==========================================================================
Runs ltr_cluster-25 to -27: area and power recovery of release 1.6
==========================================================================

The partition was rebuilt from its release 1.5 synthesis to GDS and views
(four threads a stage) with the flow changes below. Run 25 was the first
such layout, and runs 26 and 27 are one later layout, given a partial
sign-off run (placement and the timing and power groups) and then a whole
run. Three further layouts were judged on the flow's own reports alone
(section 4). The targets were a cell area of at most 3,663 um2 and a
workload power of at most 12.41 mW, with every other figure still met.

1. Cause
========

Release run 1.5 (run ltr_cluster-24) measured 3,887.2 um2 and 13.26 mW.
Its 3,047 hold buffers took 241.2 um2 (6.26%), and 2,129 of them fed scan
inputs. The chains were stitched by location before the clock tree
existed, so consecutive flops often sat on different leaves, and hold
repair ran at every stage with one margin of 10 ps over the 8 ps of
uncertainty, padding every end that met narrowly as well as those that
missed. The flops, 6.7 mW of the total, were all LVT.

2. Changes
==========

The partition flow now does the following.

=================================  ==========================================
Step                               Change
=================================  ==========================================
floorplan                          scan flops swapped in as RVT
clock tree, before timing repair   chains restitched in clock-leaf order
clock tree, before timing repair   flops back to LVT under 25 ps of setup
                                   slack (none in these builds)
clock tree, timing repair          power recovery down to 20 ps of setup
                                   slack, then design repair of the scan_en
                                   tree with case analysis lifted
every repair stage                 hold margins by path group, missed ends
                                   alone
port buffers                       BUFx2 RVT from the start
=================================  ==========================================

The hold margins are derived in the design plan (section 5.3). Run 25
failed the electrical group on 111 scan_en pins (slew 0.390 ns against
0.32 ns, ``rebuffer233/A`` worst), because recovery sized down the
scan_en tree, whose slew case analysis hides. The design repair after
recovery cleared it in run 26.

3. Results
==========

The figures of sign-off, and the hold buffers of the flow's final report,
are compared below with release run 1.5.

=================================  ==============  ==============  ==============
Figure                             Run 24 (1.5)    Run 25          Runs 26, 27
=================================  ==============  ==============  ==============
cell area (um2)                    3,887.2         3,709.1         3,664.6
power (mW)                         13.26           12.54           12.41
  internal / switching (mW)        8.21 / 5.03     7.62 / 4.91     7.57 / 4.83
  clock / sequential (mW)          1.90 / 6.72     1.86 / 6.41     1.89 / 6.38
  combinational (mW)               4.63            4.27            4.14
hold buffers                       3,047           831             396
hold buffer share                  6.26%           1.78%           0.87%
hold buffers on scan inputs        2,129           11              17
setup slack, worst scene (ps)      74.6            27.7            56.7
hold slack, worst scene (ps)       10.5            4.7             4.5
scan_clk arrival, shift SS (ps)    250.4           243.5           281.6
clk_core arrival, func SS (ps)     173.6           173.6           173.1
fclk_rx arrival, func SS (ps)      224.4           221.1           211.7
=================================  ==============  ==============  ==============

The power target was met with 0.003 mW to spare. The cell area stayed
1.6 um2 over its target. The flops, the clock tree (55.2 um2), the port
buffers and the spares are at the floor that the flow can reach, and the
hold buffers (31.6 um2) are almost all real misses on placement wires at
the tree stage, where the margin is already 0.

The scan_clk arrival in shift mode rose by 31 ps, because the port buffer
on scan_clk, which drives the fclk_rx test clock mux across the partition,
is now a BUFx2 RVT (run 25 still started from BUFx3 SLVT). It stays under the 350 ps limit, and the skew between
the two trees in shift mode at the partition pins is 18.5 ps. The later
arrival gives the shift-mode crossings from the scan_clk tree into the
clk_core tree more hold slack. Their hold buffers fell from 465 in run 25
to 3 in run 26, as the flow's report at the routed stage attributes them. The top's flat timing and clock report read this arrival through the
partition's views.

4. Trials not kept
==================

Three layouts were built and judged on the flow's reports only, each with
one change over run 26. A setup repair of failing paths alone at the tree
stage left a final cell area 1.6 um2 larger. A tree skew bound of 20 ps in
place of 30 ps grew the cell area at the tree stage by 13.6 um2. Hold
repair with BUFx2 alone, in place of the 92 BUFx4 among the hold buffers,
needed 463 buffers at the tree stage against 378 and 3.7 um2 more. The
last two builds were stopped at the tree stage.

5. Sign-off and own checks
==========================

The whole run of the layout (run 27) ended as follows::

    FAIL  goals        2 of 3 items passed
            fail cell_area_um2: 3664.6 (at most 3663)
    FAIL  record       18 of 20 items passed
            fail cell_area_um2: 3664.6, recorded as 3855.8 (within 77.1)
            fail power_mw: 12.407, recorded as 13.062 (within 0.261)
    SIGNOFF FAIL ltr_cluster (not signed off): 26 passed; failed: goals, record

Every other group passed, DRC, LVS, equivalence, gate-level simulation
and mutants among them. The cell area and power were then recorded with a
partial run of the placement and power groups. The partition's own checks
passed on the same layout: hold-buffers (0.87%, and 0.04% on scan
inputs), hold-budget (worst 3.8 ps, shift mode at FF), utilisation,
spare-map, xcheck, scan-shift and scan-shift-fail. The scan shift
simulation now runs on the final netlist, whose chains are the restitched
ones. The Vt mix of the partition alone reads 0.0% SLVT, 3.2% LVT and
96.7% RVT.

6. Not checked
==============

The top was not rebuilt on this partition, so the top's flat timing,
clock report and Vt mix over both levels were not run.
