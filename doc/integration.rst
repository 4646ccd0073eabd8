..
   ==========================================================================
   integration.rst : notes for chip integration of Kapiti-LTR
   ==========================================================================

==============================
Kapiti-LTR integration notes
==============================

Kapiti-LTR is delivered as one hardened block, ``ltr_top``, with the four
copies of the partition ``ltr_cluster`` and the eight SRAMs already placed
inside it. The chip places and times ``ltr_top`` alone, and its views stand
for the whole block. This document states what the chip must provide
around the block and what the hand-off package holds. The ports, registers
and the behaviour at the ports are given in the Kapiti-LTR interface, and
the budgets and their derivations in the Kapiti-LTR design plan.

Release 1.6 recovers area and power on the design of release 1.5. The
partition has RVT scan flops, scan chains restitched in clock-leaf order
after the tree, hold margins set by path group with the first hold
repair at global route, and power recovery. The top clocks each SRAM
through a clock gate of its own (section 4), keeps 30 ps of setup in the
repair after the tree, and restitches in clock order those of its chains
that trace whole (section 7).
The metal-only ECO of section 12 is applied again by its script on the
new base top. The figures come from the development runs of release 1.6,
``make signoff`` with records: sign-off runs ltr_cluster-28 (the
partition), ltr_top-35 (the base top) and ltr_top_eco-05 (the ECO's top,
the block as delivered), and the project's own checks of those layouts.
The first two ended in SIGNOFF PASS. Run ltr_top_eco-05 ended in SIGNOFF
FAIL on one test of its gate-level simulation (section 10). Release run
1.6 (runs ltr_cluster-29, ltr_top-36 and ltr_top_eco-06) repeats these
layouts bit for bit, and release run 1.6.1 (runs ltr_cluster-30,
ltr_top-37 and ltr_top_eco-08, commit ``cbb867c``) repeats them again
with the ECO's corrected bench patch and ends in SIGNOFF PASS at every
level. Older releases and their runs are described in the
Kapiti-LTR release history, and the run records are kept in ``runs/``.
The comparison with release run 1.5 is kept in the run record of release
1.6 (Release 1.6: area and power recovery against 1.5).

The *final layouts* are the layouts that these runs signed off, built on
four threads a stage. They keep what earlier releases added, among them
the scan_clk trunk and its lead (section 4), the channel rows, the port
buffer band, the grid and the spare cells (section 8). The partition's
final layout has 3,661.5 um2 of cells and 21,556 placed cells (run
ltr_cluster-28), and the base top's has 3,587.2 um2 of cells and 25,598
placed cells (run ltr_top-35), which the ECO keeps. Every figure that
these runs measure is taken from the final layouts.

1. Hand-off package
===================

``make handoff`` finishes both levels, writes their views, runs the hold
budget of each level and gathers the files below under
``build/handoff/LEVEL/``. The ECO's package is gathered in the same way
under ``build/handoff-eco/``, with the ECO's top in place of the base top
and the partition's files unchanged. Release 1.5 is handed off as that
package. The parasitics are taken from each level's sign-off run, which
must have been made from the same final layout, and those of the ECO's
top come from run ltr_top_eco-05. Every file is built from committed
sources, and none is committed. The development runs gathered both
packages, and the scan chain trace of each holds all 25,032 scan flops of
the block on its 40 chains. Their contents and timing were not read back
on the final layouts (section 11).

The block has two speed grades, 1000 MHz and 1100 MHz, which set the
period of ``clk_core`` and every ``fclk_rx`` to 1000 and 909 ps. Both
grades share one layout of each level, which the Makefile builds for
1100 MHz, and the package holds the files that depend on the grade once
for each grade, in a folder named after it. Sections 4 and 6 give the
figures of the layouts built for 1100 MHz. The other sections keep those
of release 1.6.1's layouts, built for 1000 MHz before the grades were
added, unless they name another run.

The package of each level is listed below. ``LEVEL`` is ``ltr_top`` or
``ltr_cluster``, ``GRADE`` is 1000 or 1100, and ``CORNER`` is SS, TT or
FF.

=================================  =============================================================
File                               Contents
=================================  =============================================================
``LEVEL.gds``                      layout, the top merged with the partition and SRAM cells
``LEVEL.lef``                      abstract with pins, supply pins and obstructions (section 2)
``LEVEL.v``                        final netlist without fillers and tap cells
``LEVEL_CORNER.spef``              parasitics that sign-off extracted and timed at that corner
``LEVEL_scan_chains.rpt``          scan chains traced through the final netlist (section 7)
``GRADE/LEVEL_CORNER.lib``         functional-mode timing view, one corner a file
``GRADE/LEVEL_shift_CORNER.lib``   shift-mode timing view, one corner a file
``GRADE/LEVEL_func.sdc``           functional-mode constraints as read on the final layout
``GRADE/LEVEL_shift.sdc``          shift-mode constraints as read on the final layout
``GRADE/LEVEL_hold_budget.rpt``    hold budget by clock pair and place (section 6)
``grades.txt``                     each grade's clk_core period, and every file with its grade
``SHA256SUMS``                     checksums of the files above
=================================  =============================================================

The views are written in one session a corner, from a copy of the mode's
constraints without ``set_driving_cell``, because a driving cell on a clock
port adds its delay (about 25 ps) to every arc of the view. Each arc holds
the block's own clock insertion, so a chip timing run with the views needs
no latency figure from this document. The views leave out every path
inside the block, and the boundary of the partitions is judged flat
(section 6).

The shift view of the partition gives ``clk_core`` a clock of its own. The
shift constraints put one clock on ``scan_clk`` and ``clk_core``, and a
view written from them refers every arc to ``scan_clk``, although the
clk_core chains are clocked through ``clk_core``, which the top drives
through its own tree and test mux. The top's shift view is written with
the partitions' shift views, because their functional views time the
fclk_rx chains from the ``fclk_rx`` pin, which is held low in shift mode,
and give the chain heads no hold arc. The top's shift view is pessimistic
by the common clock path of the two partition clock pins, which a view
cannot express. The functional views of both levels leave out the
exceptions that name their end points (``-to``), of which only the bound
on ``scan_out`` reaches a port, so those arcs are tighter than the
constraints.

