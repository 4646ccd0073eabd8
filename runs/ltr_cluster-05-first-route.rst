..
   ==========================================================================
   ltr_cluster-05-first-route.rst : first routed partition and its views
   ==========================================================================

==========================================
Run ltr_cluster-05: first routed partition
==========================================

The partition was taken from its placed database through clock tree
synthesis, global and detailed routing, one repair round on the extracted
layout, fill and the hand-off views, with 8 threads. A sign-off run of the
timing, crossing and layout checks on that layout then failed two checks,
both mended in the flow and the configuration before the whole run
(ltr_cluster-06).

1. Findings
===========

The electrical check found the scan enable tree too slow at SS::

    fail slew/func/SS: 117 pins over; worst
      u_rx_crossbar.logical_data[162]$_DFF_P_/SE 0.353 ns (at most 0.32)

Case analysis holds ``scan_en`` in both modes, so the timer of the flow
never repaired its net after the tree and hold buffers had moved its
loads, while sign-off still judges its slew. Design repair now includes
the nets of case-analysed ports, before the clock tree and in the global
route and ECO stages.

The crossings check found the tails of chains 5 to 7, which are elastic
buffer entries in the fclk_rx domain, reaching ``scan_out[5]`` to
``scan_out[7]``, which the functional constraints time against clk_core.
Those outputs are read only in shift mode, with every flop on scan_clk, so
the configuration lists them as scheme other with that reason, ahead of
the qualified entry for the buffer words.

Before routing, every switching port was given a buffer (578 inputs and
852 outputs), because sign-off allows no port to meet logic directly. The
test clock mux is kept as one cell, so the clock ports drive one load.

2. Results
==========

The figures below are the slacks at the end of each stage in ps, setup at
SS in functional mode, the worst setup in shift mode and the worst hold
of all six scenes. Clock tree and global route figures rest on estimated
wires, the later ones on extracted parasitics.

=======  ==========  ===========  ========  ============  ==========  ========
Stage    Setup, SS   Setup,       Hold,     Hold buffer   Cell area   Time (s)
         (func)      shift        worst     share         (um2)
=======  ==========  ===========  ========  ============  ==========  ========
cts      +124.0      +85.4        +10.0     4.17 %        3,795       42
grt      +115.8      +74.5        +10.0     4.88 %        3,826       23
route    +118.9      +65.1        +5.6      4.88 %        3,826       20
eco      +120.0      +65.1        +11.9     5.44 %        3,848       22
final    +119.9      +65.1        +11.9     5.44 %        3,848       12
=======  ==========  ===========  ========  ============  ==========  ========

The views took 9 s for the three corners and the GDS merge 4 s. Global
routing left 8 gcell edges over the capacity that the 25 % reserve leaves,
by one track each, all with free tracks, so there was no overflow of the
real capacity. Detailed routing ended with no violation, and no antenna
violation was found (the kit states no antenna rules). The ECO round added
152 hold buffers where the extracted wires had left shift-mode hold at
+5.6 ps against the 10 ps margin.

The trees at SS on the final layout are listed below. Insertion is the
midpoint between early and late arrival at the register clock pins, and
the latest late arrival, with the 5 % derate, is given beside it.

==========  ===============  ===========  ========  ===========  ========
Clock       Insertion (ps)   Latest late  Budget    Skew (ps)    Budget
==========  ===============  ===========  ========  ===========  ========
clk_core    166 to 177       194          280       10.8         50
fclk_rx     188 to 213       232          350       24.5         50
==========  ===============  ===========  ========  ===========  ========

3. Not checked
==============

The standard-cell SLVT share was not measured by a script of the project.
A count of the final netlist gave 2 SLVT cells of 23,524. Flat timing with
the top was not run, and the views were not compared with flat timing.
