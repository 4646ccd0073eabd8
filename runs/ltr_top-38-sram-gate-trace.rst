..
   ==========================================================================
   ltr_top-38-sram-gate-trace.rst : clock and hold-buffer moves of release 1.6
   ==========================================================================

================================================================
Run ltr_top-38: the top's clock and hold-buffer moves in 1.6
================================================================

Against release run 1.5, the top of release 1.6 reads 41.2 ps more
clk_core insertion at SS, 16.8 ps more skew across the hierarchy and 91
more hold buffers (Release 1.6: area and power recovery against 1.5,
section 4). Release 1.6 changed three inputs of the top's layout at once:
the result store gained a clock gate on each SRAM, the top's flow gained a
setup margin after the tree and chains restitched in clock order, and the
partition was rebuilt, which gave the top new timing views. To separate
them, run ltr_top-38 rebuilt three tops from empty build folders, four
threads a stage, each at 1.0 GHz as its commit builds:

* release 1.5, commit ``67b2b51``, partition included
  (``/var/cache/h-trace-old``);
* the SRAM clock gates alone, commit ``e075512`` on release 1.5's
  partition (``/var/cache/h-trace-gate``), as in run ltr_top-32;
* release 1.6's top flow, commit ``cbb867c``, on release 1.5's partition
  views (``/var/cache/h-trace-mix``).

Release 1.6.1's layouts (commit ``cbb867c``, equal to release 1.6's top)
were copied from a build of that commit (``/var/cache/base161``) into
``/var/cache/h-trace-new``. The partition came out identical in both
checkouts that built it. The clock report of the release 1.5 rebuild
equals release run 1.5's line for line, and that of release 1.6.1's layout
equals release run 1.6's, so the figures below are those of the released
layouts. The gated rebuild repeats run ltr_top-32's clock stage log and
its 2,394 hold buffers.

Each layout got sign-off's parasitics only (``signoff run --only
parasitics``, once for the release 1.5 partition, which three of the tops
share), then the project's flat timing and clock report. The tree was
traced by ``scripts/clock_trace.tcl`` at SS, TT and FF and the hold
buffers by ``scripts/hold_trace.tcl`` at FF in both modes, each in one
session of the router's timing engine with sign-off's parasitics. Both
take the layout, parasitics and constraints from TRACE_DB, TRACE_SPEF and
TRACE_SDC and the scene from CORNER and MODE, and ran in each layout's own
checkout with the flow's kit settings. ``scripts/trace_compare.py`` put
the four layouts side by side, and its output is in
``/var/cache/h-trace/trace_compare.txt``.

1. The layouts
==============

The gated top and the mixed top have the same synthesized netlist and
floorplan as release 1.6's, and the gated and mixed tops are placed cell
for cell alike. Only the partition's Liberty views differ between the
mixed top and release 1.6 (its LEF and budget view are unchanged), yet
their placements differ in 4,371 moved, 464 added and 317 removed cells,
because global placement and the placement repairs are timing driven.
Every difference of the tree below between the mixed top and release 1.6
therefore comes from the new partition's views, through placement, and not
from the flow.

2. Clock insertion and skew
===========================

The figures of the four layouts are given below, in ps at SS in mode func,
on sign-off's parasitics. The write registers are the SRAM input registers
fenced beside each pair.

====================================  ===========  ===========  ===========  ===========
Figure                                Release 1.5  Gates alone  1.6 flow,    Release 1.6
                                                                1.5 views
====================================  ===========  ===========  ===========  ===========
clk_core insertion from the top pin   451.6        462.5        463.1        492.8
latest sink (write register of)       pair 1       pair 2       pair 2       pair 3
skew across the hierarchy             62.1         83.1         86.1         78.9
earliest sink (SRAM clock pin)        sram[7]      sram[0]      sram[0]      sram[5]
tree root buffer output               96.7         88.1         88.3         115.7
partition clk_core pins, mean         238.6        268.4        259.8        259.9
partition flops, mean                 420.6        449.9        440.5        439.6
other top flops, mean / latest        427.4/441.9  396.6/455.3  396.7/454.9  444.2/472.4
SRAM clock pins                       389.5-414.7  379.4-417.5  376.9-417.1  413.9-443.3
widest pair of write registers        pair 2,      pair 2,      pair 2,      pair 3,
                                      399.7-437.5  407.6-462.5  408.2-463.1  436.0-492.8
====================================  ===========  ===========  ===========  ===========

