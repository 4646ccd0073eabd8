..
   ==========================================================================
   ltr_top-12-shift-scene-views.rst : shift scene views and flat timing
   ==========================================================================

=======================================================
Run ltr_top-12: partition views of the shift scene
=======================================================

Two questions were taken to the release layouts of runs ltr_top-11 and
ltr_cluster-11, with no layout rebuilt. Can sign-off time the top's shift
mode on the partitions' shift views? And why did the top's two flat
timings of the same layouts disagree? The partial sign-off runs were
``signoff run signoff/ltr_top.toml --only timing -j 4``, each into its own
folder. The own checks were run again with ``make flat-timing`` and
``make hold-budget LEVEL=ltr_top``, whose ``make -n`` showed no layout
stage.

1. Shift scene views
====================

Sign-off's shift scene reads the partitions' functional views. They refer
PHY RX data to the ``fclk_rx`` pin, which shift mode holds low, so those
inputs are untimed there. The arcs of the partitions' clk_core data inputs
are disabled in the top's shift constraints.

The first trial gave the ``[[macro]]`` Liberty paths a variable, set to
the functional view under ``[vars]`` and to the shift view in the shift
mode's ``vars``. The shift session read the functional view all the
same, and the mode's variable reached only the constraints' Tcl::

    set ::so::libs [list ... ".../build/ltr_cluster/views/ltr_cluster_SS.lib"]
    set ::so::vars [list "cluster_view" "ltr_cluster_shift" ... "SIGNOFF_MODE" "shift"]

The run was stopped there. A macro has one view a corner for the whole
run, and the configuration offers no other key for a view by mode.

The second trial gave the shift views for the whole run
(``-D cluster_view=ltr_cluster_shift``) and dropped the disabled arcs
from the shift constraints. Every shift item passed. The functional mode
was then also timed on the shift views, and the sdc check failed on it::

    fail input_delay/func: scan_in[13], scan_in[14], scan_in[15] and 9 more: no [[timing.port]] gives input_ns
    SIGNOFF FAIL ltr_top (not signed off): 7 passed; failed: sdc

The shift scene's figures are below, in ps.

=====================  ===============================  ===============================
Figure                 ltr_top-11 (functional views,    trial (shift views, no
                       arcs disabled)                   disabled arcs)
=====================  ===============================  ===============================
setup SS / TT / FF     4192.8 / 4399.8 / 4520.1         509.6 / 375.4 / 299.4
worst setup path       to ``scan_out[38]``              ``phy_rx_data[400]`` into
                                                        ``u_cluster1`` (FF)
hold SS / TT / FF      24.2 / 15.3 / 8.7                22.1 / 13.6 / 7.8
worst hold path (FF)   ``u_cluster3/res_lane[90]`` to   ``rst_rx3_n`` into
                       an SRAM write register           ``u_cluster3``
adapter input hold     not timed (arcs disabled)        24.1 at FF
=====================  ===============================  ===============================

The shift views keep the setup and hold arcs of ``adp_tx_data``, since
the view writer does not apply the flops' scan enable. Both configuration
and constraints were returned to their committed state. The constraints
and the integration notes (section 10) now say why the scene stays on the
functional views, and name flat timing of the hierarchy as the check that
stands in. It reads 301.7 ps of setup from ``phy_rx_data`` in shift mode
at FF, within 2.3 ps of the trial.

2. Two flat timings
===================

The release run read the same top flat twice. ``make flat-timing`` gave
+28.0 ps of setup (func SS) and +3.4 ps of hold (shift FF), and the flat
timing inside the top's hold budget gave +13.6 ps and +8.8 ps. Both call
``scripts/flat_timing.tcl`` with the same constraints and derates. The
worst setup path is the same in both, from
``u_apb_bridge.access_addr[3]`` to ``u_registers.response_data[18]``,
with the same cells. Only the parasitics differed. The hold budget linked
the flow's own SPEF of each level under every corner's name, while flat
timing reads the SPEF that sign-off extracted afresh. The path ends as
below on the flow's extraction and then on sign-off's::

                            1364.3   data required time
                            -1350.7   data arrival time
                              13.6   slack (MET)

                            1368.9   data required time
                            -1340.9   data arrival time
                              28.0   slack (MET)

The hold budget now times the flat hierarchy on the sign-off runs'
netlists and extraction, as ``make flat-timing`` does. Sign-off's figure
stands, because sign-off judges both levels on that extraction, and its
own setup slack of the top (+28.5 ps by the partitions' views) lies within
0.5 ps of it. Both steps now read the figures below, in ps.

===================  =====================  =====================  =====================
Scene                hold budget, before    hold budget, after     make flat-timing
                     (setup / hold)         (setup / hold)         (setup / hold)
===================  =====================  =====================  =====================
func SS              13.6 / 24.8            28.0 / 24.2            28.0 / 24.2
func TT              233.9 / 16.0           232.7 / 15.4           232.7 / 15.4
func FF              211.7 / 10.1           211.7 / 7.7            211.7 / 7.7
shift SS             501.1 / 24.8           513.8 / 24.2           513.8 / 24.2
shift TT             366.9 / 16.0           377.9 / 11.8           377.9 / 11.8
shift FF             291.0 / 8.8            301.7 / 3.4            301.7 / 3.4
===================  =====================  =====================  =====================

The hold budget of the top passed, with hold buffers at 1.69% as before.
Its scene tables still time the top alone on the flow's extraction (worst
10.1 ps at FF), which was not changed. The package's SPEF is that same
flow extraction, whose worst flat hold at shift FF is 8.8 ps where
sign-off's extraction gives 3.4 ps.

3. Not checked
==============

No whole sign-off run was made. The hold budget now needs a sign-off run
of both levels on the same layouts, which ``make signoff`` provides before
it, and it does not check that the run's layout is the current one. The
failing cases of flat timing, the hold budget and the clock report were
run again and failed as they must.
