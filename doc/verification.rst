..
   ==========================================================================
   verification.rst : test plan of the top-level testbench
   ==========================================================================

=============================
Kapiti-LTR verification plan
=============================

1. Testbench
============

The testbench ``ltr_tb`` holds ``ltr_top`` once as ``dut`` and surrounds it
with models of the PHY, the adapter layer and software. It is written from
the interface specification alone. Eye results, lane classes, RX maps and
PRBS31 words are predicted by the reference model package
``ltr_model_pkg``. Every check compares the design with an expectation that
the bench computes itself, prints a ``BENCH FAIL`` line on a mismatch and
lets the run continue. The last line is ``BENCH PASS`` only when nothing
failed.

The bench is made of the modules below.

=====================  ==============================================================
Module                 Role
=====================  ==============================================================
ltr_tb                 clocks, resets, register access, test sequences
ltr_tb_pkg             lane eyes, PHY settings, maps, generator reference, figures
ltr_fclk_source        fclk_rxN locked to clk_core, with phase, duty cycle and wander
ltr_phy_channel        loopback of one cluster's TX pins to its RX pins through the eyes
ltr_phy_control        four-phase setting port, request order and centring checks
ltr_adapter_model      adapter TX and RX ports, TX pin monitor, RX word checker
ltr_apb_master         APB4 accesses with byte strobes, abandoned by presetn
=====================  ==============================================================

The test sequences are in ``tb/ltr_tb_tests.svh``, and the lane eyes of the
training runs are in ``tests/cases/``.

2. Stimulus
===========

2.1 Clocks and resets
---------------------

clk_core runs at the period that the ``+period_ns`` argument gives. Each
fclk_rxN has the same period and its own phase, drawn from the seed or set
by the run. Its duty cycle is 47.5%, 50% or 52.5%, and the PHY presents RX
data 40 ps to 350 ps after its rising edge, so the data is stable around
the falling edge at which the design captures it. pclk runs at 10.006 ns so
that its edges sweep slowly across clk_core. scan_clk toggles at 10 ns
with ``scan_mode`` and ``scan_en`` held at 0.

Reset pins are driven 0.37 clk_core cycles after a rising edge. Every
output of the design is sampled 10 ps before and 10 ps after the pin moves
and must not change (apb_pready and the read data are left out for
presetn, which resets the APB side at once).

2.2 PHY model
-------------

The PHY loops each cluster's phy_tx_data back to its phy_rx_data, lane j
to lane j. A word is taken from the TX pins at every clk_core edge and
presented at the next fclk_rx edge in order, two words behind the newest
(six in the wander run), so the loopback never drops or repeats a word
whatever the phase. The near die's generators therefore also act as the
far die during training, and mission data makes a round trip in ACTIVE
when the TX and RX maps are inverse to each other.

Each of the 72 lanes has an eye: a Vref pass mask for each of the 32
phases. The PHY keeps the setting of every lane from its last acknowledged
request and applies it at all times, in ACTIVE too. The setting acts on the
presented word as follows:

* Outside the pass mask, each bit is inverted with a probability of one in four.
* At a phase at or past the lane's data edge, the lane delivers the stream
  one bit later, which is still PRBS31 to a checker that seeds again.
* A point with n single bit errors inverts bit 5 of n words, three cycles
  apart, placed in the middle of the dwell. The dwell is timed from the
  interval between the previous point's acknowledge and the next request.
* A stuck lane delivers all zeros or all ones, and a far die in IDLE
  delivers zeros on all 18 lanes of its cluster.
* A probe inverts bit 15 of one word on every lane a set number of cycles
  after a sweep point's acknowledge, or sends zeros on every lane for one
  sweep point.

The setting port acknowledges after a random delay of 1 to 4 cycles and
drops the acknowledge 1 to 4 cycles after the request falls. A run can
lengthen both delays, stop acknowledging, hold the acknowledge high after
the request falls, or allow a request to be withdrawn. The port fails a
request raised while the acknowledge is high, a setting changed while the
request is high, a sweep point out of order, a sweep request outside a
training, and a centring request that does not name the next usable lane
in global order with the model's centre phase and Vref centre.

2.3 Adapter model and APB master
--------------------------------

Each cluster's adapter drives random 256-bit words with ``adp_tx_valid``
high in a set share of cycles (100% in the workload, 85% to 95%
elsewhere). Words are driven while the port is closed, and with valid low,
to catch a word taken when it must not be.

The APB master drives random address, data, strobes and protection
between accesses, with ``apb_psel`` low, and random ``apb_pprot`` in every
access.

3. Checks
=========

The checks made in every run are listed below.

