..
   ==========================================================================
   ltr_top-03-first-signoff.rst : first whole sign-off of the top
   ==========================================================================

====================================
Run ltr_top-03: first whole sign-off
====================================

The routed top of run ltr_top-02 (flow at 85f3a1e, partition final views
and GDS) was given to the whole sign-off run with 4 cores. It took 77
minutes, of which DRC took 64 on 221 windows. The verdict was::

    SIGNOFF FAIL ltr_top (not signed off): 22 passed; failed: coverage,
    mutants, crossings, ir, slack, electrical, levels

Timing met setup by 12.9 ps at SS, DRC, LVS, routing, clocks, constraints
and exceptions passed in both modes, and the bench measured the stated
throughput and latencies.

1. Misses of the layout and its configuration
=============================================

**Static IR drop.** Both rails read about three times the top's 2%::

    fail drop/VDD: 5.9224 % (at most 2), 41.5 mV at u_cluster0 (76.275, 22.797)
    fail drop/VSS: 6.1589 % (at most 2), 43.1 mV at u_cluster3 (568.755, 22.413)

Sign-off draws each partition's 13.3 mW at one node in its middle. The
grid over the partitions had M7 straps every 20.48 um and M8 every 20 um,
so that current reached M9 through a long run of the partition's M6 pins.
Away from the partitions the worst VSS point still read 35.6 mV, near the
clock leaves between the SRAM pairs, where M5 and M6 stood every 10.8 um.
The grid below M9 was made twice as close in the core and closer still
over the partitions (M7 every 5.12 um, M8 every 10 um). The flow's own
drop analysis, with the same feed points and powers, went from 2.55% to
1.05% on VSS. Its resistances are not sign-off's, which read about 2.5
times higher, so this change alone may not reach 2%.

**Scan enable slew.** 27 SE pins of the SRAM address registers saw
376 ps against 320 ps at SS. Design repair after global routing and on
the extracted layout did not include the nets of case-analysed ports, so
the scan enable tree was left as hold buffers and moves had loaded it. It
now does.

**Hold.** One scan link missed by 0.3 ps at FF (``u_core_reset_sync.stage[2]``
to ``u_eye_center.lane[10].u_lane.point_vref[3]/SI``), where the flow had
read +2.6 ps. The repair on the extracted layout now keeps 5 ps.

**Crossings.** 49 crossings had no entry: scan inputs into the partitions,
chain tails on ``scan_out`` and the fclk_rx reset pins, which run
straight to the partitions. The configuration lists them with reasons.

2. Misses outside the layout
============================

Coverage (84.2% of branches against 90%) and mutants (22 of 30 caught,
10 of 20 on control) belong to the bench. The levels check failed because
the partition's own whole run said FAIL and its RTL has changed since.

3. Results
==========

The sign-off figures of the run are listed below.

=========================  ===============
Figure                     Value
=========================  ===============
setup slack                +12.9 ps
hold slack                 -0.3 ps
IR drop VDD / VSS          5.92% / 6.16%
power                      112.3 mW
cell area                  3,735 um2
synthesised cells          17,684
wire length                1,063,800 um
DRC markers beyond stock   0
=========================  ===============

4. Not checked
==============

Flat timing across the hierarchy was not run on this layout, so boundary
hold and skew across the hierarchy rest on the partition's views. The
SRAMs' timing is their typical view with a 10% derate, an estimate.