The clock gates added one cell to each SRAM branch, the gate itself at 36
to 39 ps at SS, and the SRAM clock pins of release 1.6 still lead their
pairs' mean register by 31 to 36 ps. The SRAM clock pins stay the earliest
sinks of the tree in every layout, so the gates set neither the insertion
nor its growth. The insertion is set by an SRAM write register in all four
layouts. The top flow's later changes moved the clock by little: the mixed
top reads 0.6 ps more insertion and 3.0 ps more skew than the gated one.

Most of release 1.6's rise comes with the new partition views. The builder
placed the tree's root buffer ``clkbuf_0__06497_`` at (312.3, 85.3) um, 35
um north of the test clock mux, where the other three layouts keep it
within 7 um of the mux at about (323, 51 to 57) um. The partition trunk's
root follows it. The mux stage gains 10.2 ps and the root stage 8.8 ps, so
every sink of the top arrives 19.0 ps later than in release 1.5 from there
on. The partition pins are 21.3 ps later on the mean and the partition
flops 19.0 ps later, though the partition's own insertion fell by 4.4 ps.

The other 22 ps come from pair 3's write registers. In release 1.6, 104 of
them hang on leaves 84 to 87 below ``clkbuf_6_5_0__06497_`` (BUFx8),
``clkbuf_7_9_0__06497_`` (BUFx4, a 50.6 ps stage) and
``clkbuf_8_13__f__06497_``, one level deeper than release 1.5's pair 3,
and reach 481.1 to 492.8 ps. The other 33 hang on leaf 83 of a faster
branch at 436.0 to 439.5 ps, so the pair spreads over 56.8 ps, against
24.3 ps in release 1.5. The lines of the trace::

    sram_input_3 clkbuf_leaf_83__06497_ | ... clkbuf_6_4_0__06497_ 327.0 > clkbuf_7_8_0__06497_ 350.8 > clkbuf_8_12__f__06497_ 377.9
    sram_input_3 clkbuf_leaf_85__06497_ | ... clkbuf_6_5_0__06497_ 335.9 > clkbuf_7_9_0__06497_ 386.5 > clkbuf_8_13__f__06497_ 426.7

The skew across the hierarchy is, in every layout, an SRAM clock pin about
36 ps ahead of its pair's mean, plus the distance from that mean up to the
latest write register. In release 1.5 that was 36.6 + 25.5 ps (pair 3's
pin against pair 1's latest register) and in release 1.6 36.3 + 42.6 ps
(pair 2's pin against pair 3's latest). The 16.8 ps rise is the spread of
the write registers, chiefly pair 3's split. The gated and mixed tops read
more skew (83.1 and 86.1 ps) because their own split pair, pair 2, reaches
462.5 and 463.1 ps while their SRAM clocks start at 379.4 and 376.9 ps.

The SRAM clock branch of pair 3 is listed below, one cell a column, with
the late arrival at each output (ps, SS). Both end in the pair's clock
buffer ``sram_clock_3``.

============  ========================================================
Layout        Stages from the tree root to the SRAM clock pin
============  ========================================================
Release 1.5   root 96.7, 2_1 152.7, 3_2 183.9, 4_2 224.7, 5_2 256.6
              (tap), BUFx6f 381.5, pin 390.1
Release 1.6   root 115.7, 2_1 179.9, 3_1 216.7, 4_1 246.3, 5_2 286.8,
              6_5 335.9 (tap), BUFx6f 402.7, ICGx8DC 441.0, pin 443.3
============  ========================================================

The tree holds 180 cells in release 1.5 and 194 in release 1.6, of which 4
and 12 serve the SRAM clock pins alone (the pair buffers, and from release
1.6 the eight gates), 26 and 31 the write registers alone, and 7 the
partition pins alone.

3. Hold buffers
===============

Each hold buffer was traced to the endpoint of the worst hold path through
it, at FF in both modes, and sorted into the hold budget's places. The
counts of each place agree with each release's hold budget, in the mode
that holds more of them. The skew is the capture clock's late arrival less
the launch clock's early one (at a partition output, its clk_core pin),
and the bare slack is the slack less the delay of the hold buffers on the
path and the wires that they drive, an estimate of the slack without them.

=============================  =====  =====  ==============================================
Place                          1.5    1.6    Cause in release 1.6
=============================  =====  =====  ==============================================
SRAM inputs                    47     84     77 at pair 3 (58 at sram[6], 19 at sram[7]),
                                             launched mostly from leaf 83's registers
core logic                     15     54     u_registers fed from u_eye_center's gated tree
                                             (22 endpoints, 33 buffers), APB held-to-access
partition boundary, res_lane   0      36     u_cluster3 into pair 3's late write registers
partition boundary, others     10     13     phy_ctl_ack and rst_core_n, one and two more
scan chains                    300    276    chains restitched in clock order
total                          372    463
=============================  =====  =====  ==============================================

At the 42 SRAM inputs that release 1.6 buffers, the SRAM clock arrives
19.7 ps later against the launching register than in release 1.5 on the
mean, and the data paths are 4.8 ps shorter. Their bare slack falls from
20.4 to -0.6 ps in mode func at FF. The flow sets each SRAM clock about 30
ps ahead of its pair's mean register, and pair 3's mean lies 36 to 40 ps
after leaf 83's registers, so the SRAM clocks of pair 3 (442.9 and 443.3
ps) come after those 33 registers (436.0 to 439.5 ps). At FF, with the
derates, the clock of sram[6] arrives 0.5 ps after that of
``pair_wdata[380]``. The tap of pair 3 was moved one stage up at the
routed stage, from ``clknet_7_9_0__06497_`` to ``clknet_6_5_0__06497_``,
because its lead over the mean had fallen to 21.7, 17.1 and 15.0 ps. The
clock gates alone did not add SRAM input buffers: the gated and mixed tops
carry 45 and 42.

