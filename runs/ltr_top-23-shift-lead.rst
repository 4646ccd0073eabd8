..
   ==========================================================================
   ltr_top-23-shift-lead.rst : shift clock lead at the partition pins
   ==========================================================================

==========================================================================
Runs ltr_cluster-16 to -19 and ltr_top-19 to -23: shift clock lead
==========================================================================

Both levels were rebuilt from synthesis to GDS on branch commits between
``0f1e0fb`` and ``3b5b544`` (four threads a stage), the partition first and
the top on its views. The project's flat timing and clock report were run
on the flow's own extraction of each pair of final layouts, since no
sign-off run of those layouts existed. The partition layouts of runs 16
and 17 were given partial sign-off runs of the timing groups (corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions) and
of crossings, and the top layout of run 23 one of slack, which recorded
its figures. Nothing else of sign-off was run on these layouts (section
6). The release run repeats every figure below.

1. Cause
========

In release 1.1 the clock report failed on the skew of scan_clk in shift
mode, 128.7 to 137.3 ps over both trees of each partition at SS against
80 ps, and 141.2 ps over every register of the block against 100 ps. In
shift mode the partition's fclk_rx tree starts at its scan_clk pin and
passes the test clock mux, and it ended 87.2 ps after the clk_core tree
did from its pin at SS (276.8 against 189.6 ps in u_cluster0). The top
clocked the scan_clk pins no earlier than the clk_core pins, as the
partition's shift constraints assumed. A rebuild of release 1.1 showed
why the pins came late: they hung on the scan_clk tree among the two test
muxes, whose branch to u_cluster0 ran from the west edge to the die's
centre and back (eight buffers, 408.3 ps at SS against 394.3 ps at the
clk_core pin)::

    clkbuf_leaf_4_scan_clk   BUFx16f_ASAP7_75t_L  (  88.2,  50.2)  398.49
    clkbuf_5_0_0_scan_clk    BUFx16f_ASAP7_75t_L  ( 253.8,  50.8)  274.55
    clkbuf_2_0__f_scan_clk   BUFx16f_ASAP7_75t_L  ( 321.7,  50.5)  170.21
    clkbuf_0_scan_clk        BUFx16f_ASAP7_75t_L  (  82.2,  51.0)   68.0

2. Constraints at the partition
===============================

The partition's shift constraints now take the clk_core pin as clocked a
lead after the scan_clk pin (Kapiti-LTR design plan, section 5.6). The
only paths between the two trees run from the fclk_rx tree into the
clk_core tree. A report from every clk_core register to every fclk_rx
register of the partition's netlist found none, constrained or not, so
hold is judged at the top of each corner's band plus the top's derate.

A source latency on the clk_core port for the one scan_clk clock (run
ltr_cluster-16, 76, 59 and 49 ps) timed as intended in the flow, but
sign-off refused it::

    fail read/shift: ... clk_core: set a source latency on the clock, not on a pin or port

The clk_core port now has a clock of its own, ``scan_clk_core``, with the
lead as its source latency (run ltr_cluster-17), and sign-off's partition
configuration holds it to scan_clk's limits. Its partial run passed all
nine groups (sdc 22 of 22, clocks 16 of 16). The lead differs by corner,
so the constraints read the corner's role that sign-off sets, and the flow
now times shift mode as one mode a corner (``shift_SS`` and so on). Two
earlier trials with one value for all corners were dropped: an early and
late band (30 to 65 ps) on the one clock raised the hold buffers on the
adapter inputs at the clock tree stage from 195 to 661, since a port delay
counts from the reference pin's early arrival, and a single 65 ps put 733
on the crossings at FF, where the real lead is about 40 ps.

Runs ltr_cluster-18 and -19 hold the chain inputs against an input 25 ps
early, the clk_core chains' (scan_in[0] to scan_in[4]) first and then the
fclk_rx chains' too. The top drives them from its own registers, which
its tree does not balance to the partition's trees in shift mode, and
flat timing missed hold on them at FF by 7.1 ps in run ltr_top-20
(scan_in[1]) and by 9.5 ps in run ltr_top-21 (scan_in[5]). The top's flow
cannot see that path, because the partition's functional view has no
hold check on scan_in, and a session takes a macro's arcs from the first
view it reads, so shift views in the shift scenes changed nothing::

    [WARNING STA-1122] ltr_cluster_shift_SS/ltr_cluster scan_clk to phy_rx_data[287]: the linked cell has no such group, so it is passed by.

3. Trunk at the top
===================

