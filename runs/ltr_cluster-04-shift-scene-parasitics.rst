..
   ==========================================================================
   ltr_cluster-04-shift-scene-parasitics.rst : shift scenes timed without wires
   ==========================================================================

===================================================
Run ltr_cluster-04: shift scenes without parasitics
===================================================

With the shift constraints of run ltr_cluster-03, hold repair at the clock
tree stage reported every scene met at +10 ps, yet the report written
after it showed shift-mode hold missed by up to 29 ps at FF on the scan
inputs and ``rst_rx_n``.

1. Cause
========

The shift mode and its three scenes were made after the placement
parasitics had been estimated. A scene gets parasitics only from an
estimate or a SPEF read while it exists, so the shift scenes were timed
without wires, and so were the repair and the mean clock arrival that the
port delays count from. The same register clock pin read as follows in one
session with both modes and in a session with the shift mode alone::

    both modes, shift_FF    (scan_clk ^) r 70.19:83.60
    shift mode alone, FF    (scan_clk ^) r 92.22:108.99

The reference pin of the port delays was therefore chosen about 20 ps
before the real mean, and the hold padding on the inputs was short by that
much once the wires were counted.

2. Fix
======

Every stage now makes both modes and all six scenes right after reading
the libraries and the database, before any parasitics, and reads the
constraints after the parasitics of the stage. In the routed stages the
extraction is written as SPEF and read back, so that every scene times the
extracted wires. A session with both modes and one with the shift mode
alone then gave the same arrival (90.88 to 107.45 ps at FF on the routed
layout).

3. Results
==========

The figures below are from the clock tree stage after repair.

==========================  ===========  ==========
Figure                      Before       After
==========================  ===========  ==========
Shift hold WNS, SS          -17.2 ps     +20.6 ps
Shift hold WNS, TT          -25.9 ps     +14.6 ps
Shift hold WNS, FF          -29.0 ps     +10.0 ps
Hold buffers, share         4.26 %       4.17 %
==========================  ===========  ==========

4. Not checked
==============

The routed stages were compared with a one-mode session at FF only. The
other corners rest on the same mechanism and were not compared one by one.
