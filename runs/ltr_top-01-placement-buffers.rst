..
   ==========================================================================
   ltr_top-01-placement-buffers.rst : repair buffers of the placed top
   ==========================================================================

=============================================
Run ltr_top-01: repair buffers at placement
=============================================

The top was placed with its eight scan chains (32 to 39) and design repair
added about 17,000 buffers, three or four on each adapter net between the
north edge and the partitions' north pins. The run below found the cause
and removed it before the clock tree was built.

1. Cause
========

Design repair was run from the same floorplan database (RTL at b66a1f3,
the temporary placed-partition view) with and without the router's own
repair against crosstalk. That repair cuts long nets and nets into or over
hardened blocks, which no limit of the specification asks for::

    [INFO RSZ-0037] Found 4248 long wires.
    [INFO RSZ-9972] Found 974 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 15295 buffers in 4007 nets.

With it turned off, only slew and capacitance are repaired::

    [INFO RSZ-0038] Inserted 2487 buffers in 1942 nets.

Moving the adapter nets to M5 to M7 was tried on top of that. It took the
adapter TX buffers from 252 to 104 and left the adapter RX ones at one a
net, since the partition's output drives 114 um of wire and the port load.
The pins already stand over their partition pins, so alignment offered
nothing more, and the layer setting was not kept.

2. Fix
======

The placement stage turns the crosstalk repair off through the router
hooks of the flow. The top was then placed again with eight chains.

3. Results
==========

The buffers in the placed database, after design and setup repair, are
listed below by the net that each chain of buffers starts from. The first
column is the placement of four chains that raised the question, the
second the same floorplan placed again without the crosstalk repair.

==============================  ===================  ===================
Nets                            Crosstalk repair on  Crosstalk repair off
==============================  ===================  ===================
adapter TX ports                3,025                252
adapter RX from partitions      3,491                1,024
SRAM read data                  2,286                57
partition map and count pins    2,110                307
scan ports and scan_en          971                  95
all buffers                     16,992               2,563
==============================  ===================  ===================

The placed top at commit 85f3a1e, with the partition's final views, gives
the figures below, timed at SS with ideal clocks.

==============================  ==================
Figure                          Value
==============================  ==================
setup WNS                       +53.2 ps
hold WNS                        +9.6 ps
repair buffers and inverters    2,174
standard-cell area              3,141 um2
chains 32 to 38 (clk_core)      587 to 592 flops
chain 39 (pclk)                 53 flops
scan flops / plain sync stages  4,192 / 84
==============================  ==================

4. Not checked
==============

The first placement with eight chains (RTL at b66a1f3) missed setup by
75.9 ps on ``u_registers.response_data``, the register read mux that
gathers partition outputs from the whole die width. Later RTL placed with
positive slack, but that path stays the worst at every stage and needs a
pipeline stage in the RTL. Crosstalk is not judged by sign-off, and its
effect on the unbuffered adapter nets was not estimated.