The top's clock stage takes the four scan_clk pins off the tree before it
is built and feeds them from a trunk of BUFx16f_ASAP7_75t_L along the
partitions' north edge. Delay buffers at each pin bring the lead at SS
within 6 ps of its aim, and each pin's own buffers are sized for the aims
of all three corners, again on the extracted layout in the clock ECO.
Three layouts of the trunk were tried before run ltr_top-19.

===============================================  ==========================================
Trunk                                            Lead at SS, TT, FF after the clock stage
===============================================  ==========================================
from the clk_core mux, repeaters 60 um apart     u_cluster0 -6.6, -6.1, -5.2 (too slow to
                                                 reach), u_cluster2 48.6, 44.8, 43.4
from the nearest test mux                        u_cluster0 -77.9 and u_cluster1 -29.8 at SS
                                                 (the pclk mux's input came 184.1 ps after
                                                 the clk_core mux's)
from the clk_core mux, repeaters 120 um apart,   51.8, 36.9, 28.7 to 49.9, 38.2, 30.5
sizing for all corners (run ltr_top-19)
aim 66 ps, 20 ps tree bound (run ltr_top-23)     62.1 to 66.0, 47.6 to 50.2, 38.2 to 42.0
===============================================  ==========================================

At 51 ps run ltr_top-19 passed every partition figure, but the block
spread 108.3 ps over every register at SS, from an SRAM clock pin at
533.7 ps to a buffer entry of u_cluster2 at 642.0 ps. The aim was raised
to 66 ps. Run ltr_top-20 then read 119.0 ps, with the pclk registers
(556.3 to 579.1 ps) as the block's earliest, because the tree balances
the pclk mux's scan_clk input to pclk's shorter tree. From run ltr_top-21
on, that input is held back by delay buffers until the pclk registers'
mean is within 15 ps of the top's clk_core registers' mean in shift mode
at SS, and the block spread 71.6 ps there. u_cluster0, whose clk_core pin
took no delay buffer for its PHY TX outputs, reached only 56.0 ps at SS,
so the bands were widened below the aim.

Run ltr_top-22 (on the views of ltr_cluster-19) read 103.1 ps over the
clk_core tree of the hierarchy at SS. The tree had split the top's flops
into two groups 50 ps apart (1,398 flops at 410 to 420 ps and 1,307 at
460 to 470 ps, most of the latter in ``u_registers``). The same layout was
taken from its placement through the clock stage three more times, with
the tree's skew bound at 20 and 60 ps and with no delay on the partition
clk_core pins, and flat timing and the clock report were run on each.

=====================================  ==========  ==========  ==========  ==========
Figure (flat, SS unless named)         Bound 30    Bound 20    Bound 60    No pin
                                       (run 22)    (run 23)                delay
=====================================  ==========  ==========  ==========  ==========
clk_core skew across the hierarchy     103.1       70.7        62.3        99.0
clk_core insertion from the top pin    470.0       449.5       415.7       468.4
setup, functional mode                 24.7        37.3        6.4         34.0
hold, shift mode at FF                 0.1         2.2         -8.1        2.9
top hold buffer share                  2.96%       1.00%       1.08%       4.79%
=====================================  ==========  ==========  ==========  ==========

The bound of 20 ps was kept (run ltr_top-23). At 60 ps shift hold failed
at FF on ``rst_rx0_n`` into u_cluster0's reset synchroniser, and without
the pin delay the hierarchy read 99.0 ps and the PHY TX buffers came
back. Why the tree split at 30 ps on this layout was not traced. A small
change of the partition's views had moved the hierarchy figure from 53.6
to 103.1 ps at that bound, so the release run judges it again. In run 23
the clock report still missed two of the plan's bands by less than a
picosecond: SRAM 7 stood 40.5 ps ahead of its inputs at SS (20 to 40 ps),
and u_cluster2's lead was 47.3 ps at FF (22 to 47 ps)::

    cts: u_cluster2 scan_clk lead over clk_core 62.1 49.9 42.0 ps at SS TT FF, 4 delay buffers
    cts: pclk registers 594.6 ps and clk_core registers 583.5 ps in shift at SS, 0 delay buffers

4. Hold buffers
===============

The partition's hold buffers are listed below by clock pair, from the
final stage's report (a rebuild of the release 1.1 design at commit
``e01904e``, against run ltr_cluster-19). The crossings from the fclk_rx
tree into the clk_core tree took 603 buffers, because hold is judged at
the top of each band plus the top's derate, 12 ps after the fclk_rx
launch at FF.

