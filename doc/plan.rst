..
   ==========================================================================
   plan.rst : design plan of Kapiti-LTR, sizes and margins
   ==========================================================================

======================
Kapiti-LTR design plan
======================

Kapiti-LTR trains and repairs the die-to-die links of one module in ASAP7
at 1.0 GHz. The top level ``ltr_top`` holds four placements of the hardened
partition ``ltr_cluster``, eight 256x128 SRAMs and the training logic. Each
partition serves one cluster of 16 logical lanes carried on 18 physical
lanes, and moves 256 bits a cycle each way between the PHY and the adapter
layer. What is seen at the ports and in the registers is specified in the
Kapiti-LTR interface, which is binding. This plan sets the structure, the
clocking, the budgets and the floorplan, and derives the main sizes and
margins.

1. Operation
============

After the core reset the link state is IDLE, the TX lanes send zero and the
checkers are stopped. Software first gives ``send``, so that every TX lane
sends its own PRBS31 generator (SEND) without any sweep. Once the far die
confirms over the sideband that it sends PRBS31 too, software gives
``start``. Neither die then sweeps against an idle transmitter.

In TRAIN the sweep sequencer visits 32 phases by 16 Vref steps, phase
outer. At each point it sets the PHY through the four-phase request and
acknowledge port with ``phy_ctl_all`` at 1, waits SETTLE cycles, makes
every checker drop its lock and seed again, waits LOCK_TIME cycles, clears
the error counts and counts for DWELL cycles. It then writes the 72 lanes'
results into the result store, one word for each cluster in one cycle.
A drain of 8 cycles after the dwell lets the counts reach the store, so
a point takes SETTLE + LOCK_TIME + DWELL + 13 cycles from the fall of
``phy_ctl_req`` to the next request. With the reset values (16, 16 and 256
cycles) that is 301 cycles, and the sweep takes about 154,000 cycles
(0.15 ms) plus the PHY's acknowledge times.

In ANALYZE the eye-center unit reads the store cluster by cluster, one word
a cycle, 2,048 reads in all. For each lane it finds the widest window of
open phases at REF_VREF, wrapping from phase 31 to phase 0, and the tallest
contiguous Vref range around REF_VREF at any one phase of that window. The
fault classifier turns each cluster's 18 results into lane classes, a
link-up bit and, when 16 or more lanes are usable, a new RX shadow map.

In CENTER the sequencer sends one request for each usable lane, in global
lane order, with ``phy_ctl_all`` at 0 and the lane's own centre phase and
Vref centre, so the PHY is not left at the last sweep point. The state then
becomes READY, and TX still sends PRBS31 because the far die may still be
sweeping.

Software writes the TX shadow map from the far die's repair result and
gives ``boundary``. One ``ctl_map_load`` pulse reaches all four partitions
in the same cycle and loads every active select from its shadow map, the
state becomes ACTIVE and every LINK_OPEN bit is cleared. Software sets a
cluster's RX-open bit once the far die has taken its own boundary, and its
TX-open bit once the far die reports that cluster's RX open. A buffer may
have recentred during training, and from release 1.4 a set slip flag holds
its RX port closed, so software clears the flags with CTRL[4] before it
sets the RX-open bits and reads LINK_OPEN back after it (Kapiti-LTR
interface, section 4.5). The adapter ports of a cluster carry data only
with its link-up bit and both open bits set. An acknowledge time-out or
``abort`` ends training in FAILED.

The states, commands, eye rules and register map are those of the
Kapiti-LTR interface, sections 4, 5 and 7.

2. Partition ``ltr_cluster``
============================

Data flows from the PHY pins on the south edge to the adapter pins on the
north edge, and TX data flows the other way. The partition contains the
units below, one module a file.

=======================  ==============  ========================================================
Unit                     Clock           Function
=======================  ==============  ========================================================
``ltr_rx_capture``       fclk_rx (fall)  registers 18 lanes x 16 bits on the falling edge
``ltr_elastic_buffer``   fclk_rx, core   ``EB_DEPTH`` entries of 288 bits, Johnson pointers of
                                         2 x ``EB_DEPTH`` states, read position from the true
                                         occupancy, sticky slip flag that drives
                                         ``sts_eb_slip`` itself
``ltr_prbs_checker``     clk_core        18 copies. Seeds from 31 received bits, refuses an
                                         all-zero seed, locks after a run of clean words and
                                         then runs free. Saturating 6-bit count of bit errors
``ltr_rx_crossbar``      clk_core        16 logical lanes, each selecting one of 18 physical
                                         lanes or zero, one register stage, active selects
                                         and the shadow map (``sts_rx_map``)
``ltr_prbs_generator``   clk_core        18 copies, PRBS31 at 16 bits a cycle, seed a lane
``ltr_tx_crossbar``      clk_core        18 physical lanes, each selecting a logical lane, its
                                         generator or zero, with input and output registers,
                                         active selects and the shadow map (``sts_tx_map``)
``ltr_cluster_control``  clk_core        registered ``ctl_`` inputs, the core reset stage,
                                         the fclk_rx reset state (``sts_rx_reset``), port
                                         closing
=======================  ==============  ========================================================

A reseed makes every checker drop its lock. A checker that is not locked
while counting is enabled holds its count at 63, so a lane that has not
locked by the start of the dwell fails that point. A checker that stayed
locked from one point to the next would run past the data edge and pass
phases that are closed.

The partition is hardened once and placed four times, so it has no
parameter override at the top. Flops with a reset use a synchronous one,
the reset synchronisers aside, because the ASAP7 scan flop has no
asynchronous reset. SRAMs, clock gates, clock muxes and synchronisers sit
behind the wrappers ``ltr_sram_256x128``, ``ltr_clock_gate``,
``ltr_clock_mux``, ``ltr_sync`` and ``ltr_reset_sync``.

3. Top ``ltr_top``
==================

The top contains the units below besides the four partitions.

==========================  ============  =====================================================
Unit                        Clock         Function
==========================  ============  =====================================================
``ltr_sweep_sequencer``     clk_core      link state, sweep, PHY handshake, settle, lock and
                                          dwell timers, centring, boundary, time-out
``ltr_result_store``        clk_core      eight ``ltr_sram_256x128``, cluster c in SRAMs 2c
                                          (phases 0 to 15) and 2c+1 (phases 16 to 31)
``ltr_eye_center``          clk_core      18 lane engines (``ltr_eye_lane``), one pass in
                                          address order
``ltr_fault_classifier``    clk_core      lane classes, link-up bits, RX shadow maps
``ltr_apb_bridge``          pclk, core    APB4 slave, toggle request and acknowledge into
                                          clk_core
``ltr_registers``           clk_core      configuration, status, eye results, classes, maps,
                                          indirect read window on the store
==========================  ============  =====================================================

Each lane engine keeps a constant amount of state. A run's Vref span is
the tallest range seen at any of its phases so far, and ties keep the
earlier phase, so the span can be kept as the run grows. The first run,
from phase 0, is kept apart so that a run still open at phase 31 can be
joined to it. The joined run keeps its own start and takes the first run's
span only when that span is strictly taller. Taking the AND of the phases'
pass masks instead would shrink the span to that of the narrowest phase in
the window.

One register set at the top drives the shared address and write data of
both SRAMs of a pair. The APB bridge acts in the core only on a request
seen since its own reset, and the acknowledge path back to pclk is reset
by presetn alone.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are listed below at the 1.0 GHz grade, and the 1.1 GHz grade
runs clk_core and every fclk_rx at 909 ps (section 12). All functional
clocks are asynchronous to each other, and fclk_rx is frequency-locked
to clk_core with a slowly wandering phase.

============  ========  ============================  =============================================
Clock         Period    Enters at                     Domain
============  ========  ============================  =============================================
clk_core      1.0 ns    top, south edge, test mux     core logic, SRAMs, partitions' core side
                        at the top
fclk_rx0..3   1.0 ns    top, to partition pin         capture and buffer write side
                        ``fclk_rx``, test mux inside
pclk          10 ns     top, west edge, test mux      APB side of the bridge
scan_clk      10 ns     top, west edge                every flop in shift mode
============  ========  ============================  =============================================

The crossings are the elastic buffer (Johnson pointer through ``ltr_sync``,
data read only behind the synchronised pointer), the APB handshake (toggle
request and acknowledge synchronised, address and data held) and the
reset synchronisers.

