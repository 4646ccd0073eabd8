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
margin of 30 ps for the repair after the tree, and its own chains
restitched in clock order. The ECO is applied again by its script on the
new base top.

The figures of release 1.6 come from the development run of ``make
signoff --record`` on the main checkout (folder ``/var/cache/kap-int``):
sign-off run ltr_cluster-28 of the partition and ltr_top-33 of the base
top, both SIGNOFF PASS with 27 and 29 checks passed, and the project's
own checks of those layouts. Release run 1.5 (commit ``67b2b51``) gives
the figures before: runs ltr_cluster-24, ltr_top-30 and ltr_top_eco-03.
The ECO's top of release 1.6 (run ltr_top_eco-04) had not finished when
this record was written, so the top is compared base against base where
the run has both, and every ECO figure of release 1.6 is missing here.

1. Results
==========

The main figures of both releases are compared below. Timing is the worst
slack in ps of each sign-off run. The top's figures before are those of
the base top (run ltr_top-30), which read the same as the ECO's top of
release 1.5 (run ltr_top_eco-03) within 0.4 ps of setup and 0.1 ps of
hold.

=====================================  ================  ================  ==========
Figure                                 Release run 1.5   Release 1.6       Target
=====================================  ================  ================  ==========
partition cell area                    3,887.2 um2       3,661.5 um2       3,663 um2
partition placed cells                 24,211            21,556
partition power                        13.26 mW          12.40 mW          12.41 mW
partition hold buffers                 3,047, 6.20%      348, 0.78%        3%
partition hold buffers on SI pins      2,129, 4.21%      20, 0.05%         1%
top cell area                          3,620.2 um2       3,589.4 um2
top placed cells                       25,962            25,634
top power                              109.54 mW         84.81 mW          104.0 mW
top hold buffers                       372, 0.80%        514, 1.20%        10%
all levels placed cells                122,806           111,858
=====================================  ================  ================  ==========

Setup and hold of each level are below, in ps, from runs ltr_cluster-24,
ltr_top-30 and ltr_top_eco-03 before and ltr_cluster-28 and ltr_top-33
after.

===========  =====  ======  ================  ================  ================
Level        Mode   Corner  Setup 1.5 / 1.6   Hold 1.5 / 1.6    ECO's top 1.5
===========  =====  ======  ================  ================  ================
partition    func   SS      126.0 / 59.5      30.0 / 33.6
partition    func   TT      220.5 / 178.5     18.4 / 17.5
partition    func   FF      205.0 / 195.6     10.5 / 8.8
partition    shift  SS      142.2 / 165.5     30.0 / 33.6
partition    shift  TT      98.9 / 109.9      18.4 / 17.5
partition    shift  FF      74.6 / 80.1       10.5 / 7.1
``ltr_top``  func   SS      45.5 / 38.3       21.3 / 14.8       45.4, 21.3
``ltr_top``  func   TT      239.5 / 195.6     15.9 / 12.3       239.1, 15.9
``ltr_top``  func   FF      220.8 / 210.6     9.0 / 8.8         220.8, 9.0
``ltr_top``  shift  SS      4163.3 / 3955.2   21.3 / 14.8       4163.1, 21.3
``ltr_top``  shift  TT      4392.8 / 4264.4   15.9 / 12.3       4393.1, 15.9
``ltr_top``  shift  FF      4513.6 / 4441.3   9.0 / 8.8         4513.7, 9.0
===========  =====  ======  ================  ================  ================

Flat timing of the hierarchy is below, in ps, from the own checks on the
layouts of runs ltr_top_eco-03 and ltr_cluster-24 before and ltr_top-33
and ltr_cluster-28 after. Every scene passed in both.

=====  ======  ================  ================
Mode   Corner  Setup 1.5 / 1.6   Hold 1.5 / 1.6
=====  ======  ================  ================
func   SS      44.9 / 38.0       21.3 / 14.9
func   TT      239.1 / 196.3     15.8 / 12.4
func   FF      220.6 / 211.2     9.1 / 8.8
shift  SS      450.9 / 522.8     21.3 / 14.9
shift  TT      339.2 / 387.8     15.8 / 12.4
shift  FF      272.7 / 309.3     9.1 / 8.8
=====  ======  ================  ================

The clock report of the own checks gives the figures below, in ps, on
the layout of run ltr_top_eco-03 before and of run ltr_top-33 after. A
range covers the four partitions or the eight SRAMs, and each figure is
the worst over both modes.

==========================================  =================  =================  ===============
Figure                                      1.5 (SS, TT, FF)   1.6 (SS, TT, FF)   Limit
==========================================  =================  =================  ===============
clk_core insertion from the top pin         451.7, 336.7,      493.7, 377.6,      575
                                            280.1              312.5
fclk_rx insertion from the partition pin    245.5, 179.6,      230.6, 169.0,      350
                                            143.4              135.6
clk_core skew in a partition                15.1, 10.7, 11.6   13.0, 9.4, 10.8    80
fclk_rx skew in a partition                 26.6, 17.7, 14.5   29.1, 19.2, 15.2   80
scan_clk skew in a partition, both trees    40.0, 23.6, 20.0   78.6, 40.9, 28.4   80
clk_core skew across the hierarchy          62.2, 43.6, 41.7   77.8, 63.8, 57.3   100
scan_clk skew across the hierarchy          63.3, 47.5, 41.7   99.7, 63.8, 57.3   100
partition clk_core pins, spread             1.5, 1.5, 1.6      5.6, 5.8, 5.8      10 (plan)
lead of scan_clk pin over clk_core pin,     60.0 to 65.5       54.4 to 67.3       45 to 72
SS                                                                                (plan)
lead, TT                                    46.7 to 50.4       48.3 to 50.0       30 to 57
lead, FF                                    37.7 to 43.4       39.1 to 43.5       22 to 47
SRAMs ahead of their input registers, SS    25.2 to 36.3       31.3 to 35.7       20 to 40
                                                                                  (plan)
