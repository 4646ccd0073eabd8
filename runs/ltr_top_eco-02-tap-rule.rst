..
   ==========================================================================
   ltr_top_eco-02-tap-rule.rst : slip ECO with load rule and clock guard
   ==========================================================================

==========================================================================
Run ltr_top_eco-02: slip ECO with a load rule, a clock guard and a stop
==========================================================================

The slip ECO of release 1.4 (run ltr_top_eco-01) failed the electrical
check on cluster 3's slip net, and it moved the clock tree's extraction
although no clock cell or clock net changed. The ECO script
``eco/ltr_top_slip.tcl`` was changed in three places and applied again to
release 1.3's routed top (``build/ltr_top/final``). The runs of sections 1
to 7 are development runs on that top, each named by its output folder
under the build cache. Section 8 gives the ECO on the trunk base top of
release 1.5 (run record ``runs/ltr_top-29-pin-trunk.rst``), in sign-off
run ltr_top_eco-02 and in release run 1.5's run ltr_top_eco-03.

1. Cause of the slew miss
=========================

The script followed each cluster's ``sts_eb_slip`` net through the
repeaters behind it, but it knew a repeater only by a cell name starting
with INVx or BUFx, and it measured every distance from cell centres, the
partition's centre included. Cluster 3's first repeater is a clock
inverter (rebuffer7589, CKINVDCx20), so the search stopped at the net
that the partition pin drives itself. The table below gives the chain on
the base top, with the position of each driver.

===========  ========================  ==============  ========
Net          Driver                    Place (um)      Polarity
===========  ========================  ==============  ========
``_05471_``  u_cluster3/sts_eb_slip    (577.8, 48.9)   true
net7563      rebuffer7589 CKINVDCx20   (565.7, 51.8)   inverted
net7562      rebuffer7588 INVx4        (472.5, 70.5)   true
net4961      load_slew4961 BUFx6f      (381.9, 70.5)   true
===========  ========================  ==============  ========

Site 03 held no fourth form after bits 0 to 2, so bit 3 went to site 10
at (282, 104) um and its NOR2 was hung on ``_05471_``, about 350 um away from the pin.

2. Tap and load rule
====================

Repeaters are now found by their Liberty function (is_buffer and
is_inverter), and distances are taken from pin positions. Each bit still
takes the nearest site that holds one of its forms and taps the stage
nearest the site. The tap must then carry the new branch within its
driver's limit:

* the branch is the Manhattan distance from the tap pin to the site at the
  signal wire capacitance (0.173 fF/um), plus the inputs that take the
  flag, added to the net's present load;
* a driver's limit is its present load scaled by the slew limit over its
  worst present slew at SS, which errs low, because slew grows less than
  in proportion to load.

Where the branch is over the limit, the nearest free spare BUFx4 to the
tap drives the branch on a net of its own, and its limit is the slew
limit over ln 9 times its Liberty drive resistance. On the base top no
bit needs the buffer, as the final mapping below shows (from
``eco_mapping.rpt`` of the ECO layout run, ``build/eco/ltr_top/final``).

=====  ====  ==============================  ===========  ===================
Bit    Site  Cells                           Tap          Load / limit (fF)
=====  ====  ==============================  ===========  ===================
0      03    spare_03_1 INVx2, spare_03_5    net6251      31.5 / 36.8
             NOR2x1
1      03    spare_03_2 INVx2, spare_03_6    ``_04875_``  25.8 / 37.3
             NOR2x1
2      03    spare_03_3 NAND2x1,             net4960      21.8 / 51.7
             spare_03_7 AOI21x1
3      10    spare_10_1 INVx2, spare_10_5    net4961      29.1 / 81.7
             NOR2x1
=====  ====  ==============================  ===========  ===================

The estimates lie above the extracted loads (24.7, 17.7, 19.2 and
28.4 fF on the sign-off extraction). The buffer was tried in two
development runs that kept release 1.4's stage search, so that bit 3
tapped ``_05471_`` again (72.7 fF against 38.5 fF). In ``build/dev/eco2``
the rule chose spare_01_9 and then stopped before routing, because the
branch of 51.3 fF was over the buffer's limit of 49.1 fF. In
``build/dev/eco3`` the buffer's limit was doubled for the trial only. It
routed 20 nets with no violation and met every path of the change, with
134 ps at the buffer's output and 247 ps at spare_10_5/B at SS. The
buffer's limit thus errs low by about half, and the far end of a long
branch adds slew that no load limit sees, which the stop below catches.