4.2 Modes
---------

Each level has one constraint file for each mode, as below.

=======  ===========  =========  =================================================
Mode     scan_mode    scan_en    Clocks
=======  ===========  =========  =================================================
func     0            0          functional clocks at their periods
shift    1            1          every clock root muxed to scan_clk, 100 MHz
=======  ===========  =========  =================================================

Setup is met at SS, 0.63 V, 100 C. Hold is met at SS, TT and FF in both
modes. Uncertainty is 30 ps for setup and 8 ps for hold. OCV derates are
5% early and late, and 10% on the SRAMs, whose view is typical only. Shift mode runs
on trees built for functional timing, so shift hold is repaired in the
same flow as functional hold.

4.3 Resets
----------

Each domain has its own reset pin, asserted asynchronously. The assertion
is first synchronised into the clock of each port that the reset closes,
and the port is closed from a register in that clock. Only then is the
logic behind the port reset, through a longer chain of stages. A port
therefore never changes asynchronously and never takes a transfer at the
edge where a reset starts. The behaviour that the testbench checks is
stated in the Kapiti-LTR interface, section 6. It is built as follows.

=============  ==========================================  ==========================================
Reset          Port closing                                Logic reset
=============  ==========================================  ==========================================
rst_core_n     two synchroniser stages in clk_core, then   ten clk_core stages from the pin. The
               the top's control register and the          timed ``core_rst_n`` is registered again
               partition edge registers (within 6 cycles)  at each partition edge, so the four
                                                           partitions follow one cycle after the top,
                                                           all in the same cycle
rst_rxN_n      two synchroniser stages in clk_core, then   eight fclk_rx stages inside the partition,
               the partition edge registers (within 4      so the ports are closed first even with
               cycles), STATUS.rx_reset[N] set             a late resolution
presetn        ``apb_pready`` held low at once             the core side of the acknowledge path,
                                                           through a reset synchroniser. Core
                                                           registers keep their values
=============  ==========================================  ==========================================

A core reset leaves the APB side alone. Its acknowledge path is reset only
by presetn, so an access that is waiting when the core reset starts is
completed after the core reset ends, on the registers' reset values. While
a fclk_rx domain is in reset its elastic buffer's read side is frozen and
cannot set the slip flag, because the write pointer can move several steps
at once. CTRL[4] still clears the flag. The buffer takes a new read
position, without setting the flag, once the domain leaves reset.

5. Budgets
==========

The specification's limits are shared out between the partition and the
top below. Port budgets count from the mean clock arrival at the
registers.

5.1 Clock insertion and skew
----------------------------

The clk_core tree is split as in the table.

=====================  ======================  =============================  ==============
Item                   Partition               Top                            Limit
=====================  ======================  =============================  ==============
clk_core insertion     280 ps from its pin     250 ps to the partition pins,  575 ps
                                               the four within 10 ps
clk_core skew          50 ps                   100 ps across the hierarchy    80 ps a
                                                                              partition,
                                                                              100 ps in all
SRAM clock offset                              about 30 ps ahead of their
                                               input registers
fclk_rx insertion      350 ps from its pin,                                   350 ps
                       test mux included
=====================  ======================  =============================  ==============

The latest partition flop is clocked 250 + 280 = 530 ps after the top pin.
The 45 ps left below 575 ps take the 5% late derate on the tree (about
27 ps) and the difference between the partition's own extraction and the
flat one. Across the hierarchy the partition's 50 ps, the 10 ps between
partition pins and the 30 ps SRAM offset add to 90 ps in the worst case,
which leaves 10 ps for the top's own flops within the 100 ps limit.
The SRAM clock pins are the earliest sinks of the tree, so the top's
latest register sets the skew across the hierarchy. While the latest
sink at SS is later than 520 ps, 10 ps inside the 530 ps above, the
routed stage sizes the five lowest tree buffers above it on sign-off's
extraction, within the tree's one Vt.

The 10 ps between partition pins must hold at every corner, not only at
SS. Wire delay is the same at every corner while cell delay falls by
almost half from SS to FF, so four branches that reach their pins with
different mixes of cells and wire drift apart away from the corner at
which they were balanced. The pins are therefore fed from a trunk of their
own that starts beside the tree's root: a root buffer, one buffer midway
between each pair of neighbouring pins and a driver beside each pin, all
of one size and Vt, with the same number of delay buffers at every pin.
The branches are balanced after routing on sign-off's extraction at SS, TT
and FF together.

The top's own flops are aimed at the partitions' mean arrival and kept
inside their window. Top port budgets count from the top's registers,
while the adapter and PHY data ports reach partition registers only, so a
top clock away from the partitions' would turn into hold buffers on the
1,024 adapter inputs.

The SRAM inputs need 50 ps of hold at every corner. The SRAM clock pins are
taken from an earlier tap, about 30 ps ahead of their input registers, to
avoid buffering about 1,100 inputs (138 a macro). The read data leaves
218 ps after the clock in the typical view (196 ps with the 10% early
derate), so the offset adds no hold buffers on the read side. These
figures rest on the typical-only SRAM model.

5.2 Port budgets between the levels
-----------------------------------

The partition's port budgets follow from the block's interface budgets as
below. Each is the delay left outside the partition, in ps at both speed
grades. The times inside that this section gives are those of the
1.0 GHz grade, and section 12.4 gives them at 909 ps.

================================  ==========================  ===============  ================
Partition ports                   Block budget                Top wires        Partition budget
================================  ==========================  ===============  ================
adp_*                             450 ps                      at least 100 ps  550 ps
ctl_*, res_*, sts_*, core_rst_n   400 ps (as the PHY control  at least 100 ps  500 ps
                                  port)
phy_rx_data                       350 ps max, 40 ps min,      none             same as block
                                  against fclk_rx
phy_tx_data                       350 ps                      none             same as block
================================  ==========================  ===============  ================

The top drives every ``ctl_`` port from a register and the partition
registers it again on entry, so the budget leaves the top the PHY control
port's 400 ps plus 100 ps of wire. Every ``res_`` and ``sts_`` port leaves
the register that holds its state. At the top ``res_lane`` goes straight
into the result store's write registers, and the ``sts_`` ports reach the
response register through the read multiplexers of STATUS and the map
registers. The PHY pins of the top lie directly under the partition's lane
pins, so those wires are a few micrometres long.

From release 1.4 each ``sts_eb_slip`` also drives the next-state logic of
its LINK_OPEN.rx_open bit, with no register between (section 10). The
partition's own constraint brings the flag to its pin within 470 ps of the
clock (1,000 ps less the 500 ps outside and the 30 ps uncertainty), so the
top must fit the wire, the next-state logic and the flop's setup time into
500 ps. The pin lies about 85 um from the west corner of each partition's
north edge, and the register block near the middle of the top, so the
wires from clusters 0 and 3 run up to 255 um across and up to 112 um up,
about 370 um in all. The same nets already reach the STATUS multiplexer in
the register block. The top's share is budgeted at SS as below.

=================================================  ============
Part of the path at the top                        Budget (ps)
=================================================  ============
repeated wire from the pin, up to about 370 um     320
next-state logic of rx_open, the ECO's gates       120
setup time of the LINK_OPEN flop                   60
total                                              500
=================================================  ============

The ECO's sign-off times the path at the top against the partition's
views, and flat timing checks it across the hierarchy, hold included, at
SS, TT and FF in both modes.

5.3 Hold buffers
----------------

Hold buffers must stay under 8% of the standard-cell area of each
partition and under 10% at the top. From release 1.6 the partition holds
itself to 3%, and to 1% for the buffers that feed scan inputs. The plan
keeps the large path groups free of them as follows.

=============================  ===================================================
Path group                     Hold without buffers from
=============================  ===================================================
PHY RX data (288 a partition)  falling-edge capture (section 6.3)
adapter inputs (1,024)         top flops at the partitions' mean arrival, 10 ps of
                               hold margin kept inside the partition
SRAM inputs (about 1,100)      SRAM clock offset (section 5.1)
SRAM read data                 218 ps SRAM clock-to-output
eye results into the register  the eye centre's lane clock gate held back to its
block's eye tables and the     capture registers (below)
result store (about 1,400)
shift mode                     chains within one domain, falling-edge flops at the
                               head, then the flops of one clock leaf after another
=============================  ===================================================

