..
   ==========================================================================
   release-1.6-recovery.rst : release 1.6 against release run 1.5
   ==========================================================================

=====================================================
Release 1.6: area and power recovery against 1.5
=====================================================

Release 1.6 takes area and power out of the design of release 1.5. The
partition has RVT scan flops, chains restitched in clock-leaf order after
the tree, hold margins by path group with the first hold repair at global
route, and power recovery. The top has a clock gate on each SRAM, a setup
margin of 30 ps for the repair after the tree, and those of its chains
that trace whole restitched in clock order. The ECO is applied again by its script on the
new base top.

The figures of release 1.6 come from the development runs of ``make
signoff --record`` (folders ``/var/cache/kap-int`` and
``/var/cache/kap-ecotest``). The partition is that of sign-off run
ltr_cluster-28, whose layout did not change afterwards, bit for bit. The
base top is that of run ltr_top-35, built again on that partition once
the scan restitch was fixed (section 5), and the ECO's top is that of run
ltr_top_eco-05 on that base. Runs ltr_cluster-28 and ltr_top-35 ended
in SIGNOFF PASS with 27 and 29 checks passed. Run ltr_top_eco-05 ended in
SIGNOFF FAIL with 29 checks passed, because one test of its gate-level
simulation failed (section 5). The project's own checks ran on these
layouts. Release run 1.6 (runs ltr_cluster-29, ltr_top-36 and
ltr_top_eco-06) repeats these layouts bit for bit. Release run 1.5
(commit ``67b2b51``) gives the figures before: runs ltr_cluster-24,
ltr_top-30 and ltr_top_eco-03.

1. Results
==========

The main figures of both releases are compared below. Timing is the worst
slack in ps of each sign-off run. The top's figures are those of the
ECO's top, which is the block as delivered (runs ltr_top_eco-03 and
ltr_top_eco-05). The ECO adds, removes and moves no cell, so its cell
counts and area are those of its base top.

=====================================  ================  ================  ==========
Figure                                 Release run 1.5   Release 1.6       Target
=====================================  ================  ================  ==========
partition cell area                    3,887.2 um2       3,661.5 um2       3,663 um2
partition placed cells                 24,211            21,556
partition power                        13.26 mW          12.40 mW          12.41 mW
partition hold buffers                 3,047, 6.20%      348, 0.78%        3%
partition hold buffers on SI pins      2,129, 4.21%      20, 0.05%         1%
top cell area                          3,620.2 um2       3,587.2 um2
top placed cells                       25,962            25,598
top power                              109.54 mW         84.82 mW          104.0 mW
top hold buffers                       372, 0.80%        463, 1.06%        10%
all levels placed cells                122,806           111,822
=====================================  ================  ================  ==========

Setup and hold of each level are below, in ps. The partition's come from
runs ltr_cluster-24 and ltr_cluster-28, the base top's from runs
ltr_top-30 and ltr_top-35, and the ECO's top's from runs ltr_top_eco-03
and ltr_top_eco-05.

=============  =====  ======  ================  ================
Level          Mode   Corner  Setup 1.5 / 1.6   Hold 1.5 / 1.6
=============  =====  ======  ================  ================
partition      func   SS      126.0 / 59.5      30.0 / 33.6
partition      func   TT      220.5 / 178.5     18.4 / 17.5
partition      func   FF      205.0 / 195.6     10.5 / 8.8
partition      shift  SS      142.2 / 165.5     30.0 / 33.6
partition      shift  TT      98.9 / 109.9      18.4 / 17.5
partition      shift  FF      74.6 / 80.1       10.5 / 7.1
``ltr_top``    func   SS      45.5 / 6.1        21.3 / 22.4
``ltr_top``    func   TT      239.5 / 194.0     15.9 / 17.3
``ltr_top``    func   FF      220.8 / 210.6     9.0 / 8.2
``ltr_top``    shift  SS      4163.3 / 3960.0   21.3 / 22.4
``ltr_top``    shift  TT      4392.8 / 4266.1   15.9 / 17.3
``ltr_top``    shift  FF      4513.6 / 4445.1   9.0 / 8.2
ECO's top      func   SS      45.4 / 6.0        21.3 / 22.2
ECO's top      func   TT      239.1 / 193.3     15.9 / 17.1
ECO's top      func   FF      220.8 / 210.6     9.0 / 8.1
ECO's top      shift  SS      4163.1 / 3960.1   21.3 / 22.2
ECO's top      shift  TT      4393.1 / 4266.7   15.9 / 17.1
ECO's top      shift  FF      4513.7 / 4443.6   9.0 / 8.1
=============  =====  ======  ================  ================