======================================================  ============  ============
Launch > capture                                        Release 1.1   Run 19      
======================================================  ============  ============
fclk_rx > fclk_rx                                       1678          1660        
clk_core > clk_core                                     488           467         
clk_core,fclk_rx > clk_core                             none          585         
clk_core,port:adp_tx_data,port:adp_tx_valid > clk_core  249           258         
clk_core,port:ctl_* > clk_core                          42            40          
port:scan_in > fclk_rx                                  20            13          
port:scan_in > clk_core                                 6             13          
fclk_rx > clk_core                                      none          12          
port:rst_rx_n > fclk_rx                                 8             2           
port:adp_tx_data > clk_core                             6             1           
port:rst_rx_n > clk_core                                2             3           
port:core_rst_n > clk_core                              2             2           
share of cell area                                      5.46%         6.24%       
======================================================  ============  ============

The top's are listed below the same way (the same rebuild, against run
ltr_top-23). Run ltr_top-18's pin delay removed the 662 buffers on the PHY
TX outputs, which the report files under the partition's fclk_rx clock,
though they are launched by clk_core.

===============================  ============  ============
Launch > capture                 Release 1.1   Run 23      
===============================  ============  ============
clk_core > clk_core              353           426         
fclk_rx2 > port:phy_tx_data      515           none        
fclk_rx3 > port:phy_tx_data      101           none        
fclk_rx1 > clk_core              89            none        
fclk_rx1 > port:phy_tx_data      46            none        
clk_core,pclk > clk_core         26            4           
clk_core,port:ctl_* > clk_core   5             5           
fclk_rx0 > clk_core              7             none        
pclk > clk_core                  7             none        
port:rst_core_n > clk_core,pclk  3             3           
port:rst_core_n > clk_core       2             2           
fclk_rx2 > clk_core              2             none        
share of cell area               2.46%         1.00%       
===============================  ============  ============

5. Hold on the fclk_rx scan links
=================================

About one buffer a link stays on the fclk_rx chains (1,630 in run
ltr_cluster-19). The partition's clock tree stage of the release 1.1
design (the rebuild at ``e01904e``) was run again from its placed
database. It was stopped after the port budgets were read and
before setup repair, so that every scan link could be timed before hold
repair. The slacks match the stage's own report before repair (shift_FF
hold WNS -93.2 ps, TNS -1,870.4 ps). The 2,026 links of chains 5 to 7 and
the 3,176 links of chains 0 to 4 were traced from their ``scan_in`` ports
and timed to each SI pin in every scene. At FF the fclk_rx links have the
same slack in both modes, because the test clock mux lies on the clock
path that both flops of a link share.

Nearly all fclk_rx flops belong to the elastic buffer, and each of its six
entries has its own clock gate (``u_elastic_buffer.entry[k].u_gate``). The
chains are ordered by location, and the six copies of a word bit are
placed side by side, so 1,578 links run from one entry to another (for
example ``entry[4].word[155]`` to ``entry[0].word[155]``). In 1,599 links
the two flops share only the root buffer below the test clock mux
(``clkbuf_0__05227_``). Below it each flop has about 75 ps (launch) or
90 ps (capture) of clock path of its own at FF, through a clock gate and
three buffer levels. The 5% derate on that path costs 8.2 ps and the
nominal skew between the gated subtrees 5.1 ps (medians). The link itself
leaves 17.2 ps, that is 31.8 ps clock-to-output less 6.6 ps SI hold time
and 8 ps uncertainty, with 0.1 ps of wire. The median slack is therefore
4.0 ps. Only 79 links miss hold at FF, by 6.6 ps at most and 64.1 ps in
all. However, 1,601 are below the 10 ps margin that the partition's hold
repair aims for, and each of them takes one buffer. That matches the 1,602
buffers that the stage reports for fclk_rx > fclk_rx.

The clk_core chains have the same uncertainty and flop terms. But 2,702 of
their 3,176 links stay behind one clock gate, mostly on one leaf buffer,
with 1.5 to 2 ps of unshared clock path, so their median slack is 18.1 ps
and 279 links are below the margin at FF. The 142 rising-edge fclk_rx
links whose flops share a gate have a median of 17.2 ps. The falling-edge
chain heads are not the cause. The 285 links between PHY RX capture flops
have a median of 13.0 ps at FF and 13 of them are below the margin, and
the three links from a falling-edge to a rising-edge flop keep half a
shift cycle. The head ports ``scan_in[5]`` to ``scan_in[7]`` miss by 93.2,
81.6 and 38.6 ps at shift_FF and account for the 20 buffers reported for
port:scan_in > fclk_rx. Their input delay counts from a clk_core register,
while the capture flops sit behind the test clock mux.

