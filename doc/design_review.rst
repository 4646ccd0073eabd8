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
   * - C1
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
   * - C2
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
   * - C3
     - The block-wide shift skew was given at SS only and left out the
       pclk registers, which shift through the pclk test mux.
     - minor
     - No change to the design. The clock report's figure over every
       register and macro includes the pclk registers and the SRAMs at each
       corner, and the plan now says so.
     - clock report, release run 1.2
   * - C4
     - Capture in test mode (scan_mode at 1, scan_en at 0) is covered by no
       mode, and the elastic buffer's crossings become synchronous on
       scan_clk there.
     - minor
     - Not changed. The specification names the functional and shift
       modes only. The plan states that capture is not timed, and that the
       kit's scan flops check D in shift mode whatever scan_en holds.
     - none
   * - C5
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
   * - C6
     - The partition's constraints take the lead from the corner role, but
       nothing said where TT shift hold is timed and repaired.
     - minor
     - The flow times shift mode as one mode a corner, at SS, TT and FF,
       each with its own lead (70 ps at TT), and flat timing checks TT.
     - partition flow and flat timing, release run 1.2
   * - C7
     - Leads were tuned at SS only, repairs after the tuning could resize
       the trunk, no step checked TT and FF, and the scan_clk pin's place
       was missing from the plan.
     - minor
     - The clock stage and the clock ECO size each pin's own buffers for
       all three corners on the extracted layout, and the clock report
       judges every lead. The pin's place is in the plan (section 7.1).
     - clock report, release run 1.2
   * - C8
     - The test clock muxes were not specified: select, glitches, and the
       state of fclk_rx in shift mode.
     - minor
     - No change. Every test clock mux is an AO22 with an inverter,
       selected by the static scan_mode, and the top holds fclk_rx0 to
       fclk_rx3 low in shift mode by case analysis. The shift simulation
       does not toggle fclk_rx, so the mux's blocking of it is read from
       the netlist only.
     - none
   * - C9
     - The plan's figure of 47.7 ps between the block's latest clk_core
       register and the partitions' latest was inferred, not measured, and
       did not agree with the budget of section 5.1.
     - minor
     - The figure was removed from the plan. The skew over every register
       and macro is measured in the clock report at each corner.
     - clock report, release run 1.2

5. Review of the slip revision
==============================

