..
   ==========================================================================
   design_review.rst : review findings, fixes and covering tests
   ==========================================================================

=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and saw only the requirements and the plan. Each finding below comes
with the case that fails, and the fixes are in the design plan and the
Kapiti-LTR interface. A second review of the interface specification then
worked through training and the resets again.

1. Plan review
==============

The findings of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At depth 4 the read register took an entry as the writer returned to
       it when phi neared 1 or the synchroniser resolved late (at depth 3
       always), and the torn word left with valid high and no flag.
     - serious
     - Read position from the true occupancy. Only depths 5 and 6 are
       safe at every phase (plan, section 6.2), and the RTL refuses the
       others. A recentre sets the slip flag and no repeated word is
       presented as valid.
     - bench runs eb_phase and eb_wander
   * - R2
     - A self-synchronising checker read a stuck lane or a far die sending
       zeros as clean at all 512 points, and counted each bit error three
       times.
     - serious
     - A local generator seeded from 31 received bits, with the all-zero
       seed refused, locks after a run of clean words and then runs free.
       A count of 63 never passes.
     - bench run faults (stuck lanes, zeros, single errors)
   * - R3
     - The maps were loaded right after the block's own analysis, while the TX
       shadow map still held identity, and TX stopped sending PRBS31 while
       the far die could still be sweeping.
     - serious
     - READY state with TX on PRBS31. The boundary is taken only on
       software's command, after it has written the TX shadow map.
     - bench run workload
   * - R4
     - The Vref column at the window centre was gone by the time the
       window was known, and keeping every column cost about 2,300 flops.
     - serious
     - The span is kept per run as it grows, and the first run is kept to
       join a wrapping window (the AND of pass masks first proposed was
       replaced after finding S5).
     - bench run eyes against the reference model, model check bench
   * - R5
     - A TX cycle without valid sent a word the far die could not tell
       from data, and the clusters' RX latencies differ by up to two
       cycles.
     - minor
     - None in the block. An all-zero word is sent, and framing, idle
       words and cluster alignment are stated as the adapter layer's job.
     - bench run workload (zero word without valid)
   * - R6
     - A write acted in the core, then a core reset came before the
       acknowledge reached pclk, so the access was lost or repeated, and
       after a pclk reset a new access took an old acknowledge.
     - serious
     - Toggle request, a core that serves only requests seen since its own
       reset, an acknowledge path reset by presetn alone, and PSLVERR for
       store reads during TRAIN and ANALYZE.
     - bench runs reset_core and reset_apb
   * - R7
     - A port register still open at the edge where a reset started took
       a word that was then lost, and a write-side reset moved the pointer
       several steps at once.
     - serious
     - Reset assertion synchronised into the port's clock and the port
       closed from a register before the logic is reset. The buffer's read
       side is frozen during a write-side reset.
     - bench runs reset_core, reset_rx and reset_apb
   * - R8
     - An unrepairable cluster entered ACTIVE with valid high, a silent
       PHY hung training, and a stale acknowledge completed the next first
       point at once.
     - serious
     - Link-up bit a cluster, FAILED on time-out or abort, and a request
       only after the acknowledge has fallen.
     - bench runs faults and commands
   * - R9
     - Partition flops at 250 + 300 ps and top flops 30 ps later came to
       580 ps against 575 ps, and the skew parts added to 110 ps against
       100 ps.
     - serious
     - 280 ps and 50 ps in the partition, 250 ps to the partition pins
       within 10 ps, top flops at the partitions' mean, SRAM offset as its
       own 30 ps (plan, section 5.1).
     - clock report by level and across the hierarchy, every corner and
       mode
   * - R10
     - Rising-edge capture against the clock pin needed about 90 ps of
       added delay on each of 288 bits, 60 to 80% of the hold share.
     - serious
     - Falling-edge capture with a duty cycle of 50% and at most 5% error,
       about 130 ps of hold margin (plan, section 6.3).
     - flat timing of the PHY RX ports at every corner, hold buffer
       report by clock pair
   * - R11
     - Views written with a driving cell on the clock port read boundary
       hold about 23 ps better than flat, so +10 ps on the view was about
       -13 ps flat.
     - serious
     - Views from a constraint file without driving cells, one corner a
       session, 10 ps of hold margin in the partition, boundary hold
       judged flat.
     - flat timing run, both modes, SS, TT and FF
   * - R12
     - Inside 140 x 43 um at 52%, the 4,354 or more flops of depth 4 left
       about 0.08 um2 for each other cell.
     - minor
     - Outline from the first synthesis, about 150 x 43 um, top about
       630 x 158 um.
     - floorplan check of utilisation at placement

One point was raised and set aside. A reviewer held that shift mode times
the fclk_rx to clk_core data paths with 270 to 470 ps of tree skew. With
``scan_en`` at 1 the ASAP7 scan flop has no hold check on its data pin, so
these paths should be untimed. The first shift-mode timing run must show
this, or the paths need an exception with its proof.

2. Second review
================