Hold repair in the partition keeps a margin for each of three path groups
and mends only the ends that miss it. The margins cover the hold slack that
release run 1.5 lost at FF between the wire estimate of one stage and the
next, as the table shows. Placement wires move hold too far to be repaired
at the tree, so the first repair is at global route. Mending the tree's
misses as well left 31.6 um2 of hold buffers on the routed layout, against
28.4 um2 without.

=====================  ======================  ======================  ==============
Stage of the repair    Functional, inside      Functional, clk_core    Shift mode
                       (loss to next, ps)      ports (ps)              (loss, ps)
=====================  ======================  ======================  ==============
clock tree             none (8.5)              none                    none (18.2)
global route           2 (0.9)                 10                      5 (3.0)
routed layout          3 (1.4 to sign-off)     10                      3 (1.4)
=====================  ======================  ======================  ==============

The top's tree balances the branch behind the eye centre's lane clock
gate (about 1,480 registers) on the mean of all its registers, while the
eye tables of the register block and the result store's write registers
that take the lane results lie behind the tree's long trunk wires. The
top therefore holds back every clock gate other than the SRAMs' with
delay buffers at its clock pin at the tree stage, one at a time while
that lowers the summed hold shortfall at FF of the branch's paths, and
while the branch's latest register stays no later at SS than the latest
other clk_core register.

Global-route estimates read those trunk wires far slower than sign-off's
extraction does, so the top's global-route stage repairs hold on
placement estimates, which came closer to the extraction, and the routed
stage repairs what is left on extraction (run records of ltr_top-48 and
ltr_top-49).

The partition's timing views are written from a constraint file without
driving cells, one corner a session. With a driving cell on the clock port
every arc carries about 25 ps and the top reads hold about 23 ps better
than flat timing, so boundary hold is judged flat and the partition keeps
its 10 ps margin.

5.4 Static IR drop
------------------

The drops of the two levels add, because the partition's grid hangs from
the top's. The limit of 3% a rail is split as 2% for the top, from the
bump feed points down to the partition supply pins and the SRAMs, and 1%
inside the partition, from its M6 pins to the M1 rails. The top carries
the current of the whole block and of the eight SRAMs at 3 mW each, while
the partition current only runs from its M6 pins to its rails.

5.5 Threshold voltages
----------------------

SLVT cells must be at most 28% of the cells at each level. LVT is
unrestricted and gives the clock buffers, the top's flops and the
partition's synchroniser stages and spares. RVT is also allowed. From
release 1.6 the partition's scan flops are RVT, whose clock pin takes about
13% less energy, and a flop goes back to LVT where its paths keep less than
25 ps of setup slack once the tree stands. The partition's port buffers
are BUFx2 RVT, except that of scan_clk, which is BUFx2 SLVT (section 5.6).

5.6 Shift clock at the partition pins
-------------------------------------

In shift mode scan_clk reaches each partition twice: at its clk_core pin
through the top's test mux and clk_core tree, and at its scan_clk pin,
from which the partition's own test mux drives the fclk_rx tree. The two
trees of a partition were measured in flat timing of release 1.1 (u_cluster0)
as below.

===============================  ================  =====  =====  =====
Tree                             Figure            SS     TT     FF
===============================  ================  =====  =====  =====
clk_core, from the clk_core pin  latest register   189.6  140.6  113.6
                                 skew              17.2   11.9   11.5
fclk_rx, from the scan_clk pin   latest register   276.8  201.0  159.8
                                 skew              24.2   15.5   12.4
difference of the latest                           87.2   60.4   46.2
===============================  ================  =====  =====  =====

With the clk_core pin clocked a lead L after the scan_clk pin, the
registers of both trees spread over the later of the two latest arrivals
less the earlier of the two earliest. At SS that gives the following.

=========  ==============================
Lead (ps)  Skew over both trees at SS (ps)
=========  ==============================
0          104.4
35         69.4
60         44.4
66         38.4
87         24.2
=========  ==============================

On the scan_clk tree among the test muxes, the partitions' scan_clk pins
were reached by way of the die's centre and came 14 to 29 ps after their
clk_core pins at SS. They are therefore taken off that tree before it is
built and fed from the scan_clk input of the clk_core test mux, which the
tree reaches about 180 ps before the pclk mux's input (balanced to pclk's
shorter tree). From there a trunk of the tree's own LVT buffer runs both
ways along the partitions' north edge, with repeaters at most 120 um apart
and a buffer at each partition, and each pin has a driver of its own
where the trunk goes on. Delay buffers at a pin bring its lead at SS to
within 6 ps of the aim, and the pin's own buffers are then sized for the
aims at all three corners. The routed layout is sized again in the clock
ECO.

Across the hierarchy the registers of both trees and of pclk, and the
SRAMs, are held to 100 ps at each corner. A partition's fclk_rx tree ends
after its clk_core tree unless the lead reaches the difference of the
latest, so it sets the block's latest register in shift mode. With the
lead at 51 ps the block spread 108.3 ps at SS, from an SRAM clock pin at
533.7 ps to a buffer entry of u_cluster2 at 642.0 ps, against 85.9 ps
over the clk_core tree alone (flat timing of run ltr_top-19 on the flow's
extraction). The lead is therefore aimed at 66 ps at SS. In shift mode
the pclk registers hang on the pclk test mux, whose scan_clk input the
tree balances to pclk's shorter tree, and they came as the block's
earliest (556.3 ps against 580.8 ps for the SRAMs at SS). Delay buffers at
that input bring their mean to within 15 ps of the top's clk_core
registers' mean in shift mode. A partition whose clk_core pin takes no
delay buffer for its PHY TX outputs can fall short of the aim, since its
trunk cannot be made faster, so the bands reach well below it. The skew
over every register is judged on its own in the clock report.

The lead is the difference of two paths of about 200 ps at SS. The trunk
holds more wire than the clk_core path below the mux, and wire delay is
the same at every corner, so the lead falls from SS to FF somewhat faster
than the trees (0.75 of SS at TT and 0.59 at FF in run ltr_top-19). The
budget between the levels is therefore a band at each corner, as below,
and the skew over both trees of a partition stays within the limit at
both ends of each band.

======  ========  =========  ==========  ====================================
Corner  Aim (ps)  Band (ps)  Difference  Skew over both trees at the ends (ps)
======  ========  =========  ==========  ====================================
SS      66        45 to 72   87.2        59.4 at 45, 32.4 at 72
TT      49        30 to 57   60.4        42.3 at 30, 15.5 at 57
FF      39        22 to 47   46.2        35.7 at 22, 13.2 at 47
======  ========  =========  ==========  ====================================

The only paths between the two trees run from the fclk_rx tree into the
clk_core tree (the elastic buffer's pointer synchroniser and its read
data). A timing report from every clk_core register to every fclk_rx
register of the partition's netlist finds no path, constrained or not. A
larger lead brings the clk_core capture nearer the fclk_rx launch, so the
partition's shift constraints judge hold at the top of each band, plus
the 5% derate on the top's own clock paths to the two pins, which the
partition does not see (about 175 ps each at SS): 90 ps at SS, 70 ps at
TT and 58 ps at FF. The constraints give the clk_core port a clock of its
own (scan_clk_core) with that source latency, and read the corner from
the role that sign-off gives it (slow, typical or fast). The flow times
shift mode as one mode a corner to match, all three corners included.
Flat timing checks the real arrivals at every corner, and the clock
report holds each lead to its band.

The scan_clk pin lies at the north-west corner of the partition, about
100 um of wire from the fclk_rx test mux, and its port buffer drives that
wire. In release 1.6 this buffer was the BUFx2 RVT of the data ports,
which took 73.9 ps at SS in flat timing of release 1.6.1, so the fclk_rx
tree of u_cluster2 ended 63.8 ps after its clk_core tree, and the skew
over both trees reached 76.8 ps and that across the hierarchy 97.3 ps.
The buffer is now a BUFx2 SLVT (47 to 48 ps at SS, 22 ps at FF), kept
from later sizing. scan_clk does not toggle in functional mode, so the
SLVT cell costs no switching power. A faster entry would take more hold
buffers on the elastic buffer's read paths at FF, whose hold slack in
shift mode was 5.1 ps. Without any buffer the entry was about 70 ps
faster at SS and the partition took 589 hold buffers on those paths,
against 64 with the SLVT cell (runs ltr_cluster-32 and ltr_top-41). The
clock report holds the skew over both trees of a partition to 72 ps and that
across the hierarchy to 90 ps in shift mode, as the project's own targets
inside the limits of 80 and 100 ps.