The SPEF files are those that the sign-off command writes for each corner
of a level's run at 1100 MHz (``parasitics/CORNER.spef`` in its output
folder) and times that level with. Extraction reads no constraints, so
they serve both grades. The kit has one set of extraction rules, so the
three files of a level are identical. ``make handoff`` does not run the
command again. The run's record of its inputs must hold the checksum of
the level's final DEF, and its slack check must have run, or the SPEF
files are left out and the command fails. The flow's own extraction is
never put in their place.

The flow's own extraction differs from sign-off's. Both use the kit's
rules, but sign-off gives each via layer a resistance before it extracts,
where the kit's technology LEF gives none. The packages of releases 1.0
and 1.1 held the flow's extraction. On the layouts of release 1.0 (runs
ltr_cluster-11 and ltr_top-11), flat timing on it read 8.8 ps of hold
slack (shift, FF) where sign-off's extraction read 3.4 ps, so it was
5.4 ps optimistic there.

The two extractions were compared again on the partition of a build of
commit ``e01904e`` (the release 1.1 design), with a sign-off run limited
to the slack check. Over the same 24,269 nets the flow's extraction holds
32.68 pF of capacitance and 8.33 Mohm of summed resistance, and
sign-off's 30.04 pF and 8.50 Mohm. Neither difference was traced to its
nets. Timed alone at FF in the hold budget's
session, the partition's worst hold slack is 11.4 ps on the flow's
extraction and 11.3 ps on sign-off's in both modes, and the sign-off run
reads 11.3 ps. Both SPEF files leave the same 258 drivers of the final
netlist unannotated, which are the open outputs of 256 spare cells and
two half adders. No such comparison was made at the top, since that build has no
sign-off run of the top.

The SRAM cells in the GDS are empty, because the kit ships no layout for
``fakeram_256x128``. The chip must merge the memory layout there. The GDS
is written without dates, so two writes of one layout give the same file
and the same checksum.

The constraint files of the package are written by the timer after the
project's constraints (``constraints/``) are read on the final layout. Port
delays are resolved to the register whose clock arrival is nearest the
mean (``-reference_pin``), and no file of the sign-off tools is sourced.
The reasons for every exception stand in the project's constraint files.

2. Outline, pins and layers
===========================

The outlines are given below, in micrometres from the top's origin.

===============  ===================  ===================================================
Level            Outline              Placement
===============  ===================  ===================================================
``ltr_top``      645.03 x 161.19 um   on the die edge, PHY to the south
``ltr_cluster``  152.55 x 44.82 um    four copies in a row at y = 4.224 um, at x = 0,
                                      164.16, 328.32 and 492.48 um, cluster 0 to 3
                                      west to east
===============  ===================  ===================================================

The three rows between the south edge and the partitions form the port
buffer band. It holds the buffers of the PHY ports, of the PHY control
port and of ``rst_core_n``, each placed beside its pin, and no other
cells. Each of the three channels between the partitions is 11.61 um wide
and holds 179 rows of 9.45 um, from the band up to the logic rows above
the partitions, between the 1.08 um halos of its two partitions. Every
channel row ends in a tap cell on both sides. A fence keeps placed logic
out of the channel rows, and its only members are the channel's spare
cells (section 8). Decaps and fillers take the remaining sites. In the
final layout of run ltr_top-35 each channel holds 358 taps, 1,439 or
1,440 decap cells, 356 or 359 fillers and the 10 or 11 cells of its spare site,
and no other cell, which fill its 459.05 um2 of rows (``make
channel-cells`` in the own checks). The routed picture's density map
counts no filler or decap cell, in 10 um bins from the core's origin, so
a bin that lies wholly inside a channel shows only its taps and spares
and is drawn darkest. Only the third channel has such a bin, which is
why it looks darker than the other two.

The pins of ``ltr_top`` are on three sides, as below (final layout of
run ltr_top-35, which the ECO keeps).

=====================================  ======  =====  ==============================================
Pins                                   Side    Layer  Position
=====================================  ======  =====  ==============================================
``phy_rx_data``, ``phy_tx_data``       south   M5     below each partition's lane pins, in the
                                                      PHY's bump order
``fclk_rxN``, ``rst_rxN_n``            south   M5     between lanes 8 and 9 of cluster N
                                                      (``fclk_rx0`` at x = 76.14 um, then every
                                                      164.16 um)
``clk_core``, ``rst_core_n``,          south   M5     together at x = 317.7 to 327.3 um, between
``phy_ctl_*``                                         clusters 1 and 2 (``clk_core`` at 322.04 um)
``adp_*``                              north   M5     above each cluster, in cluster and logical
                                                      lane order
``scan_*``                             west    M4     y = 51.7 to 102.9 um
``apb_*``, ``pclk``, ``presetn``       west    M4     y = 103.5 to 159.0 um
``VDD``, ``VSS``                       top     M9     16 straps of each net, 1.6 um wide, over the
                                                      whole height (VDD at x = 13.48 + 40k um,
                                                      VSS at x = 10.28 + 40k um)
=====================================  ======  =====  ==============================================

The PHY's bump order is the physical lane order. Lane ``l`` of cluster
``c`` is ``phy_rx_data[288c+16l+15:288c+16l]`` and the same bits of
``phy_tx_data``, with lane 0 at the west end of its cluster and the RX and
TX pins of a lane together. Lanes 16 and 17 of each cluster are the spares.
The supply pins of the abstract also hold short M9 straps in the channels
between the partitions (three of VDD and two of VSS, from y = 1.07 to
56.35 um).

The top routes signals on M2 to M7. Its grid takes the M1 and M2 rails,
straps on M5, M6 and M7, M8 straps 1.5 um wide with each net every 5 um,
laid so that every bump row lies on an M8 strap of its own net, and the M9
straps at the 40 um bump pitch. No metal layer is left free over the
block. The abstract of ``ltr_top`` obstructs every metal layer, M1 to M9,
over the whole outline, so the chip routes nothing across the block and
reaches its pins at the edges and its supply straps from above. The
partition routes on M1 to M6, and its abstract obstructs M1 to M6 over its
whole outline, so the top crosses the partitions with signals on M7 only.
Both abstracts also cover the threshold-voltage implant layers over the
outline.

