..
   ==========================================================================
   ltr_top-29-pin-trunk.rst : partition clk_core pins on a trunk
   ==========================================================================

=====================================================================
Run ltr_top-29: the partition clk_core pins on a trunk of their own
=====================================================================

The top was rebuilt three times from its clock stage to its final stage
on the partition views and layout of release 1.4 (release 1.3's
partition), four threads a stage. The layout stages before the clock
stage reproduced release 1.3's netlist, floorplan and placement bit for
bit. The three builds are development runs clk-1, clk-2 and clk-3 of
branch ``clk``, listed below with their commits and output folders.

======  =======  ==============================================  ===============================
Run     Commit   Change                                          Outputs under ``build/``
======  =======  ==============================================  ===============================
clk-1   f28f8cb  one delay buffer at every pin, branches sized   none, stopped in the ECO
                 in LVT, clock balance on sign-off's extraction
clk-2   89aeaf1  pins on a trunk from the tree's root net        ``so-clk-2``, ``checks-clk-2``
clk-3   31e4e83  the trunk with a root buffer of its own         ``so-clk-3``,
                                                                 ``so-clk-3-layout``,
                                                                 ``checks-clk-3``
======  =======  ==============================================  ===============================

Runs clk-2 and clk-3 each had a sign-off run of the timing groups
(parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions), with the project's flat timing and clock report on that
run's parasitics. Run clk-3 also had a sign-off run of placement, grid,
macros, routing and antenna, and its hold budget. The commit after run
clk-3 changes comments only.

1. Cause
========

In release 1.3 the four partition clk_core pins left the tree from two
buffers, ``clkbuf_2_0__f`` at x = 214.3 um for u_cluster0 and u_cluster1
and ``clkbuf_2_1__f`` at x = 441.1 um for u_cluster2 and u_cluster3. The
leaves of the outer partitions (x = 80.4 and 556.3 um) were about 85 um
further from them than those of the inner ones. The clock stage then held
the pins back for PHY TX hold by 0, 1, 2 and 1 delay buffers, and the ECO
sized the branches among LVT and RVT cells, so that each branch ended with
other cells:

=============  ===================================================
Pin            Branch, pin side first
=============  ===================================================
u_cluster0     BUFx8 RVT
u_cluster1     BUFx10 RVT, BUFx16f RVT
u_cluster2     BUFx12f LVT, BUFx4f RVT, BUFx4 LVT
u_cluster3     BUFx10 LVT, BUFx4 LVT
=============  ===================================================

The extraction has one set of RC rules, so a wire's delay is the same at
every corner, while a cell's falls by almost half from SS to FF. On the
release layout u_cluster0's path from the root to its leaf was 21.3 ps
longer than u_cluster2's at SS and 19.7 ps at FF, and its one branch cell
took 55.0 ps at SS and 31.4 ps at FF, against 83.7 and 45.9 ps for
u_cluster2's three. Pins met at SS drifted apart towards FF.

The ECO's balance took the worst spread over SS, TT and FF already, but on
the router's own extraction, which read the branches differently from
sign-off's. Timed in one session on release 1.3's final database, once
with the flow's final SPEF and once with the sign-off run's, the pins read
as below at SS (ps). Sign-off's SPEF timed with the views came within
1.0 ps of flat timing on every pin.

=============  ===========  ===========
Pin            Flow's SPEF  Sign-off's
=============  ===========  ===========
u_cluster0     229.6        240.0
u_cluster1     237.0        240.3
u_cluster2     237.0        237.1
u_cluster3     235.0        239.4
=============  ===========  ===========

Sign-off's extraction is OpenROAD's, with the kit's cut resistances set
on the database. Repeated by ``flow/ltr_top/extract.tcl`` on the release
DEF, it gave sign-off's SPEF byte for byte but for its date, in 16 s.

2. Change
=========

The clock ECO now balances the partition pins, the SRAM taps and the
shift leads on that extraction. Its repair rounds keep the router's, on
which their margins were set. The partition branches are sized among LVT
cells alone, and the ECO adds no delay buffer to them.

Run clk-1 kept the tree's branches and gave every pin the same number of
delay buffers, judged on the mean of the four partitions' PHY TX and
adapter hold. The tree's own pins were then 22.8 ps apart at SS, and
sizing could not close it::

    cts: u_cluster2 hold at FF, PHY TX 8.6 to 21.2 ps, adapter inputs 74.7 to 60.8 ps, clk_core 228.3 ps at SS, 1 delay buffers
    eco: partition clk_core pins at FF 158.5 152.4 137.2 152.3 ps, spread 21.3 ps

The run was stopped in the ECO. From run clk-2 on, the clock stage moves
each pin's leaf buffer beside its pin and feeds the four from a trunk: a
BUFx16f LVT midway between each pair of neighbours (x = 162.7 and
491.0 um), 3 um above the partitions' north edge. In run clk-2 the trunk
hung on the output of the tree's root buffer, whose load rose from 43.5
to 66.6 fF. The whole top tree came about 17 ps later at SS, the pins
took one delay buffer each to stay level with it, and sign-off failed on
a slew that the repair left at SS::

    fail slew/func/SS: 1 pins over; worst _27336_/C 0.3258 ns (at most 0.32)

In run clk-3 the trunk has a root buffer of its own, beside the tree's
and on the same input net. The pins came level with the top's flops
without delay buffers, and all four branches hold the same cells::

    cts: u_cluster0 hold at FF, PHY TX 28.2 to 28.2 ps, adapter inputs 50.1 to 50.1 ps, clk_core 239.2 ps at SS, 0 delay buffers
    eco: partition clk_core pins at FF 157.0 156.8 155.4 155.5 ps, spread 1.6 ps