The top drives the partitions' chain inputs (``scan_in``) and their
``rst_rx_n`` pins from its own port timing in shift mode, and its clock
tree does not balance them to the partition's trees. The partition's views carry no hold check on these
inputs, and a session takes a macro's arcs from its first view, so the
top's flow cannot time them. Their hold is therefore kept inside the
partition against an input up to 25 ps early, from the 9.5 ps that flat
timing missed at FF without it.

Capture in test mode (scan_mode at 1 and scan_en at 0) is no mode of the
specification and is not timed. The scan flops' D pins are timed in shift
mode all the same, because the kit's scan flops check D whatever scan_en
holds.

6. Pipeline and latency
=======================

6.1 Receive path
----------------

The receive path has the stages below, counted in clk_core cycles from the
PHY pins.

=====================================================  ========================
Stage                                                  Cycles
=====================================================  ========================
PHY pins to the falling-edge capture                   0.5
capture to the buffer write (next rising edge)         0.5
buffer write to the read register                      1 + phi + k to 3 + phi + k
read register to the crossbar register                 1
rounding to whole clk_core cycles                      up to 1
=====================================================  ========================

Here phi in [0, 1) is the phase of the first clk_core edge after the write
and k is the read offset of section 6.2 (0 to ``EB_DEPTH`` - 5). The sum is
below 7 cycles at k = 0 and below 8 at k = 1, within the limit of 8. The
crossbar register drives ``adp_rx_data`` at the partition edge, and the
top adds no register. The clusters' latencies can differ by up to two
cycles.

6.2 Elastic buffer depth
------------------------

An entry is written at fclk_rx edge w. Its pointer passes two flops, so
the read side sees it 1 + phi to 2 + phi cycles later, and one more cycle
when the first flop resolves late. The read register takes the entry k
cycles after the pointer is seen, that is 1 + phi + k to 3 + phi + k after
the write. The read must come at least one cycle after the write, which
holds for every k >= 0. It must also come at least one cycle before the
writer returns to the entry at w + ``EB_DEPTH``. With k = 0 the latest read
is at 3 + phi, so 3 + phi <= ``EB_DEPTH`` - 1 must hold for every phi below
1.

=========  =================  ====================  ==========================  =======
Depth      Read allowed up    Latest read, normal   Latest read, late           Result
           to                 resolution            resolution
=========  =================  ====================  ==========================  =======
3          2                  2 + phi               3 + phi                     refused
4          3                  2 + phi               3 + phi                     refused
5          4                  2 + phi               3 + phi                     safe
6          5                  2 + phi               3 + phi (4 + phi at k = 1)  safe
=========  =================  ====================  ==========================  =======

Depth 3 fails at every phi above 0 even without a late resolution. Depth 4
fails whenever the synchroniser resolves late. The safe depths are 5 and 6,
and the RTL refuses the others at elaboration. The read offset can range
from 0 to ``EB_DEPTH`` - 5, so depth 6 keeps one spare cycle against phase
wander before a recentre. Throughput does not depend on the depth. The
depth is the RTL's default and not an override, because the partition is
hardened, and it is 6 in every build. The band and the recentre that
follow from it are specified in the Kapiti-LTR interface, section 3.2.

6.3 Falling-edge capture
------------------------

PHY RX data is captured on the falling edge of fclk_rx, which assumes a
duty cycle of 50% with at most 5% error. The figures below are those of
the 1.0 GHz grade, and section 12.4 gives them at 909 ps. The falling edge then lies 450 to
550 ps after the launching rising edge, and the previous falling edge 450
to 550 ps before it.

For setup, data arrives at most 350 ps after the launching edge, so
450 - 350 - 30 = 70 ps remain before the capture tree delay, which adds to
the margin because the port is timed against the pin. For hold, data
changes at least 40 ps after a rising edge, so the check has
40 + 450 - 8 = 482 ps less the capture tree delay (at most 350 ps), which
leaves about 130 ps for the flop's hold time. A capture on the rising edge
would have 40 ps less the tree delay, which needs about 90 ps of added
delay on each of 288 bits a partition, 60 to 80% of its hold buffer share.

6.4 Transmit path
-----------------

A word accepted at a clk_core edge passes the input register, the
crossbar register and the output register, and is at ``phy_tx_data``
exactly 3 cycles later, against the limit of 4. The crossbar is one stage
between registers with its select fanout included, in both directions.
Throughput is 1,024 bits a cycle each way in ACTIVE.

7. Floorplan
============

7.1 Partition
-------------

The partition's outline follows from its cell area at 52% utilisation,
with an aspect of about 3.5 to 1 to suit its pins. The first synthesis
gave 2,955 um2 of cells, and about 380 um2 were added for the scan flops,
which sets a core of 150.39 x 42.66 um.

=============================  ==========================================
Item                           Value
=============================  ==========================================
cell area, first synthesis     2,955 um2, 18,155 cells
utilisation                    52%
core                           150.39 x 42.66 um (die 152.55 x 44.82 um)
south edge                     578 pins in the PHY's bump order,
                               physical lane 0 at the west, RX and TX
                               of a lane together, ``fclk_rx`` and
                               ``rst_rx_n`` between lanes 8 and 9
north edge                     about 850 core pins in logical lane order,
                               ``clk_core`` at 80.6 um and ``scan_clk``
                               at 1.2 um from the west corner
routing layers                 M1 to M6, supply pins on M6
=============================  ==========================================

The fclk_rx logic lies along the south edge next to its pins, the checkers
and crossbars fill the middle, and the adapter registers lie along the
north edge.

7.2 Top
-------

The top is a 4:1 rectangle on the die edge, with the PHY to the south, the
adapter to the north and APB to the west. Its main figures are below.

=============================  ===================================================
Item                           Value
=============================  ===================================================
outline                        645.03 x 161.19 um (planned about 630 x 158 um)
partitions                     a row along the south edge, cluster 0 to 3 west to
                               east, 11.61 um channels (10 um planned)
partition channels             179 rows of 9.45 um each, taps, fixed buffers,
                               spare cells, decaps and fillers, no placed logic
PHY port buffers               three rows under the partitions, each buffer
                               below its pin, partitions 4.22 um above the edge
SRAM pairs                     above each partition, mirrored, pins facing a 14 um
                               channel that holds their registers
adapter corridors              the rest of the width above each partition, about
                               100 um, for its 515 adapter signals
training logic                 strip above the SRAMs, near the middle
APB and test pins              west edge, beside the APB bridge
clk_core and PHY control       south edge, in the channel between clusters 1 and 2,
                               each pin with a fixed buffer beside it
routing layers                 signals up to M7, power on M8 and M9
supply feed                    one VDD and one VSS point every 40 um each way on M9
=============================  ===================================================

The width is four partitions and three channels, 4 x 150 + 3 x 10 = 630 um,
so the 4:1 outline is about 158 um tall. That height holds a partition
(43 um), an SRAM (84 um) and about 31 um of logic and routing. An SRAM pair
is 2 x 16.72 + 14 = 47.4 um wide. The adapter signals run straight north
to pins in the same cluster order. clk_core enters in the middle channel so
that its tree reaches the four partition pins within 10 ps. The bump feed
points are the power sources for the IR drop analysis, not every strap end.

Each PHY port meets its buffer in a band of rows between the south edge
and the partitions, so a PHY wire runs from the pin through the buffer to
the partition pin in a few micrometres. A partition has 577 buffered PHY
ports over its 152.55 um, and at 0.324 um a buffer and at most half fill
they need 577 x 0.324 / (152.55 x 0.5) = 2.45, so three rows (0.81 um)
above the 1.08 um margin. The partitions stand two halos (2.16 um) above
the band, rounded to the track step, at 4.22 um, 2.30 um higher than with
no band, and the logic above them has eight rows fewer. The band holds no
other cells.