3. Power
========

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal, on the M9
straps of the top. Static IR drop is analysed with one VDD and one VSS
feed point every 40 um each way on those straps, as the package bumps
above the block feed it. These points are the power sources of the top's
sign-off configuration. Each lies where an M8 strap of its net crosses an
M9 strap of its net, and each VSS point stands 2.5 um above its VDD point.
The feed points are given below in micrometres from the block's origin.

======  =========================================  ==========================
Rail    x                                          y
======  =========================================  ==========================
VDD     14.28 + 40k, k = 0 to 15                   20.60, 60.60, 100.60, 140.60
VSS     11.08 + 40k, k = 0 to 15                   23.10, 63.10, 103.10, 143.10
======  =========================================  ==========================

The IR drop allowed for the block is 3% a rail, from ideal sources at the
feed points down to the cells, with 2% for the top and 1% for the
partitions. Each SRAM is counted at 3 mW, its full activity. Any drop
between the chip's supply and the feed points is the chip's and adds to
the block's, so the chip must keep the supply at the feed points within
its own budget, above the block's 3%.

The drops on the final layouts are given below, from runs ltr_top-35 and
ltr_cluster-28. The sum is that of the two sign-off
figures, as the run's own IR share check reads them.

==========  ===================  ======================  ==========================
Rail        Top (limit 2%)       Partition (limit 1%)    Sum (limit 3%)
==========  ===================  ======================  ==========================
VDD         1.546%               0.262%                  1.809%
VSS         1.435%               0.286%                  1.721%
==========  ===================  ======================  ==========================

The top's worst drop reads 10.8 mV on VDD and 10.0 mV on VSS in run
ltr_top-35, against 11.6 and 10.8 mV in release 1.5, since the SRAM clock
gates lower the top's power at the workload from 109.54 to 84.82 mW. The
power check of run ltr_top-35 counts each partition at the 12.40 mW of
its own run. The place of the
worst node was not read again for this release. The decaps in the channels draw no static
current, so they do not lower these drops. The SRAM power and so every
drop that includes it rests on the typical SRAM model and is an
estimate.

4. Clocks
=========

The clocks that the chip provides are listed below. Every functional clock
is asynchronous to the others. The insertion figures are the latest clock
arrival at any register or macro at SS, which is the same at both grades.
They come from the project's clock report of the layout of run ltr_top-42
at 1.1 GHz, read on flat timing with the parasitics that runs ltr_top-42
and ltr_cluster-33 extracted.

================  ==============  ==================================  =====================================
Clock             Period          Insertion at SS (limit)             What the chip provides
================  ==============  ==================================  =====================================
``clk_core``      1.0 ns or       472.7 ps from the top pin (575 ps)  the chiplet PLL. The PHY and the
                  0.909 ns                                            adapter layer are balanced to 575 ps
``fclk_rx0..3``   as clk_core     242.9 ps from the partition pin     the PHY's forwarded clocks,
                                  in each partition (350 ps)          frequency-locked to clk_core, duty
                                                                      cycle 50% with at most 5% error
``pclk``          10 ns           not limited                         the APB clock
``scan_clk``      10 ns           640.8 ps from the top pin to the    the shift clock, which every clock
                                  clk_core tree in shift mode (not    root takes in shift mode
                                  limited)
================  ==============  ==================================  =====================================

The ``clk_core`` pin drives one BUFx16f_ASAP7_75t_L, fixed beside the pin
in the port buffer band at the foot of the middle channel. That
buffer carries the clock up the channel to the test clock mux above the
partitions, where the tree starts, so the pin's load is that one buffer
input.

The four partition ``clk_core`` pins are fed from a trunk of their own.
Its root buffer stands beside the tree's root buffer and takes the same
input net. A BUFx16f LVT stands midway between clusters 0 and 1 and
between clusters 2 and 3 (x = 162.7 and 491.0 um), 3 um above the
partitions' north edge, and a BUFx4 LVT beside each pin drives it. The
four branches therefore hold the same cells and no delay buffer, so their
delays scale alike from SS to FF. The clock ECO balances the pins on
sign-off's extraction at SS, TT and FF together, and the clock report
reads them 4.1, 4.4 and 4.5 ps apart on the layout of run ltr_top-35,
against 1.5, 1.5 and 1.6 ps in release 1.5. The design plan (section
5.1) gives the reason for the trunk.

Each SRAM is clocked through a clock gate of its own (ICGx8DC LVT),
placed beside its clock pin in the result store. The gate is enabled by
the SRAM's registered chip enable and opened by ``scan_en``. The chip
therefore sees an SRAM clock only in cycles in which that SRAM is
accessed, and in shift mode every gate is open and passes ``scan_clk``.
No port or register behaviour changes, because an SRAM edge with the chip
enable low writes nothing and its read data is not selected. At the
workload the eight SRAMs draw 1.28 mW on their Liberty view, against
22.60 mW with free-running clocks (run ltr_top-35). The gate adds about
35 ps at SS, which the clock stage takes up by tapping the tree higher,
and the SRAM clock offsets below include it.

The same report gives the balance inside the block, below in ps, the
worst over both modes. Every figure is within its limit at every corner.

==========================================  ==============  =============  =============  ===============
Figure                                      SS              TT             FF             Limit
==========================================  ==============  =============  =============  ===============
clk_core skew across the hierarchy          78.9            61.7           55.3           100
partition clk_core pins, spread             4.1             4.4            4.5            10 (plan)
clk_core skew in a partition                13.0            9.5            10.8           80
fclk_rx skew in a partition                 29.1            19.2           15.2           80
scan_clk skew in a partition, both trees    67.4 to 76.8    38.4 to 40.0   23.7 to 27.2   80
scan_clk skew across the hierarchy          97.3            61.7           55.3           100
lead of scan_clk pin over clk_core pin      56.1 to 64.8    49.1 to 50.7   40.0 to 43.8   45 to 72, 30 to
                                                                                          57, 22 to 47
                                                                                          (plan)
SRAMs ahead of their input registers        31.3 to 36.1    25.9 to 28.5   22.5 to 27.8   20 to 40 (plan)
==========================================  ==============  =============  =============  ===============

