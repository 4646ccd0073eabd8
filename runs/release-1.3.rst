..
   ==========================================================================
   release-1.3.rst : release run 1.3 of both levels
   ==========================================================================

===============================================
Release run 1.3: ltr_cluster-22 and ltr_top-27
===============================================

``make signoff`` was run once from a clean checkout of commit ``2fe7a5c``
with ``build/`` linked to an empty folder, at 8 sign-off jobs and 4 threads
a layout stage. It rebuilt both levels from synthesis to GDS, ran the
sign-off command on the partition (beside the top's build) and then on the
top, ran the project's own checks and their failing cases, drew the
pictures and gathered the hand-off package. It took 62.1 minutes and
ended with 26 steps passed and 4 failed.

1. Verdicts
===========

The partition ended in SIGNOFF PASS and the top in SIGNOFF FAIL on its
record check alone::

    SIGNOFF PASS ltr_cluster: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ltr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail wire_length_um: 7.4098e+05, recorded as 7.6292e+05 (within 1.53e+04)

The top's layout is new in this release (run record
``runs/ltr_top-26-budget-synthesis.rst``). Its setup and hold figures were
recorded before the run from a partial sign-off run of the slack check,
which renews only those figures, and the wire length of the new layout
lies 2.9% below that of run ltr_top-25. The routing, placement, size and
power figures of the same layout were recorded after the run.

The other failed steps come from two misses of the project's own checks::

    FAIL clock_report func TT: partition clk_core pins spread 10.6 ps, limit 10 (plan)
    FAIL clock_report func FF: partition clk_core pins spread 13.1 ps, limit 10 (plan)
    FAIL scan_table: cannot run, build/handoff/ltr_top/ltr_top_scan_chains.rpt: the trace holds an error, ltr_top: chain from scan_out[28] reaches CKINVDCx20_ASAP7_75t_R rebuffer7557

The clock ECO balances the four partition clk_core pins at SS, where they
lie 3.2 ps apart. The pins are held back by 0, 1, 2 and 1 delay buffers
for PHY TX hold, and a delay buffer loses more of its delay from SS to FF
than the tree's wires do, so u_cluster2's pin comes 13.1 ps before
u_cluster0's at FF (late arrivals 144.1 and 157.2 ps). Flat timing meets
hold across the boundary at every corner.

The trace script followed buffers and inverters named BUF and INV, and
stopped at a CKINVDCx20 that repair put on the way to ``scan_out[28]``.
The hand-off step, which traces the chains, and the scan table failed on
it, and the package was gathered all the same. The scan shift simulation
runs on the placed netlists and passed. Commit ``6dbf9c5`` reads CKINVDC
cells as inverters, and traces the same final netlists to 25,032 scan
flops on 40 chains (chain 28 with 6 inverters).

The two items that release 1.2 missed passed: flat hold in shift mode at
FF is 6.8 ps, and the leads at FF lie between 38.5 and 40.7 ps. Every
failing case passed.

2. Figures
==========

The table below holds the main figures of both levels against release
1.2.

=================================  ====================  ====================  ====================  ====================
Figure                             ltr_cluster-20 (1.2)  ltr_cluster-22 (1.3)  ltr_top-24 (1.2)      ltr_top-27 (1.3)
=================================  ====================  ====================  ====================  ====================
setup slack, worst                 +74.3 ps (shift FF)   +74.6 ps (shift FF)   +35.8 ps (func SS)    +61.5 ps (func SS)
hold slack, worst (FF)             +11.6 ps              +10.5 ps              +8.7 ps               +8.3 ps
sign-off clock skew                12.7 ps               12.4 ps               56.1 ps               49.0 ps
IR drop VDD / VSS                  0.36% / 0.31%         0.36% / 0.31%         1.65% / 1.54%         1.65% / 1.54%
mutants, all and control           90% / 90%             90% / 90%             96.7% / 80%           96.7% / 80%
coverage, lines and branches       100% / 98.9%          100% / 98.9%          100% / 95.0%          100% / 95.0%
placed cells                       24,220                24,211                25,961                26,078
cell area                          3,886.6 um2           3,887.2 um2           3,622.8 um2           3,626.1 um2
hold buffers, share                6.24%                 6.26%                 1.00%                 1.00%
power at the workload              13.3 mW               13.3 mW               109.6 mW              109.5 mW
bench simulation                   38.5 s                38.0 s                38.9 s                37.9 s
=================================  ====================  ====================  ====================  ====================

Flat timing of the hierarchy on the sign-off runs' extraction gave a
setup slack of 61.4 ps (func SS) and a hold slack of 6.8 ps (func and
shift FF). The clock report's figures are in
``runs/checks/clock-report-release-1.3.txt``.

3. Unchecked
============

* The partition's sign-off ran beside the top build and its end is not in
  the run's log, so its time is given as at most the top build's.
* The scan chain table and the top's scan chain report of the hand-off
  package were not made by the release run. Both were made after it with
  the fixed trace script from the release run's netlists.
