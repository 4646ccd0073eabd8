..
   ==========================================================================
   ltr_top-31-setup-trace.rst : top setup loss from release 1.4 to 1.5
   ==========================================================================

=========================================================================
Run ltr_top-31: the top's setup path from u_apb_bridge to u_registers
=========================================================================

Sign-off setup at SS fell from 61.5 ps (release 1.3's top, also release
1.4's) to 45.4 ps in release 1.5, on the path from
``u_apb_bridge.access_addr[3]`` to ``u_registers.response_data``. To trace
it, both levels of commit ``e1b0896`` (release 1.4) were built again from
a clean checkout, four threads a stage, and compared with the stage
databases of release run 1.5 (commit ``67b2b51``). Every stage DEF and
the final SPEF that the flow wrote were read in OpenSTA at SS with the
committed functional constraints, by ``scripts/path_trace.tcl``, and
``scripts/path_compare.py`` lined the paths up cell by cell and stage by
stage. Stages before the ECO have no SPEF and were timed on placement
estimates, so their slacks compare with each other only.

1. The two layouts
==================

The floorplan and placement of the two tops are the same cell for cell.
They first differ after the clock stage, which in release 1.5 feeds the
partition clk_core pins from a trunk of their own (run ltr_top-29). On
the flow's final SPEF the worst path of the group reads as below.

====================================  ====================  ====================
Figure at SS, flow's final SPEF       Release 1.4           Release 1.5
====================================  ====================  ====================
worst endpoint                        response_data[1]      response_data[12]
launch clock at access_addr[3]        444.1 ps              439.1 ps
capture clock at the endpoint         378.0 ps              372.7 ps
clock reconvergence pessimism         39.1 ps               39.2 ps
data path                             862.4 ps              887.8 ps
slack                                 64.0 ps               39.2 ps
====================================  ====================  ====================

The clocks at both ends moved 5 ps earlier together, so the loss is in
the data path. The flow's extraction reads 8 ps more loss than sign-off's
(24.8 against 16.1 ps), but the same path binds in both.

2. Cell by cell
===============

Release 1.5's worst path runs through ``_26011_``, ``_26014_``,
``_26421_`` and ``_26422_``. Timed through the same four cells, release
1.4's layout has 112.3 ps of slack there (a data path of 814.9 against
887.8 ps), so that branch of the decode lost 73 ps. The other branch,
through ``_26028_`` to ``_26426_``, lost 18 ps (848.2 against 866.5 ps).

The cells of that path after ``_26011_`` are listed below with the stage
that added or sized each one (synthesis and placement gave both
layouts the same cells up to ``_26011_``). Delays are from the final SPEF.

===============  ============================  ============================
Net segment      Release 1.4                   Release 1.5
===============  ============================  ============================
after _26011_    rebuffer6901 INVx6 (19.0),    rebuffer6899 INVx6 (17.8),
                 rebuffer6902 INVx5 (15.1),    rebuffer7804 INVx8 (16.5,
                 load_slew5439 BUFx12f (23.9)  added after the tree),
                                               rebuffer8601 BUFx12f (28.0,
                                               added at global route)
after _26014_    rebuffer6955, 6954 INVx8,     rebuffer6954, 6955 INVx8,
                 rebuffer7994 BUFx6f (30.6,    rebuffer8611 BUFx3 (29.2,
                 added after the tree)         added at global route)
after _26421_    rebuffer8523 BUFx6f (24.2,    none
                 added at global route)
after _26422_    rebuffer8033 BUFx6f, 8558,    rebuffer7053, 7054, 8631,
                 8559 (61.3 in all)            8632 (85.4 in all; 8631 and
                                               8632 added at global route)
===============  ============================  ============================

In release 1.5 the repair after the tree split the output of
``_26011_`` with a weak INVx2 (``rebuffer7804``) placed 25 ps of wire
away, where release 1.4's kept the buffers of placement. Global-route
repair then sized it to INVx8 and added four more buffers along the path,
the longest wire being the 87.5 ps slew into ``rebuffer7804`` (24.7 ps of
wire delay). Release 1.4's repairs stopped at a shorter chain on the
same decode.

3. Cause
========

The loss was made by timing repair, not by the clocks. The repair after
the tree and the one at global route both run ``repair_timing -setup``
with the flow's 10 ps margin. Release 1.5's trunk moved the top's clock
arrivals by a few picoseconds, and the repair after the tree, working on
placement estimates, then buffered the APB address decode differently.
Its choice cost more on the routed layout than its estimate showed, and
global-route repair could only add to it. The repair settings are the
same in both releases.

Release 1.6 changes the top's clock tree again (a clock gate on each
SRAM), so the repair after the tree will see new arrivals and can make
this choice again, better or worse. The SRAM clock gates do not touch the
APB decode, but the path is exposed to any change of the tree.

The proposed fix is to take the decode out of the post-tree repair's
freedom: keep the placement stage's buffers on the outputs of
``_26011_`` and ``_26014_`` fixed (set_dont_touch on them) after
placement, so that later repairs can only size those nets, and to raise
the setup margin of the top's repair after the tree above the 25 ps that
this path lost between the two layouts. The fix was not tried.

4. Not checked
==============

The release 1.4 rebuild was not given a sign-off run, so its sign-off
figure (61.5 ps) is taken from release run 1.4's record. Its flow's final
report reads 59.0 ps at SS. Stage slacks before the ECO rest on placement
estimates. The proposed fix was not built.