Note that the scan_clk skew across the hierarchy (97.3 ps) and over both
trees of cluster 2 (76.8 ps) lie within 3.2 ps of their limits at SS.
The clock report of the ECO's top (run ltr_top_eco-05) reads within
0.1 ps of the base top's.

In shift mode ``scan_clk`` clocks both trees of a partition and every
register of the top. The fclk_rx tree is reached from the partition's
``scan_clk`` pin through its test clock mux, and at SS its insertion from
that pin (304.4 ps) exceeds that of the clk_core tree from the
``clk_core`` pin (184.5 to 185.1 ps) by 119.3 to 119.9 ps, partition by
partition, in run ltr_top-35. The top therefore drives each ``scan_clk`` pin ahead of the
``clk_core`` pin by a lead, from a trunk of its own that starts on the
clk_core test mux's ``scan_clk`` input (Kapiti-LTR design plan, section
5.6). The partition's shift constraints give its ``clk_core`` port a clock
of its own, ``scan_clk_core``, whose source latency is the lead at which
hold is judged: 90 ps at SS, 70 ps at TT and 58 ps at FF. A chip that
reuses the partition's constraints must keep that relation. Its own
sign-off reads 13.3 ps of clock skew in run ltr_cluster-28.

Every partition's lead lies within the plan's band at every corner, at
most 43.8 ps at FF against the 58 ps at which hold is judged, so the
crossings from the fclk_rx tree into the clk_core tree are covered. The
shift views of the partition leave the lead out, since it is the top's to
deliver.

The port budgets count from the mean clock arrival at the block's own port
registers, not from the 575 ps figure. In run ltr_top-35 the mean
clk_core arrival at the top's port registers is 415.9 ps at SS,
316.3 ps at TT and 260.2 ps at FF. On the layouts of ``0b92375`` the mean
of the early and late clk_core arrivals at the partitions' registers was
390.9 ps at SS and 242.9 ps at FF (flat timing of the hold budget), and
that figure was not read on the final layouts. The views hold these
arrivals, so the chip needs them only to judge how far its balance point
lies from the block's.

The port budgets of both modes are given below, each as the delay left
outside the block.

=================  ======================  =========================  =============================
Ports              Functional              Shift                      Counted from
=================  ======================  =========================  =============================
``phy_rx_data``    350 ps max, 40 ps min   5 ns max, 0 min            the clock pin, ``fclk_rxN`` in
                                                                      functional mode and
                                                                      ``scan_clk`` in shift mode
``phy_tx_data``    350 ps                  5 ns                       the mean arrival
``phy_ctl_*``      400 ps                  5 ns                       the mean arrival
``adp_*``          450 ps                  5 ns                       the mean arrival
``apb_*``          5 ns                    5 ns                       the mean arrival
``scan_in``        bounded to 5 ns, no     5 ns, from the falling     the mean arrival in shift
                   hold check              edge for chains 8c+5 to    mode
                                           8c+7
``scan_out``       bounded to 5 ns, no     5 ns                       the mean arrival in shift
                   hold check                                         mode
=================  ======================  =========================  =============================

PHY RX data is captured on the falling edge of its clock, so the 40 ps
minimum leaves half a cycle for hold. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 5 fF in the constraints.

5. Resets and test modes
========================

Each domain has its own reset pin, asserted asynchronously and released
through a reset synchroniser in each clock that it closes. Interface
section 6 states what each reset does alone. The chip must keep the
conditions below.

==============  ===========================  ===================================================
Reset           Domain                       Condition
==============  ===========================  ===================================================
``rst_core_n``  clk_core, both levels        low for at least 3 pclk cycles (30 ns), with
                                             clk_core and pclk running
``rst_rxN_n``   fclk_rx of cluster N         low until the fclk_rx logic is reset, 8 fclk_rx
                                             cycles after the pin falls, with fclk_rxN and
                                             clk_core running
``presetn``     APB side                     low for at least 2 pclk cycles, with pclk running
==============  ===========================  ===================================================

The test pins are static in each mode, as below. Capture with
``scan_mode`` at 1 and ``scan_en`` at 0 is not a timing mode of the block,
and no constraints are given for it.

=========  =============  ===========  ===================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===================================================
func       0              0            functional clocks, ``scan_clk`` held low
shift      1              1            ``scan_clk`` at 100 MHz, ``clk_core``, ``pclk`` and
                                       ``fclk_rx0..3`` held low
=========  =============  ===========  ===================================================

6. Hold budget
==============

``make hold-budget`` reports each level from its final layout. Hold slack
is reported at SS, TT and FF in both modes by launch and capture clock,
with the worst paths of each pair. Crossings between the asynchronous
clocks carry no hold check and are listed by their bounded paths. Hold
buffers are counted by clock pair and by the place they serve, as a share
of the standard-cell area. The top's report adds flat timing of the whole
hierarchy, both netlists with their parasitics, in both modes. A report
that cannot be read, a hold miss or a share over the limit fails the
check.

The hold budget times each level alone with the flow's own extraction,
and the flat hierarchy with the netlists and parasitics of the sign-off
runs, as ``make flat-timing`` does, so that both give the same flat
figures. The results below are those of the own checks of release run
1.7 at 1.1 GHz, the partition on the layout of run ltr_cluster-34 and the
top on that of run ltr_top-43. The worst hold slack of each level alone is
8.0 ps in the partition and 10.2 ps at the top. The flat hierarchy's worst
hold slack, in ps, is below. Hold does not depend on the grade here, and
flat timing at 1.0 GHz gives the same figures.

======================================  ===================  ===================  ========================
Figure                                  SS                   TT                   FF
======================================  ===================  ===================  ========================
flat hierarchy, functional mode         23.1                 16.1                 7.8
flat hierarchy, shift mode              23.1                 16.1                 3.7
======================================  ===================  ===================  ========================

The worst path from a partition into the top at SS reads 72.1 ps
(u_cluster3's ``lane_check[9]`` lock into the result store's
``pair_wdata[447]``), and the worst input path into a partition 57.2 ps
(from ``adp_tx_data[59]``). The worst flat setup slack is 40.2 ps at
1.1 GHz and 131.2 ps at 1.0 GHz (functional, SS).