The rule allows a buffer and a second site for every bit, so the goal
``nets_rerouted`` of ``signoff/ltr_top_eco.toml`` is now 4 x 5 + 4 x 2 =
28 nets. The final run reroutes 18.

3. Stop on the change's own faults
==================================

After routing and extraction the script reads the slew, capacitance and
fanout violators and the setup and hold of every path of the change in
each mode at SS, TT and FF, and stops with the pins named if any fails.
``make eco-layout-fail`` runs the script on the base top with release
1.4's tap rule (``tests/cases/ltr_eco_release14_rule.tcl``), which gives
release 1.4's mapping, and passes when the ECO stops. It took 57 s and
printed::

    FAIL eco_slip ltr_top: slew spare_10_5/B 575.10 (limit 320.00)
    FAIL eco_slip ltr_top: slew rebuffer7589/A 505.50 (limit 320.00)
    FAIL eco_slip ltr_top: slew u_cluster3/sts_eb_slip 504.86 (limit 320.00)

4. Clock nets
=============

``scripts/clock_coupling.py`` compares every clock net's capacitance
between two extractions at each corner and finds the nearest ECO wire to
each clock wire by layer. On the sign-off extractions of runs ltr_top-28
and ltr_top_eco-01, 70 of the 242 clock nets changed, by +4.811 fF in
all. The largest changes sat beside new wires at the default spacing,
half of what CTS_NDR_0 asks, as the table below shows.

=========================  ==============  ==============================
Clock net                  Change (fF)     Nearest ECO wire, same layer
=========================  ==============  ==============================
clknet_2_0__f__06497_      32.531 +1.799   0.032 um on M6
clknet_5_1_0__06497_       19.984 +0.936   0.024 um on M4
clknet_1_0_0_scan_clk      23.187 +0.546   0.032 um on M6
clknet_7_0_0_scan_clk      8.810 +0.340    0.032 um on M6
clknet_leaf_37__06497_     6.378 +0.175    0.024 um on M4
clknet_leaf_47__06497_     4.909 +0.167    0.018 um on M3
=========================  ==============  ==============================

Twelve clock nets had an ECO wire closer than the rule's spacing. The
script holds every other net as a special net while the ECO's nets
route, and the router spaces its wires from special wires by the default
rule only, so the clock rule's spacing was lost. The ECO's nets also
crossed clock wires on the layers above and below.

The script now fences every clock wire on M2 to M7 with a routing
obstruction while the ECO's nets route (15,158 of them) and removes them
before the layout is checked and saved. Each reaches as far out as the
extraction rules give coupling on its layer: 0.144 um on M2 and M3,
0.24 um on M4 and M5 and 0.288 um on M6 and M7. On the sign-off
extraction of ``build/so-eco-final``, 64 clock nets changed by +0.205 fF
in all, the
largest by +0.063 fF (clknet_1_0_0_scan_clk), and the nearest ECO wire
beside a clock wire was 0.058 um away on M2, at a via patch of
clknet_leaf_14__06498_ beside spare_10_low. ``make eco-clock-coupling``
passed against its limits (the rule's spacing on every layer and 0.1 fF
a net). What stays comes from crossings on the layers above and below,
and from the old wires of the rerouted nets, which are taken away (such
as -0.059 fF on clknet_leaf_34__06497_).

The clock figures below come from the project's clock report on flat
timing, with the partition's run ltr_cluster-23, and from the sign-off
runs. The base top is run ltr_top-28 and release 1.4's ECO is run
ltr_top_eco-01. This run's flat timing and clock report are in
``build/dev/checks-final``, on the extraction of ``build/so-eco-final``,
which also gives its sign-off figures.

