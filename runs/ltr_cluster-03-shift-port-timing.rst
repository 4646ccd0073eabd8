..
   ==========================================================================
   ltr_cluster-03-shift-port-timing.rst : shift-mode inputs of the partition
   ==========================================================================

===========================================
Run ltr_cluster-03: shift-mode input timing
===========================================

The placed partition (run ltr_cluster-02) was taken through clock tree
synthesis and timed in both modes at SS, TT and FF. Functional mode met
setup by 117 ps at SS. Shift mode missed setup on the inputs that reach
falling-edge capture flops.

1. Cause
========

In shift mode every input was given 5 ns from the rising edge of scan_clk
at the mean clock arrival. The falling-edge flops capture 5 ns after that
edge, so the whole budget fell inside their half cycle and nothing was left
for the port buffer, the wire across the partition and the setup time. Two
groups of inputs are affected: the scan inputs of chains 5 to 7, whose
heads are the PHY RX capture flops, and the 288 PHY RX data bits, whose D
pins the kit's SDFL checks whatever ``scan_en`` holds.

The worst path before the change, at SS in shift mode::

    Startpoint: scan_in[7] (input port clocked by scan_clk)
    Endpoint: u_rx_capture.captured[224]$_DFF_N_
              (falling edge-triggered flip-flop clocked by scan_clk)
                         5000.0 5190.2 v input external delay
                                5318.8   data arrival time
                                5174.0   data required time
                                -144.8   slack (VIOLATED)

Setup repair could not mend it, since the budget left no time inside the
partition, so the constraint and not the layout had to change.

2. Fix
======

The three scan inputs now count from the falling edge of scan_clk at the
mean arrival, which leaves their 5 ns outside and a full cycle inside. PHY
RX data is timed against the scan_clk pin, as it is against the fclk_rx
pin in functional mode, so that launch and capture keep half a cycle for
hold. Timing it from the falling edge at the mean arrival was tried first
and rejected: it met setup, but hold at the 288 D pins then missed by up to
141 ps at SS, because the fclk_rx tree reaches its flops in shift mode
about 70 ps after the mean of all registers. The sign-off configuration
states the same reference for PHY RX data in shift mode.

3. Results
==========

The figures below are from the clock tree stage, after repair.

==================================  ===========  ==========
Figure                              Before       After
==================================  ===========  ==========
Shift setup WNS, SS                 -144.8 ps    +151.4 ps
Shift setup TNS, SS                 -1,750 ps    0
Functional setup WNS, SS            +117.2 ps    +124.0 ps
==================================  ===========  ==========

4. Not checked
==============

The top level's shift constraints still time its own ``phy_rx_data`` and
``scan_in`` ports from the rising edge, and must follow the same rule for
the partition's falling-edge inputs. Flat timing across the hierarchy was
not run.