Release 1.6 sets the hold margin by path group. The first hold repair of
the partition runs at global route, and the repair after the route
finishes it. Each level's worst hold slack by launch and capture clock on
release 1.6's layouts (runs ltr_cluster-28 and ltr_top-35) is given
below, in ps, from its hold budget report. Every endpoint is
counted under the clocks of its worst path, and the four fclk_rx clocks
of the top are given together.

===========  =====  ================================  ==============  ==============  ==============
Level        Mode   Launch > capture                  SS              TT              FF
===========  =====  ================================  ==============  ==============  ==============
partition    func   clk_core > clk_core               39.7            20.6            8.3
partition    func   fclk_rx > fclk_rx                 35.4            18.8            10.0
partition    shift  scan_clk_core > scan_clk_core     39.7            20.6            7.7
partition    shift  scan_clk > scan_clk               35.4            18.8            10.0
partition    shift  scan_clk > scan_clk_core          62.5            28.9            5.1
``ltr_top``  func   clk_core > clk_core               22.3            17.1            10.1
``ltr_top``  func   pclk > pclk                       32.8            18.3            10.3
``ltr_top``  func   fclk_rxN > fclk_rxN               273.6 to 274.1  344.9 to 345.4  385.5 to 385.9
``ltr_top``  shift  scan_clk > scan_clk               22.3            17.1            10.1
===========  =====  ================================  ==============  ==============  ==============

The partition's own sign-off (run ltr_cluster-28) reads 7.1 ps of hold
in shift mode at FF and 8.8 ps in functional mode. The hold budget's
5.1 ps at FF is read on the flow's extraction.

The hold buffers of each level are below, by the clock pair of the worst
hold path through each buffer. The share is taken over the level's
standard-cell area without the spare cells. The partition's buffers must
stay under 3% of that area (design plan, section 11) as well as the 8% of
the specification.

==========================================  ==================  ==================
Launch > capture                            ``ltr_cluster``     ``ltr_top``
==========================================  ==================  ==================
clk_core > clk_core                         319 (0.71%)         436 (1.01%)
scan_clk > scan_clk                         16 (0.04%)          27 (0.06%)
scan_clk > scan_clk_core                    4 (0.01%)           none
scan_clk_core > scan_clk_core               9 (0.02%)           none
total (limit)                               348, 0.78% (8%)     463, 1.07% (10%)
==========================================  ==================  ==================

The same buffers are given below by the place they serve. The partition
boundary row sums the report's rows of the boundary pins.

==========================================  ==================  ==================
Place                                       ``ltr_cluster``     ``ltr_top``
==========================================  ==================  ==================
scan chains                                 22 (0.05%)          276 (0.64%)
core logic, the crossings included          1 (0.00%)           54 (0.12%)
crossbar inputs                             274 (0.62%)         none
SRAM inputs                                 none                84 (0.19%)
partition boundary pins                     51 (0.11%)          49 (0.12%)
total (limit)                               0.78% (8%)          1.07% (10%)
==========================================  ==================  ==================

With the chains in clock order the partition's scan links need almost no
buffers (22, against 2,134 in release 1.5), and no fclk_rx path needs
one. The crossbar inputs now hold most of the partition's buffers. At the
top, where only two chains are restitched (section 7), the chain buffers
fell from 300 to 276, while those on core logic (54, from 15), SRAM
inputs (84, from 47) and the partition boundary pins (49, 36 of them on
``res_lane``) rose, and the cause of that rise was not traced. SRAM read
data needs no buffer, since the SRAM's clock-to-output is 218 ps. The SRAM figures rest
on the typical SRAM model and are estimates. The hold budget of the
ECO's top (run ltr_top_eco-05) counts the same buffers, and its flat
hierarchy reads 22.2, 17.1 and 8.2 ps at SS, TT and FF.

7. Scan
=======

The block has 40 scan chains, numbered by their ``scan_in`` and
``scan_out`` bits: chains 8c to 8c + 7 lie in partition c, and chains 32
to 39 at the top. No chain holds more than 800 flops or mixes two clock
domains. The ASAP7 scan flop has an inverted output only, so a chain
inverts its data once for each flop and inverter on it, and the tester
must expect each chain's parity. Latency is the number of shift cycles
from ``scan_in`` to ``scan_out``, which is one less than the flops where a
falling-edge flop is followed by a rising-edge one. The domain is the
functional clock port that reaches the clock pins of a chain's flops, and
a chain with flops of two domains would show both.

In release 1.6 both levels restitch their chains after the clock tree,
in the order of the clock gates and leaf buffers that clock their flops,
so that a chain crosses from one leaf to another as seldom as it can.
Each chain keeps its ``scan_in`` and ``scan_out`` pins and its domain. In
the partition every chain is restitched, and 4,968 of the 5,242 links
join two flops on one leaf buffer (run ltr_cluster-28, against 2,630 in
release 1.5). At the top only chains 36 and 37 are restitched. Chains 32
to 35 and 38 pass from a flop to the next through that flop's output
inverter, which the restitch does not trace, so they are left in the
order of placement, as is chain 39. The tester must take each chain's
flop order and parity from the trace of the final netlists of the
release, never from an earlier one.

The scan chain table below is generated by ``make scan-table`` from the
trace in the hand-off package of the base top (run ltr_top-35), which
the ECO keeps. The trace counts 25,032 scan flops, all of them on the 40
chains, and 148 spare scan flops on none. The scan shift test passed on
every chain of both levels.

============  ==========  =======  =========  ==========
Chains        Domain      Flops    Latency    Inverted
============  ==========  =======  =========  ==========
8c to 8c+3    clk_core    637      637        yes
8c+4          clk_core    633      633        yes
8c+5, 8c+6    fclk_rx     677      676        yes
8c+7          fclk_rx     675      674        yes
32 to 37      clk_core    592      592        no
38            clk_core    587      587        yes
39            pclk        53       53         yes
============  ==========  =======  =========  ==========

Chains 8c+5 to 8c+7 start with the partition's falling-edge PHY RX capture
flops (64, 160 and 64 of them). The spare scan flops of both levels
(section 8) and the SRAMs are on no chain.

8. Spare cells
==============

