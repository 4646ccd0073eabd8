..
   ==========================================================================
   ltr_top_eco-01-slip.rst : metal-only ECO, slip closes RX port
   ==========================================================================

=======================================================================
Run ltr_top_eco-01: metal-only ECO, a buffer slip closes its RX port
=======================================================================

Release 1.4 revises the register behaviour so that a set STATUS.eb_slip[c]
clears and holds LINK_OPEN.rx_open[c] (Kapiti-LTR interface, sections 3.2
and 7). The frozen design's RTL, bench and scripts stay as they are, so
``make`` still rebuilds release 1.3's database. The change is an RTL patch
and a bench patch in ``eco/``, which ``make eco-sources`` applies to a copy,
and a script, ``eco/ltr_top_slip.tcl``, that maps the change onto the top's
spare cells on release 1.3's routed top database. It has a sign-off
configuration of its own, ``signoff/ltr_top_eco.toml``. Release run 1.4
built the base levels, then the ECO, and signed off all three.

1. The patch and its gates
==========================

The RTL patch adds one term to the next state of each of the four
``link_open[3:0]`` registers of the register block: whatever the boundary
clear or a LINK_OPEN write gives, ANDed with the inverse of the cluster's
``sts_eb_slip`` pin. No register is added, and no other register's next
state changes (``eco/ltr_registers.patch``). In gates each bit needs the old
next state ANDed with the inverse of the flag. The spares hold no AND
gate, so the script uses one of three forms, chosen by the polarity of
the flag's net nearest the site and the free cells there:

* NOR2 of the flag and the inverted old next state (INVx2 and NOR2x1);
* AOI21 with both A inputs joined, behind a NAND2 with both inputs joined
  (NAND2x1 and AOI21x1);
* AO22 with one pair tied low, where the flag arrives inverted (AO22x1).

The script found the registers, the flags' nets (the pin nets and the
repeaters behind them) and the free spare sites by query, and took each
bit to the nearest site that holds one of the forms. On release 1.3's
layout it used eight cells on two sites, as the table below shows.

=====  ======  ==============================  ==============================
Bit    Site    Cells                           Flag net
=====  ======  ==============================  ==============================
0      03      spare_03_1 INVx2,               net6251 (true)
               spare_03_5 NOR2x1
1      03      spare_03_2 INVx2,               ``_04875_`` (true)
               spare_03_6 NOR2x1
2      03      spare_03_3 NAND2x1,             net4960 (true)
               spare_03_7 AOI21x1
3      10      spare_10_1 INVx2,               ``_05471_`` (true)
               spare_10_5 NOR2x1
=====  ======  ==============================  ==============================

Site 03 stands about 18 um east of the four registers, at (300, 58) um,
and site 10 at (282, 104) um. No spare BUFx4 was used, since no report
called for one. The spare map after the ECO counts 292 spare cells left
free of 300, with 34 tie cells.

2. Routing and masks
====================

Only the 18 nets whose pins changed were routed again: the four old
next-state nets, the four new D nets, the four nets between the two gates
of a bit, the four flag nets, which gained a gate input, and the tie nets
of sites 03 and 10, which lost the inputs. Every other net was held as
fixed metal while they routed, so no other wire moved. The goal of the
configuration is at most 20 such nets, four a bit on a site of its own.

The table below holds the wiring that changed, by layer, from
``make eco-wiring`` (the ECO's DEF against release 1.3's).

=====  =====  ===============  =================  ============
Layer  Nets   Wire added (um)  Wire removed (um)  Vias changed
=====  =====  ===============  =================  ============
M1     18     0.00             0.00               80
M2     18     26.82            10.31              180
M3     17     28.75            10.82              156
M4     14     217.36           62.56              138
M5     11     177.92           52.13              135
M6     8      410.16           140.78             89
M7     4      4.16             45.06              36
=====  =====  ===============  =================  ============

The masks that change are therefore M1 to M7 and the vias V1 to V6. The
flags' nets ran on M5 to M7 from the partitions' north edges to the
register block, and a net whose pins change is routed again from its
pins. Attempts to add only a branch to the standing wire of a flag's net
failed: the router routes an incomplete net again as a whole, holding
the net's own metal left its pin without an access point, and splicing a
branch into the wire gave 68 to 126 violations. The base layers, the
placement, the clock tree, the pins and the outline are unchanged, and
the sign-off ``frozen`` check holds them and the layers V7 to M9.

3. Timing
=========

