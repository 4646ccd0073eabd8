..
   ==========================================================================
   release-1.0.rst : release run of both levels
   ==========================================================================

===============================================
Release run: ltr_cluster-11 and ltr_top-11
===============================================

``make signoff`` was run once from a clean checkout of commit ``79474d8``
with ``build/`` linked to an empty folder, at 8 sign-off jobs and 4 threads
a layout stage. It rebuilt both levels from synthesis to GDS, ran the
sign-off command on the partition (beside the top's build) and then on the
top, ran the project's own checks and their failing cases, drew the
pictures and gathered the hand-off package.

1. Verdicts
===========

The partition ended in SIGNOFF PASS, the top in SIGNOFF OPEN::

    SIGNOFF PASS ltr_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    OPEN  placement    3 of 4 items passed, 51 s
    SIGNOFF OPEN ltr_top (not signed off): 29 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults

The open item is the placement check's legality item, whose
``check_placement`` stops on the top's layout without a verdict::

    legal  check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 500) >= this->size() (which is 412)

The top's rows leave a gap between the band of port buffer rows under the
partitions and the rows above them. A copy of the final database with rows
added over that gap passed the same command, and the router's own check
found the layout legal::

    placement_legal ltr_top: 229543 cells in 2970 rows, legal

The row stands in ``signoff/pending`` with a reason that starts with
``tool:``, and ``make placement-legal`` stands in for the item. Every own
check and every failing case of the run passed.

2. Figures
==========

The table below holds the main figures of both levels.

=================================  =====================  =====================
Figure                             ltr_cluster-11         ltr_top-11
=================================  =====================  =====================
setup slack, worst                 +66.8 ps (shift FF)    +28.5 ps (func SS)
setup slack, func SS               +121.3 ps              +28.5 ps
hold slack, worst (FF)             +11.5 ps               +8.7 ps
clock skew, own registers          74.9 ps (shift SS)     51.4 ps (shift SS)
IR drop VDD / VSS                  0.31% / 0.34%          1.63% / 1.52%
mutants, all and control           90% / 90%              96.7% / 80%
coverage, lines and branches       100% / 98.9%           100% / 95.0%
DRC, LVS                           clean                  clean
outline                            6,837.3 um2            103,972.4 um2
placed cells                       23,440                 26,153 (119,913 in all)
power at the workload              13.1 mW                108.9 mW with macros
=================================  =====================  =====================

The worst setup slack is the sign-off figure. In the partition it is the
shift-mode input ``phy_rx_data[134]`` into its falling-edge capture flop
``u_rx_capture.captured[134]$_DFF_N_`` at FF, with the 5 ns input delay
counted from the ``scan_clk`` pin. The clock skew is the sign-off
command's largest spread of clock arrivals over a level's own registers,
which both levels reach in shift mode at SS, where ``scan_clk`` clocks
every tree. In the partition it runs
from 164.8 ps on the clk_core tree to 239.7 ps on the fclk_rx tree, which
the test clock mux reaches later. The clk_core tree alone spreads over
12.3 ps there.

The own checks read flat timing of the hierarchy at +28.0 ps of setup
(func SS) and +3.4 ps of hold (shift FF), the clock report as passing at
every corner in both modes (partition clk_core pins 4.0 to 4.4 ps apart,
SRAM clocks 20.8 to 39.5 ps ahead of their input registers, 76.1 ps of
skew across the hierarchy at SS), hold buffers at 5.44% and 1.69% of the
cell area, and SLVT at 4.7% of all placed cells.

3. Notes
========

The top's bench took 38.5 s and the partition's 42.2 s of simulation,
against the sign-off command's guideline of 40 s for the mutant runs. The
``pictures`` step rebuilt the top from synthesis, because every stage
stamp of the top had changed between the build step and that step, which
was not traced. The rebuilt top's DEF is identical to the one that was
signed off.
