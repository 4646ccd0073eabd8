..
   ==========================================================================
   integration.rst : notes for chip integration of Kapiti-LTR
   ==========================================================================

==============================
Kapiti-LTR integration notes
==============================

Kapiti-LTR is delivered as one hardened block, ``ltr_top``, with the four
copies of the partition ``ltr_cluster`` and the eight SRAMs already placed
inside it. This document states what the chip needs to provide around the
block and what the hand-off package contains. The ports, registers and the
behaviour at the ports are given in the interface specification, and the
budgets and their derivations in the design plan.

1. Hand-off package
===================

Every file of the package is built from this repository by make. The
package of each level is listed below.

===================  ==========================================  =====================================
View                 Level ``ltr_top``                           Level ``ltr_cluster``
===================  ==========================================  =====================================
GDS                  ``build/ltr_top/final/ltr_top.gds``         ``build/ltr_cluster/final/ltr_cluster.gds``
LEF abstract         ``build/ltr_top/views/ltr_top.lef``         ``build/ltr_cluster/views/ltr_cluster.lef``
Liberty, SS TT FF    ``build/ltr_top/views/ltr_top_CORNER.lib``  ``build/ltr_cluster/views/ltr_cluster_CORNER.lib``
netlist              ``build/ltr_top/final/ltr_top_netlist.v``   ``build/ltr_cluster/final/ltr_cluster_netlist.v``
parasitics           ``build/ltr_top/final/ltr_top.spef``        ``build/ltr_cluster/final/ltr_cluster.spef``
constraints, func    ``constraints/ltr_top_func.sdc``            ``constraints/ltr_cluster_func.sdc``
constraints, shift   ``constraints/ltr_top_shift.sdc``           ``constraints/ltr_cluster_shift.sdc``
hold budget report   ``build/checks/hold/ltr_top.log``           ``build/checks/hold/ltr_cluster.log``
===================  ==========================================  =====================================

``make handoff`` builds both levels and gathers these files under
``build/handoff/``. The Liberty views are written one corner a session,
from a copy of the functional constraints without driving cells, because
a driving cell on the clock port would add its delay to every arc. They
describe functional mode only. Shift mode is judged on the flat netlists.

2. Clocks
=========

The block has the clocks below. Every functional clock is asynchronous to
the others, and no clock groups are needed between the block and the chip
beyond those of section 5 of the interface specification.

==============  ========  ===============================================================
Clock           Period    What the chip provides
==============  ========  ===============================================================
clk_core        1.0 ns    the chiplet PLL, balanced so that the PHY and the adapter layer
                          see the block's own insertion of at most 575 ps at SS
fclk_rx0..3     1.0 ns    the PHY's forwarded clocks, frequency-locked to clk_core, duty
                          cycle 50% with at most 5% error
pclk            10 ns     the APB clock
scan_clk        10 ns     the scan shift clock, also for every root in shift mode
==============  ========  ===============================================================

The port budgets of the interface specification (PHY TX 350 ps, PHY
control 400 ps, adapter 450 ps, APB 5 ns) count from the mean clock
arrival at the block's port registers. PHY RX data counts from the
fclk_rx pin: at most 350 ps and at least 40 ps after the rising edge,
because it is captured on the falling edge.

3. Resets
=========

Each reset pin may be asserted asynchronously. The block closes its ports
from registers before the logic behind them is reset. The pulse widths
below must be kept so that both sides of each crossing see the reset.

==============  =============================  ===============================
Reset           Minimum low time               Domain
==============  =============================  ===============================
rst_core_n      3 pclk cycles (30 ns)          clk_core, both levels
rst_rx0_n..3    2 clk_core cycles              fclk_rx of one partition
presetn         2 pclk cycles                  APB side
==============  =============================  ===============================

clk_core, and each fclk_rxN whose reset is used, must run while its reset
is low, because the assertion is synchronised into the domain.

4. Scan
=======

The block has 40 scan chains, numbered by their ``scan_in`` and
``scan_out`` bits: chains 8c to 8c + 7 lie in partition c, and chains 32
to 39 at the top. In shift mode ``scan_mode`` and ``scan_en`` are 1 and
every clock root is ``scan_clk`` at 100 MHz. No chain holds more than 800
flops or mixes two clock domains. The ASAP7 scan flop has an inverted
output only, so the data of a chain inverts at every stage and the tester
must expect the parity of each chain. The chain lengths and parities are
printed by ``make scan-shift`` for each level, which also shifts a pattern
through every chain of the placed netlist.

5. Power
========

The block is powered from the package bumps above it, taken as one VDD
and one VSS feed point every 40 um each way on M9. M8 and M9 carry power
only and signals stay on M7 and below. The static drop allowed for the
block is 3% of the supply a rail, of which the partitions take 1% and the
top 2%, with each SRAM counted at 3 mW.

6. Known limits of the hand-off
===============================

The block is not signed off until every row of ``signoff/pending`` is
closed. The README lists the open items with their figures. The SRAM
views are typical only, so every figure that rests on them is an
estimate and is derated by 10%.
