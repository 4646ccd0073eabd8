..
   ==========================================================================
   ltr_top_eco-07-idle-word-skip.rst : cause of the eb_close_reset seed 5
   gate-level failure, and the bench patch's rule for it
   ==========================================================================

=====================================================================
ltr_top_eco-07: the skip whose first new word is an idle word
=====================================================================

Release run 1.6 ended SIGNOFF OPEN at the ECO's top on one gate-level run,
``test=eb_close_reset`` with seed 5 on the final netlist (record
``ltr_top_eco-06-gatesim-trace.rst``). This record gives the cause, which
lies in the ECO's bench patch and not in the design, the change made to
that patch, and the runs that show it. The locked bench files are not
changed: the rule is part of ``eco/tb.patch``, which applies to the
ECO's copy only.

1. Runs
=======

All runs were made on a fresh build of commit ``e171b27`` (partition, top,
ECO layout and ECO synthesis rebuilt from the committed files at four
threads), on RTL compiled with the sign-off command's own bench command
line, unless the table says otherwise.

=====  =================================================  =========================================
No.    what                                               result
=====  =================================================  =========================================
1      sign-off ``--only bench``, only                    passes: cluster 1 recentre at cycle 7366,
       ``eb_close_reset +seed=5``, old patch              shift 628 ps; clusters 2 and 3 at 8932 and
                                                          10748
2      run 1's build with the probe                       fails as in release run 1.6: recentre at
       ``tests/cases/ltr_eco_slip_words_probe.sv``        7367, 1 new word, 2 expected; shift 624 ps;
       compiled as further top levels                     clusters 2 and 3 at 8942 and 10759
3      run 2 with the corrected patch                     passes: recentre seen at 7367 and placed at
                                                          7366; shift 624 ps; clusters 2 and 3 at
                                                          8932 and 10748
4      sign-off ``--only bench``, all twelve runs,        21 of 21 items passed
       corrected patch
5      sign-off ``--only design,coverage,gatesim,         design 14 of 14, coverage 3 of 3, gatesim
       mutants`` with the ECO's configuration,            24 of 25: every netlist run passes, from
       corrected patch, eight jobs                        every start, and the one failure is the
                                                          pending row under which nothing fails any
                                                          more. Mutants: 29 of 30 and 16 of 20
6      runs 1 and 2 with the RTL change                   fails in both builds (section 4)
       ``tests/cases/ltr_eco_close_early.patch``
7      runs 1 and 2 with the RTL change                   fails in both builds (section 4)
       ``tests/cases/ltr_eco_close_late.patch``
=====  =================================================  =========================================

2. Cause
========

Run 2's probe prints the time of every value change of cluster 1's
elastic buffer and port. The recentring edge E is the clk_core edge at
7363.5 ns: the read pointer moves from 5 to 8 (one step more than its
count, so two words are skipped) and the flag is set. The read register
takes the first word of the new position at E + 1, the port presents the
two new words in the bench's cycles 7366 and 7367, and ``adp_rx_valid`` is
low from edge E + 4 (7367.5 ns), so the bench sees it low in cycle 7368.
This is the sequence of the interface specification's section 3.2 stage
table, with the first new word in cycle E + 3 as the bench patch places
it.

The words that the adapter model expects for indices 7352, 7353 and 7354
are all zero, since the adapter sent no word in those three cycles (an
idle cycle sends the all-zero word, section 3.3). The two skipped words,
7352 and 7353, are idle, and so is the first new word, 7354. The model
compares the word of cycle 7366 with its next expected word, 7352, finds
it equal, and takes it as that word. Only the word of cycle 7367, 7355,
shows the skip, so the model counted the recentre from cycle 7367 and saw
one new word before the port closed. The data on the port cannot tell
these two readings apart: an idle first new word after idle skipped words
looks like the next word.

Runs 1 and 3 show the same recentre cycles for clusters 2 and 3 and the
same later course; the 10- and 11-cycle differences of run 2 follow from
its recentre being counted a cycle later, which makes the test freeze the
shift one edge later (624 ps against 628 ps) and moves its later steps.
The earlier record's reading, that the forwarded clocks' edges differ
between builds, came from that shift figure and is not borne out. What
differs between builds is the data: run 1 placed the recentre at 7366, so
its word there differed from its expected word for 7352, and since
the recentres fall at the same edges, its idle cycles around 7352 differ
from run 2's. The random stream that the models draw from is taken in an
order that changes from one compilation to the next; this was inferred
from the runs above and not traced in the simulator.

3. Change to the bench patch
============================

When the model sees a skip in cycle s, and the word of cycle s - 1 was
taken as the next word but equals the word just before the one found in
cycle s, the recentre could have been in either cycle. The model marks the
recentre as ambiguous. If ``adp_rx_valid`` is then low in cycle s + 1,
which is right only for a recentre in cycle s - 1, the model places the
recentre there, counts both words as new and prints::

    cluster 1 recentre placed at cycle 7366: its first new word equals the word before the skip

Every other rule stands as before: the port must then be closed, and an
ambiguous recentre with ``adp_rx_valid`` high in cycle s + 1 is held to
cycle s.

4. What the rule lets through, and the failing cases
====================================================

Two changes of the RTL, applied to a scratch copy of the ECO's patched
sources, were run with the corrected patch on ``eb_close_reset`` (seed 5)
and ``eb_close`` (seed 4), in run 1's and run 2's builds.

* ``ltr_eco_close_early.patch`` takes the partition's RX-open input
  register out of ``adp_rx_valid``, so the port closes one edge early.
  Both runs fail in both builds. In run 2's build, at the ambiguous
  recentre, the port is low in cycle s, which no reading allows
  ("adp_rx_valid low on an open port without a repeated word").
* ``ltr_eco_close_late.patch`` holds ``adp_rx_valid`` open one cycle
  longer. Both runs fail in both builds, at the repeats of clusters 1, 2
  and 3. At cluster 1's ambiguous skip in run 2's build the late close
  passes, because it is the on-time close of the other reading. The same
  holds without the new rule, which only adds the reading one cycle
  earlier.

So at an ambiguous skip the bench can tell neither a close one cycle late
from an on-time one, nor a design that presents one new word from one that
presents two with an idle first word. Both are caught at every skip or
repeat whose words differ, and the early and late closes above are caught
in the same runs.

5. Open
=======

* Run 5's mutant check caught 29 of 30 mutants over all modules and 16
  of 20 in control logic, with the survivors 7, 96, 102, 103 and 112 of
  the verification plan's section 6.1, as before the change.
* The order in which the models take random values changes between
  compilations; it is not removed, since it lies in the locked bench.
