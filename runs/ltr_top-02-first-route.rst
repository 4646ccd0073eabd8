..
   ==========================================================================
   ltr_top-02-first-route.rst : clock tree, hold repair and first routed top
   ==========================================================================

=====================================
Run ltr_top-02: first routed top
=====================================

The placed top (run ltr_top-01) was taken through clock tree synthesis,
global and detailed routing, one repair round on the extracted layout,
fill and the GDS merge with the partition's GDS, with 4 threads. The
scripts were first run with a temporary view of the placed partition and
then with the partition's final views. Three findings changed the flow
and the constraints on the way. The figures of sections 1 and 2 rest on
the temporary view and are estimates.

1. Findings
===========

**SRAM clock taps.** With the SRAM clock pins hung straight on the net one
stage above the leaf buffers of their input registers, the 25 fF pins
slowed that branch, and the SRAMs were clocked 27 to 84 ps after their
registers at SS. Each pair now has a BUFx12 of its own between its two
clock pins, fed from two stages above the leaves. At the clock tree stage
that put the SRAMs 18 to 43 ps ahead.

**Hold padding.** With a hold margin of zero or more, the router's hold
repair also pads ends that already meet hold::

    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3451 hold buffers.

That took the hold buffers to 10.55% of the standard-cell area after the
repair round, over the 10% limit. Repairing only the ends that miss the
margin inserted 52 buffers for the same 52 ends, 3.73%.

**Shift-mode D checks.** The partition's views are written in functional
mode and keep the setup and hold checks of the D pins behind its clk_core
data inputs. In shift mode ``scan_en`` voids them, but the top repaired
them on about 1,000 adapter inputs. The shift constraints now disable
those arcs, which took the shift hold TNS at FF from -7,289 ps to -1,195 ps
at global route before repair.

Port buffers were then added before the clock tree (2,215 inputs and
2,276 outputs, BUFx3), since sign-off allows no port to meet logic or a
partition pin directly. They also absorbed the hold misses on the adapter
and PHY TX ports at FF.

2. Hold buffer share
====================

The share of the standard-cell area that hold buffers take is listed below
for each setting tried, with the temporary view. The counts are those
that the hold repair step itself reported; setup repair added about 670
more in each run.

===================================  ============  ==========  =======
Setting                              Stage         Added       Share
===================================  ============  ==========  =======
margin 5 ps, all ends                global route  2,866       9.58%
margin 0, all ends                   global route  2,930       9.28%
margin just under 0                  global route  none        3.09%
margin 2 ps, all ends                repair round  3,451       10.55%
margin 2 ps, missed ends only        repair round  52          3.73%
===================================  ============  ==========  =======

The flow now repairs the missed ends alone, to 0 before routing and to
2 ps on the extracted layout.

3. Results
==========

The figures below are from the build at commit 85f3a1e with the
partition's final views. Slacks are in ps, setup at SS in functional mode,
the worst setup of the shift scenes and the worst hold of all six scenes.
Clock tree and global route figures rest on estimated wires, the later
ones on extracted parasitics.

=======  ==========  ===========  ========  ============  ==========  ========
Stage    Setup, SS   Setup,       Hold,     Hold buffer   Cell area   Time (s)
         (func)      shift        worst     share         (um2)
=======  ==========  ===========  ========  ============  ==========  ========
cts      +67.7       +3,952       +0.5      0.49%         3,659       117
grt      -49.0       +4,032       0.0       0.69%         3,734       130
route    -35.4       +4,038       -3.9      0.69%         3,734       48
eco      +11.0       +4,038       +2.7      0.70%         3,734       67
final    +10.5       +4,034       +2.6      0.70%         3,734       32
=======  ==========  ===========  ========  ============  ==========  ========

Detailed routing left no DRC marker, and the global route had no overflow
beyond its 25% reserve (2 gcell edges used part of it, with free tracks). The clock arrivals at the final stage, late at SS, are below.

==========================================  ====================
Figure                                      SS
==========================================  ====================
partition clk_core pins                     240.7 to 258.6 ps
spread of the four pins                     17.9 ps
top registers, earliest early to latest     361.0 to 464.6 ps
late, partition pins with their own tree
SRAM clock ahead of its input registers     10.7 to 26.4 ps
==========================================  ====================

4. Not checked
==============

The four partition pins lie 17.9 ps apart after routing against the
planned 10 ps, as the router lengthened the branch to cluster 2; the tree
met 8.8 ps on estimated wires. The SRAM pair of cluster 0 is only 11 ps
ahead of its registers. Skew across the hierarchy was read only from the
partition views (103.6 ps from the earliest early to the latest late
arrival, derates included, without pessimism removal) and not from flat
timing. Shift-mode paths through the partition pins that its fclk_rx tree
clocks (PHY RX data, chains 8c+5 to 8c+7, ``rst_rx_n``) have no arcs in
the functional views and are untimed at the top.