The second review worked through training and the resets on the interface
specification. Its cases and their resolution are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - After training the PHY stayed at the last sweep point, and its
       control port could not address a single lane.
     - serious
     - Fixed. ``phy_ctl_lane`` and ``phy_ctl_all`` added, and the CENTER
       state sets each usable lane to its own eye centre.
     - bench run eyes
   * - S2
     - The adapter ports opened at the boundary on local state alone,
       before the far die could deliver.
     - serious
     - Fixed. LINK_OPEN holds an RX-open and a TX-open bit a cluster,
       cleared at the boundary, and software sets them after the far die
       confirms.
     - bench runs workload and commands
   * - S3
     - A checker that stayed locked from one point to the next ran past
       the data edge and passed phases beyond it.
     - serious
     - Fixed. Every checker reseeds after the settle time and gets
       LOCK_TIME to lock, and an unlocked checker counts 63 during the
       dwell.
     - bench runs eyes and faults
   * - S4
     - ``adp_tx_ready`` and ``adp_rx_valid`` fell asynchronously to the
       clock that samples them.
     - serious
     - Fixed. Each reset's assertion is synchronised into the port's
       clock and the port closed from a register, the logic behind it is
       reset later (8 or 10 stages), and the APB acknowledge path is reset
       only by presetn.
     - bench runs reset_core, reset_rx and reset_apb
   * - S5
     - ANDing the pass masks of the window's phases cut the Vref span
       down to that of the narrowest phase.
     - serious
     - Fixed. The span is the tallest contiguous range around REF_VREF at
       any one phase of the window.
     - bench run eyes, model check bench (narrowing eye)
   * - S6
     - The die that started first swept against a far transmitter that was
       still idle.
     - serious
     - Fixed. The SEND state sends PRBS31 without sweeping until software
       starts training.
     - bench run workload
   * - A1
     - The top's own logic holds about 4,200 scan flops, which the planned
       four chains of at most 800 flops cannot carry (found at the top's
       first placement).
     - serious
     - Fixed. The top has eight chains (32 to 39), seven for clk_core and
       one for pclk, so ``scan_in`` and ``scan_out`` are 40 bits wide.
     - floorplan and scan check at the top's placement

3. Floorplan review of the channel rows
=======================================

Rows were added to the three channels between the partitions after the
first release. The change was reviewed against the requirements and the
plan alone, with cases worked for the channel width against the halos and
rows, the clock insertion from the middle channel, and the static IR
drop. Its cases and their resolution are listed below, with the run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - F1
     - With rows cut two halos short of a partition, a channel row would be
       7.29 um (135 sites), not the 9.45 um that the change stated, and
       each row would need a tap of its own.
     - minor
     - Resolved in the plan. The rows are cut by the one halo of the tap
       placement (1.08 um) on either side, so each of the 179 rows a
       channel is 9.45 um (175 sites) and ends in a tap on both sides
       (plan, section 7.2).
     - floorplan check (rows in every channel between the halos); sign-off
       placement taps item, run ltr_top-13
   * - F2
     - The channel rails are short stubs, and the top has no strap over a
       partition below M7, so a channel whose span held no strap would
       leave its rails open.
     - serious
     - No change needed. The M5 strap pitch is a fifteenth of the partition
       pitch, so every channel holds one VDD and one VSS strap over its
       full height (x = 161.1 to 161.4 um in the first channel), tied to
       the M2 rails and to M6. The channel rows draw through it.
     - sign-off grid and IR drop checks, runs ltr_top-13 and the release
       run
   * - F3
     - A buffer at the clk_core pin adds about 20 ps that the plan's clock
       budget (section 5.1) does not list.
     - minor
     - The buffer stands in place of the root buffer that the tree builder
       had put beside the test mux, and the pin's net is closed to the
       tree builder. Insertion from the top pin fell from 469.4 to 453.1 ps
       at SS, and the partition pins stayed within 10 ps.
     - clock report, run ltr_top-13 and the release run
   * - F4
     - Decap cells draw no static current, so they cannot lower the
       static IR drop, and the channel cells add under 0.03% to it.
     - minor
     - Stated in the plan (section 7.2). The worst drop stays at the
       cluster 0 draw point, 1.632% on VDD before and after.
     - sign-off IR drop, run ltr_top-13
   * - F5
     - Spare cells spread over every row would stand in the port buffer
       band, which holds the PHY port buffers alone.
     - minor
     - Spare sites are taken from bins that rows cover at least half, which
       the three band rows never do, and one site stands in each channel
       inside its fence (plan, section 7.3).
     - spare map, release run
   * - F6
     - Decap, filler, tap and spare cells counted as standard-cell area
       would dilute the hold-buffer share, the SLVT share and the cell
       counts.
     - serious
     - Spare cells are counted apart in the cell counts, the utilisation,
       the scan trace and the hold-buffer share, and fillers, decaps and
       taps are left out of every share as before.
     - hold-buffer, Vt-mix and utilisation checks, release run
   * - F7
     - Spare flops created before the scan swap would be converted and
       stitched into the chains.
     - serious
     - Spares are created after the first global placement and the scan
       stitch, with their clock pins tied, so no chain holds one.
     - scan shift simulation and scan chain trace, release run
   * - F8
     - Repair buffers on nets that end at the channel's fixed buffers could
       be placed in the channel and then moved far by the legaliser.
     - minor
     - A fence keeps every placed cell but its own members (the channel's
       spare cells) out of the channel rows, as the band's fence does, and
       the port and clock buffers there are fixed. A placement blockage was tried first and stopped the
       place stage on the fixed taps under it.
     - floorplan check (fixed buffers within their channel); sign-off
       placement legal item, run ltr_top-13
   * - F9
     - The plan still gave 10 um channels, a 630 um width and channels
       without rows.
     - minor
     - Plan section 7.2 updated (11.61 um channels, 645.03 um).
     - none needed

