..
   ==========================================================================
   ltr_top-26-budget-synthesis.rst : top setup moved by partition views
   ==========================================================================

=====================================================================
Run ltr_top-26: why top setup moved, and synthesis against budgets
=====================================================================

Between release run 1.2 (ltr_top-24) and the run of its fix (ltr_top-25)
the top's setup slack at sign-off fell from 35.8 to 10.6 ps and its
clk_core insertion rose from 453.3 to 472.6 ps at SS, although the fix
changed only the partition's shift constraints and the top's lead sizing.
This record traces how the change reached the top and gives the result of
one attempt to stop it. All top builds below ran from synthesis to the
final stage at four threads, and flat timing ran on the flow's own
extraction unless a line says otherwise.

1. The worst setup paths
========================

Both runs' worst path at func SS runs from the APB bridge's access
address register into the register block's response data, a path inside
the top. The table below holds the figures of sign-off's report for each.

===================================  ========================  ========================
Figure (ps)                          ltr_top-24                ltr_top-25
===================================  ========================  ========================
startpoint                           access_addr[2]            access_addr[7]
endpoint                             response_data[1]          response_data[8]
launch clock arrival                 419.6                     436.1
capture clock arrival (less period)  360.6                     376.9
clock reconvergence pessimism        39.7                      43.6
data path                            898.2                     926.8
slack                                35.8                      10.6
===================================  ========================  ========================

Both clock arrivals moved about 16.4 ps later, because the trunk that
both branches share gained a level (clkbuf_4_1_0 and clkbuf_5_1_0, a
BUFx4 and a BUFx8, below clkbuf_3_1). That is also most of the 19 ps of
insertion. Launch minus capture less the pessimism was 19.3 ps in run 24
and 15.6 ps in run 25, so the clock cost the path 3.7 ps less in the
later run. The margin went on the data path, which is another path with
28.6 ps more delay, in a longer chain of repair inverters.

2. How the partition's views reach the top
==========================================

The partition's fix added a few hold buffers on its ``rst_rx_n`` paths and
so moved its layout a little. Its views moved by fractions of a
picosecond and a few hundredths of a femtofarad. They reach the top's
layout in four places.

* Synthesis reads the partition's SS view and maps the whole top for
  delay. At the same commit, synthesis against release 1.2's partition
  views gave release 1.2's top netlist bit for bit, and against run 21's
  views that of run 25 (17,591 and 17,665 cells). The new netlist then
  gave every later stage another start. The synthesis stamp did not count
  the views, so an incremental build would not even have redone it. It
  counts the synthesis views now.
* Placement repairs against the views. With one netlist, 313 of 20,063
  placed cells took other places.
* The tree builder times the data paths through the views and balances
  the partitions' clk_core pins against the insertion that the views
  give. With one netlist and one placement, the two sets of views gave
  trees of 25.7 and 34.8 ps of tree skew at the clock stage.
* The partitions' clk_core pins are held back by delay buffers sized from
  PHY TX hold against the views, and take 0 to 2 buffers each.

The cause therefore starts in synthesis, ahead of the clock stage, and
the clock stage adds to it.

3. The attempt
==============

The top is now synthesized against a budget view of the partition
(``scripts/budget_view.py``). It carries the partition's ports, the clock
ports and one arc a port: a setup arc of the time that the partition's
functional constraints leave inside for an input (450 ps for the adapter
inputs, 500 ps for the control inputs), and a clock-to-output arc of the
same for an output (450, 500 and 650 ps). Its pins are 1 fF and its
outputs switch in 20 ps. The view follows the partition's RTL and
constraints, and no layout. Placement, the clock tree and repair still
time the partition on its layout views.

Two tops were built from the one new netlist, against release 1.2's
partition (A) and against run 21's partition (B). A third pair (A', B')
also built the tree with the tree builder's option to ignore the data
paths, to see whether the tree then follows the placement alone. The
table below holds the results.

====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                ltr_top-24  ltr_top-25  A           B           A'          B'
====================================  ==========  ==========  ==========  ==========  ==========  ==========
partition                             1.2         run 21      1.2         run 21      1.2         run 21
top netlist                           own         own         budget      budget      budget      budget
tree skew at the clock stage (ps)     37.4        77.4        25.7        48.8        38.9        37.7
setup after the tree, func SS (ps)    82.3        51.5        81.2        50.6        66.0        49.8
setup at route, func SS (ps)          37.3        8.6         54.2        56.3        59.9        -17.1
flat setup, func SS (ps)              37.3        10.7        48.3        58.7        \           \
flat hold, shift FF (ps)              2.2         10.1        1.1         9.6         \           \
hold buffer share                     1.00%       0.60%       1.21%       1.00%       \           \
====================================  ==========  ==========  ==========  ==========  ==========  ==========

A' and B' were stopped after routing. Ignoring the data paths made the
tree no steadier (B' missed setup by 17.1 ps at route), so the tree
builder keeps timing them. The top's own flops moved less between A and
B than between runs 24 and 25, as the flat timing's clock arrivals show
below (late arrival at func SS of the same 4,190 clk_core flops).

===================================  ======================  ======================
Change of each top flop's arrival    runs 24 to 25           A to B
===================================  ======================  ======================
mean                                 +17.7 ps                -4.5 ps
mean of the magnitude                18.1 ps                 8.0 ps
largest                              65.4 ps                 43.0 ps
flops moved by more than 10 ps       3,928                   1,378
===================================  ======================  ======================

The budget view is kept. It takes the views out of synthesis, which was
the first and largest step, and both tops built from it met func SS
setup with 48 to 59 ps in flat timing. It does not make the top's result
independent of the partition's layout, because placement and the tree
still read the layout views, and a flop still moved by up to 43 ps. A
tree whose partition pins are fed at stated delays was not tried.

B's netlist and partition are those of the release 1.3 build, so its
layout is expected to be the release layout. Its sign-off setup and hold
figures were recorded in ``runs/signoff.csv`` from a partial sign-off run
of the slack check on that layout before the release run: setup 61.5 ps
and hold 8.3 ps.

4. Unchecked
============

* The PHY TX outputs read 205 ps short in synthesis' own estimate against
  the budget view, because the partition's constraints give those
  outputs the whole 650 ps that the PHY leaves, and the top's port
  buffers come on top. Layout meets them, since the partition's SS view
  gives them 333 to 345 ps at light loads. No budget was changed.
* A' and B' have no flat timing, since they were stopped after routing.
