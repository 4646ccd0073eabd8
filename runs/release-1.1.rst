..
   ==========================================================================
   release-1.1.rst : release run 1.1 of both levels
   ==========================================================================

===============================================
Release run 1.1: ltr_cluster-15 and ltr_top-17
===============================================

``make signoff`` was run once from a clean checkout of commit ``77b8d9d``
with ``build/`` linked to an empty folder, at 8 sign-off jobs and 4 threads
a layout stage. It rebuilt both levels from synthesis to GDS, ran the
sign-off command on the partition (beside the top's build) and then on the
top, ran the project's own checks and their failing cases, drew the
pictures and gathered the hand-off package. It took 121 minutes and ended
with 27 steps passed and 1 failed.

1. Verdicts
===========

Both levels ended in SIGNOFF PASS::

    SIGNOFF PASS ltr_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  placement    4 of 4 items passed, 51 s
    SIGNOFF PASS ltr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The failed step is the clock report, on the shift-mode skew of
``scan_clk`` over both trees of each partition and over the block::

    FAIL clock_report shift SS: u_cluster3 scan_clk skew over both trees 137.3 ps, limit 80 (spec)
    FAIL clock_report shift SS: scan_clk skew across the hierarchy, every tree 141.2 ps, limit 100 (spec)
    FAIL clock_report shift TT: scan_clk skew across the hierarchy, every tree 102.6 ps, limit 100 (spec)

It stands in ``signoff/pending`` with its figures and cause. Every other
own check and every failing case passed.

2. Figures
==========

The table below holds the main figures of both levels against release
1.0.

=================================  ====================  ====================  ====================  ====================
Figure                             ltr_cluster-11 (1.0)  ltr_cluster-15 (1.1)  ltr_top-11 (1.0)      ltr_top-17 (1.1)
=================================  ====================  ====================  ====================  ====================
setup slack, worst                 +66.8 ps (shift FF)   +74.1 ps (shift FF)   +28.5 ps (func SS)    +9.5 ps (func SS)
hold slack, worst (FF)             +11.5 ps              +11.3 ps              +8.7 ps               +9.3 ps
IR drop VDD / VSS                  0.31% / 0.34%         0.36% / 0.31%         1.63% / 1.52%         1.63% / 1.51%
mutants, all and control           90% / 90%             90% / 90%             96.7% / 80%           96.7% / 80%
coverage, lines and branches       100% / 98.9%          100% / 98.9%          100% / 95.0%          100% / 95.0%
placed cells                       23,440                23,666                26,153                26,430
spare cells and ties               none                  280                   none                  334
cell area                          3,825.0 um2           3,855.8 um2           3,631.8 um2           3,647.5 um2
power at the workload              13.1 mW               13.1 mW               108.9 mW              108.8 mW
bench simulation                   42.2 s                36.0 s                38.5 s                36.1 s
=================================  ====================  ====================  ====================  ====================

The own checks read flat timing of the hierarchy at +9.6 ps of setup
(func SS) and +7.0 ps of hold (shift FF), hold buffers at 5.46% and 2.46%
of the cell area, SLVT at 4.6% of all placed cells and the IR drops of
both levels at 1.995% and 1.821% of the 3% limit. The clock report reads
457.1 ps of clk_core insertion from the top pin at SS, the partition
clk_core pins 7.6, 7.0 and 7.8 ps apart at SS, TT and FF, and 76.3 ps of
clk_core skew across the hierarchy.

3. Notes
========

Neither level was rebuilt after its build step: the pictures took 7 and
10 s. The top's DRC took 4,562 s of its sign-off run, against about 25
minutes in release 1.0, which was not traced. The top's setup margin
(+9.5 ps on the register read path ``u_apb_bridge.access_addr`` to
``u_registers.response_data``) is the smallest of the run. The routed
picture's density map shows the third channel darker than the other two,
although each channel holds about 1,430 decap cells in the final layout.