Both levels carry spare cells for a fix in the metal layers alone, about
1% of each level's standard-cell area. Every spare has its inputs tied to
a tie cell of its own site, its outputs open and its placement fixed. The
cells are named ``spare_NN_K``, where NN is the site, the tie cells
``spare_NN_tie_low`` and ``spare_NN_tie_high``, and the tie nets
``spare_NN_low`` and ``spare_NN_high``. A fix disconnects a spare's pin
from its tie net and routes it to the logic. The spare flops are on no
scan chain and on no clock tree, so a fix that uses one must also connect
its clock, and its scan pins if it is to be tested. The final netlists
contain the spares, which drive nothing, and the timing views have no arc
through them.

``make spare-map`` writes the map of each level from its final layout
into ``build/checks/spares/LEVEL.rpt``. It also fails if a spare is not
fixed, if an input is off its tie or an output drives a net, or if a
count differs from the plan. The maps below come from the own checks, the
partition's on the layout of run ltr_cluster-28 and the top's on that of
run ltr_top-35, in four columns of the die and two bands split at
half its height. The partition's regions are 38.1 um wide and split at
y = 22.4 um. The top's columns are 161.3 um wide, about one partition
each (cluster 0 to 3 west to east), and split at y = 80.6 um.

The spares of one partition are given below. Each of the four copies
holds the same cells. The partition's 24 sites lie in three lines of
eight, at about y = 2 to 8, 15 to 25 and 34 to 38 um, so the middle line
counts mostly to the south band.

=====================  ===  =====  ====  =====  ===  ===  ====  ====  ======  =====
Region                 INV  NAND2  NOR2  AOI21  MUX  BUF  SDFH  SDFL  DFFHQN  Total
=====================  ===  =====  ====  =====  ===  ===  ====  ====  ======  =====
south, x 0 to 38       8    8      8     4      4    4    4     2     2       44
south, x 38 to 76      6    6      6     3      3    3    3     2     2       34
south, x 76 to 114     8    8      8     4      4    4    4     0     0       40
south, x 114 to 153    8    8      8     4      4    4    4     2     2       44
north, x 0 to 38       4    4      4     2      2    2    2     0     0       20
north, x 38 to 76      6    6      6     3      3    3    3     1     1       32
north, x 76 to 114     4    4      4     2      2    2    2     1     1       22
north, x 114 to 153    4    4      4     2      2    2    2     0     0       20
all                    48   48     48    24     24   24   24    8     8       256
=====================  ===  =====  ====  =====  ===  ===  ====  ====  ======  =====

The spares of the base top's own logic are given below. The top has 30
sites. 27 stand over its logic rows, and one stands in each partition
channel, in the row nearest the channel's middle (sites 27, 28 and 29).
The channel sites count to the south band, which holds the rows above the
partitions, and the north band holds those around and above the SRAMs.
The table is that of the base top (run ltr_top-35), with all 300 spares
free. The ECO takes eight of them (section 12), three INVx2, one
NAND2x1, three NOR2x1 and one AOI21x1, and leaves 292 free.

=========================  ===  =====  ====  =====  ===  ===  ====  ======  ======  =====
Region                     INV  NAND2  NOR2  AOI21  MUX  BUF  SDFH  DFFHQN  DFFASR  Total
=========================  ===  =====  ====  =====  ===  ===  ====  ======  ======  =====
south, x 0 to 161          4    4      4     2      2    2    2     0       0       20
south, x 161 to 322        7    8      8     3      3    3    2     1       0       35
south, x 322 to 484        3    2      2     2      2    2    1     0       0       14
south, x 484 to 645        6    6      6     3      3    3    2     1       1       31
north, x 0 to 161          8    8      8     4      4    4    2     1       1       40
north, x 161 to 322        12   12     12    6      6    6    5     1       1       61
north, x 322 to 484        12   12     10    5      5    6    3     1       0       54
north, x 484 to 645        8    8      10    5      5    4    3     1       1       45
all                        60   60     60    30     30   30   20    6       4       300
=========================  ===  =====  ====  =====  ===  ===  ====  ======  ======  =====

The cells are INVx2, NAND2x1, NOR2x1, AOI21x1, AO22x1 (a 2:1 mux with
one of the site's inverters on the select), BUFx4, the rising-edge scan
flop SDFHx1, the falling-edge scan flop SDFLx1, DFFHQNx1 and the
asynchronous set and reset flop DFFASRHQNx1, all LVT. On top of these
each partition has 24 tie cells and the top 34. The partition's spares
take 34.64 um2 and the top's 36.54 um2. The
Kapiti-LTR design plan (section 7.3) derives the mix and the count.

9. Typical-only SRAM model
==========================

The ``fakeram_256x128`` view is typical only. It carries a 10% derate
early and late in both modes, and every figure that rests on it is an
estimate: the SRAM hold buffers and read-data slack of section 6, the SRAM
clock offsets of section 4 and the IR drop of section 3.

10. Open items
==============

Runs ltr_cluster-28 and ltr_top-35 ended in SIGNOFF PASS, and run
ltr_top_eco-05 in SIGNOFF FAIL. Sign-off's gate-level simulation of the
ECO's top failed test ``eb_close_reset`` (seed 5) on the final netlist,
with each of the four fills of unknown states, as below::

    cluster 1 recentre at cycle 7367, words skipped
    BENCH FAIL 7368.500 ns: cluster 1 adp_rx_valid 0 1 cycles after the first new word of a recentre
    BENCH FAIL 7369.500 ns: cluster 1 presented 1 new words after a recentre (skip 1), expected 2

Release run 1.6 ended the same way (SIGNOFF OPEN with a pending row). The
cause lay in the ECO's bench patch, not in the netlist: the skipped words
and the first new word were idle, all-zero words, so the bench counted the
skip a cycle late, while the design closed the port as the interface
specification's stage table (section 3.2) gives (run record
``runs/ltr_top_eco-07-idle-word-skip.rst``). With the corrected patch,
release run 1.6.1 passed every gate-level run and signed off the ECO's
top, so the item is closed for integration. The open items and their
meaning for integration are given below.

==============================  ===========================================  =========================================
Item                            Figure                                       For integration
==============================  ===========================================  =========================================
ambiguous skip in the ECO's     at a skip whose skipped words and first new  none at the block's ports. The stage
bench                           word are idle, the bench cannot tell a       table is checked at every skip and
                                close one cycle late from an on-time one     repeat whose words differ
                                (verification plan, section 7.1)
