..
   ==========================================================================
   ltr_cluster-12-spare-cells.rst : spare cells at both levels
   ==========================================================================

======================================================================
Runs ltr_cluster-12 and -13, ltr_top-14 and -15: spare cells
======================================================================

Spare cells were added to both levels (Kapiti-LTR design plan, section
7.3): 256 gates and flops with 24 tie cells on 24 sites in the partition,
and 300 with 34 tie cells on 30 sites at the top. Both levels were
rebuilt twice from the release run's build folder, at commit ``04d46aa``
(runs ltr_cluster-12 and ltr_top-14) and at ``e8768b5`` (runs
ltr_cluster-13 and ltr_top-15). The partition was rebuilt from synthesis
to GDS and views each time, and the top on the new partition views, from
synthesis in run 14 and from placement in run 15 (a later rebuild of run
15 from synthesis gave the same figures, section 4). Each partition
layout was given partial sign-off runs of the groups logic, layout,
timing and lvs, and of drc alone. Each top layout was given the groups
logic and layout, and timing beyond them. The top's runs have no channel
rows, which the flow got later.

1. Placement
============

The spares are created after the first global placement and the scan
stitch, placed at their sites and legalised with the rest. Gates and tie
cells are kept from repair at once, and flops only after the clock tree.
The flow logs of runs 13 and 15 read::

    spares: 24 sites from 27 bins of 16.35 um
    spares: 256 cells on 24 sites
    check_spares: 256 spare cells, all tied and open

    spares: 30 sites from 37 bins of 44.01 um
    spares: 300 cells on 30 sites
    check_spares: 300 spare cells, all tied and open

The check is repeated at the end of the place, cts, grt and final stages
(and eco at the top), and every spare was in place, tied and open each
time.

2. Faults before the first runs
===============================

The first build of the partition tied only the inputs marked as signals,
and so left the flops' clock pins unconnected. The stage check passed
them, because it skipped the clock pins in the same way, but the spare
map found all 40 open::

    FAIL spare_map ltr_cluster: spare_00_10/CLK is on no net, not on a spare tie

With the clock pins tied, the repair of bare clock nets after the tree
took the tie nets for clock nets and stopped on the kept tie cell
(RSZ-3003 on ``spare_00_low``). That repair now skips the spare nets. The
stage check then reported the 40 tied clock pins as unclocked registers,
and it now accepts unclocked pins on spares alone. It still stopped when
the spare prefix was changed to one that matched nothing.

The first sites kept the first 24 of 27 bins in plain row order, which
left the partition's east column with 14 and 18 spares against about 40
in the other columns. The bins are now taken in serpentine order and the
dropped ones are centred.

3. Top setup miss in run 14
===========================

Run ltr_top-14 passed the logic and layout groups (placement open on the
known fault of the command's check), but its timing group failed::

    FAIL  slack        44 of 45 items passed
      fail setup/func/SS: -0.017219 ns (at least 0), u_apb_bridge.access_addr[2]$_DFFE_PP_/QN to u_registers.response_data[9]$_SDFFE_PP0P_/D; 4 of 11867 endpoints miss, by 0.03352 ns in all

The path is the register read mux, which gathers the partitions' map
outputs from the whole die width (0.963 ns of data path, against 0.899
ns in the release run). Its start and first four gates lay at x = 279
to 281 um, y = 56 to 58 um, and a spare site stood 3 to 4 um from them,
in the middle of the APB bridge and register flops.

Each site now takes the least-filled tile of eight rows square in its
bin, nearest the bin's middle among equals (commit ``e8768b5``), so that
spares fill free room. At the top that moved only the site in the
register block, to (270.0, 71.3) um. The flow's SS setup slack of the top
then read +50.9, -6.9 and +2.8 ps after the tree, global routing and
routing (+39.9, -61.2 and -36.6 ps in run 14), and +10.5 ps at the final
stage (-9.8 ps in run 14). Sign-off timing of run 15 passed.

The spares were not the cause, however. A copy of the top at the release
commit, without spares, built from synthesis on the partition views of
run ltr_cluster-12 in a scratch build folder, missed setup on the same
path by more than run 14 did (flow, final stage, SS)::

    u_apb_bridge.access_addr[2]$_DFFE_PP_ to u_registers.response_data[9]$_SDFFE_PP0P_
    SS  setup wns -21.1 ps  tns -21.1 ps  (run 14 with spares: -9.8 ps, -22.1 ps)

The register read path met setup by 13.6 ps in the flow and 28.5 ps at
sign-off in the release run, and a new synthesis of the top on new
partition views moves it by about that much either way. Run 15 passing
is therefore no proof that the new site rule mended it, and the path
stays the top's nearest setup miss.

4. Results
==========

The partition's figures are below. Sign-off figures come from run
ltr_cluster-11 of the release run and from the partial runs
(``build/signoff-spares-cluster`` and ``build/signoff-spares2-cluster``,
each with a ``-drc`` run beside it).

=================================  ==============  ==============  ==============
Figure                             run 11          run 12          run 13
=================================  ==============  ==============  ==============
placed cells (sign-off)            23,440          23,775          23,666
of which spares and ties           none            280             280
cell area (sign-off)               3,825.0 um2     3,864.7 um2     3,855.8 um2
utilisation (sign-off)             59.98%          60.60%          60.46%
setup slack, func SS               +121.3 ps       +119.4 ps       +133.7 ps
setup slack, worst (shift FF)      +66.8 ps        +72.4 ps        +74.1 ps
hold slack, worst (FF)             +11.5 ps        +9.5 ps         +11.3 ps
hold buffers (own check)           2,547, 5.44%    2,582, 5.61%    2,501, 5.46%
IR drop, worse rail                0.34%           0.30%           0.36%
fclk_rx latest arrival, SS (flow)  232.3 ps        257.7 ps        249.3 ps
skew fclk_rx / clk_core, SS, flow  24.5 / 10.8 ps  23.9 / 10.6 ps  21.6 / 12.7 ps
DRC                                clean           clean           clean
=================================  ==============  ==============  ==============

Every check of the partial partition runs passed: logic (size,
structure, equiv, rtl, crossings), layout (placement, grid, routing,
power, ir), timing (corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions), lvs and drc. No entry was needed in the
sign-off configuration. The DRC deck's markers in the rules that stock
blocks break too, which are not judged, read 17,319, 17,443 and 17,253.
The hold-buffer share is taken over the standard-cell area without the
spares (3,821.2 um2 in run 13), so that the spares do not dilute it. The
sign-off figure ``clock_skew_ns`` reads 74.9, 86.8 and 87.9 ps. It
matches the flow's shift-mode spread over both trees (71.8, 83.5 and 83.7
ps at SS), which grew with the fclk_rx tree, while the skew of each
functional clock stayed between 10 and 25 ps.