Flat timing of the hierarchy is below, in ps, from the own checks on the
layouts of runs ltr_top_eco-03 and ltr_cluster-24 before and
ltr_top_eco-05 and ltr_cluster-28 after. Every scene passed in both.

=====  ======  ================  ================
Mode   Corner  Setup 1.5 / 1.6   Hold 1.5 / 1.6
=====  ======  ================  ================
func   SS      44.9 / 5.8        21.3 / 22.2
func   TT      239.1 / 196.2     15.8 / 17.1
func   FF      220.6 / 211.2     9.1 / 8.2
shift  SS      450.9 / 524.7     21.3 / 22.2
shift  TT      339.2 / 389.7     15.8 / 17.1
shift  FF      272.7 / 311.3     9.1 / 8.2
=====  ======  ================  ================

The clock report of the own checks gives the figures below, in ps, on
the layout of run ltr_top_eco-03 before and of run ltr_top_eco-05 after. A
range covers the four partitions or the eight SRAMs, and each figure is
the worst over both modes.

==========================================  =================  =================  ===============
Figure                                      1.5 (SS, TT, FF)   1.6 (SS, TT, FF)   Limit
==========================================  =================  =================  ===============
clk_core insertion from the top pin         451.7, 336.7,      492.8, 376.5,      575
                                            280.1              311.1
fclk_rx insertion from the partition pin    245.5, 179.6,      230.6, 169.1,      350
                                            143.4              135.6
clk_core skew in a partition                15.1, 10.7, 11.6   13.0, 9.5, 10.8    80
fclk_rx skew in a partition                 26.6, 17.7, 14.5   29.1, 19.2, 15.2   80
scan_clk skew in a partition, both trees    40.0, 23.6, 20.0   76.8, 39.9, 27.2   80
clk_core skew across the hierarchy          62.2, 43.6, 41.7   78.9, 61.7, 55.4   100
scan_clk skew across the hierarchy          63.3, 47.5, 41.7   97.3, 61.7, 55.4   100
partition clk_core pins, spread             1.5, 1.5, 1.6      4.1, 4.4, 4.5      10 (plan)
lead of scan_clk pin over clk_core pin,     60.0 to 65.5       56.1 to 64.9       45 to 72
SS                                                                                (plan)
lead, TT                                    46.7 to 50.4       49.1 to 50.7       30 to 57
lead, FF                                    37.7 to 43.4       40.0 to 43.8       22 to 47
SRAMs ahead of their input registers, SS    25.2 to 36.3       31.3 to 36.1       20 to 40
                                                                                  (plan)
SRAMs ahead, TT                             24.2 to 31.1       25.9 to 28.5       20 to 40
SRAMs ahead, FF                             22.0 to 28.6       22.5 to 27.8       20 to 40
==========================================  =================  =================  ===============

IR drop and the threshold-voltage mix are below, from the IR share and
Vt mix checks (runs ltr_top_eco-03 and ltr_cluster-24 before,
ltr_top_eco-05 and ltr_cluster-28 after).

=============================  ===============  ===============  ==========
Figure                         Release run 1.5  Release 1.6      Limit
=============================  ===============  ===============  ==========
IR drop, top, VDD / VSS        1.654 / 1.537%   1.546 / 1.435%   2%
IR drop, partition, VDD / VSS  0.363 / 0.305%   0.262 / 0.286%   1%
IR drop, sum, VDD / VSS        2.018 / 1.842%   1.809 / 1.721%   3%
SLVT share, all placed cells   4.6%             5.0%             28%
SLVT share, top                21.6%            21.8%
LVT share, partition           24.2%            3.3%
=============================  ===============  ===============  ==========

2. Power by group
=================

