..
   ==========================================================================
   ltr_cluster-08-open.rst : partition sign-off open on mutants alone
   ==========================================================================

=====================================
Run ltr_cluster-08: open on mutants
=====================================

The routed partition of run ltr_cluster-05 was signed off from a clean
checkout of commit 86225ca, with the pending rows of run ltr_cluster-07
removed, 4 cores and ``--record``. It ran beside the top's whole run and
took 31 minutes.

1. Result
=========

The verdict was::

    SIGNOFF OPEN ltr_cluster (not signed off): 25 passed; open: mutants

Every layout, timing and logic check passed. The open item is the bench's
mutant score::

    fail all: 80 % (at least 85), 24 of 30 caught
    fail control: 65 % (at least 70), 13 of 20 caught

The main figures are below. The whole console excerpt is in
``runs/signoff/ltr_cluster-08.txt``.

===========================  =============
Figure                       Run 08
===========================  =============
setup slack, SS func         +121.3 ps
setup slack, worst mode      +66.8 ps
hold slack, worst            +11.5 ps
static IR drop               0.34%
power, workload              13.08 mW
placed cells                 23,440
lines, branches covered      100%, 97.7%
DRC, router markers          0, 0
===========================  =============

2. Not checked
==============

The bench of this run is the one at commit 86225ca. The directed tests
added after it for the surviving mutants were not part of this run.