The release 1.4 revision, in which a set slip flag closes its cluster's RX
port (Kapiti-LTR interface, sections 3.2, 4.5, 6, 7.1 and 7.2), was reviewed
against the requirements, the interface specification and the plan alone. In
this section E is the recentring edge of the elastic buffer and W the edge
at which a CTRL[4] write acts in the core. The cases worked without a fault
were writes at E + 1 (tx_open and the other clusters unaffected), writes at
E - 3 to E within the four cycles, the flag with the boundary at E or E + 1,
a recentre exactly at W + 3, CTRL[4] against a LINK_OPEN write (they cannot
meet), a second slip outside W to W + 2, a slip on one cluster while another
is opened, rst_rxN_n alone in each state, rst_core_n alone, presetn, pairs
of STATUS and LINK_OPEN reads for one cluster, and tx_open and the other
clusters. The revision is frozen as an ECO, so the findings that proposed a
design change are answered by a stated hazard and a rule for software. The
edge counts below were read from the patched RTL register by register and
seen again in short simulations of the patched top and of the elastic buffer
alone. The findings and their resolution are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - CTRL[4] clears the flags of all four clusters. With cluster 0 closed
       by a slip and STATUS read as eb_slip = 0001, cluster 1 recentres at
       an edge S no later than W + 2, and both flags clear at W + 3. A
       LINK_OPEN write built from a value read before S opens cluster 1
       again after lost words with no flag ever seen, and a LINK_OPEN read
       after W + 3 finds rx_open[1] = 0 with eb_slip[1] = 0. Section 7.2
       also said that a later write sets the bit "unless the buffer has
       slipped again", which is wrong for a recentre at W to W + 2.
     - serious
     - No design change, since the revision is frozen. The RTL clears every
       flag at W + 3, so a recentre at W + 2 or earlier is cleared with it
       and one at W + 3 or later is kept. Section 7.2 now states these edges
       and section 4.5 the rule for software. After every CTRL[4] it reads
       LINK_OPEN back, handles each RX-open bit that reads 0 on a port it
       had opened as a slip, and builds the next LINK_OPEN write from that
       value.
     - Kapiti-LTR interface, sections 4.5 and 7.2; ECO bench ``eb_close`` (CTRL[4] against a recentre of the cleared
       cluster at its edge and one edge later, and CTRL[4] written for
       cluster 2 while cluster 1 recentres with its port open at W, W + 1
       and W + 2)
   * - L2
     - Section 7.1 held rx_open[c] at 0 "while STATUS.eb_slip[c] is set",
       but the flag is 1 from E while rx_open[c] stays 1 until E + 1, and a
       write of 1 that acts at E sets the bit. At the other end the flag is
       0 after W + 3, while a write that acts at W + 3 is still refused.
     - serious
     - The rule is now stated one edge late, as the RTL acts, since LINK_OPEN
       takes the flag of the cycle before and applies it after the write.
       rx_open[c] takes 0 at every edge from E + 1 to W + 3, and a write of
       1 that acts at those edges has no effect. One that acts at E sets the
       bit for one cycle, and one after W + 3 takes effect.
     - Kapiti-LTR interface, sections 7.1 and 7.2; ECO bench ``eb_close`` (writes of 1 acting at E - 1, E and E + 1, and
       after a clear)
   * - L3
     - Section 3.1 made the RX-open bit a same-cycle condition of
       ``adp_rx_valid``, yet by section 3.2 valid can be 1 after E + 1 to
       E + 3 while rx_open[c] is 0. The same lag follows a write of 0 and
       the boundary, and the delay from a write of 1 to the first valid word
       was not given. Section 3.3 had the same gap for ``adp_tx_ready``.
     - serious
     - Sections 3.1 and 3.3 now state the lag. A change of LINK_OPEN, of
       the link state or of a link-up bit at edge X passes the top's control
       register and the partition's input register and reaches
       ``adp_rx_valid`` and ``adp_tx_ready`` at X + 3, so after a write of 1
       at X the first valid word is presented in the cycle after X + 3.
     - Kapiti-LTR interface, sections 3.1 and 3.3; ECO bench ``eb_close`` (delay from a LINK_OPEN write to
       ``adp_rx_valid``, and ``adp_tx_ready[0]`` changing in the cycle of
       ``adp_rx_valid[3]`` after one write that acts at the sixth or
       seventh clk_core edge of its access)
   * - L4
     - With rst_rxN_n low, the flag set and CTRL[4] acting, section 6 had
       the flag read 0, section 3.2 said that it keeps its value during the
       reset, and the plan (section 4.3) called it frozen. A CTRL[4] after
       the pin rises but before the read side runs again was covered by no
       text.
     - serious
     - In the RTL the freeze gates only the setting of the flag, and the
       clear acts in every state. Sections 3.2 and 6 and the plan's section
       4.3 now say so, and section 6 gives the freeze as the window in which
       STATUS.rx_reset[N] is set, from within 4 clk_core cycles of the pin
       falling to 17 to 19 cycles after it rises.
     - Kapiti-LTR interface, sections 3.2 and 6; design plan, section 4.3;
       ECO bench ``eb_close_reset`` (CTRL[4] while rst_rx1_n is low)
   * - L5
     - After rst_core_n the read side takes a position again, and "without
       setting its flag" was stated for rst_rxN_n alone, so a first position
       that set the flag would keep every port closed after a core reset.
       Section 6 also had the partitions included in the reset at 10 cycles
       and then following one cycle later, which left open whether the flag
       clears at 10 or 11.
     - serious
     - The core reset clears the buffer's centred state, and its first
       position never sets the flag. Section 6 now says so, and that the
       partitions' core side, which holds the read side and STATUS.eb_slip,
       follows the top's 10 cycles by one (11 cycles).
     - Kapiti-LTR interface, section 6; ECO bench ``eb_close_reset`` (cluster 3 closed by a slip across
       rst_core_n, with an access in the first cycle after it)
   * - L6
     - The plan (section 5.2) left the ``sts_`` ports 500 ps outside the
       partition with at least 100 ps of top wire, as ports registered on
       both sides, while the revision puts LINK_OPEN's next-state logic
       behind the wire from the partition's north edge to the register block
       (about 255 to 435 um from clusters 0 and 3) with no register first.
       The plan gave no budget and named neither the revision nor the level
       that the ECO changes.
     - serious
     - The plan's section 5.2 now budgets the path, with the wire (at most
       about 370 um by the floorplan), the next-state logic and the setup
       time within the 500 ps at the top, and its section 10 describes the
       ECO (the top alone, in the metal layers, the partitions unchanged).
       The ``sts_`` ports already reached the response register through the
       STATUS multiplexer, so section 5.2 no longer calls them registered on
       both sides.
     - timing of the ECO's layout (sign-off and flat timing at SS, TT and FF
       in both modes)
   * - L7
     - A recentre during SEND or TRAIN, with no data flowing, sets
       eb_slip[c], which the boundary does not clear. Software that follows
       section 4.5 and the plan's section 1 writes rx_open[c] = 1 after the
       boundary, the write completes, rx_open[c] reads 0 and the port never
       opens.
     - serious
     - The buffer recentres in every link state, since only the fclk_rx
       reset holds it. The clear and a read-back of LINK_OPEN were added to
       the opening sequence of section 4.5 and of the plan's section 1.
     - Kapiti-LTR interface, section 4.5; design plan, section 1; ECO bench ``eb_close`` (a recentre in SEND, a write of 1
       after the boundary left at 0, then the opening sequence) and
       ``eb_close_reset`` (the same with CTRL = 0x14). A recentre in TRAIN
       is not made, because with every RX port closed its edge shows only
       in STATUS, so the bench cannot keep it out of a dwell, where it
       would change the counts of the sweep
   * - L8
     - The meeting cases of section 7.2 were defined on the edge at which an
       access acts, tied to APB only by "a few pclk cycles", and E could be
       seen only at a partition pin, so a test driven from the ports could
       neither aim at a case nor tell which one it hit.
     - serious
     - Section 7 now gives the acting edge of a register access, the sixth
       clk_core edge after the first pclk edge at which ``apb_psel`` and
       ``apb_penable`` are both sampled high, or the seventh when the
       request synchroniser resolves late. Section 7.2
       names the points to probe, the partition's ``sts_eb_slip`` pin for E
       and the one-cycle ``ctl_eb_clear`` pulse from W + 1 to W + 2.
     - Kapiti-LTR interface, sections 7 and 7.2; ECO bench ``eb_close`` (accesses placed at chosen edges from the
       measured latency)
   * - L9
     - With CTRL = 0x11 in TRAIN, start is refused and sets cmd_error while
       CTRL[4] clears it. Which wins was not stated, nor the edge at which
       CTRL[4] clears cmd_error, nor whether CTRL[4] acts together with
       another command bit.
     - serious
     - Section 4.2 now states what the RTL does. CTRL[4] acts with any
       command bits of its write and clears cmd_error at W + 1 and the flags
       at W + 3. A refused command of the same write sets cmd_error at
       W + 1 and wins, so 0x11 in TRAIN leaves cmd_error set.
     - Kapiti-LTR interface, section 4.2; run ``commands`` of the ECO bench
       (CTRL = 0x11 in TRAIN leaves cmd_error set, 0x10 after it clears it)
   * - L10
     - The specification gave no EB_DEPTH, the plan (section 6.2) allowed 5
       or 6 and the build uses 6. With a band of 0 to 1 every recentre lands
       on the far edge of the band, so a reversal of the wander by one
       position recentres again, and from release 1.4 each recentre closes
       the port.
     - serious
     - No hysteresis is added, since the revision is frozen. At depth 6 the
       band is a lag of -1 to 1 around a centre of 0, three positions wide,
       but a recentre takes place as the phase crosses an edge of it. That
       leaves two words of wander to the next recentre in the same direction
       and just over one word in the other, so the conclusion holds. Section
       3.2 now gives EB_DEPTH = 6, the band, the step of two words (one when
       the synchroniser resolves late) and both margins, and the plan's
       section 6.2 the depth.
     - Kapiti-LTR interface, section 3.2; design plan, section 6.2; ECO bench ``eb_wander`` (recentres under wander, each port reopened
       after each); a reversal is not placed on purpose
   * - L11
     - Section 2.2 said that every ``sts_`` output leaves a register, so
       that the control interface adds one cycle each way, section 3.2 said
       that the ``sts_eb_slip`` pin adds no stage, and the plan (section 2)
       put the flag in ``ltr_elastic_buffer`` and the status registers in
       ``ltr_cluster_control``.
     - minor
     - In the RTL every ``res_`` and ``sts_`` port is driven straight from
       the register that holds its state, the buffer's flag included.
       Section 2.2 now says so, with only the ``ctl_`` side adding a cycle,
       and the plan's unit table names the register behind each port.
     - Kapiti-LTR interface, section 2.2; design plan, section 2
   * - L12
     - E was defined as the edge at which the read side moves, while the
       split into two old and two new words holds only if the read pointer
       and the flag change at E and the read register takes its word at E
       from the pointer before E.
     - minor
     - That is how the RTL acts. The read register takes the last word of
       the old position at E and the first of the new one at E + 1. Section
       3.2 now defines E on the read pointer and the flag and says where
       each word is read.
     - Kapiti-LTR interface, section 3.2; ECO bench ``eb_close`` (a repeat and a skip of cluster 2, data
       checked word by word)
   * - L13
     - In section 7.2, "the flag and a LINK_OPEN write at one edge" and
       "the flag and the boundary at one edge" left open whether E or E + 1
       was meant until the next sentence.
     - minor
     - Section 7.2 now names the edge, the first at which LINK_OPEN sees
       the flag (E + 1).
     - Kapiti-LTR interface, section 7.2
   * - L14
     - Section 3.2 said that the flag tells software that words were lost,
       but a repeat loses no word (repeats leave with valid low), and from
       release 1.4 a repeat closes the port as well.
     - minor
     - In the RTL every recentre sets the flag. Section 3.2 now says that a
       repeat sets it as a skip does, and so closes the port, although it
       loses no word.
     - Kapiti-LTR interface, section 3.2; ECO bench ``eb_close`` (a repeat of cluster 2 closes its port)