The tables in this section and the next are generated by
``scripts/release_breakdown.py`` from each run's sign-off folder, as in
the record of release run 1.5's breakdown, with ``--name`` naming the run
in the comment line. The outputs are kept in ``build/breakdown/``
(``release-1.5.txt`` and ``release-1.6.txt``). The
routed hold slack of each buffer was not read for either run, so the
zero-margin columns are empty.

The partition before (run ltr_cluster-24) and after (run ltr_cluster-28):

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

===================  =====  =====
Group                   mW      %
===================  =====  =====
clock network         1.90   14.3
registers             6.71   50.6
combinational logic   4.21   31.8
hold buffers          0.42    3.2
leakage               0.02    0.1
total                13.26  100.0
===================  =====  =====

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

===================  =====  =====
Group                   mW      %
===================  =====  =====
clock network         1.88   15.2
registers             6.38   51.4
combinational logic   4.13   33.3
hold buffers          0.01    0.1
leakage               0.00    0.0
total                12.40  100.0
===================  =====  =====

The top before (run ltr_top-30) and after (run ltr_top-35). Each
partition counts with its own run's power. The script reads the base
top's folder, and the ECO's top holds the same cells.

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

====================  ======  =====
Group                     mW      %
====================  ======  =====
clock network           2.17    2.0
registers               3.44    3.1
combinational logic     4.21    3.8
hold buffers            0.00    0.0
leakage                 0.09    0.1
SRAMs (Liberty)        22.60   20.6
SRAMs (stated power)   24.00   21.9
partitions             53.03   48.4
total                 109.54  100.0
====================  ======  =====

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

====================  =====  =====
Group                    mW      %
====================  =====  =====
clock network          2.20    2.6
registers              3.44    4.1
combinational logic    4.20    4.9
hold buffers           0.00    0.0
leakage                0.09    0.1
SRAMs (Liberty)        1.28    1.5
SRAMs (stated power)  24.00   28.3
partitions            49.62   58.5
total                 84.82  100.0
====================  =====  =====

3. Hold buffers
===============

The hold buffers of the partition by cause, before and after:

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

================================  =======  ======  ==========  =====  ===========  ======  =====
Cause                             Buffers     um2  % of cells     mW  Zero margin  Margin  On SI
================================  =======  ======  ==========  =====  ===========  ======  =====
boundary                               39    3.28        0.08  0.001            -       -     22
chain hop, other gate, same tree     1973  151.91        3.91  0.154            -       -   1973
chain hop, other leaf, same gate      134    9.83        0.25  0.033            -       -    134
core logic                            642   53.39        1.37  0.226            -       -      0
crossbar inputs, u_tx_crossbar        259   22.79        0.59  0.008            -       -      0
total                                3047  241.20        6.20  0.421            -       -   2129
================================  =======  ======  ==========  =====  ===========  ======  =====

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

================================  =======  =====  ==========  =====  ===========  ======  =====
Cause                             Buffers    um2  % of cells     mW  Zero margin  Margin  On SI
================================  =======  =====  ==========  =====  ===========  ======  =====
boundary                               42   3.88        0.11  0.006            -       -     19
chain hop, other gate, same tree        1   0.07        0.00  0.000            -       -      1
core logic                             43   3.16        0.09  0.001            -       -      0
crossbar inputs, u_tx_crossbar        262  21.29        0.58  0.007            -       -      0
total                                 348  28.40        0.78  0.013            -       -     20
================================  =======  =====  ==========  =====  ===========  ======  =====

Every hop of the partition's chains after the restitching is sorted
below by the clock relation of its two flops.

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

=====================  =====  ========  =======  ===========
Hop                     Hops  Buffered  Buffers  Zero margin
=====================  =====  ========  =======  ===========
same leaf buffer       4,968         0        0            -
other leaf, same gate     78         0        0            -
other gate, same tree    152         1        1            -
other clock tree          36         0        0            -
chain head                 8         0        0            -
total                  5,242         1        1            -
=====================  =====  ========  =======  ===========

The hold buffers of the top by cause, before and after:

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

================================  =======  =====  ==========  =====  ===========  ======  =====
Cause                             Buffers    um2  % of cells     mW  Zero margin  Margin  On SI
================================  =======  =====  ==========  =====  ===========  ======  =====
boundary                                5   0.36        0.01  0.000            -       -      0
chain hop, other gate, same tree      176  13.82        0.38  0.000            -       -    176
chain hop, other leaf, same gate      124   9.36        0.26  0.000            -       -    124
core logic                             67   5.47        0.15  0.001            -       -      0
total                                 372  29.01        0.80  0.002            -       -    300
================================  =======  =====  ==========  =====  ===========  ======  =====

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