All 36 ``res_lane`` buffers serve ``u_cluster3/res_lane[27]`` to ``[104]``
into ``pair_wdata[405]`` to ``[482]``, on leaves 84 to 86 of pair 3's late
branch (481.3 to 492.8 ps at SS). The capture clock stands 27.9 ps later
against partition 3's clk_core pin than in release 1.5, and the data path
3.4 ps longer. All were added by the repair at global route. On the routed
layout their bare slack reads -6.8 to 12.5 ps (5.2 ps on the mean) in mode
func at FF, so some of them would not be needed there.

The core logic endpoints of release 1.6 see a capture clock 7.0 ps (func)
and 8.7 ps (shift) later against launch than in release 1.5, and data
paths 3.0 to 4.5 ps shorter. The largest group, 22 registers of
``u_registers`` (``lane_start``, ``lane_low``, ``lane_width``) fed from
``u_eye_center``, is launched from the eye-center unit's gated tree, which
arrives 25.5 ps before them in shift at FF. Of the 54 buffers, 10 were
added at the tree, 29 at global route and 15 on the routed layout.

The gated and mixed tops carry 2,394 and 1,869 hold buffers, nearly all on
the adapter inputs (2,005 and 1,518), because the clock stage held each
partition pin back by one delay buffer there (run ltr_top-32). With the
new partition's views the boundary hold gap stayed within its 25 ps
allowance and no delay buffer went in, so release 1.6 has none of them.

4. Cause and proposed changes
=============================

None of the three moves is made by the clock gates' own delay. They come
from the tree that the builder made on release 1.6's placement, which the
new partition's timing views moved. The gates' own change of placement
moved the tree as well (the gated rebuild reads 10.9 ps more insertion and
21.0 ps more skew than release 1.5, from its split pair 2), but release
1.6 was placed with the new views. Two features of that tree did it: a
root buffer 35 um from the test mux (19 ps on every sink) and pair 3's
write registers split over two branches 57 ps apart. The flow leaves both
free. The clock stage aims each SRAM clock at its pair's mean register and
bounds neither the spread of a pair's registers nor the root's place.

The following changes are proposed and were not tried:

* Balance the write registers of each SRAM pair as one group once the
  tree stands, as the partition pins are, within about 15 ps at SS, and
  judge the SRAM lead against the group's earliest register as well as
  its mean. In release 1.6 this would remove most of the 77 buffers of
  pair 3's SRAM inputs and the 36 on ``res_lane`` (about a quarter of the
  top's hold buffers). With pair 3 balanced no later than the other top
  flops, the insertion would fall to the next latest sink, 482.3 ps
  (pair 1), or 472.4 ps with pair 1 balanced too, and the skew across the
  hierarchy by 10 to 20 ps.
* Place the tree's root buffer, and with it the partition trunk's root,
  beside the test clock mux. That would take about 19 ps off every
  clk_core arrival of release 1.6 at SS, bringing the partition pins back
  to about 240 ps (the plan allots 250 ps). The skew would not change,
  and since the port budgets count from the mean arrival, neither should
  hold, which was not checked.

5. Not checked
==============

Only sign-off's parasitics check ran on the three rebuilt tops; no other
sign-off check, no hold budget run and no ECO were made on them. The hold
trace ran at FF only, in both modes, so buffers whose worst path is at
SS or TT are counted under their FF path. The bare slack is an estimate
that keeps each path's wires as routed. Why the builder placed the root
buffer and split pair 3 as it did on the new placement was not traced
inside the builder. The proposed changes were not built. SRAM figures
rest on the typical-only SRAM model and are estimates.
