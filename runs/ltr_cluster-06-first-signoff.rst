..
   ==========================================================================
   ltr_cluster-06-first-signoff.rst : first whole sign-off of the partition
   ==========================================================================

==================================================
Run ltr_cluster-06: first whole partition sign-off
==================================================

The routed partition of run ltr_cluster-05, with the scan enable repair and
the crossing entries in place, was given to every sign-off check with 8
cores. The run took 15.5 minutes. Its verdict::

    SIGNOFF FAIL ltr_cluster (not signed off): 24 passed; failed: mutants,
    gatesim, record; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults

Every layout, timing and logic check passed. The three failures are of the
bench and of the record of figures, and none comes from the layout.

1. Results
==========

Sign-off's own figures from the extracted layout are listed below, beside
the flow's last report.

===================================  ============  ============
Figure                               Sign-off      Flow (final)
===================================  ============  ============
Setup slack, functional SS           +121.3 ps     +119.9 ps
Setup slack, worst (shift FF)        +66.8 ps      +65.1 ps
Hold slack, worst (FF, both modes)   +11.5 ps      +11.9 ps
Clock latency, latest mean           209 ps        206 ps
Port register skew to the mean       43.4 ps       not measured
Clock slew at TT                     28.7 ps       not measured
Static IR drop                       0.34 %        not measured
Power (workload)                     13.3 mW       not measured
Router and DRC violations            0             0
===================================  ============  ============

DRC found 17,319 markers in 11 rules that stock blocks break too, which
are not judged, and none in other rules. LVS traced every pin of the GDS
to its net. Equivalence with the synthesised netlist and with the RTL
passed in functional mode with ``scan_en`` and ``scan_mode`` at 0. The
clock skew figure of 74.9 ps is the shift mode, where scan_clk reaches the
fclk_rx tree through the test mux about 60 ps after clk_core's. No chain
mixes the two trees, so this spread meets no shift path.

2. Failures
===========

gatesim fails on the synthesised and on the final netlist alike, from all
four starts::

    [1000] %Error: ltr_sweep_sequencer.sv:335: Assertion failed in
    ltr_tb.dut.u_sequencer.a_one_command: 'assert' failed.

The assertion belongs to the top's sequencer, which the bench simulates as
RTL. It is disabled only while its synchronised reset is not 1, and from a
random or all-ones start that reset is already high at the first edge,
before ``rst_core_n`` has acted. This needs a change of the top RTL.

mutants: the bench catches 18 of 30 mutants (bar 85 %) and 11 of 20
control mutants (bar 70 %). The survivors are in the crossbar selects, the
checker enables and the elastic buffer's recentre and write reset, and
need better tests.

record: runs/signoff.csv holds no row for the partition yet. The figures
are to be recorded from the layout that is accepted.

Each of these stands in signoff/pending with its figure.

3. Not checked
==============

The bench, coverage, gatesim and mutants ran on a working tree that held
uncommitted edits of the top RTL, so those results are not of one commit.
Peak memory was not measured. Flat timing with the top was not run.