================================  =======  =====  ==========  =====  ===========  ======  =====
Cause                             Buffers    um2  % of cells     mW  Zero margin  Margin  On SI
================================  =======  =====  ==========  =====  ===========  ======  =====
boundary                               13   0.98        0.03  0.000            -       -      0
chain hop, other clock tree             3   0.25        0.01  0.000            -       -      3
chain hop, other gate, same tree      160  13.24        0.37  0.000            -       -    160
chain hop, other leaf, same gate      113   9.20        0.26  0.000            -       -    113
core logic                            174  14.26        0.40  0.002            -       -      0
total                                 463  37.92        1.06  0.003            -       -    276
================================  =======  =====  ==========  =====  ===========  ======  =====

The hold buffer check of the own checks counts the buffers by the clock
pair of the worst hold path through each. Its rows are below, as count
and share of the level's standard-cell area without spares.

=============================  ==================  ==================
Launch > capture               Release run 1.5     Release 1.6
=============================  ==================  ==================
partition, clk_core            1,358 (2.86%)       320 (0.71%)
partition, fclk_rx             1,641 (3.29%)       none
partition, no clock            48 (0.10%)          28 (0.07%)
top, clk_core                  360 (0.78%)         450 (1.04%)
top, pclk                      1 (0.00%)           2 (0.00%)
top, no clock                  11 (0.03%)          11 (0.02%)
=============================  ==================  ==================

4. What moved and why
=====================

The partition lost 225.7 um2 and 2,655 placed cells, nearly all of them
hold buffers. The chains now follow the clock leaves, so 4,968 of the
5,242 hops stay on one leaf buffer and only one hop needs a buffer,
against 2,107 before. No hold buffer is left on an fclk_rx path,
against 1,641 before. Hold buffers on core logic fell from 642 to 43, because the
first repair now runs at global route with margins by path group. The
crossbar inputs keep their 262. Register power fell by 0.33 mW with the
RVT scan flops, and leakage fell from 0.02 to under 0.01 mW. The
partition's power of 12.405 mW meets its 12.41 mW target with 0.005 mW
to spare, and its area of 3,661.5 um2 meets the 3,663 um2 target.

The RVT flops are slower, so the partition's functional setup slack at
SS fell from 126.0 to 59.5 ps. Its hold slack in shift mode at FF fell
from 10.5 to 7.1 ps, and the hold budget reads 5.1 ps there on the
flow's extraction (``scan_clk > scan_clk_core``).

The SRAM clock gates cut the eight SRAMs' Liberty power from 22.60 to
1.28 mW, and the top's power from 109.54 to 84.82 mW. The partitions
account for 3.4 mW of the drop. The 24.00 mW stated for the SRAMs at full
activity does not change. The lower power also lowered the IR drop on
both rails.

The top's setup slack at SS fell from 45.4 ps in release 1.5 (run
ltr_top_eco-03) to 6.1 ps in run ltr_top-35 and 6.0 ps in run
ltr_top_eco-05. The worst path is still the APB address
decode that run ltr_top-31 traced, now from ``access_addr[11]`` to
``u_registers.response_data[3]``, as sign-off's report of run ltr_top-35
gives it::

    Startpoint: u_apb_bridge.access_addr[11]$_DFFE_PP_
    Endpoint: u_registers.response_data[3]$_SDFFE_PP0P_
    Path Group: clk_core
                                            0.0061   slack (MET)

The slack is positive, so sign-off passes, but it is well under the 30 ps
that the repair after the tree keeps. On the flow's extraction that
repair ends at 30.4 ps in both tops of release 1.6. The flow's later
stages of run ltr_top-35 read 8.0 ps after the repair at global route,
-8.9 ps after the detailed route and 7.9 ps after the final repair, where
run ltr_top-34 read 12.5, 30.4 and 25.2 ps. The cause was not traced.