The table below holds the top's sign-off slack before the ECO (run
ltr_top-28, the base top of the same release run) and after it (run
ltr_top_eco-01), in ps.

==============  ====================  ====================
Mode, corner    Setup, before/after   Hold, before/after
==============  ====================  ====================
func SS         61.5 / 61.9           27.7 / 28.5
func TT         225.3 / 223.9         17.6 / 17.7
func FF         220.7 / 220.7         8.3 / 8.3
shift SS        4153.5 / 4151.6       25.9 / 23.1
shift TT        4387.3 / 4385.7       17.6 / 15.8
shift FF        4515.1 / 4513.3       8.3 / 7.5
==============  ====================  ====================

Flat timing of the ECO's top with the partitions, on the extraction of
runs ltr_cluster-23 and ltr_top_eco-01, met setup and hold at every corner
in both modes (setup 61.8 ps at func SS, hold 6.8 ps at FF, as before the
ECO). The shift-mode hold at FF moved from 8.3 to 7.5 ps on a path that
the ECO does not touch, which was not traced.

The worst paths through the new gates, from the ECO stage's own report on
the flow's extraction, are given below.

* Setup through a gate's output: ``u_apb_bridge.access_addr[7]`` to
  ``u_registers.link_open[3]`` through spare_10_1, 148.7 ps at SS (422.8 ps
  at TT, 572.5 ps at FF).
* Hold through a gate's output: each register's own QN to D loop, worst
  ``link_open[2]`` through spare_03_3, 78.0 ps at FF (111.3 ps at TT,
  165.4 ps at SS).
* From the partitions' ``sts_eb_slip`` pins: setup 236.1 ps at SS from
  u_cluster3 (397.6 to 582.8 ps from the others), hold 105.7 ps at FF from
  u_cluster1.

Shift mode gives the same hold and about 9 ns more setup. The path
from the partitions' pins meets the plan's budget of the top's 500 ps
(Kapiti-LTR design plan, section 5.2).

4. Checks
=========

The ECO's sign-off run ended in SIGNOFF FAIL with 30 checks passed and
the electrical check failed::

    fail slew/func/SS: 3 pins over; worst spare_10_5/B 0.6382 ns (at most 0.32), rebuffer7589/A 0.5273 ns (at most 0.32)

The slew misses on cluster 3's slip net ``_05471_``: 638 ps at SS, 488 ps
at TT and 421 ps at FF at the new NOR2's input, and 527 ps at the repeater
on the same net. Bit 3 went to site 10, and its NOR2 hangs on the net that
the partition's ``sts_eb_slip`` pin drives itself, so the pin now also
drives the long branch to the site. The ECO stage's violators report
listed the three pins, but the script does not stop on it, and the
development layout, where all four bits took site 03, had no such miss.
A spare BUFx4 beside the pin for the branch, or the flag taken from a
repeater stage near the site, would mend it. It stands in
``signoff/pending``. Every other check passed: frozen (base layers,
placement, clock tree, ports, pins, pin order, outline and the layers V7
to M9), equivalence against the synthesized patched RTL, the rtl check
against the patched RTL, the goals (no cell added, removed, resized or
moved, 18 nets rerouted against at most 20), DRC, LVS, the bench (21 of
21 runs), coverage (100% of lines, 95.0% of branches), mutants (96.7%,
80% of control) and record.

The equivalence checker proved the ECO's netlist equal to the patched RTL
(``make equiv-eco``, 4 s). The project's own checks on the ECO's layout
passed, but for the clock report, which reads the partition pins'
spread of release 1.3 again (11.3 ps at TT and 13.5 ps at FF on the
ECO run's extraction), and the ECO's hand-off, whose parasitics step
refused a sign-off run that names two DEF files (the ECO's and its frozen
start). The hand-off script was fixed after the release (``a2112a6``).

5. Failed or unchecked
======================

* The release run's first attempt stopped at the ECO layout step, whose
  folder was not made (fixed in ``e1b0896``), and the run was made again
  from a clean checkout.
* The ECO's hand-off package was not completed by the release run.
* In a run of the function checks on the patched copy, the sign-off
  command's mutants of its default draw hit no line of the patch. A
  second draw (seed 2), made before the bench patch's last change, caught
  24 of 30, below the 85% bar, with every survivor in frozen logic.
* The shift FF hold movement of 0.8 ps was not traced.
* No gate-level simulation of the new behaviour was run beyond the
  sign-off command's gatesim check.