The cases placed for L1, L3, L7 and L9 pass in Verilator and in the
four-state simulator on the patched copy, and in the sign-off command's
bench check on it (development run so-tst-7, ``build/so-tst-7``). On the
frozen RTL the eb_close run fails at the L7 case, where cluster 0's RX
port opens after the boundary although its buffer recentred in SEND.


6. Review of release 1.6.1
==========================

Release 1.6.1 was reviewed against its release run, its run records and
the plan before the 1.1 GHz grade was started. The findings below were
answered in the release that adds the grade, whose layouts are built at
909 ps, so the figures after each fix are those of the development runs
of that build (ltr_cluster-33, ltr_top-42 and ltr_top_eco-09) unless
another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The top met setup at SS by 6.0 ps, on the APB address decode from
       ``u_apb_bridge.access_addr`` to ``u_registers.response_data``. The
       flow read -8.9 ps there after detailed routing, and only the final
       repair brought it back. The fix that run ltr_top-31 proposed (keep
       the decode's placement buffers, a larger margin after the tree) was
       never built. At 909 ps the path fails by 84.9 ps.
     - serious
     - The decode is registered in the cycle before the DECODE step and
       the read multiplexer feeds a read word register (plan, section
       12.3), so a read still samples at the sixth clk_core edge and the
       APB wait states do not change. The fix of run ltr_top-31 was built
       at 909 ps and rejected, since it left the decode 77.5 ps worse
       (run ltr_top-40). The top now keeps 37.4 ps of setup at SS at
       1.1 GHz, on another path, and no stage of the flow reads a negative
       slack after the tree (stage table of run ltr_top-42).
     - sign-off slack of ltr_top and ltr_top_eco at both grades; the stage
       table (make stage-slack); bench and ECO bench on the changed RTL
   * - R2
     - Release 1.6's smaller partition port buffer also served the
       scan_clk port and delayed the partition's scan_clk by 31 ps, which
       left shift-mode scan_clk skew at 97.3 ps of 100 across the hierarchy
       and at 76.8 ps of 80 over cluster 2's trees.
     - moderate
     - The scan_clk port has a buffer of its own, a BUFx2 SLVT kept from
       later sizing, and the clock report holds the shift skew to 72 ps
       over both trees of a partition and to 90 ps across the hierarchy
       (runs ltr_cluster-32 and ltr_top-41, plan section 5.6).
     - clock report at both grades; ``clock-report-margin-fail``
   * - R3
     - Five of the top's eight chains (32 to 35 and 38) were not
       restitched in clock order, because they hop through a flop's output
       inverter that the restitch did not follow.
     - moderate
     - The restitch follows inverters as well as buffers, and the scan
       table requires clock order on every chain (run ltr_top-41).
     - scan table with its clock order column; ``scan-table-order-fail``;
       scan shift simulation of both levels
   * - R4
     - With the SRAM clock gates, clk_core insertion rose by 41 ps at SS,
       skew across the hierarchy by 16.7 ps, and the top gained 91 hold
       buffers, none of it traced.
     - moderate
     - Traced in run ltr_top-38: the gates did not cause the moves. The
       tree of release 1.6's placement had its root buffer 35 um from the
       test mux (19 ps on every sink), and split one SRAM pair's write
       registers 57 ps apart, which also made 77 of the SRAM input and all
       36 res_lane hold buffers. Every figure met its limit, and the
       layouts of this release have new trees, so the two flow changes
       that the run proposes (the root beside the mux, each pair's
       registers balanced as one group) were not made.
     - run ltr_top-38; clock report at both grades
   * - R5
     - The comment on the SRAM clock gates in the result store ran to six
       lines, where the team's rule keeps it to the action and its reason.
     - minor
     - The comment is one sentence.
     - none (a comment)

7. Review of the 1.1 GHz grade
==============================

The 1.1 GHz grade runs clk_core and every fclk_rx at 909 ps and keeps every
other figure of the specification. It was reviewed against the
requirements, the Kapiti-LTR interface, the design plan (sections 4 to 7
and 12), the functional and shift constraints of both levels, the sign-off
configurations and the goals of both grades, and the RTL of the APB bridge
and the register block. The budgets of sections 12.1 and 12.4 were
recomputed at 909 ps and add up as written. The cases below were worked on
the partition's development layout built at 909 ps and on short runs of
the top-level bench, as each entry states. The runs were made for this
review only, and their figures are not in the run table.

The checks listed below were made without a fault:

* the period, the duty-cycle term (0.05 of the period) and every
  period-bound crossing of both functional constraint files follow the
  grade. Static timing with the committed constraints on the partition's
  909 ps layout at SS gives an inter-clock uncertainty of 75.4 ps for setup
  and 53.5 ps for hold on the rise to fall and fall to rise transfers of
  fclk_rx, 159.1 ps of setup and 204.6 ps of hold from ``phy_rx_data`` to
  the capture flops and 87.6 ps from the capture flops to the buffer
  entries.
* a sign-off run of the slack check alone on that layout passes all 30
  items at both grades, with setup at 24.8 ps at 909 ps (81.7 ps at
  1,000 ps, both on ``adp_tx_valid`` into the TX input register) and hold
  at 3.7 ps.
* the port skew check takes 5% of the period at this kit, 45.45 ps at
  909 ps, and the partition's port registers spread 4 to 8 ps.
* the partition's slow view written at 909 ps gives clk_core a minimum
  period of 879.8 ps and fclk_rx one of 678.9 ps, so the minimum period
  failure of section 12.2 does not recur on this layout. Its cause on the
  1.0 GHz layout was not traced.

The findings and their resolution are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - G1
     - The goals of the 1.1 GHz grade run the power workload with
       ``+period_ns=0.909`` at all three levels. The bench toggles clk_core
       every ``period_ns / 2`` on a 1 ps step, so its half period of
       454.5 ps is rounded to 455 ps and clk_core runs at 910 ps, while
       fclk_rx follows absolute edge times at 909 ps on average. The two
       drift one cycle apart in about 900 cycles. At 0.909 every one of the
       ten bench runs fails (the workload with 198,917 failures, the first
       "cluster 3 PHY channel lost its place" at cycle 966), and a sign-off
       run of the power check alone on the partition's 909 ps layout fails
       with that message. Power, and the static IR drop that takes the
       workload's power, cannot be judged at this grade at any level. The
       ten runs pass at 0.908 and at 0.910, and the power check passes at
       0.910 (13.59 mW, both clocks within the 1% that it allows).
     - serious
     - Fixed. The workload of the 1.1 GHz grade runs every clock at
       0.910 ns, which the power check allows. Power passed at the grade in
       runs ltr_cluster-33 (13.81 mW) and ltr_top-42 (91.86 mW).
     - power and IR checks of each level at the 1.1 GHz grade, with the
       workload run passing
   * - G2
     - Each configuration is now named after its grade (ltr_cluster-1000,
       ltr_cluster-1100 and so on), while the sign-off record of figures
       holds rows for ltr_cluster, ltr_top and ltr_top_eco only. Sign-off
       runs of the slack and record checks on the partition fail the record
       check at both grades, because the record has no row for
       ltr_cluster-1100 or ltr_cluster-1000. No level can
       reach SIGNOFF PASS at either grade until rows of each grade are
       recorded.
     - serious
     - Fixed. Development runs with ``--record`` wrote rows under each
       graded name (runs ltr_cluster-33, ltr_top-42 and ltr_top_eco-09),
       to which the release run is held.
     - record check of every level at both grades
   * - G3
     - The plan's fix for the APB read path (section 12.3) adds a
       clk_core cycle and moves the edge at which a read takes its
       register's value. That edge is a figure of the Kapiti-LTR interface
       in clk_core cycles (section 7, the sixth edge or the seventh), which
       the grade keeps. Section 7.2 defines the edge W of a CTRL write by
       it. No run of the top-level bench checks the edge, and the ECO bench
       measures it before it places an access, so the change would not be
       seen. The cycle is not needed: ``access_addr``
       is loaded when the access is served and held until the response,
       since a new access is served only when the register block is idle,
       and the access sequence already spends the DECODE cycle before the
       REGISTER cycle in which the read multiplexer is sampled. The decode
       (344 ps from the launching clock pin) can be registered at the end
       of DECODE and the multiplexer (about 630 ps) sampled at the same
       edge as now. A probe bound into the register block found
       ``access_addr`` at the REGISTER step equal to its value at the
       DECODE step in all 1,564 such accesses (845 reads) of the commands,
       reset_core, reset_apb, workload and faults runs.
     - serious
     - The RTL keeps the read edge. The decode is registered in the cycle
       before DECODE, while ``access_addr`` is held as the finding shows,
       and the read multiplexer feeds a read word register loaded in every
       cycle, so a read takes its value at the sixth edge as before. Only
       the acknowledge leaves one clk_core cycle later, before the next
       pclk edge, and the wait states of the 4,673 accesses of the ten
       bench runs are the same as before. No bench run checks the edge
       itself: reads that take the value of one edge early
       (``tests/cases/ltr_read_edge_early.patch``) pass all ten runs. The
       weakness stands in ``signoff/pending``.
     - commands, reset_core and reset_apb runs and the ECO bench's eb_close
       on the changed RTL with the interface's section 7 unchanged; the
       top's APB read group at 10 ps or more at 909 ps in sign-off
   * - G4
     - The last paragraph of the plan's section 12.4 says that the
       functional constraints give fclk_rx a 50% waveform and that sign-off
       does not see the 45.5 ps of duty-cycle error. Both levels' functional
       constraints now add 0.05 of the period to the setup and hold
       uncertainty of the half-cycle transfers, which the timing above
       confirms, and the 30 ps row of section 12.1 holds for full-cycle
       paths only. The plan's estimates (157.6 ps at the port, 79.7 ps into
       the buffer entries) stand against 159.1 and 87.6 ps measured.
     - minor
     - Fixed in the plan's sections 12.1 and 12.4.
     - plan sections 12.1 and 12.4 against the slack check's half-cycle
       paths at both grades
   * - G5
     - Sign-off's bench, gate-level and mutant runs take the period of
       the design description (1.0 ns) at both grades. The bench runs of the
       partition's 1.1 GHz sign-off run at ``+period_ns=1``, so the clock
       ratio of the grade (pclk against 909 ps) is never simulated by
       sign-off, and only the power workload follows the grade. The ten
       runs passed at 0.908 and 0.910 ns in this review, so no fault was
       seen, but no sign-off check covers it.
     - minor
     - An own check (``make bench-grade``) runs the ten runs of the bench
       on the RTL with every clock at 0.910 ns, and its failing case at
       0.909 ns shows the bench's drift. On netlists only the power
       workload runs at the grade.
     - bench check with runs at 0.910 ns (the reset and buffer runs), within
       the bench's twelve runs
   * - G6
     - The Kapiti-LTR interface still gives clk_core and fclk_rx as
       1.0 GHz (section 2.1) and the margin to a reversed recentre as 1 ns
       of phase (section 3.2), and names no grade. At 909 ps with 16 bits a
       lane a cycle the lanes run at 17.6 GT/s, which the plan's section 12
       does not state, and the reset values that stand for PHY time
       (SETTLE and LOCK_TIME of 16 cycles, TIMEOUT of 4,096) give 14.5 ns,
       14.5 ns and 3.72 µs instead of 16 ns, 16 ns and 4.10 µs.
     - minor
     - Fixed. Interface section 2.3 gives both grades with their lane
       rates and the reset values in time, and section 3.2 gives the
       margin as one clk_core period.
     - Kapiti-LTR interface, sections 2.1, 3.2 and 7.1, and plan section 12
   * - G7
     - Neither the plan nor the interface derives a synchroniser's mean
       time between failures at either grade. At 909 ps the resolution
       time after each first stage falls by 91 ps. Static timing of the
       partition's 909 ps layout at SS gives the write pointer
       synchroniser's first to second stage 767.0 ps of slack, against
       858.0 ps at 1,000 ps, so its failure rate rises by exp(91 ps / tau)
       for the kit flop's resolution constant tau, which the plan does not
       give.
     - minor
     - In part. Plan section 12.4 gives the resolution time at 909 ps.
       The kit gives no resolution time constant, so no failure rate is
       derived at either grade.
     - a derivation in the plan for each synchroniser at 909 ps
   * - G8
     - Sections 12.3 and 12.4 hold that the adapter TX accept (-31.1 ps on
       the 1.0 GHz layout) closes only with the accept register. The
       partition laid out at 909 ps from the unchanged RTL signs off setup
       at 24.8 ps on that group, above the 10 ps that section 12.3 asks at
       sign-off, so the RTL step is not needed for closure at this layout.
     - minor
     - Fixed. Plan sections 12.3 and 12.4 say that the accept closes
       when laid out at 909 ps (runs ltr_cluster-31 and ltr_cluster-33),
       and the RTL step was not taken.
     - slack check of the partition at both grades on the layout that is
       signed off

The top was not laid out at 909 ps for this review, so its groups, the
ECO's LINK_OPEN write path, flat timing across the hierarchy, the clock
and hold-buffer reports and the shift mode at 909 ps were not timed. The
crossing, equivalence, DRC and LVS checks and the top's and the ECO's
power were not run. The minimum period figure of section 12.2 was not
traced.
