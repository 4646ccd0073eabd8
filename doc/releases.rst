..
   ==========================================================================
   releases.rst : releases of Kapiti-LTR and their release runs
   ==========================================================================

==========================
Kapiti-LTR release history
==========================

A release of Kapiti-LTR is one commit and the release run made from it.
The release run is one ``make signoff`` from a clean checkout of that
commit, with ``build/`` linked to an empty cache folder, at a fixed thread
count (8 sign-off jobs and 4 threads a layout stage in every release so
far). It builds every level to GDS, runs the sign-off command on each,
then the project's own checks, the pictures and the hand-off package. The
README's targets table holds the figures of the latest release run. Each
new release adds a row to the table of section 1 and a section of its own
after the last one.

1. Releases and verdicts
========================

The table below lists each release with its commit, the sign-off runs of
its release run and their verdicts, and the steps of the whole run that
passed and failed. The verdicts are given in the order of the runs.

=======  ========  ===============================  ==========================  ==================
Release  Commit    Sign-off runs                    Verdicts                    Steps
=======  ========  ===============================  ==========================  ==================
1.0      79474d8   ltr_cluster-11, ltr_top-11       PASS, OPEN (placement)      none failed
1.1      77b8d9d   ltr_cluster-15, ltr_top-17       PASS, PASS                  27 passed, 1 failed
1.2      84760c5   ltr_cluster-20, ltr_top-24       PASS, PASS                  26 passed, 4 failed
1.3      2fe7a5c   ltr_cluster-22, ltr_top-27       PASS, FAIL (record)         26 passed, 4 failed
1.4      e1b0896   ltr_cluster-23, ltr_top-28,      PASS, PASS,                 42 passed, 4 failed
                   ltr_top_eco-01                   FAIL (electrical)
1.5      67b2b51   ltr_cluster-24, ltr_top-30,      PASS, PASS, PASS            48 passed, none
                   ltr_top_eco-03                                               failed
1.6      97a27aa   ltr_cluster-29, ltr_top-36,      PASS, PASS, OPEN            48 passed, none
                   ltr_top_eco-06                   (gatesim)                   failed
1.6.1    cbb867c   ltr_cluster-30, ltr_top-37,      PASS, PASS, PASS            48 passed, none
                   ltr_top_eco-08                                               failed
1.7      eafd749   ltr_cluster-34, ltr_top-43,      at 1.1 GHz PASS, PASS,      74 passed, none
                   ltr_top_eco-10, each at both     PASS; at 1.0 GHz PASS,      failed
                   grades                           PASS, PASS
1.7.1    329f910   ltr_cluster-37, ltr_top-47,      at 1.1 GHz PASS, FAIL,      60 passed, 14 failed
                   ltr_top_eco-12, each at both     FAIL; at 1.0 GHz PASS,
                   grades                           FAIL, FAIL (goals)
1.7.2    acaab06   ltr_cluster-39, ltr_top-55,      at 1.1 GHz PASS, PASS,      74 passed, none
                   ltr_top_eco-13, each at both     PASS; at 1.0 GHz PASS,      failed
                   grades                           PASS, PASS
=======  ========  ===============================  ==========================  ==================

Release 1.5 is the first release whose run signs off the block: every
level ended in SIGNOFF PASS and every step of the run passed. Each
earlier release run had a level short of SIGNOFF PASS or a failed step
among the project's own checks.

2. Release 1.0
==============