The terms of the worst links and the medians in the shift scenes are
below, in ps. Unshared is the derated launch and capture clock path below
the last common pin. Skew is the nominal difference of those two paths and
OCV the derate on them, and CRPR is the credit for the common path. Each
median is taken over its own column, so the medians do not add up to the
median slack.

=========================================  ======  =======  ===========  ====  =====  ====  ===========  ====  ==========  ====  =====
Links                                      Launch  Capture  Unshared     OCV   Skew   CRPR  Uncertainty  Hold  Clk-to-out  Wire  Slack
=========================================  ======  =======  ===========  ====  =====  ====  ===========  ====  ==========  ====  =====
FF, worst fclk_rx (entry[4] to entry[0])   144.9   177.7    72.6 / 93.6  8.3   12.7   11.8  8.0          7.1   29.4        0.1   -6.6
FF, 1,601 fclk_rx below 10 ps (median)     148.1   173.7    75.8 / 89.6  8.3   5.6    11.8  8.0          6.6   31.7        0.1   3.3
FF, worst clk_core (accepted[205])         91.4    113.0    74.5 / 93.2  8.4   10.4   2.8   8.0          6.9   30.4        0.1   -3.2
FF, all 3,176 clk_core (median)            95.6    111.3    1.5 / 2.0    0.2   0.3    15.4  8.0          6.6   35.2        0.1   18.1
SS, worst fclk_rx (entry to entry)         244.4   294.8    128.4/158.6  14.3  15.9   20.1  8.0          9.9   57.9        0.0   9.8
SS, all 2,026 fclk_rx (median)             246.0   292.4    129.4/155.6  14.2  11.4   20.1  8.0          9.7   61.8        0.1   19.1
=========================================  ======  =======  ===========  ====  =====  ====  ===========  ====  ==========  ====  =====

The slacks of the links before repair are counted below in bins of 5 ps,
for the shift scenes.

=========  ========  ======  ======  ======  ======  ======  ======  ======  ======  =======  ========
Chains     Scene     < -5    -5..0   0..5    5..10   10..15  15..20  20..30  >= 30   Below 0  Below 10
=========  ========  ======  ======  ======  ======  ======  ======  ======  ======  =======  ========
fclk_rx    shift_FF  1       78      1163    359     288     127     3       7       79       1601
fclk_rx    shift_TT  0       1       54      1015    520     95      324     17      1        1070
fclk_rx    shift_SS  0       0       0       1       195     1029    383     418     0        1
clk_core   shift_FF  0       10      115     154     271     1327    1055    244     10       279
clk_core   shift_TT  0       0       4       40      147     132     1369    1484    0        44
clk_core   shift_SS  0       0       0       0       3       33      209     2931    0        0
=========  ========  ======  ======  ======  ======  ======  ======  ======  ======  =======  ========

Setup repair on the same state moved these counts by a few links (1,597
fclk_rx links below 10 ps at FF, 75 below 0). Hold repair after it, with
the 10 ps margin, found 2,106 ends and added 2,160 buffers, as the build's
stage did, and 1,622 of them drive fclk_rx chain SI pins (chain heads
included). With a margin of 0 it added 648 buffers, 424 of them on those
pins, and left 1.9 ps at FF. That trial used placement parasitics only.
Routed parasitics, the later stages' repairs, the top level and a chain
order by clock gate were not checked, and the 2,187 scan chain buffers of
release 1.1 were not recounted.

6. Results and what was not run
===============================

The figures below come from the project's clock report and flat timing,
release 1.1 from its release run on sign-off's extraction and run 23 on
the flow's own.

=================================================  ==============  ==============
Figure                                             Release 1.1     Run 23
=================================================  ==============  ==============
scan_clk skew over both trees of a partition, SS   128.7 to 137.3  32.5 to 34.8
same at TT                                         89.2 to 95.1    16.7 to 19.8
same at FF                                         68.5 to 74.0    13.4 to 16.0
scan_clk skew over every register, SS, TT, FF      141.2, 102.6,   70.7, 63.2,
                                                   85.2            58.4
clk_core insertion from the top pin, SS            457.1           449.5
clk_core skew across the hierarchy, SS             76.3            70.7
setup, functional mode at SS (flat)                9.6             37.3
hold, shift mode at FF (flat)                      7.0             2.2
=================================================  ==============  ==============

The partition layouts of runs 16 and 17 had partial sign-off runs only,
and the top layouts none. LVS, DRC, the function checks, power and IR
were not run on these layouts, and the flat timing read the flow's
extraction, not sign-off's. The release run covers all of them.