The project's own checks of the partition passed on run 13: the scan
shift through all eight chains (5,210 scan flops on chains, 32 spare scan
flops counted apart) and its failing case, the hold-buffer share, the
hold budget (worst hold 11.4 ps), utilisation (spares 0.54% of the core),
the spare map, and equivalence of the placed and final netlists with the
RTL.

The top's figures are below, from run ltr_top-11 of the release run and
the partial runs (``build/signoff-spares-top`` and
``build/signoff-spares2-top``, each with a ``-timing`` run beside it).

=================================  ==============  ==============  ==============
Figure                             run 11          run 14          run 15
=================================  ==============  ==============  ==============
placed cells (sign-off)            26,153          26,187          27,351
of which spares and ties           none            334             334
cell area (sign-off)               3,631.8 um2     3,624.0 um2     3,731.8 um2
setup slack, func SS (sign-off)    +28.5 ps        -17.2 ps        +11.7 ps
hold slack, worst FF (sign-off)    +8.7 ps         +6.4 ps         +6.1 ps
setup slack, SS (flow, final)      +13.6 ps        -9.8 ps         +10.5 ps
hold buffers (flow, final)         743, 1.69%      595, 1.40%      1,812, 4.02%
=================================  ==============  ==============  ==============

Both top runs passed the logic and layout groups but for the placement
check, which stays open on the fault of the command listed in
``signoff/pending``. Run 15 also passed every timing check. Its hold
buffers rose to 1,812 (4.02% of 3,694.4 um2, limit 10%), of which 1,342
serve ``phy_tx_data`` of clusters 2 and 3. Global routing added them, and
the release run and run 14 had none there. Their cause was not traced. The
own checks of the top passed on run 15: the hold-buffer share, the scan
shift through all 40 chains (25,032 scan flops on chains, 148 spare scan
flops counted apart) and its failing case, utilisation (spares 0.04% of
the core), the threshold-voltage mix (SLVT 4.6% of all 122,015 placed
cells), the spare map and placement legality by the router's own check
(230,546 cells in 2,970 rows).

The top's scan shift ran the partition's place stage into the top's own
build folder, because the top's make passed its folder on, and the next
two checks therefore rebuilt the top from synthesis before they ran. The
rebuilt layout read the same slacks, hold buffers and spare map as run 15,
and its DEF has the same size. A make of another level now starts from
a clean environment, which keeps the partition's stages in their own
folder.

The top was built once more from synthesis after the channel rows were
merged (commit ``b511996``), on the partition of run ltr_cluster-13. The
spares took 30 sites in 34 bins of 44.53 um and none in the channels, the
floorplan check passed with the three channels of rows, and the spare map
passed. The flow's final stage read +36.7 ps of setup slack at SS and
+10.1 ps of hold slack at FF, with hold buffers at 2.42%. That layout was
given no sign-off run. The channel spare sites were added after it (one
site of the 30 in each channel), and the release 1.1 layouts carry them.

5. Not checked
==============

No whole sign-off run was made of either level, so the function checks
(bench, coverage, mutants, gatesim), the levels and record checks and the
top's drc and lvs were not run on these layouts, nor was the top's hold
budget. The record check will fail on the next whole run until
``runs/signoff.csv`` is renewed, since the placed cells and slacks moved
by more than 2%. The project's flat
timing and clock report, which read both levels' whole sign-off runs,
were not run, and the top's IR drop of the partial runs (1.00%) counts
the partitions at no power and is not comparable with the release run's
1.63%.
