..
   ==========================================================================
   ltr_top-32-sram-clock-gates.rst : clock gate on each SRAM
   ==========================================================================

==========================================================
Run ltr_top-32: a clock gate on each SRAM of the top
==========================================================

The top was rebuilt from synthesis to GDS on the partition build of
release 1.5, four threads a stage, at commit e075512. A second build from
a clean stage state gave the same final DEF byte for byte. The sign-off
runs below were made on that layout, each with its own output folder
under ``build/``.

=============  ================================  ==========================
Folder         Groups                            Verdict
=============  ================================  ==========================
so-bench       lock, design, bench               PARTIAL, 3 passed
so-mutants     coverage, mutants                 PARTIAL, 2 passed
so-1           timing, clocks, electrical,       PARTIAL, 9 passed
               power
signoff/       whole partition run               SIGNOFF PASS, 28 passed
ltr_cluster
so-3           power, levels                     PARTIAL, 2 passed
=============  ================================  ==========================

1. Cause
========

Release 1.5 clocked all eight SRAMs in every cycle. Their clock pins
took 22.6 mW of Liberty clock-pin energy at the workload, about a fifth
of the top's 109.54 mW, while the registered chip enables
(``sram_enable``) are set in about 1% of the cycles.

2. Change
=========

Each SRAM is clocked through a clock gate of its own in the result store,
enabled by its registered chip enable and opened by ``scan_en`` in shift.
With the chip enable low an SRAM edge writes nothing and its read data is
not selected, so no output changes. The final netlist was proved equal to
the RTL with the SRAMs compared at their pins (5,703 compare points, all
equal). The locked testbench passed all 19 runs, and the mutant run left
the same five survivors as release run 1.5, none in the result store.

In the layout the gates join the fence of their pair's input registers.
The clock stage takes the gates' clock pins off the tree in place of the
SRAM pins, sizes each gate to ICGx8DC LVT and places it beside its SRAM
clock pin. The pair's tap buffer ``sram_clock_N`` now drives the two
gates. The tap is chosen among up to four stages above the leaves, since
the gate adds about 35 ps at SS.

The new placement gave the tree builder a partition pin leaf that was fed
through two branch buffers with no other load. The partition trunk now
removes such a branch when it moves the leaf, where it used to stop::

    cts: clkbuf_3_2__f__06497_ drove clkbuf_leaf_3__06497_ alone and is removed
    cts: clkbuf_2_1_0__06497_ drove clkbuf_leaf_3__06497_ alone and is removed

3. Results
==========

Power at the workload (TT, mode func, mW) is given below. Each partition
counts with the 13.26 mW of its own sign-off run on this RTL. The SRAMs'
figure holds the fixed 3.0 mW each of the limits. Power is an estimate,
since the SRAM model is Liberty only.

========================  ============  ========
Figure                    Release 1.5   Run 31
========================  ============  ========
total                     109.54        89.08
SRAMs                     46.60         25.28
partitions                53.03         53.03
internal                  27.25         6.68
switching                 4.14          4.25
leakage                   1.12          1.12
clock network             2.14          2.12
sequential                3.45          3.45
combinational             4.32          5.20
========================  ============  ========

Timing and clocks from sign-off run so-1 are compared below (ps).

===========================  ======================  ======================
Figure                       Release 1.5             Run 31
===========================  ======================  ======================
setup func SS / TT / FF      45.5 / 239.5 / 220.8    40.9 / 218.3 / 220.8
setup shift SS / TT / FF     4163 / 4393 / 4514      4036 / 4324 / 4489
hold func SS / TT / FF       21.3 / 15.9 / 9.0       28.1 / 13.4 / 2.6
hold shift SS / TT / FF      21.3 / 15.9 / 9.0       27.9 / 16.6 / 6.3
clock skew                   52.0                    78.4
clock latency                559.7                   565.0
clock pin slew at TT         36.5                    33.7
port skew                    17.2                    50.3
===========================  ======================  ======================

The SRAM clocks lead their input registers by the amounts below (ps, SS
/ TT / FF), from the final stage's clock report. The band is 21 to 39 ps.

=======  ====================  ====================
Pair     Release 1.5           Run 31
=======  ====================  ====================
0        35.1 / 27.3 / 22.9    33.3 / 27.7 / 25.0
1        28.3 / 25.2 / 23.4    34.7 / 28.4 / 25.9
2        26.1 / 24.9 / 24.5    30.5 / 22.9 / 21.2
3        36.6 / 31.1 / 28.3    34.4 / 26.4 / 23.6
=======  ====================  ====================

The worst hold slack into an SRAM input in mode func, timed in one
session of the router with sign-off's parasitics, was 51.1, 25.8 and
10.4 ps at SS, TT and FF, against 62.3, 31.2 and 12.8 ps on the release
layout.

4. Open items
=============

The hold buffers rose from 372 (0.81% of cell area) to 2,394 (5.52%,
limit 10%), and they take 0.88 mW. 835 of the adapter TX data inputs of
the partitions carry them, against none in release 1.5. The tree came out
with other clusters on the new placement, and the PHY TX and adapter hold
at FF came 28 ps apart, over the 25 ps allowance, so the clock stage held
each partition pin back by one delay buffer::

    cts: u_cluster0 hold at FF, PHY TX 25.9 to 41.2 ps, adapter inputs 54.2 to 36.7 ps, clk_core 258.8 ps at SS, 1 delay buffers

The routed adapter inputs then missed hold by up to 35.8 ps at FF, and the
repair after global routing buffered them. The partition pins end about
30 ps later at SS than in release 1.5, which also explains the lower
setup slack at SS and FF hold. No setting was changed for this run.

Not run: the flat timing and clock report of the project's checks, DRC,
LVS, IR drop and the gate-level simulation. In a session with all corners
loaded, shift-mode hold into the SRAMs read below zero at FF on both this
layout (-15.4 ps) and the release one (-8.5 ps), while sign-off, one
corner a session, passes it on both.
