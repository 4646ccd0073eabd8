..
   ==========================================================================
   release-1.2.rst : release run 1.2 of both levels
   ==========================================================================

===============================================
Release run 1.2: ltr_cluster-20 and ltr_top-24
===============================================

``make signoff`` was run once from a clean checkout of commit ``84760c5``
with ``build/`` linked to an empty folder, at 8 sign-off jobs and 4 threads
a layout stage. It rebuilt both levels from synthesis to GDS, ran the
sign-off command on the partition (beside the top's build) and then on the
top, ran the project's own checks and their failing cases, drew the
pictures and gathered the hand-off package. It took 67 minutes and ended
with 26 steps passed and 4 failed.

1. Verdicts
===========

Both levels ended in SIGNOFF PASS::

    SIGNOFF PASS ltr_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ltr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The four failed steps come from two misses of the project's own checks.
Flat timing misses hold in shift mode at FF on one path, and the top's
hold budget and the hand-off step, which runs it, fail on the same
figure. The clock report misses the plan's band for one partition's lead
at FF::

    FAIL flat_timing shift FF: hold -4.7 ps, 1 endpoints, worst rst_rx0_n to u_cluster0/u_rx_reset_sync.stage[0]$_DFF_P_/D
    FAIL clock_report shift FF: u_cluster2 scan_clk lead of its clk_core pin 50.0 ps, limit 22 to 47 (plan)

Both stand in ``signoff/pending`` with their figures and causes. The
hand-off package was gathered all the same. Every other own check and
every failing case passed, and the clock report's figures of shift-mode
skew, which failed in release 1.1, all pass.

2. Figures
==========

The table below holds the main figures of both levels against release
1.1.

=================================  ====================  ====================  ====================  ====================
Figure                             ltr_cluster-15 (1.1)  ltr_cluster-20 (1.2)  ltr_top-17 (1.1)      ltr_top-24 (1.2)
=================================  ====================  ====================  ====================  ====================
setup slack, worst                 +74.1 ps (shift FF)   +74.3 ps (shift FF)   +9.5 ps (func SS)     +35.8 ps (func SS)
hold slack, worst (FF)             +11.3 ps              +11.6 ps              +9.3 ps               +8.7 ps
sign-off clock skew                87.9 ps               12.7 ps               not recorded          56.1 ps
IR drop VDD / VSS                  0.36% / 0.31%         0.36% / 0.31%         1.63% / 1.51%         1.65% / 1.54%
mutants, all and control           90% / 90%             90% / 90%             96.7% / 80%           96.7% / 80%
coverage, lines and branches       100% / 98.9%          100% / 98.9%          100% / 95.0%          100% / 95.0%
placed cells                       23,666                24,220                26,430                25,961
cell area                          3,855.8 um2           3,886.6 um2           3,647.5 um2           3,622.8 um2
hold buffers, share                5.46%                 6.24%                 2.46%                 1.00%
power at the workload              13.1 mW               13.3 mW               108.8 mW              109.6 mW
bench simulation                   36.0 s                38.5 s                36.1 s                38.9 s
=================================  ====================  ====================  ====================  ====================

The clock report reads the figures below at SS, TT and FF (flat timing on
sign-off's extraction).

===============================================  ======================  ======================  ======================
Figure                                           SS                      TT                      FF
===============================================  ======================  ======================  ======================
scan_clk skew over both trees of a partition     35.9 to 41.1 (128.7     17.3 to 26.7 (89.2 to   14.2 to 22.1 (68.5 to
(1.1 in brackets), limit 80                      to 137.3)               95.1)                   74.0)
scan_clk skew over every register, limit 100     76.1 (141.2)            62.3 (102.6)            57.9 (85.2)
lead of the clk_core pin over scan_clk pin       61.4 to 67.2            45.0 to 56.5            36.4 to 50.0
band of the lead (plan)                          45 to 72                30 to 57                22 to 47
clk_core skew across the hierarchy               70.3 (76.3)             62.3 (65.9)             57.9 (63.7)
clk_core insertion from the top pin              453.3 (457.1)           350.7                   292.4
SRAM clocks ahead of their input registers       31.0 to 39.8            27.6 to 29.3            21.0 to 28.4
===============================================  ======================  ======================  ======================

Flat timing reads +35.9 ps of setup (func SS), against +9.6 ps in release
1.1, and -4.7 ps of hold (shift FF). The own checks read SLVT at 4.7% of
the 122,841 placed cells, and the IR drops of both levels at 2.017% and
1.842% of the 3% limit.

The hold buffers are listed below by the place they serve (hold budget).

==========================================  =====================  =====================  ===================  ===================
Place                                       ``ltr_cluster`` 1.1    ``ltr_cluster`` 1.2    ``ltr_top`` 1.1      ``ltr_top`` 1.2
==========================================  =====================  =====================  ===================  ===================
scan chains                                 2,187 (4.72%)          2,149 (4.26%)          309 (0.69%)          269 (0.61%)
core logic, the crossings included          4 (0.01%)              600 (1.29%)            37 (0.09%)           127 (0.29%)
crossbar inputs                             256 (0.61%)            260 (0.60%)            none                 none
SRAM inputs                                 none                   none                   40 (0.09%)           32 (0.07%)
partition boundary, ``phy_tx_data``         none                   none                   662 (1.35%)          none
partition boundary, ``res_lane``            none                   none                   98 (0.22%)           none
other boundary pins                         54 (0.06%)             47 (0.05%)             10 (0.02%)           10 (0.02%)
on no worst hold path                       none                   none                   none                 2 (0.01%)
==========================================  =====================  =====================  ===================  ===================

3. Steps and notes
==================

The steps took the times below.

================================================  ==========
Step                                              Time
================================================  ==========
partition build, synthesis to GDS and views       4.6 min
partition whole sign-off, beside the top build    17.7 min
top build, synthesis to GDS                       18.8 min
top whole sign-off, after the partition's         37.9 min
own checks and their failing cases                3.7 min
pictures of both levels                           0.2 min
hand-off package of both levels                   2.1 min
whole run                                         67.2 min
================================================  ==========

The top's DRC took 2,256 s of its sign-off run, against 4,562 s in
release 1.1, on the same deck and a layout of the same size. Neither
figure was traced. Neither level was rebuilt after its build step. The
scan chain table of the integration notes was renewed from this run's
trace, and it equals that of release 1.0 and 1.1. The channel counts
find 358 taps, 1,439 or 1,440 decap cells, 356 fillers and 10 or 11
spare cells in each channel, so the darker third channel of the routed
picture is the density map's bins, not the cells (integration notes,
section 2).
