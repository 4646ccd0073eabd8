=====================================================================
ltr_top_eco-06: trace of the gate-level failure of eb_close_reset
=====================================================================

Release run 1.6 ended SIGNOFF OPEN at the ECO's top on one gate-level run,
``test=eb_close_reset`` with seed 5 on the final netlist. This record
gives what was run to trace it on commit ``bd3468e`` and what was seen.
The item stays open.

1. Runs
=======

All on a fresh build of ``bd3468e`` (partition, top, ECO layout and the
ECO's synthesis rebuilt from the committed files, four threads), with a
copy of the ECO's sign-off configuration whose design file lists only the
run ``+test=eb_close_reset +seed=5``:

=====  ==============================================  =====================================
No.    what                                            result
=====  ==============================================  =====================================
1      sign-off ``--only gatesim``                     synthesis netlist passes; final
                                                       netlist fails from all four starts,
                                                       as in release run 1.6
2      sign-off ``--only bench`` (RTL)                 passes
3      run 2's RTL build, with the passive probe       fails exactly as run 1
       ``tests/cases/ltr_eco_race_probe.sv`` compiled
       beside the bench as a second top level
4      run 1's netlist build with the same probe       fails exactly as run 1
5      run 2's RTL build with a probe that counts      passes as run 2; 0 coincident
       coincident falling edges of fclk_rx1, clk_core  falling edges
=====  ==============================================  =====================================

The bench's messages of runs 2 and 3, which compile the same RTL and bench:

==========================================  ===================  ===================
message                                     run 2 (RTL)          run 3 (RTL + probe)
==========================================  ===================  ===================
cluster 1 recentre, words skipped           cycle 7366           cycle 7367
cluster 1 recentred at a shift of           628 ps               624 ps
cluster 2 recentre, words repeated          cycle 8932           cycle 8942
cluster 3 recentre, words repeated          cycle 10748          cycle 10759
verdict                                     BENCH PASS           BENCH FAIL (2)
==========================================  ===================  ===================

Runs 3 and 4 print the same bench lines and the same probe lines, cycle
for cycle.

2. What this shows
==================

* The failure is not particular to the final netlist: the RTL fails in
  the same way once the simulation is compiled with a probe that only
  prints. The earlier statement that the run "passes on RTL" holds only
  for the order in which the simulator happens to evaluate that build.
* With identical RTL and bench, the forwarded clocks' edges differ between
  the two builds (the bench's own shift report differs by 4 ps, and the
  recentres of clusters 2 and 3 by 10 and 11 cycles), so the bench's
  clock stimulus depends on the order of evaluation.
* The source of the order dependence is not found. One candidate read in
  the bench, the forwarded clock source taking the core cycle count at
  its falling edge while the bench increments it at the core clock's
  falling edge, was tested and not seen: a fifth build (run 2's RTL with
  a probe that counts falling edges of ``fclk_rx1`` in the same time step
  as ``clk_core``'s) passes as run 2 does and counts 0 such edges. The ECO's
  bench patch, which steps each forwarded clock's phase edge by edge, was
  not examined for it.

3. Probe trace (runs 3 and 4, cluster 1)
========================================

``fclk_rx1`` rises at 7358.503 ns and again at 7359.499 ns, so two words
are written within one core period. The synchronised write index steps
from 4 to 6 at 7362.5 ns, the buffer is out of band at 7363.5 ns and
recentres there, skipping (read pointer 5 to 8); the slip flag is set at
7364.5 ns, ``ctl_rx_open`` falls at 7366.5 ns and ``adp_rx_valid`` at
7368.5 ns. The bench counts the skip from cycle 7367 and so sees one new
word where section 3.2's stage table of the interface specification gives
two.

4. Open
=======

* Whether, at this edge alignment, the design closes the port too early or
  the bench counts the skip a cycle late was not decided.
* The bench is locked and was not changed; the race is not removed.
* The pending row stays, with its reason brought to these runs.

5. Later finding
================

Run record ``ltr_top_eco-07-idle-word-skip.rst`` gives the cause: the
first new word of the skip and the two skipped words are idle, all-zero
words, so the bench patch's count took the first new word as the next
one. The reading of section 2, that the forwarded clocks' edges differ
between builds, is not borne out there: the shift figure follows the
cycle at which the recentre is counted.