4. Review of the shift clock lead
=================================

The shift clock lead between each partition's scan_clk and clk_core pins
(plan, section 5.6) was reviewed against the requirements and the plan
alone, with cases worked for the lead at SS, TT and FF, hold on the
crossings and on the chains in shift mode, the top's scan_clk distribution
to the four pins and the test clock muxes. Its cases and their resolution
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - The TT and FF bands did not follow from any figure. With the trunk
       mostly wire, the lead would fall by corner faster than the trees
       (55k - W(1 - k) for k the corner ratio and W the wire delay at SS),
       and below 0 at FF for W above 82 ps, while delay buffers that speed
       up more than the tree's cells from SS to FF would push the FF lead
       over its ceiling.
     - serious
     - Resolved in the plan and the flow. The trunk is built of the tree's
       own LVT buffer (BUFx16f) from the clk_core test mux's scan_clk
       input, and after the delay buffers each pin's own buffers are sized
       for the aims at all three corners (66, 49 and 39 ps), again on the
       extracted layout in the clock ECO. Each corner has its own band (45
       to 72, 30 to 57 and 22 to 47 ps), set from the leads measured at
       each corner, and the skew over both trees stays within 80 ps at both
       ends of each.
     - clock report (lead of each partition against its band at SS, TT
       and FF), release run 1.2
   * - S2
     - Judging hold at the top of each band left out the 5% derate on the
       top's own clock paths to the two pins, about 19 ps at SS, 14 ps at
       TT and 12 ps at FF, so a crossing that the partition closes with
       less margin fails in flat timing.
     - serious
     - Resolved. The partition's shift constraints judge hold at the top
       of each band plus that derate: 90 ps at SS, 70 ps at TT and 58 ps
       at FF.
     - partition sign-off hold and flat timing at every corner, release
       run 1.2
   * - S3
     - The block-wide shift skew was given at SS only and left out the
       pclk registers, which shift through the pclk test mux.
     - minor
     - No change to the design. The clock report's figure over every
       register and macro includes the pclk registers and the SRAMs at each
       corner, and the plan now says so.
     - clock report, release run 1.2
   * - S4
     - Capture in test mode (scan_mode at 1, scan_en at 0) is covered by no
       mode, and the elastic buffer's crossings become synchronous on
       scan_clk there.
     - minor
     - Not changed. The specification names the functional and shift
       modes only. The plan states that capture is not timed, and that the
       kit's scan flops check D in shift mode whatever scan_en holds.
     - none
   * - S5
     - The check that no path runs from the clk_core tree into the fclk_rx
       tree covered the partition's registers only, not its ports.
     - minor
     - The chains run straight from the top's scan ports to the partition
       pins and back, and flat timing times those ports against the real
       arrivals at every corner. It found the chain inputs short of hold
       at FF by up to 9.5 ps, which the top's flow cannot see on the
       partition's views, so the partition now keeps their hold against an
       input 25 ps early.
     - flat timing, runs ltr_top-20 and -21 and release run 1.2
   * - S6
     - The partition's constraints take the lead from the corner role, but
       nothing said where TT shift hold is timed and repaired.
     - minor
     - The flow times shift mode as one mode a corner, at SS, TT and FF,
       each with its own lead (70 ps at TT), and flat timing checks TT.
     - partition flow and flat timing, release run 1.2
   * - S7
     - Leads were tuned at SS only, repairs after the tuning could resize
       the trunk, no step checked TT and FF, and the scan_clk pin's place
       was missing from the plan.
     - minor
     - The clock stage and the clock ECO size each pin's own buffers for
       all three corners on the extracted layout, and the clock report
       judges every lead. The pin's place is in the plan (section 7.1).
     - clock report, release run 1.2
   * - S8
     - The test clock muxes were not specified: select, glitches, and the
       state of fclk_rx in shift mode.
     - minor
     - No change. Every test clock mux is an AO22 with an inverter,
       selected by the static scan_mode, and the top holds fclk_rx0 to
       fclk_rx3 low in shift mode by case analysis. The shift simulation
       does not toggle fclk_rx, so the mux's blocking of it is read from
       the netlist only.
     - none
   * - S9
     - The plan's figure of 47.7 ps between the block's latest clk_core
       register and the partitions' latest was inferred, not measured, and
       did not agree with the budget of section 5.1.
     - minor
     - The figure was removed from the plan. The skew over every register
       and macro is measured in the clock report at each corner.
     - clock report, release run 1.2