The partition pitch of 152.55 + 10 um is rounded up to the common step of
the sites and the M3 to M7 tracks, 164.16 um, so each channel is 11.61 um
wide. Its rows run from the top of the band (1.89 um) to the first logic
row above the partitions (50.22 um), 179 rows a channel, and are cut back
by the 1.08 um halo on either side, which leaves 11.61 - 2 x 1.08 =
9.45 um (175 sites) a row. Each row ends in a tap cell on both sides, so
the 25 um tap distance is met without taps between them. A fence keeps
placed logic out of these rows, as the band's fence does for the band.
Its only members are the channel's spare cells. The partitions' pins face north and south, so a cell of the top's
logic in a channel would reach its fanout over up to 47 um of the
channel's height. The channel rows take fixed cells placed by script
(spare cells among them), and at the end of the flow decaps and fillers
take every free site. A static analysis gives the decaps no current, so
they leave the static IR drop as it was (1.632% on VDD in run ltr_top-13
against 1.632% in the release run). Their charge only serves switching
transients, which the project does not analyse.

clk_core enters at the foot of the middle channel (x = 322.04 um). Its pin
meets a buffer of the tree's root size (BUFx16f, LVT), fixed beside it,
which drives the 49 um up the channel to the test clock mux above the
partitions, where the tree starts. The pin's net is closed to the tree
builder, which would otherwise add its own root buffer beside the mux and
run the clock up and down the channel once more. The PHY control port and
rst_core_n meet their buffers beside their pins in the same channel, in the
rows of the band.

7.3 Spare cells
---------------

Each level carries spare cells, so that a logic fix found after tape-out
can be made in the metal layers alone. A late fix usually adds or inverts
a term of a decode, gates an enable, selects between an old and a new
value, drives a longer net or adds a register. A spare site therefore
holds two inverters (INVx2), two NAND2x1 and two NOR2x1, one AOI21x1, one
2:1 mux and one BUFx4, which serve one such fix of up to about eight
gates. The kit has no mux cell, so the mux is an AO22x1 whose select is
inverted by one of the site's inverters. All spares are LVT, the flavour
of the flops and the clock trees.

A spare flop must be of the kind that the fix joins. The masters of the
release run's final layouts are below. A synchronous reset is a gate in
front of the D pin, so it needs no flop of its own, and every scan flop
has a synchronous reset or none.

===============================  ===============  ===============
Flop master                      Partition        Top
===============================  ===============  ===============
SDFHx1 to SDFHx3, rising, scan   4,922            4,192
SDFLx1, falling, scan            288              none
DFFHQNx1 and x2, synchronisers   8                84
DFFASRHQNx1, asynchronous reset  none             4
===============================  ===============  ===============

The spares take about 1% of each level's standard-cell area, measured on
the release run's final layouts as 3,825.0 um2 in the partition and
3,631.0 um2 at the top. The rows are cut into square bins of the row
area over the site count, made 5% smaller until enough bins are at least
half covered by rows, and bins are dropped evenly where there are more.
Within its bin a site takes the tile of eight rows square that holds the
least cell area after global placement, so that the spares fill free
room and push no logic aside. A fix then finds a site within about one
bin of any cell. The partition has 24 sites in 27 bins of 16.35 um. The
top has 27 sites in 34 bins of 44.6 um, because its logic is spread over
the width of the die around the SRAMs. Bins that rows cover less than
half, such as those over the PHY port buffer band, the partitions and the
9.45 um channel rows, get none. The top's other three sites stand one in
each partition channel, in the row nearest its middle, and their cells
join the channel's fence so that the legaliser keeps them there. The mix is given below, with the area of each cell.

==============  ==========  ===========  ===========
Cell            Area (um2)  Partition    Top
==============  ==========  ===========  ===========
INVx2           0.058       48           60
NAND2x1         0.087       48           60
NOR2x1          0.087       48           60
AOI21x1         0.117       24           30
AO22x1 (mux)    0.131       24           30
BUFx4           0.102       24           30
SDFHx1          0.365       24           20
SDFLx1          0.365       8            none
DFFHQNx1        0.292       8            6
DFFASRHQNx1     0.379       none         4
TIELOx1         0.044       24           30
TIEHIx1         0.044       none         4
total           \           280, 34.6    334, 36.5
share of area   \           0.91%        1.01%
==============  ==========  ===========  ===========

The falling-edge spares sit with the rest, although the capture flops
lie along the south edge, because a PHY RX fix may also be needed in the
logic behind the capture. There are fewer spare scan flops at the top,
where most flops hold eye results that a fix is unlikely to touch.

Spares are created after the first global placement and the scan stitch,
so they are neither swapped to scan flops nor put on a chain, and the
legaliser then places them beside their site. Every input is tied to a
tie cell of its own site (high for the active-low set and reset pins,
low elsewhere), every output is left open and the cells are fixed. The
ties are tie cells, as for the RTL's own constants, so every spare input
is an ordinary routed signal net that the routing and LVS checks judge
like any other. Gates and tie cells are
kept from repair and removal at once. Flops are kept only once the clock
tree is built, because the tree builder stops on a kept flop. A spare
flop's clock pin is tied, so it is never a sink of the tree and the stage
check allows unclocked register pins on spares alone. The spares are
named ``spare_NN_K`` (site NN), their tie cells ``spare_NN_tie_low`` and
``spare_NN_tie_high``, and the tie nets ``spare_NN_low`` and
``spare_NN_high``. Cell counts, utilisation, the scan chain trace and
the hold-buffer share count them apart from the logic.

8. Scan
=======

Flops are replaced by scan flops after the floorplan, and the chains are
stitched by location after the first global placement. In the partition
each chain is stitched again once the clock trees stand, with the same
flops and ports: falling-edge flops first, then the flops of each leaf
buffer or clock gate together, the leaves in bands of rows. Most shift
hops then see the skew of one leaf alone. Timing repair may put a link
behind a flop's output inverter and a second inverter, so the restitch
follows inverters as well as buffers, and every chain of both levels is
restitched. The scan table checks that the rising-edge flops of each
chain visit each clock leaf once. Chains never cross between
trees, so no lock-up latch is needed. The chains are set as below.

===========  ======  ==================  ===================================
Level        Chains  Numbers             Domains
===========  ======  ==================  ===================================
partition    8       8c to 8c + 7        clk_core, fclk_rx
top          8       32 to 39            clk_core, pclk
all          40
===========  ======  ==================  ===================================

The top was planned with four chains, but its own logic holds about
4,200 flops (the eye results of 72 lanes alone take about 2,000), which
four chains of at most 800 cannot carry. It therefore has eight chains,
seven for clk_core and one for pclk, and the block has 40 in all.

No chain holds more than 800 flops or mixes two domains, and the chains
are shared between the domains in proportion to their flops. Falling-edge
capture flops stand at the head of their chain, because a rising-edge flop
that fed a falling-edge one would pass a bit through both in one shift
cycle. The
ASAP7 scan flop has an inverted output only, so the data inverts at every
stage and the shift simulation expects each chain's parity. Synchroniser
stages behind asynchronous inputs are not scanned, and no chain ends on a
synchroniser's first stage.

9. Size
=======

The cell counts were planned as estimates and are now set from the first
synthesis and the first routed layouts. They are listed below, planned
against measured.

============================  ==================  ==========================
Item                          Planned             Measured
============================  ==================  ==========================
partition ``ltr_cluster``     about 24,000        18,155 synthesised,
                                                  23,440 placed
top, own logic                about 13,000        17,696 synthesised,
                                                  26,153 placed
unique logic                  about 37,000        35,851 synthesised
as placed                     about 109,000 and   119,913 and
                              8 SRAM macros       8 SRAM macros
spare cells, not logic        about 1% of the     280 a partition and 334
                              cell area           at the top, ties included
                              (section 7.3)       (0.91% and 0.99%)
============================  ==================  ==========================

The partition came out about a quarter below its plan at the safe depth
nearest it (6), and nothing was added to reach the plan. The top's own
logic is about a third over, mostly the eye results of 72 lanes in
registers (about 2,000 flops) and the 18 lane engines. The placed counts
include clock, hold and port buffers, and leave out fillers, tap cells
and spare cells. The measured figures are from the final layouts of
commit ``0b92375``, of which the partition's is the layout of run
ltr_cluster-05, except the spare cells, which are from the layouts of
runs ltr_cluster-13 and ltr_top-15 (commit ``e8768b5``).

The elastic buffer depth moves the partition's size most, by 288 flops
for each entry.

10. Release 1.4 ECO
===================

Release 1.4 changes the design by one ECO, in which a set STATUS.eb_slip[c]
clears LINK_OPEN.rx_open[c] and holds it at 0 until CTRL[4] clears the flag
(Kapiti-LTR interface, sections 3.2 and 7.2). The change is a patch of the
register block, applied after the boundary clear and the LINK_OPEN write,
that ANDs each rx_open bit's next state with its inverted flag. It adds no
register and no port.