=========================  ===============================================================
Check                      Rule
=========================  ===============================================================
TX pins, every cycle       Each of the 72 lanes equals its expected word. IDLE and FAILED
                           send zero. SEND to READY send generator j, whose seed is
                           {26'h2AAAAAA, j} at the end of the core reset. ACTIVE sends the
                           accepted word through the active TX select, generator j for 16,
                           and zero for 17 to 31 or for a cycle without an accepted word.
Mode changes               The pins keep the old mode until they first show the new one,
                           and must show it before the command's access completes plus 7
                           cycles. A boundary from SEND or READY must reach all four
                           clusters in the same cycle.
TX latency                 A word accepted at clk_core edge k is taken by the PHY at edge
                           k+3. Counted once, then held.
RX words                   Each word with adp_rx_valid high equals the TX pin word of its
                           loopback through the active RX selects. Words arrive in order,
                           one every cycle. Only in the wander run may words be skipped
                           or valid fall, and a repeated word must have valid low.
RX latency                 From the PHY presenting a word to the edge at which the adapter
                           takes it, rounded up, at most 8 cycles for every word.
Port gating                adp_tx_ready and adp_rx_valid are low outside ACTIVE, for a
                           cluster whose link-up bit is clear, before the LINK_OPEN bit
                           is written, and from 6 cycles (core) or 4 cycles (fclk_rx)
                           after a reset pin falls. They stay high once open.
Training results           EYE, CLASS, LINK_UP, STATUS.link_up and RX_MAP of all 72 lanes
                           equal the model's results for the eyes that the run set.
Centring                   One request per usable lane, then READY, checked at the PHY.
Control port in reset      phy_ctl_req is low while the core is in reset.
fclk_rx reopening          adp_rx_valid and adp_tx_ready stay low for 17 cycles after an
                           rst_rxN_n pin rises, as STATUS.rx_reset does.
APB                        PSLVERR exactly where the specification marks it. apb_pready
                           is low from the first pclk edge after presetn falls until it
                           rises.
APB across rst_core_n      An access caught by the pin completes within three pclk cycles
                           of it, with the values from before the reset, or after the core
                           reset ends, with the values after it. Nothing completes between.
=========================  ===============================================================

The eye read time is measured at the pins as the cycles from the
acknowledge of the last sweep point to the first centring request, less
SETTLE, LOCK_TIME and DWELL. ANALYZE_CYC must be at least 2048, at most
this window, and no more than 64 cycles below it.

4. Runs
=======

The bench has twelve runs, listed below with what each drives, what it adds
to the checks of section 3 and what it covers. The ECO of release 1.4
adds two runs and changes the wander and commands runs (section 7). Training runs use SETTLE 8
and LOCK_TIME 8, with DWELL 8, or 32 where single bit errors are
injected.

Most lanes of the training runs take one of sixteen usable shapes from a
catalogue in the bench package: two windows either way, equal widths, a
wrapping run against a lower start, all phases open, windows that start
at phase 0 or end at phase 31, a narrowing eye, equal column heights, a
hole in the tallest column, the reference Vref at the bottom of the range
and a span two steps high. Three shapes join across phase 0 (one with a
data edge inside, one 31 phases wide, one with tied columns on either
side of the join), and their tallest or first tied column lies where the
sweep reaches it before the window's start. Lane l of cluster c takes
shape l + 4c plus an offset that differs between runs, so that every eye
engine meets all sixteen shapes over the runs.

======================  ===================================================  ==================
Run                     Drives and checks                                    Covers
======================  ===================================================  ==================
test=workload           SEND without sweep requests, full training of        requirements 2,
                        ``ltr_eyes_workload`` (catalogue shapes, failed and  3 and 10, R3, R5,
                        marginal lanes), results of all 72 lanes against     section 4.5
                        the model, TX maps from the RX result, LINK_OPEN
                        written in READY and cleared by the boundary, RX
                        opened before TX, 3000 cycles at full rate both
                        ways. Prints the figures.
test=eyes               THRESHOLD 1, REF_VREF 7, CLASS_LIMITS 10/6/5/3 and   R4, section 5.2
                        the shapes of ``ltr_eyes_shapes`` in cluster 0 (two
                        windows either way, equal widths, a wrapping tie,
                        all open, none open, a narrow span, a narrowing
                        eye, equal heights, a hole in a column, one phase,
                        31 phases, joined ends, counts at the threshold,
                        data edges). Cluster 2 has a run from phase 0 with
                        a full-height column on every engine and cluster 3
                        a low window up to phase 31 with phase 0 closed,
                        so that no engine carries the first run's span into
                        the next cluster. The run of cluster 2 is four
                        phases wide, below MARGINAL_WIDTH, so that every
                        lane of it fails on its width alone, and lane 64
                        has a count of 2 at the first phase of its window.
                        Lanes 17 and 34 are marginal.
                        The case file's own results are held against the
                        model, store words against the eyes.
test=faults             Stuck lanes at 0 and 1 repaired by the spares,       R2, R8, section 6
                        three failed lanes in cluster 1, a far die sending
                        zeros for phases 0 to 7, 1 to 3 single bit errors
                        in cluster 3 and words with two bit errors (bits 0
                        and 1) in cluster 2, whose store count must equal
                        the number of bits injected, presetn across a read   section 4.3
                        and rst_rx2_n during training, then traffic with
                        cluster 1 idle. Then
                        the lock rule at single sweep points and the end
                        of the dwell (section 4.1).
test=commands           Reset values, unlisted addresses, byte strobes,      section 4.2, 7.2,
                        command priority, every refusal of section 7.2 in    R8
                        TRAIN, ANALYZE and CENTER, abort with a request in
                        flight, abort and start against a held acknowledge,
                        TIMEOUT 200 (cause 2) and 0, send from FAILED, TX
                        map write in ACTIVE, boundary in ACTIVE. EYE reads
                        in ANALYZE must complete within 12 pclk cycles.
test=tx_leave           TX maps with spares carrying data, own generators    section 3.3, 4.2
                        and zero selects, boundary with CTRL[4], LINK_OPEN
                        0xFF and adp_tx_valid high in every cycle on all
                        four clusters, then send, start, abort and a
                        boundary in ACTIVE, twice each. Every accepted word
                        must reach phy_tx_data through the active TX
                        selects 3 cycles after its accepting edge, and the
                        new state's pattern must fill every slot after the
                        last one. For a command that acts at W,
                        adp_tx_ready must fall at W + 4 (X + 3), after the
                        words of X + 1 to X + 3.
test=wait_write         SETTLE 2, LOCK_TIME 6, DWELL 4. TIMEOUT written      section 4.3
                        from 0 to 5810 and back, acting at each edge from
                        R - 6 to R + 6 of a sweep request and R - 3 to
                        R + 5 of a centring request (R its rise), and
                        twice in an acknowledge held for 300 cycles, then
                        the training results. In a second training,
                        SETTLE, LOCK_TIME and DWELL written to 0 and back
                        at each edge from 4 before to 4 after the start of
                        their waits, placed by holding the acknowledge
                        back, and the cases one edge before and at the
                        start again until each is reached. Each point
                        must take SETTLE + LOCK_TIME + DWELL + 13 cycles
                        from the fall of phy_ctl_req to the next rise,
                        with values that the registers held during the
                        point. A wait begun with TIMEOUT 150
                        must end training at R + 151 after a write of 0 or
                        5810 in it. A request missing for 400 cycles fails
                        the run.
test=reset_core         rst_core_n during training with a write that the     R6, R7, section 6
                        core has not yet served, register and map reset
                        values, a full training and traffic, rst_core_n
                        with a read that the core has served but not yet
                        acknowledged, an access right after, new boundary
                        and traffic.
test=reset_rx           Each rst_rxN_n alone in traffic, with a write and a  R7, section 6
                        read across two of them, STATUS.rx_reset, the other
                        clusters without a gap, reopening no earlier than
                        17 cycles after the pin rises, and data after.
test=reset_apb          presetn across a write, a read and a setup phase in  R6, section 6
                        traffic. The first access after presetn gets its
                        own answer, core registers keep their values.
test=eb_phase +seed=1   fclk_rx phases 0, 1/4, 1/2, 3/4 of a cycle with the  R1, section 3.4
                        duty and delay spread, software maps with spares,
                        selects 16, 17 and 20, RX map written by halves, TX
                        map change held until the next boundary, then nine
                        rotations of both maps with zero selects from 17 to
                        31, and four rounds of RX selects against live
                        lanes (section 4.2).
test=eb_phase +seed=2   The same at phases 1/8, 3/8, 5/8, 7/8, with the      R1, section 3.4
                        other nine rotations and the other four RX select
                        rounds, so that every crossbar pair of every
                        cluster carries data.
test=eb_wander +seed=3  Clusters 0 and 2 drift late by up to 3 ns and back,  R1, section 3.2
                        cluster 1 early by 3 ns and back, at 1 to 2 ps a
                        cycle. Each must recentre, data stays correct word
                        by word, eb_slip is set for clusters 0 to 2 only
                        and cleared by CTRL.
======================  ===================================================  ==================

The boundary and a LINK_OPEN write cannot meet in one cycle from a single
APB master, so the case of section 7.2 of the interface specification in
which the boundary and a LINK_OPEN write come in the same cycle is covered
by a LINK_OPEN write before a boundary, which the boundary must clear.

4.1 Lock rule
-------------

The faults run ends with four sweeps that are aborted after a few points,
and the store entries of those points are read back for all 72 lanes. A
checker locks on the fourth clean word after a reseed, so an error in one
of those four words must fail the point and a later error must not. On
this design a clean lane passes from LOCK_TIME 3 up, and the bench holds
that minimum. A point fails when its count is 63.

The sweeps and their expected entries are listed below.

=========  ===========================================  ==============================================
LOCK_TIME  Stimulus                                     Expected entry
=========  ===========================================  ==============================================
3          one bit 15 error on every lane, at 10        four to six consecutive points fail on each
           offsets one cycle apart (phase 1)            lane, the others hold lock and a count of 0
                                                        or 1, and the last has count 1
3          clean point (phase 2, Vref 0)                lock, count 0
3          zeros on every lane (phase 2, Vref 1)        no lock, count 63
3          rst_rx0_n falls in the dwell (phase 2,       lock, count 0 in cluster 0
           Vref 2)
5          error in word 1, 2, 3 or 5 after the         fail for words 1 to 3, pass for word 5
           reseed, placed by the first sweep
2          clean                                        count 63 on every lane
3          first point of a sweep after one aborted     lock, count 0
           with its lanes locked (phase 0, Vref 0)
3          one bit 15 error on every lane, 16 to 31     count 1 up to one offset and 0 after it, the
           words after its first lock word (phase 1)    same offset for every lane of a cluster, within
                                                        the scan
=========  ===========================================  ==============================================

Six failing points are accepted in the first sweep because the
specification can be read to count bits received just before the reseed
in the first predictions.

The last sweep but one holds the first point of a sweep to the same rule
as any other. A checker that kept its lock while stopped would predict
from its own stale words after the next start, instead of the words
received before the reseed, and lock two words late.

The last sweep places its errors from the first lock word found by the
first sweep, so that they cross the end of the 24-cycle dwell. The lanes
of every cluster counted the errors up to 26 words after their first
lock word, and none after it, in both simulators. A count that went on
after the dwell would take the errors of the seven drain cycles before
the store write.

4.2 RX selects against live lanes
---------------------------------

In the rotation rounds the physical lane that sends zero always lies at
the same distance from the logical lanes, so an RX select that also picks
up that lane delivers a correct word. The eb_phase runs therefore end
with rounds in which every physical lane sends its own generator and
only the RX maps change. Logical lane i of cluster c takes the select
(i + r + 8c) mod 32 in round r, rounds 0 to 3 in seed 1 and 4 to 7 in
seed 2. Over both runs every logical lane meets all 32 select values
while each of the other 17 lanes carries words of its own, and each RX
word is checked against the TX pins through the active RX select.

5. Figures
==========

The workload run prints the figures below, measured over 3000 cycles with
all four clusters open both ways.

=========================  ===========  ======================================================
Figure                     Goal         Measured as
=========================  ===========  ======================================================
tx_bits_per_cycle          >= 1024      256 bits for each accepted word, per clk_core cycle
rx_bits_per_cycle          >= 1024      256 bits for each valid RX word, per clk_core cycle
eye_read_cycles            <= 2048      ANALYZE_CYC, once it agrees with the pins (section 3)
rx_latency_cycles          <= 8         the largest RX latency of any word in the run
tx_latency_cycles          <= 4         the TX latency of section 3
=========================  ===========  ======================================================

6. Status
=========

All twelve runs pass on the RTL in Verilator. The other ten runs, with
the tests of section 6.1 for the second draw's survivors, also pass in the
four-state simulator (bench at fd628be), where tx_leave and wait_write
have not been run. The workload's figures did not change: 1024 bits a
cycle each way, 2048 eye read cycles, an RX latency of 6 cycles and a TX
latency of 3. In the partition's bench check at 70e34eb the runs took
39.3 s of processor time together on a shared host, 9.5 s of it in the
faults run and 3.9 s and 4.4 s in the two eb_phase runs. With the
sign-off command's coverage check the runs reach 100% of the RTL's lines
and 95% of its branches.

At the 1.1 GHz grade the ten runs pass on the RTL with every clock at
0.910 ns (``make bench-grade``, own check). The bench steps time by 1 ps,
so at 0.909 ns clk_core runs at 910 ps while the fclk_rx sources keep
909 ps on average, and the PHY model loses its place after about 900
cycles. That run must fail, and ``make bench-grade-fail`` checks that it
does. The sign-off command runs the bench, the gate-level runs and the
mutants at the design description's 1.0 ns at both grades. Only its
power workload runs at the grade, on the final netlist at 0.910 ns. The
register block's APB read stage of the 1.1 GHz grade keeps the edge at
which a read takes its value, but no run checks that edge. With the
change in ``tests/cases/ltr_read_edge_early.patch``, which hands register,
map and class reads the value of one clk_core edge earlier, all twelve
runs still pass on the RTL (``scripts/bench_grade.py --period 1.0`` on a
patched copy). The edge is therefore a weakness of the bench, listed in
``signoff/pending``.

The tx_leave and wait_write runs fail on the RTL before the TX crossbar
and sweep sequencer were mended, and pass after it, as listed below. The
times are the processor time of each run in the sign-off command's bench
check of the top on the mended RTL, where the twelve runs took 31.9 s
together. In the ECO's bench check the twelve runs took 38.1 s, 3.5 s of
them in the reset_apb run that carries both.

==========  ==========================================================  ==============
Run         First failures before the mend                              Time after
==========  ==========================================================  ==============
tx_leave    the words accepted at X + 2 and X + 3 after send, start     0.4 s
            and abort never reach phy_tx_data, on every cluster
wait_write  false time-outs (cause 2) after a TIMEOUT write of 5810     2.6 s
            into a TIMEOUT-0 wait in TRAIN and in CENTER, sweeps
            stalled by writes of 0 to SETTLE, LOCK_TIME and DWELL one
            edge before their waits, and a wait that lost its limit
            of 150 after a write of 0
==========  ==========================================================  ==============

The two runs leave these gaps:

* A write from 0 to a nonzero value at the start of a wait, which skipped
  the wait before the mend, looks at the ports like the old value 0, so
  no run can tell the two apart.
* A write is taken to act at the sixth clk_core edge after its access
  phase, with one edge of margin either side, so an RTL that used a value
  one edge late would still pass.
* SETTLE, LOCK_TIME and DWELL are written only between 0 and their base
  values, never from one nonzero value to another.
* The exact end of a timed-out wait (R + 151) is checked for the sweep's
  step 3 alone, not for step 1 or CENTER.
* A TX port closed by a LINK_OPEN write, a link-up change or a reset, and
  a boundary that changes the TX map, are not placed against accepted
  words.

The workload, reset_core, reset_apb and eb_phase seed 1 runs also pass on
the synthesized top netlist from a random start, with the partitions as
RTL. They run 50 to 100 times slower there. The scan shift simulation is
not part of this bench.

The mutant check of each level gives the counts below. Each level draws
its own mutants over the RTL that its configuration reads, and the same
RTL and configuration always draw the same ones. The four rows
after the first three are development runs of the sign-off command's
bench, coverage and mutant checks at four jobs (three for the draw) on
the bench at aa332ee, run together on a shared host, each in its own
output folder. The last three are the whole sign-off runs of release run
1.5 (commit ``67b2b51``), whose bench, coverage and survivors are those
of the development runs.

=================  ===========================  ===========================  ==========================
Level              All modules (26 needed)      Control logic (14 needed)    Run
=================  ===========================  ===========================  ==========================
ltr_top            29 of 30                     16 of 20                     check at 70e34eb
ltr_cluster        27 of 30                     18 of 20                     check at 70e34eb
ltr_top_eco,       24 of 30                     18 of 20                     so-tst-1, before the tests
second draw                                                                  of section 6.1
ltr_cluster        27 of 30                     18 of 20                     so-tst-5
ltr_top            29 of 30                     16 of 20                     so-tst-6
ltr_top_eco        29 of 30                     16 of 20                     so-tst-7
ltr_top_eco,       27 of 30                     20 of 20                     so-tst-8
second draw
ltr_cluster        27 of 30                     18 of 20                     ltr_cluster-24
ltr_top            29 of 30                     16 of 20                     ltr_top-30
ltr_top_eco        29 of 30                     16 of 20                     ltr_top_eco-03
=================  ===========================  ===========================  ==========================

In the development runs the bench passed every item (15 for the
partition, 19 for the top, 21 for the ECO's top), and coverage
reached 100% of lines and 98.9% of branches in the partition (274 of 274
and 87 of 88), 100% and 95.0% in the top (909 of 909 and 378 of 398) and
100% and 95% in the ECO's top (912 of 912 and 380 of 400). The recorded
bench figures are those of release 1.4 at every level. The survivors of
the partition and of both tops are those of release 1.4, and the second
draw keeps mutants 13, 15 and 20. The output folders are
``build/so-tst-N`` of the development cache.

Every test of section 6.1 was also run against its own mutant, with the
mutated netlist of the second draw built with the new bench and the
mutant chosen by number, and on the same netlist with no mutant chosen,
where the eyes, faults and commands runs passed. The failures are listed
below. The second draw's own check (so-tst-8) caught each of these
mutants in the same run.

=======  =============  ==================================================================
Mutant   Run            First failure
=======  =============  ==================================================================
10       test=eyes      centre request 33 names lane 45, expected lane 54 (the lanes of
                        cluster 2 taken as marginal)
21       test=eyes      lane 64 centred at phase 25, expected phase 26, then its EYE
                        result start 20 width 12, expected 21 and 11
26       test=faults    lane 40 phase 12 Vref 5: count 0 after one error word of 2 bits
90       test=commands  EYE read of lane 0 in ANALYZE took 169.0 pclk cycles
106      test=faults    lane 32 counts errors up to 31 words after the first lock word,
                        lane 18 up to 26
=======  =============  ==================================================================

The partition's mutants are tested through the top, as its four
instances in this bench. Before the RX select rounds of section 4.2
(check at abe02f6) the partition caught 26 of 30 and 17 of 20, and the
top 29 of 30 and 16 of 20. The rounds catch the partition's mutant 28, in
which the compare of logical lane 3's select against physical lane 11
has bit 2 stuck at 0, so that select 15 picks up lane 11 as well. The
first point of the last lock rule sweep (section 4.1) catches its mutant
105, in which the checker clock stops in the cycle that ``ctl_check_en``
falls, so a checker keeps its lock while stopped.

6.1 Surviving mutants
---------------------

The survivors are listed below by the number that the mutant check gives
them. Each was traced in the RTL. The survivors of release 1.4 in the
partition's and the top's draws can be seen at no port of the top, for
the reasons given after the table. The ECO's top draws the same five
survivors as the frozen top. A second draw (``--seed 2``) on the patched
copy, with the ECO's configuration, left eight survivors (development run
so-tst-1, ``build/so-tst-1``, on the bench before the tests of this
section). Five of them change the top's ports and are now caught by the
runs named in the table. Mutant 13 changes no port, mutant 15 shows only
at the partition's ports, as the partition's mutant 0 does, and mutant
20 changes the top's ports but has no test yet.

=========  =====  ===================================================  ==========================
Draw       No.    Change                                               Answer
=========  =====  ===================================================  ==========================
cluster    0      checker clock gate's test enable inverted            seen only at partition
                                                                       ports
cluster    5      ``count_clear_q`` left out of the checker clock      seen only at partition
                  enable                                               ports
cluster    21     TX crossbar active selects without a reset value     seen only at partition
                                                                       ports
cluster    96     elastic buffer write pointer without its fclk_rx     seen only in the scan
                  reset                                                chains
cluster    106    as 21, drawn among the control logic                 seen only at partition
                                                                       ports
top        7      core-side presetn synchroniser of the APB bridge,    no port
                  first stage stuck at 1
top        96     ``!rst_n`` inverted in the checker clock enable      seen only at partition
                                                                       ports
top        102    bit 1 of one checker's clean-run register inverted   no port
top        103    ``open`` stuck at 0 where an eye engine writes       no port
                  ``first_high``
top        112    APB bridge copies the held access in every cycle,    no port
                  not only when it serves one
seed 2     10     classifier takes a lane as marginal whatever its     test=eyes (cluster 2)
                  width
seed 2     13     cluster 2's fclk_rx reset synchroniser with six      no port
                  stages (stage 7 fed from stage 4)
seed 2     15     cluster 3's checker clock gate test enable stuck     seen only at partition
                  at 1                                                 ports
seed 2     20     history bit 11 of lane 9 in cluster 2 cleared in     open
                  cycles without valid data
seed 2     21     THRESHOLD bit 5 stuck at 1 in eye engine 10          test=eyes (lane 64)
seed 2     26     bit 1 of the popcount of bits 0 to 3 stuck at 0,     test=faults (cluster 2)
                  lane 4 of cluster 2
seed 2     90     the sequencer asks for centre lookups outside        test=commands (EYE reads
                  CENTER whenever its step is the lookup               in ANALYZE)
seed 2     106    count enable stuck at 1 on lane 14 of cluster 1      test=faults (end of the
                                                                       dwell, section 4.1)
=========  =====  ===================================================  ==========================

The partition-only survivors stay without a test, because this bench
sees only the top's ports and the top never gives the partition the
stimulus that shows them. They count as misses of the partition's draw.

**Checker clock (cluster 0 and 5, top 96, second draw 15).** The checker
clock gate only saves power when the top drives the partition. Cluster
mutant 0 and mutant 15 of the second draw (cluster 3's gate, test enable
stuck at 1) both run the clock in every cycle. With the clock running, a stopped checker still drops its lock and keeps
its count, and only its history goes on taking received words. The top
raises ``ctl_check_en`` at least three cycles before the first reseed of
a sweep (request, acknowledge and the sampled acknowledge), which refills
the 31-bit history in either design. The top gives ``ctl_count_clear``
only in TRAIN, where ``ctl_check_en`` is high in the same cycle through
the same register stages, so the clear term never opens the gate alone.
With ``!rst_n`` inverted the checkers are not reset by the core reset,
but they drop their lock in the first cycle after it, because the clock
then runs with ``ctl_check_en`` low, and every sweep point reseeds and
clears the counts before its dwell, so the store never takes a value from
before the reset. A bench of the partition alone would see each of these
on ``res_lane``: a reseed in the first cycle of ``ctl_check_en``, a
``ctl_count_clear`` with ``ctl_check_en`` low, or the counts after the
core reset.

**TX selects without reset (cluster 21 and 106).** Every entry into
ACTIVE at the top is a boundary, whose ``ctl_map_load`` reaches the
partition one cycle ahead of ``ctl_active``, so the TX crossbar sends
from selects loaded from the shadow map and never from their reset value.
Raising ``ctl_active`` at the partition's port without a map load would
show it.

**Write pointer reset (cluster 96).** The read side is held while the
fclk_rx domain is in reset and recentres on the synchronised write
pointer afterwards, so only the distance between the pointers matters.
The read side is released 16 clk_core cycles after it sees the pin rise,
about nine cycles after the write side left reset, so every entry has
been written again by then. The pointer's own
value reaches no port of the RTL, whose ``scan_out`` is tied low until the
chains are stitched in layout. A shift through the chains of the netlist
would show it.

**APB bridge reset (top 7).** With the first stage stuck at 1, the core
side of the bridge leaves the presetn reset at the first clk_core edge
after presetn rises instead of the second. While presetn is low both
designs hold that side in reset, because the second stage is cleared
asynchronously. The count below shows that the edge gained changes no
register. Edges are clk_core edges after presetn rises, and the pclk
side is reset at the first pclk edge after presetn falls, where
``request_toggle`` is cleared.

=========  ===============================================================
Edge       Event
=========  ===============================================================
1          the mutant's core side leaves reset. ``request_toggle`` has been
           0 since the pclk edge in presetn, so the request synchroniser
           takes 0, as the design's reset gives it
2          the design's core side leaves reset with the same values
           (``busy``, ``access_valid``, ``ack_toggle`` and the response at
           their reset values, the synchroniser at 0)
10         the pclk side's own synchroniser releases at the second pclk
           edge after presetn rises, at the earliest
20         the first access after presetn toggles ``request_toggle``, at
           the third pclk edge at the earliest
=========  ===============================================================

Between edges 1 and 20 the synchronised request equals ``ack_toggle``,
so neither design serves an access or changes a register, and from edge
2 on the two hold the same state. The count needs presetn to be low at
one rising pclk edge at least, which the interface specification takes
when it has ``apb_pready`` low from the first pclk edge after presetn
falls. A shorter pulse leaves the pclk side unreset in both designs.

**fclk_rx reset synchroniser (second draw 13).** Stage 7 of cluster 2's
eight-stage synchroniser takes stage 4 in place of stage 6, so the fclk_rx
logic of that cluster enters and leaves reset six fclk_rx cycles after the
pin moves instead of eight. The sixth rising fclk_rx edge after the pin
falls comes more than 5 clk_core cycles after it, and by then the core
side has closed both ports and frozen the read side, which it does within
4 cycles (interface specification, section 6). The write side then leaves
reset two fclk_rx cycles earlier, and the read side is released 17 to 19
clk_core cycles after the pin rises in both designs, at a position taken
from the synchronised write pointer. Every entry it reads has been written
after the write side left reset in both, with the same PHY word, and the
checkers see no data while the read side is frozen. No port of the
partition or of the top changes. The write side's own registers reach
only the scan chains, which the RTL ties low.

**Open survivor (second draw 20).** The mutant clears history bit 11 of
one checker in every cycle without valid data instead of holding it. A
locked checker that meets a repeat of its elastic buffer inside a dwell
then predicts from a wrong bit and counts errors where the design counts
none. No run places a repeat inside a dwell of a training, so it stays
open as a miss of the draw.

**Clean-run bit (top 102).** The register still holds 0 after a reset, a
reseed or an error, and the inverted bit reads the run as 2, 1, 0, 3
where the design reads 0, 1, 2, 3, so the checker still locks on the
fourth clean word. Only a start without a reset differs, and the core
reset always comes first. No test can catch it.

**Eye engine first run (top 103).** The mutant also writes ``first_high``
at each open phase of the run from phase 0, with the value that the
design writes when that run closes, and the last write is the same. The
value is read only at the end of a cluster's pass, when a later run
reaches phase 31 and the run from phase 0 has closed. With all 32 phases
open the run never closes and the value is not read.

**Access copy in every cycle (top 112).** The held pclk registers change
only when the pclk side starts an access. Without presetn that comes after
the acknowledge of the previous access, when the register block is idle,
and the block reads ``access_addr`` only from the cycle after
``access_valid``. After presetn the block may still be finishing the
abandoned access. The longest such access is a TX map write that waits for
the classifier's map write, and the mutant would send its remaining
entries to the next access's address. The count below shows that the next
access always loads the held registers after that write has ended. Cycles
are clk_core cycles from the edge at which ``access_valid`` rises for the
TX map write.

=======  ====================================================================
Cycle    Event
=======  ====================================================================
0        ``access_valid`` rises, 2 to 3 cycles after the pclk edge that
         toggled the request
2        the register block enters its map step
21       the last of four entries is written, at the latest (16 cycles of
         classifier writes and the 4 entries)
24       the register block is idle again
27       the next access loads the held registers, at the earliest
28       the mutant copies the new address into ``access_addr``
=======  ====================================================================

presetn can fall only after cycle 0, because an earlier fall clears
``access_valid`` and the write is never served. The first pclk edge after
it comes 10 ns after the edge that toggled the write's request, at cycle
7 to 8. The write holds the bus until presetn falls, and a new access
raises ``apb_psel`` and ``apb_penable`` only at pclk edges, so the next
access has its setup phase from that edge at the earliest and its access
phase from the edge after. The held registers load at the edge after
that, 20 ns after the first one, at cycle 27 to 28. The classifier writes
at most 16 entries for one cluster, and the clusters' map writes are 512
cycles apart, so a map write never waits longer than 16 cycles. The other
steps of the register block take a fixed few cycles in ANALYZE. An eye
read in CENTER can wait longer behind the sequencer's lookups, but it
writes nothing, and presetn discards its result.

Every access in ANALYZE is served 2 to 3 cycles after the pclk edge that
toggled its request. Only a register block still busy with an abandoned
access could hold a request back, and the next request is synchronised
at cycle 29 of the abandoned access at the earliest, five cycles after
even the longest map write has ended. The core reset also holds requests
back, but it ends the training and the classifier's map write with it.
The held registers therefore never change while the register block reads
them, and the mutant changes no output of the top under any stimulus that
the interface allows.

6.2 Check time
--------------

CI runs the bench, coverage and mutant checks of both levels beside its
layout steps. The mutant checks take most of the time, because each
mutant repeats the runs, shortest first, until one fails, and a survivor
repeats all twelve. The layout steps of CI, from the lock to the top's early
sign-off, took 4.5 minutes one after another at four threads (at
abe02f6).

The function checks were timed on the shared host, as listed below, with
both levels started together except in the last three rows. Each entry
gives the whole check and, in parentheses, its mutant part.

=========  ======================  ========================  ========================
Commit     Jobs (top, partition)   ltr_top                   ltr_cluster
=========  ======================  ========================  ========================
abe02f6    3, 3                    23.2 min (1388 s)         13.8 min (826 s)
b8e1e64    4, 2                    19.8 min (1184 s)         17.7 min (1060 s)
b8e1e64    6, top alone            13.0 min (776 s)          not run
70e34eb    6, partition alone      not run                   6.0 min (356 s)
70e34eb    6, top alone            14.5 min (865 s)          not run
=========  ======================  ========================  ========================

CI gives the top three fifths of the host's cores and the partition the
rest (9 and 6 on a 15-core host), in place of four jobs each. A whole CI
run with that split has not been timed here.

7. Release 1.4 ECO
==================

The ECO of release 1.4 closes the RX port of a cluster whose elastic
buffer has slipped (Kapiti-LTR interface specification, sections 3.2 and
7.2). The ECO does not change the frozen bench. Its bench changes are the
patch ``eco/tb.patch`` to ``tb/`` and ``design.json``, which make applies
to a copy of the sources after the RTL patch. The patched bench has
twelve runs, the most that the sign-off command takes, so its reset_apb
run (``+test=reset_apb +then=tx_leave,wait_write``) also carries the
tx_leave and wait_write runs of section 4. Each test of that list starts
from a core reset in the state that the one before left.

7.1 Checks
----------

The patch adds the checks below to every run. A recentre is placed at
the port by the cycle that presents the first word read at the new
position: the word after the skipped ones, or the first repeated word.
Counted from the recentring edge E, the bench samples that word in cycle
E + 3, since it samples a register in the cycle after the edge that sets
it.

=========================  ===============================================================
Check                      Rule
=========================  ===============================================================
Slip closing               adp_rx_valid is low from edge E + 4 until the port is opened
                           again. After a skip both new words are presented, and after a
                           repeat neither.
Repeated words             A cycle with adp_rx_valid low on an open port presents one of
                           the last four words delivered, and only where a recentre is
                           allowed.
STATUS.eb_slip             Reads 1 for every cluster whose recentre the bench has seen,
                           until CTRL[4]. The reset of a cluster's fclk_rx domain leaves
                           it, and the core reset clears it.
LINK_OPEN                  Reads back as written, except that a recentre clears rx_open of
                           its cluster and a write of 1 leaves that bit at 0 while the flag
                           is set. The boundary and the core reset clear every bit.
Other ports                The TX port of a slipped cluster and every port of the other
                           clusters carry on, checked word by word.
=========================  ===============================================================

The repeated-word check reads adp_rx_data in a cycle whose valid is low.
Section 3.2 of the interface specification states that a repeated word is
presented with valid low, and the bench takes that to mean that its data
is on the port.

A skip is seen at the first word whose index lies beyond the next one
expected. An idle cycle sends the all-zero word, so where the skipped
words and the first new word are all idle, the first new word equals the
next expected word and the skip shows only at the second. The model then
marks the recentre as ambiguous: the word of the cycle before was taken
as the next word, and equals the word just before the one found. If
adp_rx_valid is low in the cycle after the one that showed the skip, the
recentre is placed a cycle earlier, with both words new, and the model
prints that it did so. At such a skip the bench can tell neither a close
one cycle late from an on-time one, nor one new word from two with an
idle first word; a close one cycle early still fails, since the port is
then low in the cycle that showed the skip. The case arose in
eb_close_reset with seed 5 (run record ltr_top_eco-07), and the two RTL
changes ``tests/cases/ltr_eco_close_early.patch`` and
``ltr_eco_close_late.patch`` fail eb_close and eb_close_reset with the
rule in place.

7.2 Runs
--------

The patch changes two runs and adds two, as listed below. Each recentre
of the two new runs is made by shifting the phase of fclk_rx by 4 ps a
cycle until the port shows it, and the shift is then held. The bench
already has the twelve runs that the sign-off command takes, so the cases
of the design review's section 5 that had no test are placed in these
runs rather than in runs of their own.

======================  ===================================================  ==================
Run                     Drives and checks                                    Covers
======================  ===================================================  ==================
test=eb_wander +seed=3  The wander of section 4. After each recentre that    section 3.2
                        it sees, the run reads STATUS, writes CTRL[4] and
                        opens the port again, as software would, and checks
                        the data word by word after each opening. Before
                        the ECO the port stayed open through a recentre.
                        A recentre of another cluster seen during the CTRL
                        write can fall on either side of the clear, so that
                        cluster's flag is then taken as STATUS reads it.
test=eb_close +seed=4   Cluster 0 shifted late by 2.5 ns in SEND, with       sections 3.2, 3.3,
                        every port closed, so that its buffer recentres      4.5, 7.1, 7.2
                        before the ports open. STATUS.eb_slip[0] must read
                        1 in SEND and after the boundary, and a write of 1
                        to rx_open[0] after the boundary must leave it at 0
                        with the port closed. The opening sequence of
                        section 4.5 follows: CTRL[4], the RX-open bits read
                        back as 1, then the TX-open bits. Then four
                        LINK_OPEN writes that close and open the TX port of
                        cluster 0 and the RX port of cluster 3 together:
                        adp_tx_ready[0] must change in the cycle that
                        adp_rx_valid[3] does, and the write must act at the
                        sixth or seventh clk_core edge after the first pclk
                        edge at which its access phase is sampled. Then
                        cluster 2 shifted late (words repeated) and early
                        (words skipped). Writes of LINK_OPEN with the flag
                        set, with the other bits changed as written.
                        CTRL[4] leaves the port closed until the next
                        write. Clusters 0, 1 and 3 slipping together, with
                        cluster 2 open throughout. Then the requests at one
                        edge of section 7.3.
test=eb_close_reset     Cluster 0 recentred in SEND as in eb_close, then     sections 4.5, 6
+seed=5                 the boundary and the clear in one write (CTRL =
                        0x14), after which the RX-open bits read back as 1.
                        Each reset alone with a slipped port in traffic:
                        rst_rx1_n with the flag set, where a LINK_OPEN
                        write issued as the pin rises leaves the RX port
                        closed while the TX port reopens. rst_rx1_n with
                        CTRL[4] while the pin is low, where that write
                        opens it. rst_rx0_n beside a slipped cluster 2,
                        which reopens without setting its flag. presetn,
                        which keeps the flag and LINK_OPEN, and the first
                        access after it. rst_core_n, with STATUS read by an
                        access issued as the pin rises, then a new link.
test=commands           The run of section 4 with one more case in TRAIN:    section 4.2
                        CTRL = 0x11 (a refused start with CTRL[4]) must
                        leave STATUS.cmd_error set and the sweep running,
                        and CTRL = 0x10 after it must clear cmd_error.
======================  ===================================================  ==================

The eb_close run holds a channel margin of 24 words, four more than
before, because the cases of section 7.3 keep cluster 1 shifting early
for longer, and the adapter model's first alignment of an RX port
searches 40 words back, so that it finds the longer loop. A recentre in
TRAIN is not made on purpose. With every RX port closed, its edge can be
found only by polling STATUS, so the bench cannot keep it out of a dwell,
where its skipped or repeated words would change counts that the
reference model predicts. The recentre in SEND is the case of the design
review's finding L7, and the opening sequence after it is the same.

7.3 Requests at one edge
------------------------

Under a steady early shift of 2 ps a cycle, the recentres of cluster 1
recur every two words of phase, which is 998 clk_core cycles. The run
finds two recentres at the port and holds the bench to that period.
Holding the shift for n cycles delays the next recentre by n cycles, so
an access can be made to act at a chosen edge against it. The access is
launched at a pclk edge chosen from the latency of a LINK_OPEN write just
before, measured at the RX port of cluster 3, which the same write opens
or closes. A LINK_OPEN bit set at edge W shows at the port in the bench's
cycle W + 4.

The cases of section 7.2 of the interface specification are placed as
listed below. Cluster 1's RX port is closed by software and its flag is
clear before each LINK_OPEN write.

=====================================  ==================  ============================================
Case                                   Acts at edge        Expected
=====================================  ==================  ============================================
LINK_OPEN write of 1, one edge early   E - 1               two new words, then closed from E + 4
LINK_OPEN write of 1 at the            E                   one new word, then closed
recentring edge
Flag and LINK_OPEN write of 1 at one   E + 1               no word, the rest of the write takes effect
edge
Flag and boundary at one edge          E + 1               every RX port closed from E + 4, LINK_OPEN
                                                           reads 0, and a later write of 1 leaves
                                                           rx_open[1] at 0
Recentre at the edge at which CTRL[4]  E                   flag still set, port closed
acts on the flag
CTRL[4] acting one edge after the      E + 1               flag cleared, a write of 1 opens the port
recentre
CTRL[4] written for cluster 2 with     W = E, E - 1 and    both flags cleared, STATUS.eb_slip reads 0,
cluster 1 open and recentring at W,    E - 2               rx_open[1] reads 0 and port 1 is closed from
W + 1 or W + 2                                             E + 4, and a write of 1 built from that read
                                                           opens both ports
=====================================  ==================  ============================================

The marker port confirms the edge of every LINK_OPEN write and of the
boundary. A CTRL write changes no port, so the two CTRL[4] cases are
placed by taking a CTRL write to act at the edge at which a LINK_OPEN
write launched at the same pclk edge would. The pair confirms the
placement, because the flag is expected set in one and cleared in the
next.

In the last three cases the other cluster is the one that software
clears. Cluster 2 is first closed by a slip, shifted at 8 ps a cycle so
that it is done before cluster 1's next recentre comes in reach, and the
marker writes keep cluster 1's RX port open. The recentre of cluster 1
is seen at its open port in the predicted cycle, which confirms the edge.

CTRL[4] and a LINK_OPEN write cannot meet in one cycle, since the
register port serves one access at a time. The runs write LINK_OPEN in
the access right after CTRL[4], which opens the port, and write it while
the flag is set before CTRL[4], after which the port stays closed.

7.4 Status
----------

All twelve runs pass in Verilator and in the four-state simulator on the
copy patched with both the RTL and the bench patch, with the cases added
to eb_close, eb_close_reset and commands. On the frozen RTL with the bench
patch, the nine other runs pass in both, and eb_wander, eb_close and
eb_close_reset fail. eb_wander and eb_close_reset fail at their first
recentre, where adp_rx_valid stays high two cycles after the first new
word, and eb_close fails earlier, where cluster 0's RX port opens after
the boundary although its buffer recentred in SEND. Before these cases
were added, the eb_close run also passed in Verilator with seeds 6, 7 and
8, eb_close_reset with seed 9 and eb_wander with seeds 7, 8 and 9. Those
seeds have not been run again.

The rule of section 7.1 for an ambiguous skip, added in release 1.6.1,
was run only with the sign-off command's bench, gate-level, coverage and
mutant checks (development run ltr_top_eco-07 and release run 1.6.1,
every run passing, mutants 29 of 30 and 16 of 20 as before). The
four-state simulator was not run on it.

The four-state simulator draws other fclk_rx phases from the same seed.
Its eb_wander run first failed where a recentre of one cluster came
during the clear of another, which the run now takes as described in
section 7.2. That case comes four times in its run and once in
Verilator's seed 8.

The patch is written with ``diff -u`` for each changed file, design.json
first and then the bench files in name order, labelled ``a/`` and ``b/``,
from the frozen bench to the patched one. ``make eco-sources`` applies it
without fuzz after the bench changes of section 6.1, and
``make eco-sources-fail`` still refuses the stale patch.

The sign-off command's bench, coverage and mutant checks were run on the
patched copy with the ECO's sign-off configuration, at four jobs, as
development run so-tst-7 (``build/so-tst-7``), beside the runs of the two
frozen levels and the second draw. Their results are listed below, with
those of release 1.4 before the cases of section 7.2 were added.

=========================  ================================  ================================
Check                      Release 1.4                       so-tst-7
=========================  ================================  ================================
Bench                      21 of 21 items, 29 s of runs      21 of 21 items, 29.7 s of runs
Coverage                   100% of lines (912 of 912),       100% of lines (912 of 912),
                           95% of branches (380 of 400)      95% of branches (380 of 400)
Mutants, all modules       29 of 30 caught, 1 more proved    29 of 30 caught, 1 more proved
                           equivalent                        equivalent
Mutants, control logic     16 of 20 caught, 3 more proved    16 of 20 caught, 3 more proved
                           equivalent                        equivalent
Figures of section 5       1024, 1024, 2048, 6 and 3         1024, 1024, 2048, 6 and 3
=========================  ================================  ================================

The five survivors are the top's survivors 7, 96, 102, 103 and 112 of
section 6.1, with the same changes. No mutant of that draw lies in the
logic that the ECO adds, and neither does any of the second draw
(``--seed 2``). That draw caught 24 of 30 over all modules on the bench
before the tests of section 6.1 (so-tst-1), below the 26 needed, and 27
of 30 and 20 of 20 with them (so-tst-8). Its survivors are discussed in
section 6.1.

With the bench patch of release 1.4, two changes of the RTL, made in a
scratch copy only to try the bench, were caught. A LINK_OPEN write that wins over the flag in its own cycle
fails the case at E + 1, and a CTRL[4] clear that wins over a recentre at
the same edge fails the case at E. They have not been tried on the patch
with the cases added since.