The top gained 91 hold buffers (8.9 um2) against release 1.5. Its chain
hop buffers fell from 300 to 276, while those on core logic rose from 67
to 174. The hold budget places these at the SRAM inputs (84, from 47),
on core logic (54, from 15) and at the ``res_lane`` boundary pins (36),
and their cause was not traced. Only two of the top's chains are
restitched (section 5), so most of its hops keep the order of placement.

The clock figures moved towards their limits. clk_core insertion grew by
41 ps at SS and the skew across the hierarchy by 16.7 ps. The scan_clk
skew across the hierarchy reads 97.3 ps against 100 ps, and the scan_clk
skew over both trees of cluster 2 reads 76.8 ps against 80 ps, both at
SS. The fclk_rx insertion from the partition's scan_clk pin grew from
275.1 to 304.4 ps at SS, while the clk_core figures of the partition
fell, which is where the skew over both trees comes from. The spread of
the partition clk_core pins grew from 1.6 to 4.5 ps. Every figure still
meets its limit.

On the new base the ECO puts bits 0 to 2 on site 03 and bit 3 on site
28, the spare site of the middle partition channel, where release 1.5
used site 10. While the change was routed, 14,988 guards fenced off the
clock wires, 110 of them narrowed to the clock rule's spacing beside the
change's pins. The 18 nets of the change were routed again, with
746.4 um of wire added on M2 to M7 and 491.2 um removed, and every other
wire was held. On the ECO's extraction 57 clock nets changed their
capacitance, by +0.015 fF in all (the largest change is -0.059 fF on
``clknet_0__06497_``), and the nearest ECO wire lies 0.054 um from a
clock wire on M3. The paths through the new gates have at
least 83.1 ps of setup at SS and 57.5 ps of hold at FF on the flow's
extraction. The ECO's top reads within 1.5 ps of its base in every
sign-off scene and within 0.4 ps in flat timing.

5. What failed and what was not checked
=======================================

The first development run of release 1.6 (runs ltr_cluster-28, ltr_top-34
and ltr_top_eco-04) passed sign-off at every level, but 5 of its 48 steps
failed, all on the top's scan chains: the scan shift test and its
expected failure (``scan-shift-fail``), the hand-off packages of the base
top and the ECO's top, and the scan table. The trace of the top's final
netlist ended as below::

    scan flops 25032, on chains 22897, spare 148
    error: 25032 scan flops, 22897 of them on chains

Five of the top's chains hop from a flop to the next through the flop's
output inverter, which the restitch did not follow. It restitched the
traced part of each and left the rest hanging from the old links, so
three flops each drove the SI pins of two flops and 2,135 flops fell off
their chains. The restitch now leaves a chain as placed when its trace
stops before ``scan_out``. In run ltr_top-35 it restitched chains 36 and
37 and left chains 32 to 35 and 38 as placed, and chain 39 is not
reordered. The trace then counts all 25,032 scan flops on the 40 chains,
and the scan shift, the base top's hand-off package and the scan table
passed.
The partition's chains were traced whole in both runs, and its layout did
not change.

Run ltr_top_eco-05 ended in SIGNOFF FAIL, its 29 other checks passing.
Sign-off's gate-level simulation failed test ``eb_close_reset`` (seed 5)
on the ECO's final netlist, with each of the four fills of unknown
states::

    cluster 1 recentre at cycle 7367, words skipped
    BENCH FAIL 7368.500 ns: cluster 1 adp_rx_valid 0 1 cycles after the first new word of a recentre
    BENCH FAIL 7369.500 ns: cluster 1 presented 1 new words after a recentre (skip 1), expected 2

The test passed on the ECO's synthesized netlist, and on the final
netlist of run ltr_top_eco-04. Equivalence of the failing netlist with
the ECO's RTL passed in functional mode. The base top's bench holds no
such test, so it is not known whether the final netlist of run ltr_top-35
fails it too. The cause was not traced, and release 1.6 cannot be handed
off until it is. The ECO's own checks passed on its layout: the wiring
and clock coupling checks against the base top, flat timing, the clock
report, the hold budget, IR share, Vt mix, the spare map and the hand-off
package, whose scan chain trace is that of the base top.

The zero-margin estimates of the breakdown were not made. The power
figures are sign-off's own per-instance figures at TT, and those of the
SRAMs rest on the typical SRAM model and are estimates, as are the IR
drops and SRAM clock offsets.
