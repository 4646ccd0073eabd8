..
   ==========================================================================
   ltr_top-41-shift-entry-and-top-chains.rst : scan_clk entry, chain order
   ==========================================================================

=====================================================================
Runs ltr_cluster-32 and ltr_top-41: shift clock entry and chain order
=====================================================================

Both levels were built from synthesis to GDS at the 1.1 GHz build grade
on four threads a stage, the partition first and the top on its views.
The sign-off command ran the timing groups and parasitics of each level
(``--only timing,parasitics``, at the 1.1 GHz grade),
and the project's flat timing, clock report, hold buffer check, scan
shift simulation and scan table ran on those layouts. The layouts of
release 1.6.1 give the figures before, with flat timing on their sign-off
runs at 909 ps. A control build used the same flow with the partition's
former scan_clk port buffer, so that both builds differ in that cell
alone. Nothing else of sign-off was run (section 4).

1. Shift clock entry of the partition
=====================================

In shift mode the fclk_rx tree of each partition starts at its scan_clk
pin, which lies at the north-west corner, about 100 um of wire from the
fclk_rx test mux. Release 1.6 gave every port the BUFx2 RVT port buffer,
and the functional constraints hold scan_clk at zero, so scan_clk got one
too. That buffer drove the whole wire to the mux. Flat timing of the
release layouts at SS gives for u_cluster2 (late arrivals in ps)::

    u_cluster2/input1804/A                  415.74   scan_clk pin
    u_cluster2/input1804/Y                  489.66   BUFx2_ASAP7_75t_R, 73.9 ps
    u_cluster2/u_rx_clock_mux.u_ao/B1       505.63   wire, 16.0 ps
    u_cluster2/clkbuf_0_clk_core/A          471.84   clk_core pin

The fclk_rx registers of u_cluster2 then spread from 691.1 to 720.2 ps
against 643.4 to 656.4 ps for its clk_core registers, so the skew over
both trees was 76.8 ps, and the last fclk_rx register set the block's
spread of 97.3 ps from an SRAM clock pin at 622.9 ps. The buffer took
73.9 ps at SS, 44.5 ps at TT and 28.6 ps at FF.

The buffer is now BUFx2 SLVT (``SCAN_CLOCK_PORT_BUFFER``), placed by the
same port buffering and kept from later sizing. It takes 47.4 to 48.4 ps
at SS, 30.9 to 31.4 ps at TT and 21.6 to 21.8 ps at FF. A faster entry
costs hold buffers, because the elastic buffer's read paths from the
fclk_rx tree into the clk_core tree kept only 5.1 ps of hold in shift mode
at FF on the release layout, and 236 of their 295 end points lay within
13 ps of their margin. With the buffer taken out the entry was about 70
ps faster at SS, and the partition build took 589 hold buffers (48.4 um2)
on scan_clk to scan_clk_core paths. With BUFx2 SLVT it took 64 (4.8 um2),
and the control build 5 (0.4 um2).

The clock report holds the shift-mode skew over both trees of a partition
to 72 ps and that across the hierarchy to 90 ps as the project's own
targets, besides the specification's limits of 80 and 100 ps. The layouts
of release 1.6.1 fail both targets, and the failing case
``clock-report-margin-fail`` fails with 76.0 and 95.0 ps.

The figures of the clock report in shift mode are below, in ps, on
sign-off's extraction, the worst partition for the skew over both trees
and the range over the four for the leads.

=========================================  ==================  ==================  ===========
Figure (SS, TT, FF)                        Release 1.6.1       This build          Bound
=========================================  ==================  ==================  ===========
skew over both trees of a partition        76.8, 40.0, 27.2    54.1, 28.2, 20.5    72 (80)
scan_clk skew across the hierarchy         97.3, 61.7, 55.3    74.8, 59.8, 52.4    90 (100)
lead of the clk_core pin, SS               56.1 to 64.8        51.9 to 66.0        45 to 72
lead, TT                                   49.1 to 50.7        46.7 to 51.0        30 to 57
lead, FF                                   40.0 to 43.8        38.6 to 43.8        22 to 47
partition clk_core pins, spread            4.1, 4.4, 4.5       11.9, 11.2, 10.9    10
=========================================  ==================  ==================  ===========