Release 1.0 is commit ``79474d8``, from which its release run was made,
with its documents completed at commit ``648145c``. The run was made with
``build/`` linked to an empty folder, at 8 sign-off jobs and 4 threads a
layout stage. Its partition was signed off, and its top ended in SIGNOFF
OPEN on the fault of the placement check that release 1.1 removed. Its
run record gives no step times. Its figures are in
``runs/release-1.0.rst``, ``runs/signoff/ltr_cluster-11.txt``,
``runs/signoff/ltr_top-11.txt`` and ``runs/checks/*-release-1.0.txt``.

3. Release 1.1
==============

Release 1.1 is commit ``77b8d9d``, from which release run 1.1 was made.
The changes since release 1.0 are listed below.

* Rows in the three partition channels, cut by the partitions' halos,
  fenced from placed logic and filled with decap cells, with ``clk_core``
  buffered at its pin in the middle channel (run ltr_top-13, design review
  section 3). clk_core insertion from the top pin fell from 469.4 to
  457.1 ps at SS, the partition pins spread 7.6 ps instead of 4.4 ps, and
  the sign-off placement check gives a verdict and passes.
* Spare cells for metal-only fixes at both levels, about 1% of the cell
  area, placed by script after the scan stitch, tied, fixed and counted
  apart (runs ltr_cluster-12 to -14 and ltr_top-14 to -16, plan section
  7.3, integration notes section 8).
* The hold budget's flat timing reads sign-off's extraction, as flat
  timing does, so both give one figure. The partition's sign-off setup
  figure is named as its shift FF path. The clock report adds the
  shift-mode skew over both trees, the one step that release run 1.1
  failed (section 4).
* Top mutant 112 is shown unreachable from the ports by cycle count in
  the verification plan.
* A make of another level starts from a clean environment, so
  ``make signoff`` builds each level once, and the GDS is written without
  dates (run record ``runs/release-1.0-top-rebuild.rst``). The router's
  placement check, which stood in for the sign-off item, is removed.
* The partition's picture shows its placement, pins and straps.

Release run 1.1 was ``make signoff`` from a clean checkout of ``77b8d9d``
with ``build/`` linked to an empty folder, on a 15-core host at 8
sign-off jobs and 4 threads a layout stage. CI ran from a fresh clone on
the same host during its first 13 minutes. Its steps took the times
below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       4.6 min
partition whole sign-off, beside the top build    32.6 min
top build, synthesis to GDS                       13.3 min
top whole sign-off, after the partition's         77.7 min
own checks and their failing cases                3.7 min
pictures of both levels                           0.3 min
hand-off package of both levels                   2.2 min
whole run                                         121 min
================================================  ================

Neither level was rebuilt after its build step. The top's DRC took 76
minutes of its sign-off run, against about 25 in release 1.0, on the same
rule deck. That was not traced.

Its report excerpts (``runs/signoff/ltr_cluster-15.txt`` and
``runs/signoff/ltr_top-17.txt``), the own checks' output
(``runs/checks/own-checks-release-1.1.txt``, with the clock report, the
hold budgets and the spare maps of both levels beside it), the pictures,
and the run record ``runs/release-1.1.rst`` come from that run. Its
pictures were replaced by those of release run 1.2.

The commits after ``77b8d9d`` add the README's figures, the run records,
the integration notes' figures and the figures of the pending row, and
change no design, flow, constraint or sign-off configuration file.

4. Release 1.2
==============

Release 1.2 is commit ``84760c5``, from which release run 1.2 was made.
The changes since release 1.1 are listed below.

* Shift clock lead (plan section 5.6, design review section 4, run record
  ``runs/ltr_top-23-shift-lead.rst``). The top takes the partitions'
  ``scan_clk`` pins off the scan_clk tree and feeds them from a trunk that
  starts on the clk_core test mux's ``scan_clk`` input, with delay
  buffers sized for a lead of the ``clk_core`` pin over the ``scan_clk``
  pin at SS, TT and FF, again in the clock ECO. The partition's shift
  constraints give the ``clk_core`` port a clock of its own whose source
  latency is the top of each corner's band plus the top's derate, and
  the flow times shift mode as one mode a corner. The pclk registers are
  held back to the clk_core registers in shift mode, and the partition
  keeps the hold of its chain inputs against an input 25 ps early.
  scan_clk skew over both trees of a partition fell from 128.7 to 137.3
  ps to 35.9 to 41.1 ps at SS, and over every register from 141.2 to
  76.1 ps. The partition's sign-off clock skew fell from 87.9 to 12.7 ps.
* The partition ``clk_core`` pins are held back until their PHY TX
  outputs come within 25 ps of their adapter inputs in hold at FF (run
  ltr_top-18). The 662 hold buffers on ``phy_tx_data`` are gone, and the
  top's share fell from 2.46% to 1.00%.
* The top's tree is built with a skew bound of 20 ps. At 30 ps it split
  the top's flops into groups 50 ps apart on one layout (run ltr_top-23).
  Top setup rose from +9.5 to +35.8 ps at sign-off.
* The hand-off package carries the parasitics that each level's sign-off
  run extracted and timed, in place of the flow's own.
* Own checks: the clock report judges each partition's lead against its
  band, ``make channel-cells`` counts the cells of each channel, and
  ``make scan-table`` writes the integration notes' scan chain table from
  the run's trace. Each has a failing case.

Release run 1.2 was ``make signoff`` from a clean checkout of ``84760c5``
with ``build/`` linked to an empty folder, on a 15-core host at 8
sign-off jobs and 4 threads a layout stage. CI ran from a fresh clone on
the same host at the same time. Its steps took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       4.6 min
partition whole sign-off, beside the top build    17.7 min
top build, synthesis to GDS                       18.8 min
top whole sign-off, after the partition's         37.9 min
own checks and their failing cases                3.7 min
pictures of both levels                           0.2 min
hand-off package of both levels                   2.1 min
whole run                                         67.2 min
================================================  ================

The top's DRC took 2,256 s of its sign-off run, against 4,562 s in
release 1.1, which was not traced. The report excerpts
(``runs/signoff/ltr_cluster-20.txt`` and ``runs/signoff/ltr_top-24.txt``),
the own checks' output (``runs/checks/own-checks-release-1.2.txt``, with
the clock report, the hold budgets, the spare maps and the channel counts
beside it) and the run record ``runs/release-1.2.rst`` come from this
run. Its pictures and IR drop maps were replaced by those of release run
1.3.

The commits after ``84760c5``, up to release 1.3, add the README's
figures, the run records, the integration notes' figures and the pending
rows, and change the partition's shift constraints, the top's lead sizing
and synthesis, the hold buffer reports and the synthesis stamp
(section 5).

5. Release 1.3
==============

Release 1.3 is commit ``2fe7a5c``, from which release run 1.3 was made.
The changes since release 1.2 are listed below.

* The partition's shift constraints hold ``rst_rx_n`` against an input
  25 ps early, as for the chain inputs, and the top's sizing of each
  scan_clk pin's buffers keeps 4 ps inside each corner's band (commit
  ``b69d9a3``, run record ``runs/ltr_top-25-open-items-fix.rst``). Flat
  shift hold at FF rose from -4.7 to 6.8 ps and the FF leads now lie
  between 38.5 and 40.7 ps.
* The top is synthesized against a budget view of the partition, which
  gives each port the time that the partition's functional constraints
  leave inside, so a change of the partition's layout no longer changes
  the top's netlist (run record ``runs/ltr_top-26-budget-synthesis.rst``).
  Between release 1.2 and run ltr_top-25, a change of the partition's
  views had taken the top's setup from 35.8 to 10.6 ps through a new
  netlist. Top setup at sign-off is now 61.5 ps.
* Hold buffers count under the clocks of the worst hold path through
  each, in the stage reports, ``make hold-buffers`` and the hold budget.
  The former rule joined the clocks of a buffer's fan-in and took a
  partition's clock at the top from whichever clock listed it last.
  ``make hold-buffers-pair`` holds the rule on a case that the former
  rule misfiled.
* The synthesis stamp counts the views that synthesis reads.

Release run 1.3 was ``make signoff`` from a clean checkout of ``2fe7a5c``
with ``build/`` linked to an empty folder, on a 15-core host at 8
sign-off jobs and 4 threads a layout stage. Its steps took the times
below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       4.4 min
partition whole sign-off, beside the top build    17.5 min or less
top build, synthesis to GDS                       17.5 min
top whole sign-off, after the partition's         34.3 min
own checks and their failing cases                3.7 min
pictures of both levels                           0.2 min
hand-off package of both levels                   2.0 min
whole run                                         62.1 min
================================================  ================

The partition's sign-off ran beside the top build and ended before it,
and the run's log gives only the top build's end. Both levels' layouts
are those that the runs before the release run had already built: the
partition's is that of run ltr_cluster-21 bit for bit, and the top's that
of run ltr_top-26 (same DEF). The report excerpts
(``runs/signoff/ltr_cluster-22.txt`` and ``runs/signoff/ltr_top-27.txt``),
the own checks' output (``runs/checks/own-checks-release-1.3.txt``, with
the clock report, the hold budgets, the spare maps and the channel counts
beside it), the pictures, the IR drop maps and the run record
``runs/release-1.3.rst`` come from this run.

The commits after ``2fe7a5c``, up to release 1.4, change the scan chain
trace script (``6dbf9c5``), the interface specification, the design plan,
the design review and the verification plan (the revision of release
1.4), ``make signoff``, CI and the spare map script (the ECO's steps), the
README, the run records and check excerpts, the integration notes,
``signoff/pending`` and ``runs/signoff.csv``, and add the ECO of release
1.4 (``eco/``, ``signoff/ltr_top_eco.toml``, the wiring check and the
ECO's equivalence target).

6. Release 1.4
==============

Release 1.4 is commit ``e1b0896``, from which release run 1.4 was made.
It changes the top's register behaviour by a metal-only ECO on release
1.3's routed top and leaves the partitions and the rest of the top as
they were. The frozen design's RTL, bench and scripts are those of
release 1.3, so ``make`` still rebuilds release 1.3's database, and
``make signoff`` builds and signs off the ECO after it (run record
``runs/ltr_top_eco-01-slip.rst``). The changes since release 1.3 are
listed below.

* Revision. A set STATUS.eb_slip[c] clears LINK_OPEN.rx_open[c] and holds
  it at 0 until CTRL[4] has cleared the flag, after which a write of 1
  opens the port again (Kapiti-LTR interface, sections 3.2, 4.5, 6, 7.1
  and 7.2). ``adp_rx_valid[c]`` is low from the fourth clk_core edge
  after the recentring edge, and at most two words beyond the lost ones
  reach the adapter after a skip. The revision was reviewed against the
  specification and the plan alone, and its 14 findings are in the
  design review (section 5), each with its fix or the reason for none.
* ECO. ``eco/ltr_registers.patch`` and ``eco/tb.patch`` apply to a copy of
  the sources (``make eco-sources``). ``eco/ltr_top_slip.tcl`` finds the
  four ``link_open`` registers, the slip nets and the nearest free spare
  sites by query, wires eight spare cells on sites 03 and 10, and routes
  only the 18 nets whose pins changed. The masks that change are M1 to M7
  and V1 to V6. ``signoff/ltr_top_eco.toml`` holds the ECO to release
  1.3's final DEF by a ``[frozen]`` table and to its goals of no cell
  added, removed, resized or moved and at most 20 nets rerouted.
* Bench. The patch adds runs ``eb_close`` and ``eb_close_reset`` and
  changes ``eb_wander``, whose ports now reopen after each recentre.
* Records. The top's wire length of release 1.3 and the ECO's figures
  were recorded before the run, and the scan chain trace reads CKINVDC
  inverters (section 5).

Release run 1.4 was ``make signoff`` from a clean checkout of ``e1b0896``
with ``build/`` linked to an empty folder, on a 15-core host at 8
sign-off jobs and 4 threads a layout stage. A first attempt of the same
run, from a clean checkout of ``46763a0``, had stopped at the ECO's
layout step, whose folder was not made, and ``e1b0896`` makes it. The
steps of the run took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       2.7 min
partition whole sign-off, beside the top build    11.1 min or less
top build, synthesis to GDS                       11.1 min
top whole sign-off, after the partition's         27.5 min
own checks, pictures and hand-off of the base     4.0 min
ECO sources, synthesis and layout                 0.6 min
ECO whole sign-off                                27.3 min
ECO's own checks, pictures and hand-off           2.3 min
whole run                                         75.4 min
================================================  ================

The base levels' layouts are those of release 1.3 bit for bit. The
report excerpts (``runs/signoff/ltr_cluster-23.txt``,
``runs/signoff/ltr_top-28.txt`` and ``runs/signoff/ltr_top_eco-01.txt``),
the own checks' output (``runs/checks/own-checks-release-1.4.txt``, with
the ECO's clock report, hold budget, wiring and spare map beside it), the
pictures and the IR drop maps come from this run.

The run gathered the base package in 85 s, with every step passed. The
ECO's package failed on the parasitics step, which took the ECO's
sign-off run, whose inputs name the ECO's DEF and its frozen start, for
a run of another layout, and its parasitics were left out. It stands
among the open items of the README. Commit ``a2112a6`` fixes the step.

The commits after ``e1b0896`` change the bench patch (``2afa1d1``: the
wander run reads the flag of a cluster that recentres during the CTRL[4]
write from STATUS, a race that the four-state simulator showed and
Verilator did not), the verification plan, the README, the integration
notes, the run records and ``signoff/pending``, and fix the hand-off's
parasitics step (``a2112a6``). CI (``.ci/run``, which installs its
packages and calls ``make ci``) took 9.6 minutes from a fresh clone of
commit ``a2112a6`` with an empty HOME and 8 cores for its sign-off jobs
(``CI_CORES``), and ended in 19 passed, 0 failed, the ECO's patched bench
on RTL among them (65 s). The commits after ``a2112a6`` up to ``f1422b8``
change only the README, ``signoff/pending`` and the closing records, and
the commits after ``f1422b8`` move the release history from the README
into this document.

7. Release 1.5
==============

Release 1.5 is commit ``67b2b51``, from which release run 1.5 was made.
It keeps release 1.4's register behaviour and its partition, rebuilds the
base top from its clock stage on, and applies the slip ECO again by its
script to the new base. The changes since release 1.4 are listed below.

* Clock stage. The four partition ``clk_core`` pins are fed from a trunk
  of their own, with the same cells on every branch, and the clock ECO
  balances them on sign-off's extraction at SS, TT and FF together. The
  pins now lie 1.5, 1.5 and 1.6 ps apart at SS, TT and FF, where release
  1.4 read 5.6, 11.3 and 13.5 ps, and setup at SS fell from 61.9 to
  45.4 ps (run record ``runs/ltr_top-29-pin-trunk.rst``).
* ECO. The script finds the slip repeaters by their Liberty function,
  taps the stage nearest each spare site within a stated load rule, with
  a spare BUFx4 for a branch over its driver's limit, fences every clock
  wire while the ECO's nets route, and stops on its own slew,
  capacitance, fanout, setup or hold faults. The goal bound of nets
  rerouted follows the rule (28), and 18 nets are rerouted. Bit 3 now
  taps the stage beside its site, and the slew at its gate fell from
  638 ps to within the limit (run record
  ``runs/ltr_top_eco-02-tap-rule.rst``).
* Checks. ``make eco-clock-coupling`` compares every clock net's
  capacitance before and after the ECO and the ECO's wires' spacing to
  clock wires, and ``make eco-layout-fail`` shows the ECO stop on release
  1.4's mapping. Both run in ``make signoff``, and the clock check's
  failing case in CI.
* Bench. The frozen bench gains cases in its eyes, faults and commands
  runs that catch five survivors of a second mutant draw, and the ECO's
  bench patch places the cases of the revision's review that had no test
  (verification plan, sections 6.1 and 7).
* Documents. The README is short, the release history has a document of
  its own, the design review's section 4 has IDs of its own, and the
  integration notes describe release 1.5.
* Records. The figures of both new layouts were recorded before the run,
  from full sign-off runs of the layouts that the release's sources build
  (runs ltr_top-29 and ltr_top_eco-02, both SIGNOFF PASS).

Release run 1.5 was ``make signoff`` from a clean checkout of ``67b2b51``
with ``build/`` linked to an empty folder, on a 15-core host at 8
sign-off jobs and 4 threads a layout stage. CI ran beside it for part of
the time. The steps of the run took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       3.0 min
partition whole sign-off, beside the top build    10.5 min
top build, synthesis to GDS                       9.2 min
top whole sign-off, after the partition's         27.2 min
own checks, pictures and hand-off of the base     4.5 min
ECO sources, synthesis and layout                 1.0 min
ECO whole sign-off                                29.5 min
ECO's own checks, pictures and hand-off           3.2 min
whole run                                         78.8 min
================================================  ================

The partition's layout is release 1.3's bit for bit, and the two tops'
are those of runs ltr_top-29 and ltr_top_eco-02 bit for bit. Against
release 1.4's ECO top, 464 cells were added, 580 removed, 2,001 moved and
1,462 changed in master (fillers and taps left out), so the base layers
and every mask from M1 to M7 and V1 to V6 differ. The grid's special nets
are identical, so V7, M8, V8 and M9 are unchanged
(``runs/checks/masks-release-1.5.txt``). The report excerpts
(``runs/signoff/ltr_cluster-24.txt``, ``runs/signoff/ltr_top-30.txt`` and
``runs/signoff/ltr_top_eco-03.txt``), the own checks' output
(``runs/checks/own-checks-release-1.5.txt``, with the clock reports, hold
budgets, spare maps, channel counts, the ECO's wiring and clock nets
beside it), the pictures and the IR drop maps come from this run. Both
hand-off packages were gathered with every file, the ECO's with its
parasitics (78 s and 24 s).

CI (``.ci/run``, which installs its packages and calls ``make ci``) took
21.5 minutes from a fresh clone of commit ``015d2a5`` with an empty HOME
and 4 cores for its sign-off jobs (``CI_CORES``), beside the release
run, and ended in 20 passed, 0 failed. CI of commit ``d80c8eb``, the
last of the release's records, took 10.1 minutes with 8 cores alone on
the host and ended in 20 passed, 0 failed. The commits after ``67b2b51``
change only the README, this document, the integration notes, the run
records and check excerpts, ``runs/runs.csv`` and ``signoff/pending``,
and add the script that compares the cells of two DEFs for the masks'
record (``scripts/def_cells.py``).

8. Release 1.6
==============

Release 1.6 is commit ``97a27aa``, from which release run 1.6 was made.
It keeps the function of release 1.5 and recovers area and power at both
levels: the partition is rebuilt with new flow steps, the top is rebuilt
on the partition's new views with a clock gate on each SRAM, and the slip
ECO is applied again by its script to the new base top. The changes since
release 1.5 are listed below.

* Breakdown. Release run 1.5 was taken apart by power group, unit and
  hold buffer cause (run record ``runs/release-1.5-breakdown.rst``), and
  the design plan's section 11 derives the recovery from it.
* SRAM clock gates. Each SRAM is clocked through a clock gate enabled by
  its registered chip enable and opened by ``scan_en`` in shift. The
  SRAMs' Liberty power fell from 22.60 to 1.28 mW, because the workload
  enables them in 1.1% of its cycles (run record
  ``runs/ltr_top-32-sram-clock-gates.rst``). The bench, coverage,
  mutants and equivalence passed unchanged, and the ECO's register patch
  applies unchanged.
* Partition flow. Scan flops are RVT, chains are restitched in the order
  of their clock leaves and gates once the tree stands, hold repair keeps
  a margin by path group and starts at global route, and power recovery
  runs after the tree (run record
  ``runs/ltr_cluster-25-area-power-recovery.rst``, design plan sections
  5.3, 5.5 and 8). The partition's hold buffers fell from 3,047 (6.26%)
  to 348 (0.78%), and those on scan inputs from 2,129 to 20.
* Top flow. The repair after the tree keeps 30 ps of setup, after the
  trace of release 1.5's setup loss to that repair (run record
  ``runs/ltr_top-31-setup-trace.rst``). The top's chains are restitched in
  clock order where the trace reaches scan_out through buffers alone,
  which holds for two of its eight chains; the other five hop through a
  flop's output inverter and stay as placed.
* ECO. Its clock guards stand at the clock rule's spacing within 1 um of
  the change's pins, since the wider guard left link_open[0]'s D pin
  unreachable beside its clock pin, and a violator already in the base's
  final report stops it only if the change made it worse. Bit 3 now
  takes site 28, the site nearest its tap, and 18 nets are rerouted.
* Goals. The partition's configuration holds cell area at most
  3,663 um2 and power at most 12.41 mW, and both tops' power at most
  104.0 mW, as targets of this release.
* Records. The layouts' figures were recorded before the run from
  development runs ltr_cluster-28, ltr_top-35 and ltr_top_eco-05
  (``SIGNOFF_ARGS=--record``). A first development run (ltr_top-34,
  ltr_top_eco-04) passed sign-off at every level but failed the top's scan
  shift, hand-off and scan table on forked chains, which the restitch fix
  removed.

Release run 1.6 was ``make signoff`` from a clean checkout of
``97a27aa`` with ``build/`` linked to an empty folder, on a 15-core host
at 8 sign-off jobs and 4 threads a layout stage. CI ran beside it for
part of the time. The steps of the run took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       3.6 min
partition whole sign-off, beside the top build    within 10.8 min
top build, synthesis to GDS                       10.8 min
top whole sign-off, after the partition's         25.9 min
own checks, pictures and hand-off of the base     3.7 min
ECO sources, synthesis and layout                 0.9 min
ECO whole sign-off                                25.6 min
ECO's own checks, pictures and hand-off           2.9 min
whole run                                         73.4 min
================================================  ================

The partition ended in SIGNOFF PASS (28 checks passed) and the base top
in SIGNOFF PASS (30 checks passed), the record check included. The ECO's
top ended in SIGNOFF OPEN: 30 checks passed, and its gate-level run of
``test=eb_close_reset`` with seed 5 on the final netlist, which stands in
``signoff/pending``, failed (run record
``runs/ltr_top_eco-05-release-1.6-base.rst``). All 48 steps of the run
passed, so the run ended "not signed off" on the ECO's verdict alone. The
three layouts are those of runs ltr_cluster-28, ltr_top-35 and
ltr_top_eco-05 bit for bit. The report excerpts
(``runs/signoff/ltr_cluster-29.txt``, ``runs/signoff/ltr_top-36.txt`` and
``runs/signoff/ltr_top_eco-06.txt``), the own checks' output
(``runs/checks/own-checks-release-1.6.txt``, with the clock reports, hold
budgets, hold buffers, spare maps, channel counts, the ECO's wiring and
clock nets beside it), the pictures and the IR drop maps come from this
run. Both hand-off packages were gathered with every file (76 s and
22 s).

Area and power against release run 1.5 are compared below. The partition
figures come from runs ltr_cluster-24 and ltr_cluster-29, the top's from
runs ltr_top_eco-03 and ltr_top_eco-06.

=====================================  ================  ================
Figure                                 Release run 1.5   Release run 1.6
=====================================  ================  ================
partition cell area                    3,887.2 um2       3,661.5 um2
partition power                        13.26 mW          12.40 mW
partition hold buffers                 6.26%             0.78%
partition hold buffers on scan inputs  4.21%             0.05%
top power                              109.54 mW         84.82 mW
SRAMs' Liberty power                   22.60 mW          1.28 mW
top setup at SS                        45.4 ps           6.0 ps
placed cells, both levels              122,806           111,822
=====================================  ================  ================

CI (``.ci/run``) took 20.8 minutes from a fresh clone of commit
``97a27aa`` with an empty HOME and 4 cores for its sign-off jobs
(``CI_CORES``), beside the release run, and ended in 20 passed, 0
failed. The commits after ``97a27aa`` change only the README, this
document, the design plan's section 11.4, the run records and check
excerpts, ``runs/runs.csv`` and the pictures.

9. Release 1.6.1
================

Release 1.6.1 is commit ``cbb867c``, from which release run 1.6.1 was
made. It keeps the design and the layouts of release 1.6 and changes only
the ECO's bench patch, so that the ECO's top is signed off.

* Cause of release run 1.6's open item. The gate-level run
  ``test=eb_close_reset`` with seed 5 failed on the ECO's final netlist
  because the bench patch counted a skip from the wrong cycle: the two
  skipped words and the first new word were idle, all-zero words, so the
  first new word equalled the next expected word and the skip showed only
  at the second new word. The design closes the port as the interface
  specification's stage table (section 3.2) gives. Whether that happens
  depends on the random data, which changes from one compilation of the
  bench to another (run record ``runs/ltr_top_eco-07-idle-word-skip.rst``).
* Bench patch. At such an ambiguous skip, the adapter model now places the
  recentre a cycle earlier when the port closes in the cycle after the
  one that showed the skip (Kapiti-LTR verification plan, section 7.1).
  The locked bench files are not changed. Two RTL changes, a port that
  closes one cycle early and one that closes one cycle late, still fail
  eb_close and eb_close_reset.
* Pending list. ``signoff/pending`` is empty.

Release run 1.6.1 was ``make signoff`` from a clean checkout of
``cbb867c`` with ``build/`` linked to an empty folder, on a 15-core host
at 8 sign-off jobs and 4 threads a layout stage, with nothing else
running. A first attempt from a checkout in another folder was stopped
during the top's sign-off, because there the lock check found nothing to
compare and ended N/A. The steps of the run took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       3.0 min
partition whole sign-off, beside the top build    8.9 min
top build, synthesis to GDS                       8.3 min
top whole sign-off, after the partition's         22.7 min
own checks, pictures and hand-off of the base     3.3 min
ECO sources, synthesis and layout                 0.8 min
ECO whole sign-off                                24.4 min
ECO's own checks, pictures and hand-off           2.7 min
whole run                                         65.7 min
================================================  ================

The partition ended in SIGNOFF PASS (28 checks passed), the base top in
SIGNOFF PASS (30 checks passed) and the ECO's top in SIGNOFF PASS (31
checks passed, its gate-level simulation 24 of 24 items), the record check
included at each. All 48 steps of the run passed, and the run ended
"signed off". The GDS of all three layouts is identical to that of a
development build of ``e171b27`` made in the same session, and the record
check held each level to the figures recorded for release 1.6's layouts,
so the figures of release run 1.6 stand: partition 3,661.5 um2 and
12.40 mW, top 84.82 mW, top setup at SS +6.0 ps. The pictures and the IR
drop maps are identical to release 1.6's, and the clock reports, hold
budgets, hold buffers, spare maps, channel counts, ECO wiring and clock
nets of this run equal release 1.6's files in ``runs/checks/``, with the
tool's information lines set aside. The report excerpts
(``runs/signoff/ltr_cluster-30.txt``, ``runs/signoff/ltr_top-37.txt`` and
``runs/signoff/ltr_top_eco-08.txt``) and the own checks' output
(``runs/checks/own-checks-release-1.6.1.txt``) come from this run. Both
hand-off steps passed (65 s and 21 s).

CI was not run beside this release run. The commits after ``cbb867c``
change only the README, this document, the integration notes, the run
records and check excerpts and ``runs/runs.csv``.

10. Release 1.7
===============

Release 1.7 is commit ``eafd749``, from which release run 1.7 was made.
It adds the 1.1 GHz grade (clk_core and every fclk_rx at 909 ps) and
builds one layout of each level at that period, which is signed off at
both grades.

* Grades. The functional constraints take the period from the grade, and
  the half-cycle transfers of fclk_rx carry 5% of the period more
  uncertainty for the duty-cycle error. Each sign-off configuration takes
  the grade as a variable, with the goals and the workload of each grade
  in ``signoff/grades``. Views, own checks and hand-off files are written
  for each grade (Kapiti-LTR integration notes, section 1).
* RTL. The register block registers its APB address decode in the cycle
  before its DECODE step and feeds the read multiplexer into a read word
  register, so a read still samples at the sixth clk_core edge and the
  APB wait states do not change (plan, section 12.3). The comment on the
  SRAM clock gates is one sentence.
* Flow. The partition's outline is the plan's core, the scan_clk port
  has a BUFx2 SLVT buffer of its own, the top's restitch follows inverters
  so that all eight chains are in clock order, and the top's clock balance
  adds a delay buffer at a partition pin that sizing leaves over 10 ps
  early. Each stage writes its setup slack by scene for the run table.
* Decisions by run. The fix that run ltr_top-31 proposed was built and
  rejected (run ltr_top-40). The moves of release 1.6 were traced (run
  ltr_top-38), and the shift clock entry and chain order were fixed
  (runs ltr_cluster-32 and ltr_top-41). The first layouts of the grades
  were signed off with ``--record`` in development runs ltr_cluster-33,
  ltr_top-42 and ltr_top_eco-09, whose figures the release run is held
  to.
* Own checks. The clock report holds the shift-mode scan_clk skew to 72
  and 90 ps, the scan table requires clock order, ``make bench-grade``
  runs the bench at 0.910 ns, and ``make stage-slack`` gives the setup at
  SS after each stage. Each has a failing case.
* Pending list. ``signoff/pending`` was empty at the release commit. One
  row of the project's own was added after it, for the read edge that no
  bench run checks (verification plan, section 6).

Release run 1.7 was ``make signoff`` from a clean checkout of ``eafd749``
under ``/work`` with ``build/`` linked to an empty folder, on a 15-core
host at 8 sign-off jobs and 4 threads a layout stage. CI ran beside it at
four jobs for its first 23 minutes, and own checks of a development build
for a few minutes, which slowed the top build. The steps took the times
below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       3.6 min
partition sign-off at 1.1 and 1.0 GHz, side by    14.7 and 14.9 min
side, beside the top build
top build, synthesis to GDS                       15.3 min
top sign-off at 1.1 GHz                           24.0 min
ECO sign-off at 1.1 GHz                           23.5 min
top sign-off at 1.0 GHz                           23.2 min
ECO sign-off at 1.0 GHz                           23.1 min
whole run                                         113.3 min
================================================  ================

Every sign-off run ended in SIGNOFF PASS, the record check included: the
partition with 28 checks passed at each grade, the base top with 30 and
the ECO's top with 31. All 74 steps of the run passed, and the run ended
"signed off". Setup at SS is +49.0 ps in the partition, +37.4 ps at the
base top and +21.7 ps at the ECO's top at 1.1 GHz, and +79.5, +128.4 and
+112.7 ps at 1.0 GHz. The figures equal those of the development runs of
the same layouts (ltr_cluster-33, ltr_top-42 and ltr_top_eco-09). The
report excerpts are in ``runs/signoff/`` (one file a run and grade), the
own checks' output in ``runs/checks/own-checks-release-1.7.txt``, and the
comparison with release 1.6.1 at both grades in
``runs/release-1.7-table.rst``, which ``scripts/release_table.py``
generated from this run's folder and those of release run 1.6.1.

The commits after ``eafd749`` change only documents, run records and
check excerpts, ``runs/runs.csv``, the pictures and ``signoff/pending``,
and add a failing case in ``tests/cases``.

11. Release 1.7.1
=================

Release 1.7.1 is commit ``329f910``, from which release run 1.7.1 was
made. It mends two faults of the RTL and one check of CI, and both levels
are laid out again from the mended RTL. Its partition is signed off at
both grades, and its tops are not.

* TX crossbar. The words accepted at the last two edges before
  ``adp_tx_ready`` falls after a send, start or abort in ACTIVE were
  steered as the new state's pattern and never sent. The input register
  now keeps a flag of the word that it took, and such a word goes through
  the active TX selects (Kapiti-LTR interface specification, section 3.3).
* Sweep sequencer. A write of SETTLE, LOCK_TIME, DWELL or TIMEOUT that
  met the start of a wait could stall the sweep for 2^24 cycles, skip the
  wait, or end training in a false time-out. Each wait now loads its
  value and zero flag from one register value, and an acknowledge wait
  keeps the limit with which it began (section 4.3).
* Bench. The runs tx_leave and wait_write fail on the RTL of release 1.7
  and pass on the mended RTL (verification plan, sections 4 and 6). The
  ECO's patched bench carries them in its reset_apb run, since the
  sign-off command takes twelve runs at most.
* CI. The top's early sign-off judges the placed top, as the partition's
  does.
* Flow. The partition's global route and ECO stages repair design rules
  with the test ports' case analysis lifted, which the scan_en tree's slew
  needed, and the top's placement repair leaves the scan_clk port net to
  the tree step, which follows buffers alone (run record
  ``runs/ltr_top-44-mended-rtl.rst``).
* Documents. The interface specification gives the edge of a command,
  the generators' bit order and first word, the time-out count, the end
  of ANALYZE, CENTER's lookups, the stored lock bit, POINT and ANALYZE_CYC
  after an abort, and commands that meet the sequencer's own change of
  state. The plan's sweep time is 301 cycles a point with the reset
  values.

Release run 1.7.1 was ``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of ``329f910`` under ``/work`` with ``build/`` linked to an empty
folder, on a 15-core host at 8 sign-off jobs and 4 threads a layout
stage, so its figures became the record. CI ran beside it at four jobs
for its first 24 minutes, and development builds of the top for about
half an hour. The steps took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       3.9 min
partition sign-off at 1.1 and 1.0 GHz, side by    11.6 and 12.5 min
side, beside the top build
top build, synthesis to GDS                       12.1 min
top sign-off at 1.1 GHz                           34.0 min
ECO sign-off at 1.1 GHz                           31.3 min
top sign-off at 1.0 GHz                           32.3 min
ECO sign-off at 1.0 GHz                           33.3 min
whole run                                         160.0 min
================================================  ================

The partition ended in SIGNOFF PASS at both grades with 27 checks passed
(the record check writes and does not compare in such a run). The base
top and the ECO's top ended in SIGNOFF FAIL at both grades on the goals
check alone, whose cell area reads 3,806.9 um2 against the goal of 3,695;
they passed 28 and 29 checks. Of the run's 74 steps 60 passed and 14
failed: the four sign-off runs of the tops and ten own checks. The own
checks that failed are
flat timing and the top's hold budget (hold -3.1 ps in shift mode at FF
at the base top), the clock report of both tops (91.0 ps of skew across
the hierarchy against the target of 90) and the ECO's clock coupling
(+0.137 fF on one scan_clk leaf net against 0.1). Setup at SS is
+30.1 ps in the partition and +12.5 ps at both tops at 1.1 GHz, and
+84.8 ps (shift FF) and +103.5 ps at 1.0 GHz. The misses stand in
``signoff/pending``, and run record ``runs/ltr_top-44-mended-rtl.rst``
gives what was traced of their cause. The report excerpts are in
``runs/signoff/`` and the own checks' output in
``runs/checks/own-checks-release-1.7.1.txt``.

CI (``.ci/run``, which installs its packages and calls ``make ci``) ran
from a fresh clone of ``329f910`` with an empty HOME at four jobs
(``CI_CORES=4``) beside the release run, and ended in 20 passed, 0 failed
in 23.7 minutes, the top's early sign-off on its placed database among
them. CI of commit ``61fcd97``, the last before this section was
completed, ran alone on the host with every core and ended in 20 passed,
0 failed in 9.3 minutes.

The commits after ``329f910`` change only documents, run records and
check excerpts, ``runs/runs.csv``, ``runs/signoff.csv`` (the run's
record), the pictures, ``signoff/pending`` and one comment of the bench.

12. Release 1.7.2
=================

Release 1.7.2 is commit ``acaab06``, from which release run 1.7.2 was
made. Its RTL is that of release 1.7.1, and only the top's flow changed,
so that the top meets its cell area goal. Every level is signed off at
both grades.

* Flow. The tree stage of the top holds the eye centre's lane clock gate
  back by two BUFx2 delay buffers, the global-route stage repairs hold on
  placement estimates, whose clock arrivals came within 13 ps of
  sign-off's extraction where the global-route estimates read up to
  81 ps late, and the routed stage sizes the five lowest tree buffers
  above the latest clk_core sink while it is later than 520 ps at SS.
  Hold buffers take 1.02% of the top (4.43% in release 1.7.1), and the
  cell area is 3,672.8 um2 against the goal of 3,695 (run record
  ``runs/ltr_top-49-gate-branch.rst``; plan, sections 5.1 and 5.3).
* Pending list. The rows of release run 1.7.1's misses were removed: the
  two rows of the tops' cell area before the run (a first run of
  ``ce8f6f2`` failed the top's goals check only because nothing failed
  under them), and those of the own checks after it, whose checks this
  run passed. The row of the bench's read edge stays.

Release run 1.7.2 was ``SIGNOFF_ARGS=--record make signoff`` from a clean
checkout of ``acaab06`` under ``/work`` with ``build/`` linked to an empty
folder, on a 15-core host at 8 sign-off jobs and 4 threads a layout
stage. CI of ``ce8f6f2`` ran beside it at four jobs for its first
27 minutes. The steps took the times below.

================================================  ================
Step                                              Time
================================================  ================
partition build, synthesis to GDS and views       4.5 min
partition sign-off at 1.1 and 1.0 GHz, one after  14.0 and 11.9 min
the other, beside the top build
top build, synthesis to GDS                       12.2 min
top sign-off at 1.1 GHz                           28.0 min
ECO sign-off at 1.1 GHz                           28.7 min
top sign-off at 1.0 GHz                           28.0 min
ECO sign-off at 1.0 GHz                           32.1 min
whole run                                         148.2 min
================================================  ================

Every sign-off run ended in SIGNOFF PASS: the partition with 27 checks
passed at each grade, the base top with 29 and the ECO's top with 30
(the record check writes and does not compare in such a run). All 74
steps of the run passed, and the run ended "signed off". Setup at SS is
+30.1 ps in the partition and +9.5 ps at both tops at 1.1 GHz, and
+84.8 ps (shift FF) and +100.5 ps at 1.0 GHz; hold is +5.1 ps in the
partition and +4.9 ps at the tops. The layouts equal those of the first
run of ``ce8f6f2`` (ltr_cluster-38, ltr_top-54) and of development build
ltr_top-53. The report excerpts are in ``runs/signoff/`` (one file a run
and grade) and the own checks' output in
``runs/checks/own-checks-release-1.7.2.txt``.

CI (``.ci/run``, which installs its packages and calls ``make ci``) ran
from a fresh clone of ``ce8f6f2`` with an empty HOME at four jobs
(``CI_CORES=4``) beside the release run, and ended in 20 passed, 0 failed
in 26.8 minutes, the top's early sign-off on its placed database among
them. CI of commit ``6029ac6``, which recorded the run, ran alone on the
host with every core and ended in 20 passed, 0 failed in 12.0 minutes.

The commits after ``acaab06`` change only documents, run records and
check excerpts, ``runs/runs.csv``, ``runs/signoff.csv`` (the run's
record), the pictures and ``signoff/pending``.