The RTL, constraints and scripts of the frozen design stay as they are, so
make still rebuilds its databases, and the patch is applied to a copy. The
ECO is made at the top alone, in the metal layers, on the routed top
database, with the top's spare cells (section 7.3). The partitions are
unchanged and keep their layouts and views, since their ``sts_eb_slip``
pins already carry the flag to the top. The patched RTL is synthesised as
the ECO's reference netlist. The ECO has a sign-off configuration of its
own, with the top's limits and a table of what must stay frozen, and its
timing includes the new path of section 5.2.

11. Release 1.6 area and power recovery
=======================================

Release 1.6 must bring the partition to 3,663 um2 of cells and 12.41 mW,
and the top to 104.0 mW, with the partition's hold buffers at most 3% of
its cell area and at most 1% on scan SI pins. The starting point is
release run 1.5, whose own reports read 3,887.2 um2 and 13.26 mW for the
partition and 109.54 mW for the top. The breakdown of that run is kept as
a run record (Release run 1.5: power and hold buffers of both levels, by
cause), and every saving below is an estimate derived from it, not a
layout result.

11.1 Where the power and area are
---------------------------------

The groups that the recovery addresses are listed below with their share
of release run 1.5.

=================================  ===================  ==========================
Group                              Release run 1.5      Addressed by
=================================  ===================  ==========================
SRAM Liberty power, 8 SRAMs        22.60 mW             SRAM clock gates
partition registers                6.72 mW, 1,901 um2   scan flops in RVT
partition hold buffers on SI pins  2,129, 163.5 um2     chains in clock order
                                   (4.21%), 0.19 mW
other partition hold buffers       918, 77.7 um2        hold margin by path group
                                   (2.00%), 0.23 mW
partition repair buffers and       90.3 and 27.9 um2    Vt and size recovery
sized-up cells
=================================  ===================  ==========================

The SRAM view carries all of its internal power on the clock pin
(2.69 mW at 1 GHz), while the workload enables each SRAM on 1.11% of its
cycles. The stated 3.0 mW a SRAM that sign-off adds on top is a fixed
figure and is not reduced by any change. In the partition, 1,944 of the
2,038 chain hops that cross from one clock gate's branch to another's
needed a buffer, against none of the 2,630 hops between flops on one leaf
buffer.

11.2 Changes and expected savings
---------------------------------

Each change and the saving expected of it are given below. Savings are
estimates from release run 1.5's files, worked out as the notes after the
table say.

===============================  ============  ============  ===================
Change                           Power (mW)    Area (um2)    Level
===============================  ============  ============  ===================
SRAM clock gates                 -21.2         about +1      top
scan flops in RVT                -0.88         0             partition
chains in clock order            -0.18         -155          partition
hold margin by path group        -0.02         -6            partition
Vt and size recovery             0 to -0.1     -63 needed,   partition
                                               118 at most
===============================  ============  ============  ===================

The estimates are made as follows.

- SRAM clock gates. A gated clock toggles the SRAM only in cycles with
  its registered chip enable asserted, so each SRAM's Liberty power falls
  from 2.82 to about 0.16 mW (2.69 mW times 1.11%, plus 0.13 mW of
  leakage). The eight gates are taken to cost about 0.1 mW.
- Scan flops in RVT. The mean of all internal power entries of the RVT
  scan flops is 15% (SDFHx1) and 17% (SDFLx1) below that of the LVT ones
  at TT, and is applied to the registers' 5.83 mW of internal power. Area does not
  change, since the footprints are equal. The flops' clock-to-output
  grows, against 126 ps of partition setup slack at SS.
- Chains in clock order. With the chains restitched after the tree in
  the order of their clock gates and leaves, the scan flops on 210
  leaves under 35 gates or tree roots leave about 43 hops across gates and 175 between
  leaves of one gate. At release run 1.5's rates (0.97 and 0.25 buffers a
  hop) and with the 22 chain heads, about 108 buffers (8 um2, 0.2% of the
  cell area) stay on SI pins, against 2,129.
- Hold margin by path group. The routed slack of release run 1.5 leaves
  about 81 fewer buffers on core logic and crossbar inputs at a 5 ps margin
  than at 10 ps. Partition boundary paths keep 10 ps, because flat
  timing reads hold inside a partition 4 to 6 ps worse than the
  partition alone.
- Vt and size recovery. The layout stages added 90.3 um2 of repair buffers
  and sized up 1,514 cells by 27.9 um2, which bounds what recovery can
  take back. Leakage is 0.02 mW at TT, so the Vt swap saves little power
  by itself.

11.3 Expected results against the targets
-----------------------------------------

The expected figures after all changes are compared with the targets
below.

=====================================  =============  ===========  ==========
Figure                                 Release 1.5    Expected     Target
=====================================  =============  ===========  ==========
partition cell area                    3,887.2 um2    3,663 um2    3,663 um2
                                                      (with 63
                                                      from
                                                      recovery)
partition power                        13.26 mW       12.18 mW     12.41 mW
partition hold buffers                 6.20%          about 2.2%   3%
partition hold buffers on SI pins      4.21%          about 0.2%   1%
top power                              109.54 mW      about 84 mW  104.0 mW
=====================================  =============  ===========  ==========

The partition's power target rests mostly on the RVT scan flops, with
0.23 mW to spare. The area target is the tight one: the chain order and
the margins are expected to give 161 um2 of the 224 um2 needed, and the
other 63 um2 must come from Vt and size recovery, about half of its
bound. The top meets its target through the SRAM clock gates alone, and
the partitions add about 4.3 mW more.

11.4 Results
------------

The layouts of release 1.6 are compared with the expected figures below.
The measured figures come from sign-off runs ltr_cluster-28 and
ltr_top_eco-05, whose layouts release run 1.6 builds again.

=====================================  ===========  ==========  ==========
Figure                                 Expected     Measured    Target
=====================================  ===========  ==========  ==========
partition cell area                    3,663 um2    3,661.5     3,663 um2
                                                    um2
partition power                        12.18 mW     12.40 mW    12.41 mW
partition hold buffers                 about 2.2%   0.78%       3%
partition hold buffers on SI pins      about 0.2%   0.05%       1%
top power                              about 84 mW  84.82 mW    104.0 mW
=====================================  ===========  ==========  ==========

The RVT scan flops saved less than expected (sequential power 6.72 to
6.38 mW), and the rest of the partition's saving came from its
combinational logic (4.63 to 4.14 mW), which holds the hold buffers and
the port buffers. The hold buffers' area fell from 241.2 to 28.4 um2 of
the 225.7 um2 recovered, so the chains in clock order and the later first
hold repair met the area target, with little from Vt and size recovery.

12. 1.1 GHz grade
=================

The 1.1 GHz grade runs clk_core and every fclk_rx at 909 ps. pclk and
scan_clk stay at 100 MHz, so shift mode does not change. The interface
budgets, the insertion and skew limits, the uncertainties and the hold
limits stay in ps, and the latencies stay in cycles: RX takes 6 of its 8
cycles and TX 3 of its 4, and each crossbar stays one stage between
registers with its select fanout. The functional constraints take the
period from the grade, and the layouts of the grade are built at it.

The figures below come from release 1.6.1's layouts, built for 1.0 GHz and
timed at 909 ps. Sign-off runs ltr_cluster-1100 and ltr_top-1100 timed them
on sign-off's extraction, and the path list (make path-groups) timed the
same netlists and slow-corner extraction again in the router with the
committed constraints, one path an endpoint with input pins shown. The
path list reads the partition's worst slack as -31.1 ps against sign-off's
-31.5 ps, and the top's as -85.0 ps against -84.9 ps in sign-off's setup
report. Its output for both levels is kept with the run records (Setup
paths of release 1.6.1 at 909 ps). Every gain in this section is an
estimate from those paths and the kit's slow Liberty, not a layout result.

12.1 Period budget
------------------

A path between registers at SS shares the period as below, in ps. The data
path is given as timed, with its 5% late derate.

