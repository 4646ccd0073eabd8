..
   ==========================================================================
   ltr_top-18-phy-tx-hold.rst : PHY TX hold buffers of release 1.1
   ==========================================================================

==================================================
Run ltr_top-18: hold buffers on the PHY TX outputs
==================================================

The top was rebuilt from its clock tree stage to its final stage on the
layout and partition views of release 1.1 (commit ``e01904e``, four
threads a stage). The figures below are the flow's own, on its placement
estimates at the clock tree stage and on its extraction at the final
stage. The sign-off command, the flat timing and the clock report were not
run on this layout.

1. Cause
========

Release 1.1 added 662 hold buffers on ``phy_tx_data``, where release 1.0
had none, 527 of them at the global routing stage and the rest in the
ECO. There are 46 behind ``u_cluster1``, 515 behind ``u_cluster2`` and
101 behind ``u_cluster3``.
The outputs leave partition flops clocked at the partition's clk_core pin
and are timed with a minimum output delay of 0 against a top register
near the mean arrival of the top's flops (``at_mean_arrival``). Since
clk_core is buffered at its pin, the tree builder clocks the partition
pins about 30 ps earlier against the top's flops at SS (206.0 to
210.6 ps at the final stage, against about 239 ps in release 1.0), so
these outputs lost the same amount of hold. On the global routing
estimate the earliest partition pins missed it at FF::

    FF pins 174.7 148.0 149.2 169.3 ref 289.8
    FF cluster2 phy_tx_data hold worst -7.3 ps, 252 of 288 below 0

The adapter inputs, timed the other way round, gained the same amount
(49.2 ps of hold at FF at the final stage).

2. Fix
======

The clock tree stage now holds each partition clk_core pin back by delay
buffers (``core_clock_delay_*``, BUFx4) until its PHY TX outputs come
within 25 ps of its adapter inputs in hold at FF. Routing takes about
25 ps more from the adapter inputs than from the outputs, so both end up
level::

    cts: u_cluster2 hold at FF, PHY TX 6.5 to 30.4 ps, adapter inputs 74.2 to 47.5 ps, clk_core 266.5 ps at SS, 2 delay buffers

The partitions took 1, 2, 2 and 2 buffers. The scan clock pins of the
partitions then took 1, 2, 2 and 2 delay buffers of their own, to stay no
earlier than the clk_core pins in shift mode.

3. Results
==========

The table below compares the release 1.1 layout, rebuilt by the same
flow, with this run.

==========================================  ==================  ==================
Figure (flow, final stage)                  Release 1.1         This run
==========================================  ==================  ==================
hold buffers on phy_tx_data                 662                 none
hold buffer share                           2.46%               0.92%
partition clk_core pins, SS                 206.0 to 210.6 ps   266.0 to 267.4 ps
PHY TX outputs, hold at FF                  10.0 ps (buffered)  29.4 ps
adapter inputs, hold at FF                  49.2 ps             23.6 ps
partition to top, setup at SS               87.3 ps             94.8 ps
setup WNS, SS                               +12.0 ps            +20.5 ps
hold WNS, FF                                +10.0 ps            +10.1 ps
==========================================  ==================  ==================

4. Not checked
==============

The sign-off command was not run, so the clock report's insertion and
skew across the hierarchy, flat timing and the hold budget of this layout
are not known. The partition flops now come about 55 ps later at SS than
in release 1.1, well inside the 575 ps insertion limit by the views'
clock tree paths, but the skew across the hierarchy was not measured.
The 25 ps allowance was read from one earlier build of this change, in
which the pins were held back until both margins were level at the clock
tree stage and the adapter inputs ended at 10.3 ps at FF.