partition mutants seen only     cluster mutants 0, 5, 21 and 106, top        none at the block's ports. The top never
at the partition's ports        mutant 96 and mutant 15 of the second        gives the partition the stimulus that
                                draw have no test, because no bench of       shows them (verification plan, section
                                the partition alone exists. The              6.1)
                                partition's draw catches 27 of 30 and 18
                                of 20 (run ltr_cluster-23)
mutant 20 of the second draw    history bit 11 of lane 9 in cluster 2        a locked checker that meets a repeat of
                                cleared in cycles without valid data. It     its elastic buffer inside a dwell is not
                                changes the top's ports and has no test.     covered by the bench
                                The draw catches 27 of 30 and 20 of 20
                                (development run so-tst-8)
shift scene of the top's        sign-off times the partitions on their       flat timing stands in and meets every
sign-off                        functional views in shift mode, so PHY RX    corner in shift mode, with 311.3 ps of
                                data into the partitions is untimed there    setup from ``phy_rx_data`` and 11.2 ps
                                (section 11)                                 of hold from ``adp_tx_data[539]`` at
                                                                             FF (layout of run ltr_top-35)
setup margin of the top at SS   at 1.1 GHz the tops of release 1.7.2 keep    none at the block's ports
                                9.5 ps from ``adp_tx_valid[0]`` into
                                u_cluster0 (runs ltr_top-55 and
                                ltr_top_eco-13)
read edge of the register       a read that takes the value of one           software sees the value of the sixth
block                           clk_core edge early passes every bench run   clk_core edge, as the interface gives it;
                                (verification plan, section 6)               no bench run holds the block to it
runs at the 1.1 GHz clocks      sign-off simulates at 1.0 ns; the bench's    none at the block's ports
                                twelve runs pass on the RTL at 0.910 ns and
                                the power workload on the netlist
==============================  ===========================================  =========================================

11. What was run and what was not
==================================

Both levels were built from a clean checkout by ``make signoff`` with
records, and the sign-off command was run on each layout. Run
ltr_cluster-28 passed 27 checks and run ltr_top-35 passed 29,
equivalence, the goals, DRC, LVS, the bench, coverage and mutants among
them. Run ltr_top_eco-05 passed 29 and failed the gate-level simulation
(section 10). The other checks did not apply, because
the kit has no antenna rules, no rebuilt view or failing case is listed,
the base top's configuration freezes nothing and the record check wrote
its figures to ``runs/signoff.csv`` without comparing them. The own
checks then ran on these layouts: flat timing and the clock report on
sign-off's extraction, the threshold-voltage mix and the IR share, and
for each level the hold-buffer share, the hold budget, utilisation, the
spare map, the X check after reset and the scan shift. On the ECO's top
they ran as the ECO's checks, with its wiring and clock coupling against
the base top, its equivalence with the ECO's RTL and its hand-off
package. Every own check passed on the three layouts.

The base top of the first development run (run ltr_top-34) passed
sign-off too, but its restitch had left forks in five of the top's
chains, so its scan shift, the hand-off packages and the scan table
failed. The restitch now leaves such a chain as placed (section 7), and
the top was built and signed off again as run ltr_top-35. The partition's
layout did not change.

The top's setup slack at SS is 6.1 ps in run ltr_top-35 and 6.0 ps in run
ltr_top_eco-05, against 45.4 ps in run ltr_top_eco-03 of release 1.5, on
the APB address decode path (``u_apb_bridge.access_addr[11]`` to
``u_registers.response_data[3]``). It is positive, but well under the
30 ps that the repair after the tree keeps. On the flow's extraction that
repair ends at 30.4 ps, and the final repair after the detailed route at
7.9 ps. The cause of the loss was not traced. The top's hold slack is
8.2 ps (FF) in run ltr_top-35 and 8.1 ps in run ltr_top_eco-05, against
9.0 ps in release 1.5. The partition's worst setup slack is 59.5 ps in
run ltr_cluster-28, in functional mode at SS, where release 1.5 read
126.0 ps, since the RVT scan flops have a longer clock-to-output. Its
worst hold slack is 7.1 ps, in shift mode at FF.

The package was read back by hand on the layouts of commit ``0b92375``,
built before release 1.0, and this was not repeated on the final
layouts. Each level's package was read in the open timer alone: the
netlist, one corner's SPEF, the constraints of a mode and, at the top,
the partition's view of that mode and the SRAM view, with no file of the
project or the sign-off tools. Neither read gave a warning other than
those of the kit's own libraries. The results matched the flow's own
final report on the same layout, as below (slack in ps, layouts of
``0b92375``).

===========  ===============  ========================  ========================
Level        Mode and corner  Package read back         Flow's final report
===========  ===============  ========================  ========================
``ltr_top``  func, SS         hold 24.8, setup 14.1     hold 24.8, setup 13.6
``ltr_top``  shift, FF        hold 10.0, setup 290.9    hold 10.1, setup 4498.4
partition    func, SS         hold 29.6, setup 119.7    hold 29.6, setup 119.9
partition    shift, FF        hold 11.9, setup 64.7     hold 11.9, setup 65.1
===========  ===============  ========================  ========================

The top's shift setup differs because the flow times the top's shift mode
with the partitions' functional views, whose PHY RX arcs refer to the
``fclk_rx`` pin, which is held low in that mode. Those inputs are then
untimed. The shift views time them, and the 290.9 ps agree with flat
timing of the hierarchy (291.0 ps, from ``phy_rx_data`` to a capture
flop).

The sign-off configuration cannot give each mode its own partition views.
A macro has one view a corner for the whole run, the variables in its
paths are filled in once a run, and a mode's variables reach only that
mode's constraints. A trial run showed this, since its shift scenes read
``ltr_cluster_SS.lib`` with the mode's variable set to the shift view.
Sign-off's shift scene therefore stays on the functional views, as the
top's shift constraints state. PHY RX data into the partitions is untimed
there, and the arcs of the partitions' clk_core data inputs stay disabled.
Flat timing of the hierarchy stands in for that scene at the partition
boundary, and read 301.7 ps of setup from ``phy_rx_data`` in shift mode at
FF on the layouts of release 1.0. A second trial gave the shift views for
the whole run and dropped the disabled arcs. Its shift scenes passed, with
299.4 ps of setup from ``phy_rx_data`` and 7.8 ps of hold at FF, and 24.1
ps of hold at the adapter inputs, whose checks the shift views keep. That
run also timed the functional mode on the shift views, so it cannot stand
as sign-off. Both trials were made on the layouts of release 1.0 and are
recorded in run ltr_top-12.