======================================  ==========  =============  ==========
Figure                                  Base top    Release 1.4    This run
======================================  ==========  =============  ==========
clk_core insertion, SS (ps)             452.9       456.8          453.0
clk_core insertion, TT (ps)             342.3       343.2          342.3
clk_core insertion, FF (ps)             284.1       284.1          284.1
Partition pin spread, SS (ps)           3.2         5.6            3.2
Partition pin spread, TT (ps)           10.6        11.3           10.6
Partition pin spread, FF (ps)           13.1        13.5           13.1
clk_core skew across levels, SS (ps)    57.9        61.8           58.0
Flat hold, shift SS (ps)                26.7        23.9           26.6
Sign-off hold, shift FF (ps)            8.3         7.5            8.3
Clock nets changed                      0           70             64
Clock capacitance change (fF)           0           +4.811         +0.205
======================================  ==========  =============  ==========

The clock figures are back at the base top's, but for 0.1 ps of
insertion at SS, which the remaining +0.205 fF can account for. Release
1.4's shift hold at FF (7.5 ps, on a path that the ECO does not touch) is
back at 8.3 ps as well, which points to the clock nets' extraction as its
cause. The partition pin spread at TT and FF stays over the plan's 10 ps,
as on the base top (``partition_pin_spread`` in ``signoff/pending``).

5. Slew and timing of the change
================================

The slip nets' slews at SS now lie between 109 and 215 ps. The table
below gives the worst rising slew at the gate input of each bit, read by
the timer on the sign-off extraction of ``build/so-eco-final`` (the same
file as that of the development run ``build/so-eco-1``, but for its
date), against release 1.4's sign-off figure where the record gives one.

============  =====================  =========  ============
Bit, pin      Net                    This run   Release 1.4
============  =====================  =========  ============
0 spare_03_5  net6251                215.3 ps
1 spare_03_6  ``_04875_``            155.4 ps
2 spare_03_7  net4960                126.6 ps
3 spare_10_5  net4961                119.3 ps   638 ps
============  =====================  =========  ============

rebuffer7589/A, on the partition pin's net, is back to 109.1 ps. The
worst paths through the new gates, from the ECO stage's own report on
the flow's extraction, are given below in ps.

=========================================  ============  ==========
Path                                       Release 1.4   This run
=========================================  ============  ==========
Setup through a gate's output, SS          148.7         153.2
Hold through a gate's output, FF           78.0          79.6
Setup from u_cluster3's pin, SS            236.1         374.6
Hold from u_cluster3's pin, FF             259.8         207.7
Setup from the pins, worst, SS             236.1         374.6
Hold from the pins, worst, FF              105.7         110.4
=========================================  ============  ==========

6. Sign-off
===========

The sign-off run ``build/so-eco-final`` on the final layout ended in
SIGNOFF PASS with 31 checks passed in 2,901 s, the frozen layout,
equivalence, the electrical check, the goals (18 nets rerouted, no cell
added, removed, resized or moved), DRC, LVS, the bench (21 of 21),
coverage and mutants among them. Its routing check notes that nets with
a non-default rule are held to the LEF's spacing and not to that rule's,
so the clock spacing is checked only by ``make eco-clock-coupling``. The
table below gives the top's sign-off slack in ps, for the base top, for
release 1.4's ECO and for this run.

==============  =================  =================  =================
Mode, corner    Base top           Release 1.4        This run
                (setup / hold)     (setup / hold)     (setup / hold)
==============  =================  =================  =================
func SS         61.5 / 27.7        61.9 / 28.5        61.8 / 27.7
func TT         225.3 / 17.6       223.9 / 17.7       225.2 / 17.6
func FF         220.7 / 8.3        220.7 / 8.3        220.7 / 8.3
shift SS        4153.5 / 25.9      4151.6 / 23.1      4153.3 / 25.8
shift TT        4387.3 / 17.6      4385.7 / 15.8      4387.2 / 17.6
shift FF        4515.1 / 8.3       4513.3 / 7.5       4515.2 / 8.3
==============  =================  =================  =================

The sign-off clock latency reads 568.5, 572.1 and 568.7 ps and the clock
skew 49.0, 52.7 and 49.1 ps for the three layouts. Flat timing on the
extraction of ``build/so-eco-final`` met setup and hold at every corner
in both modes, with 61.7 ps of setup at func SS and 6.8 ps of hold at FF.

7. Failed or unchecked
======================