=======================================  ===========  ===========
Item                                     1.0 GHz      1.1 GHz
=======================================  ===========  ===========
period                                   1000         909
setup uncertainty                        30           30
clock skew and OCV, partition            18 to 29     18 to 29
clock skew and OCV, top                  up to 46     up to 46
setup time of the capture flop           15 to 35     15 to 35
data path in the partition               about 915    about 825
data path at the top                     about 905    about 815
=======================================  ===========  ===========

The 5% OCV times the launch clock late and the capture clock early on the
part of the tree that the two do not share. In the partition that costs 18
to 29 ps between leaves and on every port path, whose budgets count from
the mean clock arrival. At the top the two clock paths of a register pair
are about 425 ps long, so a pair on separate branches loses up to 46 ps
(the APB bridge and the register block, 21 ps of skew and 25 ps of OCV).
The read_select registers lose 69 ps to the read_data registers (section
12.3). The data path is timed 5% slow, so about 785 ps of nominal delay
fill the partition's 825 ps. Everything but the period stays in ps, so
every register-to-register path loses the whole 91 ps, and so does every
partition port (section 12.4). The release 1.6.1 margins at 1.0 GHz, 59.5
ps in the partition and 6.1 ps at the top, read exactly 91 ps lower at 909
ps.

12.2 Setup paths at 909 ps
--------------------------

The path list files every setup endpoint under the unit at its end and
under the register groups at its start and end, and keeps each endpoint's
worst path. The partition has 11,289 endpoints (10,437 register pins, as
sign-off counts them, and 852 output ports), of which 48 fail, 148 are
under 25 ps and 364 under 100 ps. The top has 14,155 endpoints, of which
26 fail, 31 are under 50 ps and 147 under 100 ps. The groups that fail and
those nearest to them are listed below. Data is the worst path's data
delay from the launching clock pin or port, and skew is its capture clock
less its launch clock after clock reconvergence pessimism. A path into or
out of a partition at the top takes the partition's own part from its
view, with the partition's clock inside, so its skew is not given.

=========  ==========================================  =====  =====  ======  =====  ==========  =====
Level      Start to end                                Ends   Fail   Worst   Data   Cell, wire  Skew
                                                                     (ps)    (ps)   (%)         (ps)
=========  ==========================================  =====  =====  ======  =====  ==========  =====
partition  port adp_tx_valid to TX input register      256    48     -31.1   300.8  95, 5       -29.4
partition  checker history to error_bits               113    0      9.7     833.1  100, 0      -5.1
partition  TX shadow map to port sts_tx_map            90     0      49.4    307.9  97, 3       -21.7
partition  RX crossbar register to port adp_rx_data    256    0      61.5    244.4  100, 0      -23.1
partition  checker count to port res_lane              108    0      69.7    281.0  98, 2       -28.3
partition  active_q to TX crossbar register            162    0      83.8    736.7  98, 2       -25.6
partition  buffer rd_valid to checker history          341    0      99.0    743.3  97, 3       -18.0
partition  buffer rd_select to read register           288    0      117.5   719.0  93, 7       -22.1
partition  capture to buffer entry (half cycle)        1,731  0      125.2   219.8  97, 3       -26.5
partition  port adp_tx_data to TX input register       256    0      143.9   124.1  92, 8       -27.5
partition  RX crossbar select to crossbar register     210    0      156.9   676.3  99, 1       -22.4
partition  port phy_rx_data to capture (falling)       288    0      203.1   30.3   99, 1       -
top        access_addr to response_data (APB read)     28     20     -85.0   902.8  82, 18      -45.9
top        port adp_tx_valid to partition pin          4      4      -43.4   56.1   52, 48      -
top        SRAM read data to read_data                 42     1      -38.0   862.6  53, 19      -25.1
top        read_select to read_data                    87     1      -13.2   796.5  94, 6       -68.8
top        partition adp_rx_data to port               1,024  0      38.0    525.9  7, 7        -
top        ctl_map_value to partition pin              20     0      65.5    594.7  90, 10      -
top        classifier good_width to lane_class         13     0      74.5    736.5  98, 2       -44.5
top        sequencer step to timer                     17     0      82.2    764.7  99, 1       -8.0
=========  ==========================================  =====  =====  ======  =====  ==========  =====

The SRAM read path holds 239.8 ps of SRAM clock-to-output (28% of its data
delay), which rests on the typical-only SRAM view with its 10% derate. The
second top row is the partition's first row seen through its view, and the
partition's adp_rx_data row carries 86% of its delay inside the partition.
For a port path into the partition, data is the part inside the partition,
and the budget outside comes on top of it. The top's drivers of the
``ctl_`` pins are chains of RVT inverters (495 ps on ctl_map_value).
Nearly every cell on the partition's worst paths is RVT (93% of the cell
delay of the first row and all of the second), and the first row holds
51.1 ps of hold buffers and 142.5 ps of buffers on the fanout of
adp_tx_valid.

On the ECO's top, timed the same way on the flow's extraction, the
LINK_OPEN write path from access_addr through the ECO's gates reads
-7.9 ps, where the base top reads 197.7 ps. The flow's extraction reads
the SRAM read group 19.4 ps worse than sign-off's does on the base top
(-57.4 against -38.0 ps), so the ECO's figure may be pessimistic by a
similar amount. The ECO's gates stand on spare sites 03 and 28, away from
the register block (Release 1.6: area and power recovery against 1.5,
section 4), and add 183.4 ps to the path.

Sign-off run ltr_top-1100 also fails the minimum period at the four
partition clk_core pins by 1.7 ps, because the partition's slow view at
909 ps gives clk_core a minimum period of 910.69 ps (691.17 ps for
fclk_rx). The path list does not cover this check, and the path behind
the figure was not traced. A path that the partition's constraints bound
by set_max_delay, if the view has lost that bound, would give such a
figure. It must be found before the grade's views are signed off.

12.3 What each group needs
--------------------------

A group is closed when it keeps 25 ps at the tree stage and 10 ps at
sign-off, because earlier layouts lost 7 ps between the partition's tree
stage and sign-off (release run 1.5) and 25 ps on the top's APB decode
between its tree stage and the routed layout (run ltr_top-31). The steps
and their expected gains are given below, in ps, each an estimate.

======================  ======  ==========================================  ======  =========
Group                   Now     Step                                        Gain    Expected
======================  ======  ==========================================  ======  =========
adapter TX accept       -31.1   input register takes adp_tx_data and the    180     150
                                accept unqualified, one flop a port, and
                                the zeroing moves into the TX crossbar's
                                source decode
accept in TX decode     new     the registered accept joins the lane        \       80
                                selects, as active_q does now
checker popcount        9.7     LVT on the cone (14 cells, all RVT)         200     at least
                                                                                    20
APB read                -85.0   one more clk_core cycle for the decode and  265     180
                                read multiplexer, split after the decode
                                fanout
LINK_OPEN write, ECO    -7.9    the ECO's gates on a site at the register   up to   not
                                block, or writes through the registered     183     estimated
                                decode of the APB stage
SRAM read data          -38.0   read_data clocked from a tap about 50 ps    47      70
                                later
\                       \       SRAM output repeaters and the two RVT       60      \
                                gates of the read multiplexer to SLVT,
                                sized up
read_select fanout      -13.2   four copies of each read_select bit, each   200     over 100
                                driving 32 of the 128 bits, instead of a
                                buffer tree of six stages
\                       \       read_data clocked later, as above           47      \
adapter TX, top         -43.4   the adapter TX accept above                 150     110
======================  ======  ==========================================  ======  =========

Power recovery in the partition gives back the slack above its 20 ps
margin, so the partition's expected figures are what a group keeps before
recovery. The remaining groups keep at least 38.0 ps at the top (the
adapter RX outputs) and 49.4 ps in the partition (the TX shadow map
outputs), and no step touches them. The closing figure of each level is
therefore expected near those two, once the layouts are built at 909 ps
and signed off.

RTL stages. Only the top's APB read path is long in logic where a cycle is
free: its worst path has 24 cells, and the requirements fix no latency for
a register access, which the Kapiti-LTR interface states in clk_core edges
(section 7). The access already spends a cycle waiting for the register
block before its DECODE step, with ``access_addr`` held, so the decode is
registered in that cycle: the hits, the map cluster and word, and one-hot
read selects of every scalar, map and class word. The read multiplexer is
then a single AND-OR of the selects into a read word register, loaded in
every cycle, and each cluster's map fields have a register of their own
beside the partition, since synthesis had merged the four clusters' map
bits into one OR tree that placement spread over about 620 um. A read
still takes its value at the sixth clk_core edge, as the interface gives
it, and a READ step passes the read word to the response register one
cycle later. Register, map, class and EYE reads are therefore acknowledged
one clk_core cycle later, which lands before the next pclk edge, so the
APB wait states do not change. Every stage is a single-cycle path between
clk_core registers. On the synthesized netlist (SS, no wires) the path of
15 cells and 664 ps becomes 7 cells and 329 ps to the decode registers, 6
cells and 396 ps to the read word and 9 cells and 552 ps from the access
step to the response register.