The package was not read back on the final layouts. The views were not
compared against flat timing in a chip context, and no chip-level run has
read the package. The top's shift view rests on the partitions' shift
views, and neither was checked by the sign-off command. The package's GDS
was not given a DRC or LVS run of its own beyond the sign-off runs of
each level. No analysis of switching transients was made, so the charge
that the channel decaps hold is not credited anywhere.

12. ECO of releases 1.4 to 1.6
==============================

The ECO changes the top's register behaviour in the metal layers alone
and leaves the partitions as they were. Its behaviour is that of release
1.4. A set STATUS.eb_slip[c] clears LINK_OPEN.rx_open[c] and holds it at
0 until CTRL[4] has cleared the flag, after which a write of 1 opens the
port again. tx_open, the other clusters and the boundary's clearing of
LINK_OPEN are unchanged. The Kapiti-LTR interface gives the behaviour
edge by edge (sections 3.2, 4.5, 6, 7.1 and 7.2). Software must read
LINK_OPEN back after every CTRL[4] and treat an RX-open bit that reads 0
on a port it had opened as a slip (section 4.5), because CTRL[4] clears
the flags of all four clusters at once.

Release 1.6 applies the ECO by its script to the base top of run
ltr_top-35. Each bit takes the nearest site that holds its cells and taps
the repeater stage of its cluster's ``sts_eb_slip`` net nearest that
site, with repeaters found by their Liberty function. On this base the
rule puts bit 3 on site 28, the spare site of the middle partition
channel, where release 1.5 used site 10. The estimated load of the new
branch must lie within the tap driver's limit, or a spare BUFx4 would
drive the branch. The mapping is given below, from the ECO's own mapping
report, with each cell's origin and the estimated load of each tap net
against its driver's limit. No bit needed the buffer.

=====  ====  ======================================  ===========  ==============
Bit    Site  Cells and place (um)                    Tap net      Load / limit
=====  ====  ======================================  ===========  ==============
0      03    spare_03_1 INVx2 (310.6, 58.3),         net4950      43.2 / 82.5 fF
             spare_03_5 NOR2x1 (311.0, 58.3)
1      03    spare_03_2 INVx2 (310.8, 58.3),         ``_04875_``  28.0 / 36.5 fF
             spare_03_6 NOR2x1 (311.0, 58.1)
2      03    spare_03_3 NAND2x1 (310.4, 58.1),       net4952      23.7 / 51.2 fF
             spare_03_7 AOI21x1 (311.1, 57.8)
3      28    spare_28_1 INVx2 (322.3, 25.9),         net4955      28.8 / 69.0 fF
             spare_28_5 NOR2x1 (322.2, 26.2)
=====  ====  ======================================  ===========  ==============

While the ECO's nets are routed, every clock wire on M2 to M7 is fenced
by a routing obstruction (14,988 of them on this base), which is removed
before the layout is checked and saved. Within 1 um of a pin of the
change the fence narrows to the clock rule's spacing, which 110 of them
do here. On the base of the first development run (ltr_top-34) the full
guard left no room to reach the D pin of ``link_open[0]`` beside its
clock pin, and the router left a short there. The script stops if the
change leaves a failing path of its own in any mode and corner, or a
slew, capacitance or fanout violation that the base's final report does
not hold or that the change made worse. That base held such a
violation, a slew of 320.23 ps at ``rebuffer7179/A`` (flow extraction)
that sign-off's electrical check passes. The final report of run
ltr_top-35 lists no violator, and the ECO's layout has none.

No cell was added, removed, moved or resized, the fill included. The 18
nets whose pins changed were routed again, eight of them new, and every
other wire was held. The wiring check of the ECO's layout against its
base top lists the metal layers M1 to M7 and the via layers V1 to V6 as
changed, with 746.4 um of wire added and 491.2 um removed, so those are
the masks that change against the base top. The base layers, the grid
above M7, the pins and the outline are those of the base top.

Of the 262 clock nets, 57 changed their capacitance on the ECO's
extraction, by +0.015 fF in all (1,561.531 to 1,561.546 fF at each
corner), and the largest change is -0.059 fF on ``clknet_0__06497_``. The
nearest ECO wire beside a clock wire lies 0.054 um away on M3
(``clknet_leaf_31__06497_``), and the check finds every ECO wire at its
layer's clock spacing or more. The clock report of the ECO's top reads
within 0.1 ps of the base top's (section 4).

The ECO's timing is given below, in ps, from the sign-off runs of the
base top (ltr_top-35) and of the ECO's top (ltr_top_eco-05).

==============  ====================  ====================
Mode, corner    Setup, before/after   Hold, before/after
==============  ====================  ====================
func SS         6.1 / 6.0             22.4 / 22.2
func TT         194.0 / 193.3         17.3 / 17.1
func FF         210.6 / 210.6         8.2 / 8.1
shift SS        3960.0 / 3960.1       22.4 / 22.2
shift TT        4266.1 / 4266.7       17.3 / 17.1
shift FF        4445.1 / 4443.6       8.2 / 8.1
==============  ====================  ====================

The paths through the new gates have at least 83.1 ps of setup at SS
(spare_28_1 into ``link_open[3]``) and 57.5 ps of hold at FF (spare_03_3
into ``link_open[2]``), by the ECO's own report on the flow's
extraction. The electrical check of run ltr_top_eco-05 finds no pin over
its limit. Its worst slew at SS is 286.4 ps at ``output3111/A``, as on
the base top. Flat timing of the ECO's top with the partitions met setup
(5.8 ps at func SS) and hold (8.2 ps at FF) at every corner in both
modes. The ECO's top failed one test of sign-off's gate-level simulation
(section 10). The hand-off package of release 1.6 is that of the
ECO's top, with the partition's unchanged, in ``build/handoff-eco/``, and
its SPEF files are those of run ltr_top_eco-05.
