..
   ==========================================================================
   ltr_top-04-grid-and-shift-clocks.rst : drop, slew and shift clocks mended
   ==========================================================================

=================================================
Run ltr_top-04: grid, repair rounds, shift clocks
=================================================

The misses of the first whole sign-off (run ltr_top-03) and of the flat
timing of the hierarchy were mended in the flow and the constraints, the
top was rebuilt from synthesis (flow at 33b90fd, RTL at 85f3a1e, partition
final views), and sign-off was run again on power, IR drop, levels, slack,
electrical, crossings, routing and clocks (24 minutes). Those checks ended
with IR drop, electrical and levels failed, and the rest passed.

1. Causes and fixes
===================

**IR drop.** Sign-off draws each partition's 13.2 mW at one node in its
middle. The top's M7 straps over the partitions now stand every 5.12 um
and its M8 straps every 10 um, and in the core M7 every 10.24 um and M8
every 20 um. Closer M5 and M6 straps in the core were tried as well and
dropped: they took the clock tree's routes, and the partition clk_core pins
spread to 35 ps after routing.

**Slew.** A single repair round on the extracted layout left six to eight
pins over the slew limit on nets that the round had added itself. The
repair now runs a second round while any remain::

    eco: round 1 leaves 1 slew violations
    eco: round 2 leaves 1 slew violations

One port buffer input (``output7222/A``, on ``phy_tx_data[1070]`` behind
``u_cluster3``) was left at 375 ps, and one repair buffer at 333 ps.

**PHY RX data in shift mode.** Counted from the falling edge of scan_clk
at the mean arrival, the partitions' falling-edge capture flops missed
hold by 89 ps at SS in flat timing, a same-edge check against a capture
clock well after the mean. PHY RX data now counts from the scan_clk pin,
as in functional mode and in the partition's own shift constraints, and
the sign-off configuration states that budget against the pin. The flat
run then met shift hold at SS.

**Partition scan clocks.** In shift mode the partitions' scan_clk pins
came 17 to 65 ps before their clk_core pins at SS, while the partition's
own constraints take both as clocked together. Buffers now hold each
scan_clk pin back to no earlier than its clk_core pin at the clock tree
stage::

    cts: u_cluster0 scan_clk 412.6 ps, clk_core 410.4 ps in shift at SS, 0 delay buffers
    cts: u_cluster1 scan_clk 409.4 ps, clk_core 399.7 ps in shift at SS, 1 delay buffers
    cts: u_cluster2 scan_clk 439.5 ps, clk_core 393.1 ps in shift at SS, 0 delay buffers
    cts: u_cluster3 scan_clk 444.5 ps, clk_core 392.1 ps in shift at SS, 0 delay buffers

2. Results
==========

The sign-off figures before and after are listed below.

=========================  ==============  ==============
Figure                     Run ltr_top-03  This run
=========================  ==============  ==============
IR drop VDD                5.92%           3.41%
IR drop VSS                6.16%           2.68%
setup slack                +12.9 ps        +51.7 ps
hold slack                 -0.3 ps         +3.7 ps
pins over the slew limit   27              2
unlisted crossings         49              0
=========================  ==============  ==============

The flow's own figures of the final stage are below.

====================================  ================
Figure                                Final stage
====================================  ================
setup WNS, SS                         +34.5 ps
hold WNS, worst of six scenes         +5.3 ps (FF)
hold buffer share                     5.51%
partition clk_core pins, SS           233.6 to 255.0 ps
SRAMs ahead of their input registers  14 to 37 ps
====================================  ================

3. Not checked
==============

IR drop still misses the top's 2%, worst at the middle of ``u_cluster0``
where the partition's current is drawn, 18 to 22 um from the nearest M9
straps. Wider M8 over the partitions and M9 at 20 um are the next step.
The partition pins lie 21.4 ps apart after routing against the planned
10 ps, and the SRAM pair of cluster 0 is 14 ps ahead of its registers.
DRC and LVS were not run again on the changed grid. Flat timing was not run
on this layout, so the shift-mode elastic buffer crossings that it found
short at TT and FF on the earlier layout are not known to be mended; here
the scan_clk pins of clusters 2 and 3 stand about 50 ps after their
clk_core pins.
