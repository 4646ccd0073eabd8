..
   ==========================================================================
   ltr_cluster-01-first-synthesis.rst : first synthesis of the partition
   ==========================================================================

=====================================
Run ltr_cluster-01: first synthesis
=====================================

The partition RTL at commit 9d13115 was synthesised at the slow corner
(SS, 0.63 V, 100 C) with the 1.0 GHz functional constraints. The elastic
buffer depth was then chosen among the safe depths (5 and 6, derived in the
design plan) as the one that brings the partition nearest its planned size.

1. Result
=========

The counts below are from the synthesis reports of the two depths.

=========  ======  =========  ============  ====================
EB_DEPTH   Cells   Registers  Area (um2)    Slack (estimate)
=========  ======  =========  ============  ====================
5          17,830  4,926      not recorded  +105 ps
6          18,155  5,218      2,955.4       +105.4 ps
=========  ======  =========  ============  ====================

The counts of the main units at depth 6, from a hierarchical synthesis run
used only for counting, are listed below.

==================  ======  =====
Unit                Cells   Flops
==================  ======  =====
TX crossbar         5,003   1,012
18 checkers         4,480   846
RX crossbar         3,552   416
Elastic buffer      3,326   2,044
18 generators       1,466   558
Capture             576     288
Control             105     32
==================  ======  =====

2. Decision
===========

Depth 6 is kept as the default, because it is the safe depth nearest the
planned 24,000 cells and because depth 5 recentres repeatedly while the
phase sits where the pointer synchroniser can resolve either way.

With depth 6 the partition is about 18,200 cells, 24% under the planned
24,000. Nothing was added to reach the planned size. The design plan now
gives the measured count, and the placed total of the block is corrected
from it once the top is synthesised.

3. Not checked
==============

The depth-5 area was not recorded. Timing here is the synthesis estimate
with ideal clocks and no wires.