=============  ===================================================
Pin            Branch, pin side first (run clk-3)
=============  ===================================================
every pin      BUFx4 LVT, pair BUFx16f LVT, root BUFx16f LVT
=============  ===================================================

3. Results
==========

The table compares the own checks of release run 1.4 on the base top
with those of run clk-3, both on their sign-off runs' parasitics. The
sign-off figures of clk-3 come from its partial run. Ranges run over the
partitions, SRAMs or corners named.

==============================================  ======================  ======================
Figure                                          Release 1.3 base top    Run clk-3
==============================================  ======================  ======================
partition clk_core pins spread, SS              3.2 ps                  1.5 ps
partition clk_core pins spread, TT              **10.6 ps**             1.5 ps
partition clk_core pins spread, FF              **13.1 ps**             1.6 ps
clk_core insertion from the top pin, SS         452.9 ps                451.6 ps
partition insertion from its pin, SS            185.8 to 188.9 ps       189.5 to 189.6 ps
skew in a partition, clk_core and fclk_rx, SS   15.2 and 26.6 ps        15.1 and 26.6 ps
clk_core skew across the hierarchy, SS TT FF    57.9, 46.1, 43.9 ps     62.1, 43.6, 41.7 ps
scan_clk skew over every tree, shift SS         57.9 ps                 63.3 ps
shift lead, SS (band 45 to 72)                  65.5 to 68.4 ps         60.0 to 65.5 ps
shift lead, TT (band 30 to 57)                  49.2 to 51.3 ps         46.7 to 50.4 ps
shift lead, FF (band 22 to 47)                  38.5 to 40.7 ps         37.7 to 43.4 ps
SRAM clocks ahead of inputs, SS TT FF           25.0 to 34.8 ps         25.2 to 36.3 ps
                                                24.0 to 29.9 ps         24.2 to 31.1 ps
                                                22.2 to 27.8 ps         22.0 to 28.6 ps
flat setup, functional, SS TT FF                61.4, 226.6, 220.5 ps   45.0, 239.5, 220.6 ps
flat hold, functional, SS TT FF                 27.7, 17.5, 6.8 ps      21.3, 15.8, 9.0 ps
flat setup and hold, shift, SS and FF           451.1 and 6.8 ps        450.8 and 9.0 ps
sign-off setup, SS TT FF                        61.5, 225.3, 220.7 ps   45.5, 239.5, 220.8 ps
sign-off hold, SS TT FF                         27.7, 17.6, 8.3 ps      21.3, 15.9, 9.0 ps
sign-off skew at the top's own registers        49.0 ps                 52.0 ps
top hold buffers (hold budget)                  1.00 %                  0.81 %
placed cells                                    26,078                  25,962
signal wire length                              740,984 um              742,347 um
router violations                               0                       0
SLVT share of the top's cells                   21.6 %                  21.6 %
==============================================  ======================  ======================

The sign-off run of the timing groups passed all eight, and that of the
layout groups passed placement, grid, macros and routing::

    figures: period_ns=1 setup_slack_ns=0.045451 hold_slack_ns=0.009008 timed_endpoints=25998 exceptions=25 excepted_endpoints=344 max_delays_ns=6
    SIGNOFF PARTIAL ltr_top (not signed off): 8 passed; not run: lock, design, ...

The spread meets the plan's 10 ps at every corner in both modes, and the
clock report passes. Every other clock figure stays within its limit or
band. Setup at SS lost 16 ps on the same top path as before, from
``u_apb_bridge.access_addr[3]`` to ``u_registers.response_data``, whose
data path after timing repair is 16 ps longer (0.882 ns against
0.866 ns), while the clocks at its two ends moved by 5 to 6 ps. Flat hold
at FF gained 2.2 ps and lost 6.4 ps at SS, where it has 21 ps.

4. Full sign-off
================

The commit after run clk-3 changes comments only. Built again from the
merged sources, the top's final DEF and netlist equalled run clk-3's
byte for byte, and that layout had the full sign-off run ltr_top-29
(``so-top-rec`` in the build cache), which ended in SIGNOFF PASS with 29
checks passed, DRC, LVS, power, IR drop, the bench, gate simulation,
equivalence and crossings among them, and wrote the new figures to
``runs/signoff.csv``::

    figures: ... cell_area_um2=3620.2 wire_length_um=7.4235e+05 power_mw=109.54 period_ns=1 setup_slack_ns=0.045451 hold_slack_ns=0.009008 ...
    SIGNOFF PASS ltr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of that layout passed, the clock report included, as did
the slip ECO applied again to it (run ltr_top_eco-02, record
``runs/ltr_top_eco-02-tap-rule.rst``). Release run 1.5 (commit
``67b2b51``) rebuilt the same layout bit for bit, and its sign-off run
ltr_top-30 passed all 30 checks, the record check included.

The flow's final stage report, on the router's extraction, reads the
same pins 5.9, 5.4 and 5.0 ps apart at SS, TT and FF, so only the ECO's
figures and sign-off's judge the spread.

5. Not checked
==============

The setup margin at SS fell from 61.5 to 45.5 ps. Its cause was traced
to the repair of one top path, not to the trunk's clock arrivals, and no
attempt was made to win it back. The partition was not rebuilt.
