..
   ==========================================================================
   release-1.0-top-rebuild.rst : top rebuilt in the release run's checks
   ==========================================================================

==================================================
Release run: the top rebuilt after its build step
==================================================

In the release run (commit ``79474d8``) the pictures step rebuilt the top
from synthesis. The cause was traced in the logs of the release run and
checked on a copy of its build folder.

1. Failure
==========

The top was built once in the build step and then partly or wholly again
in five later steps of the sign-off script. The logs of those steps hold
these synthesis and stage commands::

    ltr_top-xcheck          synthesis (under make[2])
    ltr_top-xcheck-fail     synthesis, synthesis
    ltr_top-scan-shift      synthesis, floorplan and place of ltr_top, then
                            synthesis, floorplan and place of ltr_cluster in build/ltr_top
    ltr_top-scan-shift-fail the same six commands
    top-pictures            synthesis and all seven stages of ltr_top

2. Cause
========

The top's reset and scan checks bring the partition's netlist up to date
with a second make for the partition. That make inherited the top's
``BUILD_DIR=build/ltr_top`` from the environment, so it wrote the
partition's stage stamps into the top's folder (``build/ltr_top/STAGE/
inputs.sha256``, all eight of them) and synthesised and placed the
partition there. The next make of the top found every stamp changed and
rebuilt from synthesis. No tool version, thread count, constraint or view
changed between the steps.

With the build folder alone corrected, the partition's make still
inherited every setting that the top's ``config.mk`` exports and the
partition's does not set, among them ``MACRO_LEFS``, ``MACRO_LIBS_*``,
``CORNERS``, ``SRAM_AHEAD`` and ``STATIC_TEST_PORTS``. Its stamps then
included the top's macro views, and on the copy of the build it rebuilt
the partition's floorplan and placement with them during the top's scan
check. The next plain make of the partition (the failing cases) rebuilt
the partition again from floorplan to final.

3. Fix
======

A make that a recipe starts for another level now runs under
``LEVEL_ENV``, which unsets the build folder and every name that the
calling level's ``config.mk`` exports. The partition's make in the reset
and scan checks, the hand-off's makes and the CI and sign-off scripts use
it.

4. Result
=========

The steps of the sign-off script from the build step to the pictures step
were run in order on a copy of the release run's build, without the clean
and without the sign-off command's runs, whose reports from the release
run were read instead. The table below counts the synthesis and stage
commands in each step's log, with the build folder fix alone and with
both fixes.

=========================  ==============  =====================  ==========
Step                       Release run     Build folder only      Both fixes
=========================  ==============  =====================  ==========
ltr_top-xcheck             1               0                      0
ltr_top-xcheck-fail        2               0                      0
ltr_top-scan-shift         6               2 (partition)          0
ltr_top-scan-shift-fail    6               0                      0
checks-fail                0               7 (partition)          0
top-pictures               8               0                      0
=========================  ==============  =====================  ==========

With both fixes the 16 stage stamps of the two levels were recorded after
each of the 25 steps and never changed, and they are equal in content to
those of the release run. ``make -n LEVEL=ltr_top pictures`` before the
pictures step listed the picture and the two IR drop maps alone, and
``make -n LEVEL=ltr_top final`` and ``make -n LEVEL=ltr_cluster final``
after it had nothing to do.

5. Not checked
==============

A whole clean ``make signoff`` was not run with the fix, and neither were
the sign-off command's runs. The partition's views and GDS and the top's
GDS were redone by date, because the checkout is newer than the copied
build. The GDS merge wrote the time of writing into the file, so the
rewritten partition GDS no longer matched the release run's sign-off
report, and ``ir-share`` refused to run on the copy::

    FAIL ir_share: cannot run, build/signoff/ltr_cluster/report.json was made from another build/ltr_cluster/final/ltr_cluster.gds than the one in the build

The merge now writes no dates. Two writes of the partition's GDS are
byte-identical and differ from the release run's GDS in the dates of the
library and structure headers alone. The sign-off runs were not repeated
on the new GDS.
