..
   ==========================================================================
   ltr_cluster-07-second-signoff.rst : second whole sign-off of the partition
   ==========================================================================

=====================================
Run ltr_cluster-07: second sign-off
=====================================

The routed partition of run ltr_cluster-05 was signed off again with the
RTL at its freeze (commit da1b900) and the bench at commit fcc31e6, with
8 cores and ``--record``. The layout was not rebuilt, because the RTL
changes since run ltr_cluster-06 touch only assertions and the APB
bridge at the top.

1. Result
=========

The verdict was::

    SIGNOFF FAIL ltr_cluster (not signed off): 24 passed; failed: gatesim,
    record; open: mutants

Both failures were pending rows with nothing left under them:
``gatesim`` passed on the synthesised and the final netlist from every
start, since the assertions now wait for the first reset, and ``record``
wrote its first figures. Both rows were removed, which leaves the
partition OPEN on mutants alone.

The figures before and after are listed below.

========================  ================  ================
Figure                    Run 06            Run 07
========================  ================  ================
gatesim                   fail (assertion)  pass
mutants, all              18 of 30          24 of 30
mutants, control          11 of 20          13 of 20
lines covered             98.5%             100%
branches covered          92.9%             97.7%
setup slack, SS func      +121.3 ps         +121.3 ps
hold slack, worst         +11.5 ps          +11.5 ps
static IR drop            0.34%             0.34%
========================  ================  ================

2. Not checked
==============

The deck ran on 36 of the die's 80 DRC windows, as the command draws them.
The 75 ps clock skew figure of the command counts the fclk_rx tree against
the clk_core tree in shift mode, where no chain mixes the two. The
project's clock report gives the partition's skew by tree.
