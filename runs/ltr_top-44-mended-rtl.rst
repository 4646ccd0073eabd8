..
   ==========================================================================
   ltr_top-44-mended-rtl.rst : layouts of the mended TX crossbar and sequencer
   ==========================================================================

======================================================================
Runs ltr_cluster-35 to 37, ltr_top-44 to 47: layouts of the mended RTL
======================================================================

The TX crossbar now steers a word that its input register took as accepted
through the active TX selects whatever the mode, and the sweep sequencer
loads each wait's value and zero flag from one register value. Both levels
were laid out again at 909 ps, four threads a stage. The development
builds were judged by sign-off's slack and electrical checks alone, the
release run by every check.

1. Development builds
=====================

The first partition (ltr_cluster-35) failed sign-off's slew check on the
scan_en tree in both modes:

::

    fail slew/func/SS: 5 pins over; worst rebuffer5/A 0.3259 ns (at most 0.32)

Placement's repair had put an INVx1 pair behind the scan_en port buffer,
and the second inverter drove five buffers. The global route and ECO
stages repaired design rules with scan_en held by case analysis, which
hides that tree from them. Both stages now call
``repair_design_every_net``, as the tree stage and the top's stages did
already (ltr_cluster-36, electrical passed).

The first top (ltr_top-44) stopped in the tree step:

::

    Error: cts.tcl, 355 cts: 0 scan_clk inputs on the clk_core test mux u_core_clock_mux.u_ao

Placement's design repair had put a BUFx3 and five INVx2 on the scan_clk
port net, and the step looks for the test mux's scan_clk input through
buffers alone. The net is now dont_touch through placement's repairs
(ltr_top-45). A later placement of the same top without the dont_touch
left the net unbuffered, and its tree step reported the same figures, so
the change does not alter the tree.

The table gives the flow's setup at SS after each stage, in ps, and the
slack and electrical checks of sign-off at 1.1 GHz.

===========  ======  =====  =====  ======  =====  =====  =====  =====  ==========
Run          place   cts    grt    route   eco    final  Setup  Hold   Electrical
===========  ======  =====  =====  ======  =====  =====  =====  =====  ==========
cluster-35   -11.8   29.0   19.1   32.9    32.2   32.1   31.8   5.8    FAIL, slew
cluster-36   -11.8   29.0   19.1   33.0    32.3   32.2   30.1   5.1    PASS
top-45       -52.6   6.7    41.3   25.4    25.1   25.0   27.6   9.9    PASS
top-46       -52.8   -1.2   5.4    -7.3    12.9   12.6   12.5   7.0    PASS
top_eco-11   -       -      -      -       -      -      12.5   7.0    PASS
===========  ======  =====  =====  ======  =====  =====  =====  =====  ==========

Run ltr_top-45 stood on ltr_cluster-35's views, ltr_top-46 and the ECO on
ltr_cluster-36's. The partition's worst path is the adp_tx_valid port to
the TX input register (+30.1 ps, +49.0 in release 1.7), and the top's
worst is adp_tx_valid[1] into u_cluster1, timed by that view.

2. Release run
==============

Release run 1.7.1 (``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of ``329f910``) built the same layouts again: ltr_cluster-37
equals ltr_cluster-36, and ltr_top-47 and ltr_top_eco-12 equal ltr_top-46
and ltr_top_eco-11. The partition passed at both grades. Both tops failed
on the cell area goal alone:

::

    FAIL  goals        11 of 12 items passed, 0 s
            fail cell_area_um2: 3806.9 (at most 3695)

Hold buffers take 167.0 um2 of the top (4.43%, 0.52% in release 1.7),
132.7 um2 of them on scan_clk to scan_clk paths by the flow's report.
The top's clk_core tree reaches the result store's pair_wdata and
read_data registers up to 531.6 ps at SS (insertion 472.7 ps in release 1.7), 142 ps after its
earliest register, and the tree step reports SRAM pair 1's write
registers last. The shift-mode chains through those registers take the
buffers. The clock report reads 91.0 ps of skew across the hierarchy in
both modes against its target of 90 ps, and flat timing of the base top
misses hold by 3.1 ps in shift mode at FF from scan_in[7] into
u_cluster0. The ECO's wires add 0.137 fF to clknet_leaf_0_scan_clk,
against its own bound of 0.1 fF a clock net.

A rebuild of release 1.7's commit to the tree step, made beside the
release run, shows where the two tops part:

=================================================  ==============  ==============
Tree step of the top                               release 1.7     release 1.7.1
=================================================  ==============  ==============
PHY TX and adapter input hold at FF, before the    16.3, 69.2 ps   5.8, 81.0 ps
pin delay buffers (u_cluster0)
delay buffers at each partition clk_core pin       1               2
tree latency at SS                                 236.8 to        268.3 to
                                                   440.3 ps        482.3 ps
hold buffers inserted by the step                  57              615
=================================================  ==============  ==============

A development build of the same top held to one delay buffer a pin
(``CORE_PIN_DELAY_MAX=1``, after the release run) put the partition pins
at 260 ps at SS, as in release 1.7, and still took 4.50% of hold
buffers, so the second buffer is not the cause. Of its 2,026 hold
buffers, 806 end on D pins of the register block's eye tables
(``u_registers.lane_width``, ``lane_start``, ``lane_low`` and
``lane_high``) and 196 on ``u_result_store.pair_wdata``, which take the
results of units clocked behind clock gates. The tree's balance of those
gated branches against their capture registers is the lead to follow.
No fix was landed, and the misses stand in ``signoff/pending``. Runs
ltr_top-49 to 53 follow that lead (run record
``runs/ltr_top-49-gate-branch.rst``), and release run 1.7.2 closes the
misses.