In the partition no stage is added. The adapter TX accept closes at 909 ps
on a layout built at that period from the unchanged RTL (24.8 ps at SS in
run ltr_cluster-31), because the repairs then size its fanout and drop the
hold buffers that the 1.0 GHz layout had put on it. The accept register
described below stays an option if the group closes short. TX keeps its
spare fourth cycle, since the accept logic could leave the port path
without a stage: the input register would take the data as it arrives,
and the word would be zeroed in the source decode of the crossbar stage,
whose select fanout already carries the lane selects to every bit. The
checker's popcount is long in logic too, but it lies off the data path,
and a stage there would move the count against the dwell window, so it is
closed by Vt.

Vt and sizing. The partition is RVT almost throughout (3.3% LVT in release
1.6), because power recovery kept only 20 ps at 1.0 GHz. At SS the kit's
LVT cells are about a quarter faster than RVT (SDFHx1 clock to output 57
against 76 ps, AND2x2 24 against 32 ps, at the smallest load of the slow
Liberty) and SLVT about 40% faster. The RVT scan flops of release 1.6 took
66.5 ps of the partition's setup slack (126.0 to 59.5 ps at 1.0 GHz).
Section 5.5 returns a flop to LVT where its paths keep under 25 ps once
the tree stands, and in a build at 909 ps it judges them at that period.
On release 1.6.1's layout 148 endpoints lie under 25 ps at 909 ps, the
checker's popcount among them. A port path gains only the shorter setup
time of an LVT capture flop, so the rule does not close the adapter TX
accept. SLVT stays under its 28% (21.8% at the top in release 1.6). The
grade's goals allow 3,771 um2 of cells in the partition and 3,695 um2 at
the top, against 3,661.5 and 3,587.2 um2 now, so sizing has about 110 um2
at each level. A change of flavour keeps the footprint.

Placement. Wire is at most 8% of any worst path in the partition, whose
placement already follows the data flow. At the top, wire is 18% of the
APB read path (162 ps) and 19% of the SRAM read path (160 ps). The access
and response registers already stand together (x = 273 to 299 um in
release 1.6.1's layout), and the APB path's wire lies in the decode's
fanout over the register block, which the added stage splits. The
read_data registers stand at x = 245 to 278 um, beside the second SRAM
pair, while the middle of the die is at x = 322 um. Read data from the
eastern pair therefore crosses about 320 um, and placed at the middle the
registers would have every pair within about 270 um.

Clock tree. The partition's trees are balanced (13.3 ps of clock skew in
run ltr_cluster-1100), and its paths lose 18 to 29 ps to the OCV on the
tree, not to skew, so the partition takes no useful skew. At the top the
read_data registers are clocked 16 ps before the SRAM clock pins and 43 ps
before the read_select registers (nominal, at SS), because the SRAM clock
gates delay the SRAM clock. Taking read_data from a tap about 50 ps later
gains about 47 ps on both SRAM read groups. Paths leaving read_data keep
at least 326.9 ps of setup, and its worst hold at FF (65.7 ps, from
read_select) keeps about 30 ps, with clock delays at FF about 0.7 of those
at SS. Its clock then stays inside the top's window, under the latest
register of the hierarchy (492.8 ps in release 1.6), so the skew across
the hierarchy does not grow. The response register is clocked 21 ps before
the access registers, but its hold at FF is 23.9 ps, so it keeps its tap
and the APB read path is closed by its stage.

Repair margins. The setup margins below are kept in ps at the grade. At
the partition's tree they are those of power recovery and of the LVT scan
flops, and after the tree those of the repairs at global route and on the
routed layout. The partition's repairs after the tree keep no setup margin
at 1.0 GHz, which served while its nearest group kept 59.5 ps. At 909 ps
148 endpoints lie under 25 ps, so its repairs at global route and on the
routed layout keep 10 ps, as the top's do.

==============================  ===============  ===============
Stage                           1.0 GHz          1.1 GHz
==============================  ===============  ===============
partition, tree                 20 and 25 ps     20 and 25 ps
partition, after the tree       0                10 ps
top, tree                       30 ps            30 ps
top, after the tree             10 ps            10 ps
hold, both levels               unchanged        unchanged
==============================  ===============  ===============

12.4 Port budgets at 909 ps
---------------------------

The budgets outside the partition stay in ps (section 5.2), so the time
inside shrinks by 91 ps. The table gives, for each port group, the time
left inside (the period less the budget outside and the 30 ps
uncertainty), the part of it that release 1.6.1's partition uses at 909 ps
(the time left less the slack, clock OCV and setup time included) and the
slack, all in ps.

=================================  =======  ========  ========  =====  ======  ==========
Ports                              Outside  Inside,   Inside,   Used   Slack   Enough
                                            1.0 GHz   1.1 GHz
=================================  =======  ========  ========  =====  ======  ==========
adp_tx_data in                     550      420       329       185    143.9   yes
adp_tx_valid in                    550      420       329       360    -31.1   once laid
                                                                               out at
                                                                               909 ps
adp_rx_data out                    550      420       329       268    61.5    yes
adp_rx_valid, adp_tx_ready out     550      420       329       204    125.0   yes
ctl_*, core_rst_n in               500      470       379       174    204.7   yes
res_lane out                       500      470       379       309    69.7    yes
other sts_* out                    500      470       379       330    49.4    yes
sts_eb_slip out                    500      470       379       275    103.8   yes
phy_tx_data out                    350      620       529       340    189.5   yes
=================================  =======  ========  ========  =====  ======  ==========

The figures are those of release 1.6.1's partition, built for 1.0 GHz.
Only the adapter TX accept is short of time there, and laid out at 909 ps
it keeps 24.8 ps (run ltr_cluster-31), so no budget changes. Kept as it
was, it would have needed about 40 ps more, a budget of 510 ps outside,
which would leave the top 60 ps against the 56.1 ps that its adapter TX
wires and port buffer take now.

The path from ``sts_eb_slip`` through the LINK_OPEN next-state logic keeps
its 500 ps at the top (section 5.2). The partition's constraint now brings
the flag to its pin within 379 ps of the clock (909 ps less 500 and 30
ps), and the partition uses 275 ps of it. On the ECO's top at 909 ps, on
the flow's extraction, the path from the partition's view through the
next-state logic to rx_open keeps 261.7 ps, so the shares of section 5.2
(320, 120 and 60 ps) stand.

PHY RX data keeps its falling-edge capture (section 6.3). With a 5% duty
cycle error the falling edge lies 409 to 500 ps after the launching rising
edge at 909 ps. For setup 409 - 350 - 30 = 29 ps remain before the capture
tree delay, which adds to the margin (70 ps at 1.0 GHz). Sign-off times
the port on a clock with a 50% duty cycle and reads 203.1 ps, so the port
keeps 157.6 ps at the worst duty cycle. For hold, 40 + 409 - 8 = 441 ps
less the capture tree delay (at most 350 ps) leave 91 ps for the flop's
hold time, against 132 ps at 1.0 GHz. The transfer from the capture flops
to the buffer entries is half a cycle as well and keeps 125.2 - 45.5 =
79.7 ps. The functional constraints give fclk_rx a 50% waveform and add
5% of the period (45.5 ps at 909 ps, 50 ps at 1,000 ps) to the setup and
hold uncertainty of the rise to fall and fall to rise transfers of
fclk_rx, so that sign-off sees the duty-cycle error on these half-cycle
transfers. The 30 ps of section 12.1 hold for full-cycle paths.

The first stage of each synchroniser has a period, less its clock to
output and the second stage's setup time, to resolve, and at 909 ps that
time is 91 ps shorter. On the partition's layout built at 909 ps the write
pointer's first to second stage keeps 767.0 ps at SS, against 858.0 ps at
1,000 ps. The kit gives no resolution time constant or metastability
window for its flops, so no failure rate is derived at either grade.