The hierarchy figure of this build is set by the top's own flops at SS
(``u_result_store.pair_wdata[251]`` at 661.4 ps against an SRAM clock pin
at 586.6 ps), no longer by a partition. Flat timing and the clock report
were also run on the flow's own extraction of this build and of the
control build, where the two differ in the scan_clk port buffer alone.
The control fails the specification's limits there (u_cluster2 91.2 ps
over both trees and 102.6 ps across the hierarchy at SS), where this
build reads 50.4 and 74.3 ps.

2. Top chains in clock order
============================

Timing repair at the top's placement rebuffered some chain links: the
next flop's SI pin was moved behind the flop's own output inverter and a
second inverter, and the scan_in of chain 39 behind two inverters. The
restitch followed buffers only, so the trace of chains 32 to 35 and 38
stopped at such a flop, and chain 39 found no first flop. Those chains
kept the order of placement. The restitch now follows inverters as well
as buffers, stops its walk back from ``scan_out`` at a buffer that also
drives logic, lifts the keep mark of the scan_out port buffer for the new
link alone, and removes the link inverters and buffers left idle. In this
build it restitched all eight top chains and removed 57 link cells::

    scan_restitch: chain 38  flops  587  falling    0  leaves   28
    scan_restitch: chain 39  flops   53  falling    0  leaves    5
    scan_restitch: 8 chains, 57 link buffers and inverters removed

The scan trace now counts, for the rising-edge flops of each chain, the
clock nets that clock them and the runs of neighbouring flops on one net,
and the scan table shows whether the two are equal and fails where they
are not (``scan-table-order-fail``). The traces give the table below.

============  ==========  =======  ==============================  ====================
Chains        Domain      Flops    Release 1.6.1, runs / leaves    This build
============  ==========  =======  ==============================  ====================
8c to 8c+7    both        633 to   equal, in clock order           equal, in clock order
                          677
32            clk_core    592      129 / 26                        26 / 26
33            clk_core    592      130 / 24                        26 / 26
34            clk_core    592      177 / 24                        27 / 27
35            clk_core    592      192 / 30                        29 / 29
36, 37        clk_core    592      30 / 30, 27 / 27                23 / 23, 26 / 26
38            clk_core    587      109 / 25                        28 / 28
39            pclk        53       14 / 8                          5 / 5
============  ==========  =======  ==============================  ====================

On this build the scan shift simulation passed on all 40 chains (``SCAN
PASS 40 chains``), its failing case failed on all 40 as it must, the
trace counted all 25,032 scan flops on chains and 148 spare scan flops on
none, and the scan table passed.

3. Hold buffers
===============

The hold buffers of the flow's final reports are below.

==============================  ==================  ==================  ==================
Figure                          Release 1.6.1       Control build       This build
==============================  ==================  ==================  ==================
partition share                 0.78%               0.97%               1.09%
partition, on scan inputs       20, 0.05%           21, 0.05%           22, 0.05%
partition, scan_clk >           4                   5                   64
scan_clk_core
top share                       1.07%               1.09%               3.03%
top, on scan inputs             276, 0.64%          41, 0.09%           61, 0.14%
==============================  ==================  ==================  ==================

The top's buffers on scan inputs fell with the chains in clock order, in
both builds. The top of this build has 1,314 hold buffers against 484 in
the control build. Their worst paths lie between the top's own registers
(614 from ``u_eye_center`` into ``u_registers``, 207 inside
``u_apb_bridge``) and from u_cluster2 and u_cluster3 into the result
store (441), none of them on a shift path of the partitions. The same
build's clock ECO left the partition clk_core pins at 245.4, 245.5, 234.0
and 233.6 ps at SS, 11.8 ps apart, where the control build reached
6.7 ps. The cause was not traced.

4. What failed and what was not checked
=======================================

The clock report of this build fails on the spread of the partition
clk_core pins, 11.9, 11.2 and 10.9 ps at SS, TT and FF against the plan's
10 ps (7.9 ps at SS on the flow's own extraction). The top's sign-off
timing run failed setup in functional mode at SS by 8.6 ps (13 end points,
``u_apb_bridge.access_addr[11]`` to ``u_registers.response_data[26]``),
and flat timing read -9.0 ps on the same path. The partition's run passed
its eight groups. No whole sign-off run, hold budget, gate-level bench or
equivalence check was run on these layouts. The partition's own scan
shift simulation passed on its 8 chains. The control build was timed on
the flow's extraction only.