* The first full sign-off of this layout (``build/so-eco-1``) failed the
  electrical check only on the row of the old slew miss in
  ``signoff/pending``, which no longer failed. The run was stopped, the
  row was removed and the sign-off was run again.
* The buffer path was routed only in a development run with the buffer's
  limit doubled (``build/dev/eco3``). The final mapping does not use it.
* The load estimate of the buffer's input stub was low in that run
  (21.9 fF against 24.6 fF extracted), because the router detoured the
  stub.
* The clock report failed in these runs, as on release 1.3's top, on the
  partition pin spread at TT and FF (10.6 and 13.1 ps against the plan's
  10 ps). The trunk base of section 8 meets it.
* The ECO's hand-off package, the pictures and the rest of the ECO's own
  checks in ``scripts/signoff.sh`` were not run on release 1.3's top.
  Section 8 gives them on the trunk base.

8. Second pass on the trunk base
================================

Release 1.5's base top feeds the partition clk_core pins from a trunk of
their own, so its clock stage and every later stage differ from release
1.3's, and the repeaters behind the slip pins carry other names. The
script mapped the change on that top without an edit::

    eco: bit 3  site 10  spare_10_1 (INVx2_ASAP7_75t_L), spare_10_5 (NOR2x1_ASAP7_75t_L)  old _14388_  slip net7561 (true)  tap net7561 28.0 of 81.2 fF
    eco: 15219 clock wire guards
    eco: 18 nets rerouted, no cell moved, no routing violation
    eco: no slew, capacitance or fanout violator, every path of the change met at SS, TT, FF, shift_SS, shift_TT, shift_FF

Bits 0 to 2 keep their sites and taps, with estimated loads of 29.3,
20.6 and 21.5 fF against limits of 42.3, 37.5 and 50.4 fF, and no bit
needs the spare buffer. The stop case (``make eco-layout-fail``) first
took the stage list of release 1.4's rule on this top, which here finds a
buffer behind cluster 3's pin and so did not reproduce release 1.4's
mapping. The case now keeps cluster 3 on its pin's own net, as release
1.4 did, and stops on the slew at spare_10_5/B (499.1 ps at SS).

The ECO was signed off on the layout that the merged sources build (run
ltr_top_eco-02), and release run 1.5 built the same ECO layout bit for bit
and signed it off again (run ltr_top_eco-03). The clock figures of the
base top (run ltr_top-30) and of the ECO's top are given below, from the
clock report and flat timing of release run 1.5 on the sign-off
extraction.

======================================  =============  =============
Figure                                  Base top       ECO's top
======================================  =============  =============
clk_core insertion, SS (ps)             451.6          451.7
clk_core insertion, TT (ps)             336.7          336.7
clk_core insertion, FF (ps)             280.1          280.1
Partition pin spread, SS TT FF (ps)     1.5, 1.5, 1.6  1.5, 1.5, 1.6
clk_core skew across levels, SS (ps)    62.1           62.2
Clock nets changed                      0              65 of 240
Clock capacitance change (fF)           0              +0.246
======================================  =============  =============

The largest clock net change is +0.055 fF (clknet_3_1_0__06497_, a
crossing on M6), and the nearest ECO wire beside a clock wire is
0.058 um away on M2. The sign-off slack of the two runs is given below in
ps.

==============  =================  =================
Mode, corner    Base top           ECO's top
                (setup / hold)     (setup / hold)
==============  =================  =================
func SS         45.5 / 21.3        45.4 / 21.3
func TT         239.5 / 15.9       239.1 / 15.9
func FF         220.8 / 9.0        220.8 / 9.0
shift SS        4163.3 / 21.3      4163.1 / 21.3
shift TT        4392.8 / 15.9      4393.1 / 15.9
shift FF        4513.6 / 9.0       4513.7 / 9.0
==============  =================  =================

Shift hold at FF stays at 9.0 ps, where release 1.4's ECO had moved the
base top's 8.3 ps to 7.5 ps. Flat timing of the ECO's top met setup
(44.9 ps at func SS) and hold (9.1 ps at FF) at every corner in both
modes, and every own check of the ECO's layout passed, the clock
coupling check, the clock report and the hand-off package with its
parasitics among them.