SRAMs ahead, TT                             24.2 to 31.1       25.5 to 28.6       20 to 40
SRAMs ahead, FF                             22.0 to 28.6       22.2 to 27.9       20 to 40
==========================================  =================  =================  ===============

IR drop and the threshold-voltage mix are below, from the IR share and
Vt mix checks (runs ltr_top_eco-03 and ltr_cluster-24 before,
ltr_top-33 and ltr_cluster-28 after).

=============================  ===============  ===============  ==========
Figure                         Release run 1.5  Release 1.6      Limit
=============================  ===============  ===============  ==========
IR drop, top, VDD / VSS        1.654 / 1.537%   1.546 / 1.435%   2%
IR drop, partition, VDD / VSS  0.363 / 0.305%   0.262 / 0.286%   1%
IR drop, sum, VDD / VSS        2.018 / 1.842%   1.809 / 1.721%   3%
SLVT share, all placed cells   4.6%             5.0%             28%
SLVT share, top                21.6%            21.6%
LVT share, partition           24.2%            3.3%
=============================  ===============  ===============  ==========

2. Power by group
=================

The tables in this section and the next are generated by
``scripts/release_breakdown.py`` from each run's sign-off folder, as in
the record of release run 1.5's breakdown, with ``--name`` naming the run
in the comment line. The outputs are kept in ``build/breakdown/``. The
routed hold slack of each buffer was not read for either run, so the
zero-margin columns are empty.

The partition before (run ltr_cluster-24) and after (run ltr_cluster-28):

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

The top before (run ltr_top-30) and after (run ltr_top-33). Each
partition counts with its own run's power.

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

3. Hold buffers
===============

The hold buffers of the partition by cause, before and after:

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

Every hop of the partition's chains after the restitching is sorted
below by the clock relation of its two flops.

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

The hold buffers of the top by cause, before and after:

.. Generated by scripts/release_breakdown.py from release run 1.5's files.

.. Generated by scripts/release_breakdown.py from the development run of release 1.6's files.

The hold buffer check of the own checks counts the buffers by the clock
pair of the worst hold path through each. Its rows are below, as count
and share of the level's standard-cell area without spares.

=============================  ==================  ==================
Launch > capture               Release run 1.5     Release 1.6
=============================  ==================  ==================
partition, clk_core            1,358 (2.86%)       320 (0.71%)
partition, fclk_rx             1,641 (3.29%)       none
partition, no clock            48 (0.10%)          28 (0.07%)
top, clk_core                  360 (0.78%)         497 (1.17%)
top, pclk                      1 (0.00%)           2 (0.00%)
top, no clock                  11 (0.03%)          15 (0.04%)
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
1.28 mW, and the top's power from 109.54 to 84.81 mW. The partitions
account for another 3.4 mW of the drop. The 24.00 mW stated for the
SRAMs at full activity does not change. The lower power also lowered the
IR drop on both rails.

The top gained 142 hold buffers (14.1 um2), although its chain hop
buffers fell from 300 to 194. The hold budget places the new ones on
core logic (145, from 15), SRAM inputs (84, from 47) and the
``res_lane`` boundary pins (78). Their cause was not traced. The top's
setup slack at SS fell from 45.5 to 38.3 ps, above the 30 ps that the
repair after the tree keeps.

The clock figures moved towards their limits. clk_core insertion grew by
42 ps at SS and the skew across the hierarchy by 15.6 ps. The scan_clk
skew across the hierarchy reads 99.7 ps against 100 ps, and the scan_clk
skew over both trees of cluster 2 reads 78.6 ps against 80 ps, both at
SS. The fclk_rx insertion from the partition's scan_clk pin grew from
275.1 to 304.9 ps at SS, while the clk_core figures of the partition
fell, which is where the skew over both trees comes from. The spread of
the partition clk_core pins grew from 1.6 to 5.8 ps. Every figure still
meets its limit.

5. What failed and what was not checked
=======================================

The scan shift test of the top failed on the final netlist of run
ltr_top-33. Its trace ends as below (``checks/run/ltr_top-scan-shift.log``
of the run)::

    scan flops 25032, on chains 22897, spare 148
    error: 25032 scan flops, 22897 of them on chains

Chains 32, 33, 34 and 38 trace to 72, 14, 174 and 3 flops, against 592
and 587 in release run 1.5. In the top's final netlist the outputs of
three flops (``u_apb_bridge.hold_rdata[24]``,
``u_registers.good_width[2]`` and ``u_eye_center.lane[8].u_lane.width[3]``)
each reach the SI pins of two flops, so the top's restitching after the
tree left forks in its chains. The partition's scan shift passed on all
8 chains. The top's chains must be fixed before release 1.6 is signed
off, and no scan table of release 1.6 could be made.

The ECO's top (run ltr_top_eco-04) had not finished, so its setup, hold,
flat timing, clock report, site mapping and clock guards are not in this
record. The hand-off package of the run was still being written. The
zero-margin estimates of the breakdown were not made. The power figures
are sign-off's own per-instance figures at TT, and those of the SRAMs
rest on the typical SRAM model and are estimates, as are the IR drops
and SRAM clock offsets.
