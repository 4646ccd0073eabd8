..
   ==========================================================================
   ltr_cluster-09-pass.rst : partition signed off
   ==========================================================================

=================================
Run ltr_cluster-09: signed off
=================================

The routed partition of run ltr_cluster-05 was signed off from a clean
checkout of commit 812a01f, whose bench holds the directed tests added for
the surviving mutants (commit 5cf9c68), with 5 cores and ``--record``. It
ran into its own folder (``build/signoff/ltr_cluster-final``) beside the
top's whole run, so that the top's run kept reading the partition's
earlier report.

The verdict was::

    SIGNOFF PASS ltr_cluster: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The figures that changed from run ltr_cluster-08 are below. The console
excerpt is in ``runs/signoff/ltr_cluster-09.txt``.

=========================  ==========  ==========
Figure                     Run 08      Run 09
=========================  ==========  ==========
mutants, all               24 of 30    26 of 30
mutants, control           13 of 20    17 of 20
branches covered           97.7%       98.9%
verdict                    OPEN        PASS
=========================  ==========  ==========

Not checked: the top's ``levels`` check has not yet read this run, since
it lies in a folder of its own.
