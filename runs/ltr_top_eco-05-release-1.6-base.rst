..
   ==========================================================================
   ltr_top_eco-05-release-1.6-base.rst : slip ECO on release 1.6's base
   ==========================================================================

===============================================================
Runs ltr_top_eco-04 and -05: the slip ECO on release 1.6's base
===============================================================

The slip ECO was applied by its script, unchanged in its mapping rules, to
the base top of release 1.6. Two faults stopped the first attempt on the
layout of run ltr_top-34, and one fault of the gate-level run remains on
the layout of run ltr_top-35.

1. Faults and fixes
===================

On the first attempt the router left one short, between the ECO's net
``eco_rx_open_next_0`` and ``_01882_`` on M4 beside the D and QN pins of
``u_registers.link_open[0]``::

    violation type: Short
        srcs: net:_01882_ net:eco_rx_open_next_0
        bbox = (292.0690, 53.3280) - (292.1530, 53.3520) on Layer M4

The flop's clock wire runs beside its D pin, and the clock guard, which
stands as far out as the extraction rules give coupling (0.144 um on M2
and M3), left the D pin no legal way in. Within 1 um of a pin of the
change the guard now stands at the clock rule's spacing (0.036 um on M2
and M3, 0.048 um on M4 and M5, 0.064 um on M6 and M7), which the clock
check ``make eco-clock-coupling`` holds the ECO's wires to. On the next
attempt 135 of 14,969 guards were narrowed and the route was clean.

The ECO then stopped on ``rebuffer7179/A``, whose slew the flow's own
extraction reads as 320.23 ps against 320 ps in the base top's final
report as well. Sign-off's electrical check passed the base top. A
violator of the base's own report now stops the ECO only if the change
worsens it by more than 1% of its limit, and the ECO's log names every
such violator it lets stand.

2. Results
==========

The figures of both runs are compared below.

===============================  =====================  =====================
Figure                           ltr_top_eco-04         ltr_top_eco-05
===============================  =====================  =====================
base top                         ltr_top-34             ltr_top-35
site of bit 3                    28                     28
nets rerouted (goal 28)          18                     18
clock guards, narrowed           14,969, 135            14,988, 110
setup at SS, hold at FF          38.1 ps, 8.8 ps        6.0 ps, 8.1 ps
clock nets changed at SS         56 of 262, +0.112 fF   57 of 262, +0.015 fF
verdict                          SIGNOFF PASS (30)      SIGNOFF FAIL (29,
                                                        gatesim)
===============================  =====================  =====================

Bit 3 takes site 28 on both layouts, since the tap rule picks the stage
nearest each spare site within the load rule, and the mapping case of
release 1.4 (``make eco-layout-fail``) now stops at ``spare_28_5/B``
(720.1 ps on run ltr_top_eco-05's base).

3. Gate-level run
=================

On the final netlist of run ltr_top_eco-05, ``test=eb_close_reset`` with
seed 5 fails from all four starts::

    cluster 1 recentre at cycle 7367, words skipped
    BENCH FAIL 7368.500 ns: cluster 1 adp_rx_valid 0 1 cycles after the first new word of a recentre
    BENCH FAIL 7369.500 ns: cluster 1 presented 1 new words after a recentre (skip 1), expected 2

The same run on run ltr_top_eco-04's netlist recentres at cycle 7366 and
passes, and the two runs agree line by line up to that recentre. The run
passes on the synthesis netlist and on RTL, the ECO's netlist is
equivalent to its RTL and every scene's timing is met. The gate-level
run has no cell delays, so a one-cycle shift in its order of evaluation
is the likely cause, but neither the shift nor the register it reaches
was traced. The item stands in ``signoff/pending``.
