..
   ==========================================================================
   ltr_top-13-channel-rows.rst : rows in the partition channels
   ==========================================================================

==============================================
Run ltr_top-13: rows in the partition channels
==============================================

The top was rebuilt from its floorplan to GDS on the partition's views of
the release run (commit 9fe335e, four threads a stage). The layout was
given partial sign-off runs of the groups placement, routing, antenna and
parasitics, of ir, of slack, electrical and clocks, and of drc, each with
its own output folder. The project's flat timing and clock report were
run on that run's extraction, and the PHY control port was timed on the
flow's own extraction of the final layout. The function checks, LVS, power
on its own and the hand-off views were not run on this layout (section 4).

1. Cause
========

The floorplan removed every row between the PHY port buffer band and the
logic rows above the partitions, so the three 11.61 um channels between
the partitions held no cells. clk_core, rst_core_n and the PHY control
port crossed the middle channel's 47 um as bare wire, and the clock pin
drove that wire itself up to the tree's root buffer beside the test clock
mux. The release run's placement check gave no verdict on that layout::

    legal  check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 500) >= this->size() (which is 412)

2. Fix
======

Each channel keeps its rows from the band to the logic rows, 179 rows of
9.45 um (175 sites) between the 1.08 um halos of its two partitions, and
every row ends in a tap cell on both sides. A fence with no members keeps
placed logic out of the channel rows. A placement blockage was tried
first, and the detailed placer's own check then stopped the place stage on
the 1,074 fixed tap cells under it, as it would on every fixed cell placed
there later.

clk_core now meets a BUFx16f_ASAP7_75t_L, fixed 1.30 um from its pin at
the foot of the middle channel, which drives the channel's height to the
mux. In a first build the tree builder put a root buffer of its own on the
pin's net and placed it beside the mux, so the clock ran up, down and up
the channel again, and the latest register of the top came at 571.9 ps at
SS after the tree (483.6 ps in the release run). The pin's net is now
closed to the tree builder, and the tree starts behind the mux (450.0 ps
after the tree). The PHY control and rst_core_n buffers stand beside their
pins in the band as before, 1.19 and 1.31 um away at most. The fill of the
final stage put 1,261 DECAPx10, 175 DECAPx6 and 4 DECAPx4 into each
channel besides 358 taps and 358 fillers, so decaps take 96.5% of the
channel rows. No logic cell stands in a channel.

The floorplan check now holds each channel to rows between the halos over
the partitions' height, and the ports that enter a channel to fixed
buffers inside it within 5 um of their pins. Its failing case is a top
with a bare channel, an unbuffered clk_core pin and a placed PHY control
buffer (``make check-fail-top``).

3. Results
==========

The sign-off placement check passes::

    PASS  placement    4 of 4 items passed, 30 s
            note: nothing fails under the pending row ltr_top:placement:legal in signoff 1.6d: remove the row if its fault is mended

The slack, electrical and clocks groups pass at every corner in both
modes::

    PASS  slack        45 of 45 items passed, 170 s
    PASS  electrical   13 of 13 items passed, 170 s
    PASS  clocks       13 of 13 items passed, 977 s
    figures: period_ns=1 setup_slack_ns=0.009892 hold_slack_ns=0.002937

The table below compares the release run with this run. Clock figures are
those of the project's clock report on flat timing, functional mode, and
slack figures are the sign-off command's unless marked flat.

====================================  ===========================  ===========================
Figure                                ltr_top-11 (release)         ltr_top-13
====================================  ===========================  ===========================
clk_core insertion, SS / TT / FF      469.4 / 354.3 / 289.8 ps     453.1 / 345.0 / 284.9 ps
partition pin spread, SS / TT / FF    4.4 / 4.0 / 4.1 ps           7.1 / 6.1 / 5.6 ps
skew across the hierarchy, SS         76.1 ps                      91.7 ps
SRAM lead on input registers          20.8 to 39.5 ps              21.1 to 34.9 ps
PHY control outputs, setup SS / FF    +369.5 / +468.8 ps           +373.6 / +472.0 ps
PHY control outputs, hold SS / FF     +97.6 / +42.8 ps             +101.1 / +52.5 ps
phy_ctl_ack, setup SS / FF            +327.6 / +441.7 ps           +344.5 / +452.8 ps
phy_ctl_ack, hold SS / FF             +73.3 / +25.1 ps             +72.1 / +24.1 ps
setup slack, func SS                  +28.5 ps                     +9.9 ps
hold slack, worst (func FF)           +8.7 ps                      +6.6 ps
removal slack, shift FF               +56.8 ps                     +2.9 ps
flat setup, func SS                   +28.0 ps                     +9.8 ps
flat hold, worst (FF)                 +3.4 ps (shift)              +5.6 ps (func and shift)
hold buffer share                     1.69%                        1.13%
IR drop VDD / VSS                     1.6323% / 1.5169%            1.6321% / 1.5167%
routing (opens, shorts, rules)        0 / 0 / 0                    0 / 0 / 0
DRC (judged rules)                    0                            0
placement check                       no verdict (crash)           pass
rows                                  2,970                        3,507
placed cells, cell area               26,153, 3,631.8 um2          25,236, 3,560.3 um2
====================================  ===========================  ===========================

The PHY control figures come from the flow's own extraction of each final
layout, in functional mode. The worst static drop lies, as before, at the
point in the middle of ``u_cluster0`` where the check draws the
partition's current, not beside a channel. Decaps are no current path,
so a static analysis reads them as nothing, and the drop is the same to
within 0.0002%. What they give is charge against a switching transient,
which no check of the project measures.

The DRC deck ran on the same 221 of 1,105 windows as in the release run
and found nothing in the judged rules::

    PASS  drc          3 of 3 items passed, 2365 s
            note: 188449 markers lie in 18 rules that stock blocks break too, and are not judged

Of those markers, 1,996 lie in the channels below the logic rows (1,686 in
the release run), all of them in the via rules V2.M3.AUX.2 to V7.M8.AUX.2
and in M5.S.5. The new ones are mostly V2.M3.AUX.2 and V4.M5.AUX.2 (100
and 200 against 7 and 14), presumably at the grid's vias down to the new
channel rails, which were not inspected. The eighteenth rule, LIG.SDT.S.8,
has four markers in the logic at about (270, 99) um, away from the
channels.

4. Open points
==============

clk_core reaches the partition pins about 33 ps earlier at SS (205.2 to
207.0 ps against 238.7 to 240.0 ps in the flow's own report), while the
latest flop of the top barely moved, so the skew across the hierarchy
rose from 76.1 to 91.7 ps at SS against the limit of 100 ps. The worst
flat setup path is the register read path from the APB bridge into
``u_registers.response_data`` as in the release run, at +9.9 ps against
+28.5 ps, after a new global placement. The removal check of presetn into
the APB bridge's reset synchroniser in shift mode at FF fell from +56.8 to
+2.9 ps. The shift-mode port delays count from scan_clk's mean arrival,
which the flow's report puts 22.8 ps earlier at FF than in the release
run. None of these was traced further.

The project's own checks of hold buffers (1.13% of 3,559.5 um2 against
1.69%), Vt mix (SLVT 19.9% of the top's cells, 4.2% of all), utilisation,
IR share (1.940% and 1.853% for both levels) and the router's placement
check (235,097 cells in 3,507 rows, legal) pass on this layout. Not run on
it: the function checks, LVS, the hand-off views and the hold budget. The
spare cells that the place stage is to add
were not part of this build, and must be placed fixed, since the channel
fence keeps every cell that the legaliser moves out of the channel rows.
