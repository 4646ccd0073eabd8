..
   ==========================================================================
   interface.rst : ports, registers and visible behaviour of Kapiti-LTR
   ==========================================================================

=========================
Kapiti-LTR interface
=========================

Kapiti-LTR trains and repairs the links of one die-to-die module. The top
level ``ltr_top`` contains four copies of the hardened partition
``ltr_cluster`` (one for each 16-lane cluster with two spare lanes), a
result store of eight 256x128 SRAMs, the sweep sequencer, the eye-center
unit, the fault classifier and an APB4 register port. This document states
what can be seen at the ports and in the registers, fully enough to verify
the block from it. Sizes, clock and timing budgets and the floorplan are
derived in the design plan.

1. Conventions
==============

A bit is asserted when it is 1, except for names that end in ``_n``. Lane
``l`` of cluster ``c`` is physical lane ``l`` (0 to 17) of that cluster,
and its global index is ``18c + l`` (0 to 71). Logical lanes are numbered
0 to 15. Within a 16-bit lane word, bit 0 is the first bit in time.

PRBS31 is the sequence ``s[n] = s[n-31] xor s[n-28]`` (polynomial
x^31 + x^28 + 1). A lane carries 16 consecutive sequence bits a cycle, so
word ``k`` holds ``s[16k]`` in bit 0 to ``s[16k+15]`` in bit 15.

2. Ports
========

2.1 Top level ``ltr_top``
-------------------------

The top's ports are listed below by interface. Budgets are in the design
plan, section 5.

==================  ======  =====  ===========  ===============================================
Port                Dir     Width  Clock        Function
==================  ======  =====  ===========  ===============================================
clk_core            in      1      -            core clock, at the speed grade (section 2.3)
rst_core_n          in      1      async        core reset, active low
fclk_rx0..3         in      1      -            forwarded clock of cluster 0 to 3, at the speed grade
rst_rx0_n..3        in      1      async        reset of each cluster's fclk_rx domain
pclk                in      1      -            APB clock, 100 MHz
presetn             in      1      async        APB reset, active low
phy_rx_data         in      1152   fclk_rxc     cluster c at [288c+287:288c], lane l at [16l+15:16l]
phy_tx_data         out     1152   clk_core     same arrangement as ``phy_rx_data``
phy_ctl_req         out     1      clk_core     PHY setting request (four-phase handshake)
phy_ctl_all         out     1      clk_core     setting applies to all 72 lanes
phy_ctl_lane        out     7      clk_core     global lane index when ``phy_ctl_all`` is 0
phy_ctl_phase       out     5      clk_core     sampling phase, 0 to 31
phy_ctl_vref        out     4      clk_core     reference voltage step, 0 to 15
phy_ctl_ack         in      1      clk_core     PHY acknowledge
adp_tx_data         in      1024   clk_core     cluster c at [256c+255:256c], logical lane i at [16i+15:16i]
adp_tx_valid        in      4      clk_core     one bit a cluster
adp_tx_ready        out     4      clk_core     one bit a cluster
adp_rx_data         out     1024   clk_core     same arrangement as ``adp_tx_data``
adp_rx_valid        out     4      clk_core     one bit a cluster
apb_paddr           in      12     pclk         byte address
apb_psel            in      1      pclk
apb_penable         in      1      pclk
apb_pwrite          in      1      pclk
apb_pwdata          in      32     pclk
apb_pstrb           in      4      pclk         byte strobes of a write
apb_pprot           in      3      pclk         accepted and ignored
apb_prdata          out     32     pclk
apb_pready          out     1      pclk
apb_pslverr         out     1      pclk
scan_clk            in      1      -            scan shift clock, 100 MHz
scan_mode           in      1      static       1 selects ``scan_clk`` for every clock root
scan_en             in      1      scan_clk     1 shifts the scan chains
scan_in             in      40     scan_clk     chains 8c to 8c+7 in cluster c, 32 to 39 at the top
scan_out            out     40     scan_clk     same numbering as ``scan_in``
==================  ======  =====  ===========  ===============================================

The PHY control port carries the lane field so that the sequencer can set
each lane to its own eye centre after training (section 4.4).

2.2 Partition ``ltr_cluster``
-----------------------------

The partition's ports are listed below. Every ``ctl_`` input is registered
on entry, which adds one cycle. Every ``res_`` and ``sts_`` output is driven
straight from the register that holds its state (the checkers' lock and
count bits, the crossbars' shadow maps, the elastic buffer's slip flag and
the control unit's copy of the fclk_rx reset state), with no output stage
of its own.

==================  ====  =====  =========  =================================================
Port                Dir   Width  Clock      Function
==================  ====  =====  =========  =================================================
clk_core            in    1      -          core clock, already behind the top's test mux
core_rst_n          in    1      clk_core   synchronous core reset from the top
fclk_rx             in    1      -          forwarded clock
rst_rx_n            in    1      async      fclk_rx domain reset
phy_rx_data         in    288    fclk_rx    captured on the falling edge of fclk_rx
phy_tx_data         out   288    clk_core
adp_tx_data         in    256    clk_core
adp_tx_valid        in    1      clk_core
adp_tx_ready        out   1      clk_core
adp_rx_data         out   256    clk_core
adp_rx_valid        out   1      clk_core
ctl_tx_prbs         in    1      clk_core   TX lanes send their generators (outside ACTIVE)
ctl_active          in    1      clk_core   crossbars carry mission data
ctl_check_en        in    1      clk_core   checkers run
ctl_reseed          in    1      clk_core   pulse: every checker drops lock and seeds again
ctl_count_clear     in    1      clk_core   pulse: every error count to 0
ctl_count_en        in    1      clk_core   dwell window: counts follow the errors
ctl_map_load        in    1      clk_core   pulse: training boundary, active selects from shadow maps
ctl_map_wr          in    1      clk_core   pulse: write one shadow map entry
ctl_map_tx          in    1      clk_core   0 selects the RX map, 1 the TX map
ctl_map_index       in    5      clk_core   logical lane (RX map) or physical lane (TX map)
ctl_map_value       in    5      clk_core   the entry's new select
ctl_rx_open         in    1      clk_core   adapter RX port may present words
ctl_tx_open         in    1      clk_core   adapter TX port may take words
ctl_eb_clear        in    1      clk_core   pulse: clear the sticky elastic buffer flag
res_lane            out   126    clk_core   lane l at [7l+6:7l] = {lock, count[5:0]}
sts_rx_map          out   80     clk_core   RX shadow map, entry i at [5i+4:5i]
sts_tx_map          out   90     clk_core   TX shadow map, entry j at [5j+4:5j]
sts_eb_slip         out   1      clk_core   sticky: the elastic buffer left its safe band
sts_rx_reset        out   1      clk_core   the fclk_rx domain is in reset, as seen in clk_core
scan_clk            in    1      -
scan_mode           in    1      static
scan_en             in    1      scan_clk
scan_in             in    8      scan_clk
scan_out            out   8      scan_clk
==================  ====  =====  =========  =================================================

2.3 Speed grades
----------------

The block is built once and specified at two speed grades, which differ
only in the frequency of clk_core and of every fclk_rx. Each lane carries
16 bits a cycle over the PHY's 16:1 divider. pclk and scan_clk run at
100 MHz at both grades.

=======  ===============  ==========  =========
Grade    clk_core,        Period      Lane rate
         fclk_rx
=======  ===============  ==========  =========
1.0 GHz  1,000 MHz        1,000 ps    16 GT/s
1.1 GHz  1,100 MHz        909 ps      17.6 GT/s
=======  ===============  ==========  =========

Every figure of this document that is given in cycles holds at both
grades, and so does every budget given in ps (the PHY and adapter
budgets and the clock limits of the design plan). The duty cycle of
fclk_rx is 50% with at most 5% error at both grades. A count register
therefore lasts about 9% less at 1.1 GHz.
The reset values of SETTLE and LOCK_TIME (16 cycles) last 16.0 ns and
14.5 ns, and that of TIMEOUT (4,096 cycles) 4.10 us and 3.72 us.

3. Data paths
=============

3.1 Receive path
----------------

Each cluster captures its 288 PHY bits on the falling edge of its
``fclk_rx`` and writes them into the elastic buffer on the next rising
edge. The buffer is read in clk_core. fclk_rx is frequency-locked to
clk_core with an unknown, slowly wandering phase, and its duty cycle is
50% with at most 5% error.

In ACTIVE, the RX crossbar gives logical lane ``i`` the physical lane that
its active RX select names. A select of 18 or more gives a zero word. From
the PHY pins to ``adp_rx_data`` the path takes at most 8 clk_core cycles,
with one cycle of phase uncertainty included.

``adp_rx_valid[c]`` is asserted in a cycle where all of the following hold:

* the link state is ACTIVE, and cluster c's link-up bit and RX-open bit are set;
* neither clk_core nor cluster c's fclk_rx domain is in reset or closing (section 6);
* the word leaving the elastic buffer is not a repeated one.

The first condition passes the top's control register and the partition's
RX-open input register, so ``adp_rx_valid[c]`` follows a change of the link
state, of the link-up bit or of LINK_OPEN.rx_open[c] three clk_core edges
after the edge X at which the register changes. After a LINK_OPEN write of 1
that acts at X, the first valid word is presented in the cycle after edge
X + 3. After a write of 0, a boundary or a slip that clears the bit at X,
valid can still be high in the cycles after edges X, X + 1 and X + 2, and it
is low from edge X + 3.

In ACTIVE, with the conditions above, a valid word is presented every
cycle. Framing, idle words and the alignment of the four clusters are the
adapter layer's job: the clusters' RX latencies may differ by up to two
cycles.

3.2 Elastic buffer
------------------

The buffer holds ``EB_DEPTH`` = 6 words of 288 bits. Its read position is
set from the true occupancy, the words still in the pointer synchroniser
included, and sits mid-buffer. The lag of the read pointer behind the
synchronised write pointer is kept in a safe band of -1 to 1 words, centred
on 0. When the wandering phase moves the lag to 2 or -2, the buffer
recentres one cycle later. It moves the read side by the lag seen in that
cycle, back to a lag of 0, and sets the sticky flag ``sts_eb_slip``
(STATUS.eb_slip). At a lag of 2 the read side has fallen behind and skips
two words, which are not presented at all. At -2 it has run ahead and
repeats two words, which are presented with ``adp_rx_valid`` low. When the
pointer synchroniser resolves a step late at that edge, the move is one
word and the lag after it is 1 or -1. The delivered data is otherwise the
received data, in order, word by word.

A recentre takes place as the phase crosses an edge of the band. It leaves
the read side two words of wander from the next recentre in the same
direction, but only just over one word (one clk_core period of phase)
from a recentre in the other direction. Every recentre sets the flag, a repeat as well as a
skip, although a repeat loses no word.

While the fclk_rx domain is in reset the read side is frozen (section 6).
A frozen read side cannot set the flag, and CTRL[4] clears it as at any
other time.

From release 1.4, whose ECO adds it, the flag also closes the cluster's RX
port. Release 1.3 and earlier leave the port open, and the flag is their
only sign of a slip. The recentring edge E is the clk_core edge at which
the read pointer takes its new position and the flag is set, so
``sts_eb_slip`` is 1 after E. At E the read register still takes the last
word of the old position, and at E + 1 it takes the first word of the new
one. From E the registers on the way to the adapter port reach the values
below.

========  =====================================================  ============
Edge      Register                                               Value after
========  =====================================================  ============
E         slip flag (``sts_eb_slip``, STATUS.eb_slip[c])         1
E + 1     LINK_OPEN.rx_open[c]                                   0
E + 2     the top's ``ctl_rx_open`` register                     0
E + 3     the partition's RX-open input register                 0
E + 4     ``adp_rx_valid[c]``                                    0
========  =====================================================  ============

``adp_rx_valid[c]`` is therefore low from the fourth clk_core edge after
the recentring edge, and it can be high in at most four cycles after that
edge (those that follow edges E to E + 3). The words of the first two were
read before the read side moved. The last two are the first words read at
its new position, so after a skip the adapter can take at most two words
beyond the lost ones, and after a repeat both are repeats, presented with
``adp_rx_valid`` low. LINK_OPEN.rx_open[c] then stays 0 until CTRL[4] has
cleared the flag, after which a write of 1 opens the port again (section
7.2). The TX port and the other clusters are not affected.

3.3 Transmit path
-----------------

A word is accepted on a cycle with ``adp_tx_valid[c]`` and
``adp_tx_ready[c]`` both high. It passes an input register, the crossbar
register and an output register, and is at ``phy_tx_data`` exactly 3
cycles after the accepting edge. A cycle without an accepted word sends an
all-zero word on every logical lane.

``adp_tx_ready[c]`` is asserted when the link state is ACTIVE, cluster c's
link-up and TX-open bits are set, and neither clk_core nor cluster c's
fclk_rx domain is in reset or closing. As on the receive path, it follows a
change of the link state, of the link-up bit or of LINK_OPEN.tx_open[c] at
edge X from edge X + 3, so after a write of 0 that acts at X, words can
still be accepted in the cycles after edges X, X + 1 and X + 2. A word
accepted before ``adp_tx_ready`` falls is sent, also after the link state
has left ACTIVE, and the lanes send the new state's pattern after the last
such word.

Physical lane ``j`` sends, by state:

==================  ===================================================
State               Physical lane j sends
==================  ===================================================
IDLE, FAILED        zero
SEND, TRAIN,        its own PRBS31 generator
ANALYZE, CENTER,
READY
ACTIVE              by its active TX select: 0 to 15 the logical lane,
                    16 its own generator, 17 to 31 zero
==================  ===================================================

Generator ``j`` of every cluster starts from the seed ``{26'h2AAAAAA, j[4:0]}``
when the core reset ends and runs without stopping in every state. Bit n
of the seed is s[n], so word 0 holds seed bits 0 to 15 (s[0] in bit 0).
Word m is on ``phy_tx_data`` after the (m + 13)th clk_core edge after
``rst_core_n`` rises, in every state that sends the generator.

3.4 Crossbar selects
--------------------

Each crossbar has an active select a lane and a shadow map. The shadow maps
are written by the fault classifier (RX) and by software (RX and TX). The
training boundary loads every active select of all four clusters from its
shadow map in one clk_core cycle. After the core reset both shadow maps and
both sets of active selects are the identity: logical lane i to physical
lane i for RX, and physical lane j to logical lane j for TX, with physical
lanes 16 and 17 (the spares) selecting zero (value 31).

4. Link training
================

4.1 Link states
---------------

The sequencer keeps one link state for the module. Its value is
STATUS.state.

=====  ========  ===============================================================
Code   State     Meaning
=====  ========  ===============================================================
0      IDLE      after the core reset, TX lanes send zero, checkers stopped
1      SEND      TX sends PRBS31, no sweep, waiting for software's start
2      TRAIN     the 512-point sweep runs
3      ANALYZE   the eye-center unit reads the store and the classifier builds maps
4      CENTER    each usable lane is set to its eye centre at the PHY
5      READY     maps built, TX still sends PRBS31, waiting for the boundary
6      ACTIVE    mission data through the crossbars
7      FAILED    training ended on an abort or an acknowledge time-out
=====  ========  ===============================================================

SEND lets software keep its TX sending PRBS31 until the far die confirms,
over the sideband, that it sends PRBS31 too. Only then should training
start, so that neither die sweeps against an idle transmitter.

4.2 Commands
------------

Software gives commands by writing ones to CTRL. Where one write sets
several command bits, only the first of abort, boundary, start and send
acts. The outcome of each command in each state is:

========  ===========================  ===================================================
Command   Accepted in                  Outcome
========  ===========================  ===================================================
start     IDLE, SEND, READY, ACTIVE,   TRAIN from the first sweep point. STATUS.cause is
          FAILED                       cleared. In TRAIN, ANALYZE or CENTER it is ignored
                                       and sets STATUS.cmd_error.
send      IDLE, READY, ACTIVE, FAILED  SEND. In SEND it does nothing. In TRAIN, ANALYZE or
                                       CENTER it is ignored and sets STATUS.cmd_error.
boundary  IDLE, SEND, READY, ACTIVE,   One ``ctl_map_load`` pulse to all four clusters,
          FAILED                       then ACTIVE. LINK_OPEN is cleared in the same cycle.
                                       In TRAIN, ANALYZE or CENTER it is ignored and sets
                                       STATUS.cmd_error.
abort     every state but IDLE         FAILED with STATUS.cause = 1. A PHY request in
                                       flight is dropped. In IDLE it does nothing.
========  ===========================  ===================================================

Only start and the core reset clear STATUS.cause.

CTRL[4] is not one of these commands and acts together with any of them in
the same write. For a write that acts at edge W (section 7), the command
changes the link state at W + 1, and CTRL[4] clears STATUS.cmd_error at
W + 1 and the slip flags at W + 3 (section 7.2). A command of the same
write that is refused sets cmd_error at W + 1 and wins over the clear, so
CTRL = 0x11 in TRAIN leaves cmd_error set.

4.3 Sweep
---------

TRAIN visits 512 points, phase outer (0 to 31) and Vref inner (0 to 15).
At each point the sequencer:

1. waits for ``phy_ctl_ack`` low,
2. drives ``phy_ctl_phase``, ``phy_ctl_vref``, ``phy_ctl_all`` = 1 and raises ``phy_ctl_req``,
3. waits for ``phy_ctl_ack`` high and lowers ``phy_ctl_req``,
4. waits SETTLE cycles,
5. makes every checker drop its lock and seed again, and waits LOCK_TIME cycles,
6. clears the error counts and counts for DWELL cycles,
7. writes the four clusters' results into the result store in one cycle.

Each wait for the acknowledge (steps 1 and 3) that lasts more than TIMEOUT
cycles ends training in FAILED with STATUS.cause = 2. A TIMEOUT of 0
disables the limit. A write of SETTLE, LOCK_TIME, DWELL or TIMEOUT applies
from the next wait that it times. A wait that has begun keeps its length
and its limit. A wait is counted from the edge b at which its step
begins to the first edge that samples ``phy_ctl_ack`` at the level awaited.
Step 3 begins at the edge at which ``phy_ctl_req`` rises, and step 1 at the
store write, at the edge that takes start, or in CENTER at the edge that
ends a usable lane's lookup. A wait of TIMEOUT cycles goes on, and one that
reaches TIMEOUT + 1 cycles ends training at edge b + TIMEOUT + 1.
``phy_ctl_lane`` is 0 during the sweep.

After a reseed, a checker predicts each word from the 31 bits received
before it and locks on the fourth consecutive word that it predicts
without error. A word with any error starts the run of four again, and a
history of all zeros predicts no word, so a lane stuck at 0 never locks.
Once locked, the checker runs free until the next reseed. A checker that
is not locked while counting is enabled sets its count to 63, so a lane
that has not locked when the dwell starts fails that point.

4.4 Analysis and centring
-------------------------

After the last point the eye-center unit reads the store cluster by
cluster, one word a cycle, 2,048 reads in all (section 5). After each
cluster's 512 reads the classifier writes that cluster's lane classes, its
link-up bit and, if the cluster can be repaired, its RX shadow map.
ANALYZE ends at most 46 clk_core cycles after the last store read.

CENTER then sends one four-phase request for each usable lane (class good
or marginal) in global lane order, with ``phy_ctl_all`` = 0,
``phy_ctl_lane`` = the lane, and its centre phase and Vref centre. The
acknowledge time-out applies. After the last acknowledge the state is
READY.

The sequencer looks up every lane in global order. A lookup takes 3
clk_core cycles, and up to 2 more while the lookup of an EYE read is under
way. A lane that is not usable costs its lookup alone. The first request
therefore rises 4 cycles after the end of ANALYZE plus 3 for each unusable
lane ahead of the first usable one, and READY follows the edge that first
samples the last acknowledge high by 1 cycle plus 3 for each unusable lane
after the last usable one.

4.5 Boundary and opening the ports
----------------------------------

The boundary loads both crossbars' active selects and clears every bit of
LINK_OPEN. Software sets a cluster's RX-open bit once the far die has taken
its own boundary, and its TX-open bit once the far die reports that
cluster's RX open, so that no word is sent before the far die can deliver
it and no PRBS31 is delivered as data. A cluster whose link-up bit is clear
keeps both ports idle in ACTIVE.

From release 1.4 a cluster whose elastic buffer has slipped keeps its RX
port closed (section 3.2). A buffer can recentre in any link state, SEND
and TRAIN included, and the boundary does not clear STATUS.eb_slip, so
software opens the ports as follows:

1. After the boundary, it clears the flags with CTRL[4] (CTRL = 0x14 gives
   the boundary and the clear in one write). A recentre before the ports
   open loses no data.
2. It sets the RX-open bits and reads LINK_OPEN back. An RX-open bit that
   reads 0 belongs to a buffer that has recentred since the clear, and its
   STATUS.eb_slip bit is set. Steps 1 and 2 are repeated for that cluster.
3. It sets the TX-open bits as above.

A port closed by a slip in ACTIVE is reopened in the same way, by CTRL[4]
and a write of 1 to its RX-open bit. CTRL[4] clears the flags of all four
clusters, and a buffer that recentres after software's last STATUS read and
no later than edge W + 2 of the clear loses its flag with the others, while
its port stays closed (section 7.2). After every CTRL[4] software therefore
reads LINK_OPEN back and handles each RX-open bit that reads 0, on a port
that it had opened, as a slip of that cluster. The next LINK_OPEN write is
built from that value and never from one read before the CTRL write, which
would open such a port again after its lost words with no flag seen.

5. Eye analysis
===============

5.1 Result store
----------------

At sweep point (phase p, Vref v), cluster c's result is written to SRAM
``2c + p[4]`` at address ``{p[3:0], v[3:0]}``. Word bits ``[7l+6:7l]``
hold lane l's ``{lock, count}`` and bits 127:126 are zero. The store takes
the checker's lock bit at the store write, after the drain, so a checker
that locks after its dwell has begun stores lock 1 with count 63.

5.2 Eye centre of a lane
------------------------

For each lane the unit computes the following, with THRESHOLD and
REF_VREF from the registers:

* A point passes when its lock bit is set and its count is at most
  THRESHOLD. A count of 63 never passes.
* Phase p is open when the point (p, REF_VREF) passes.
* A run is a maximal set of consecutive open phases, taken around the
  circle, so that a run may wrap from phase 31 to phase 0. The window is
  the widest run. Among runs of equal width, the one with the lowest start
  phase is taken, where a run that wraps starts at its phase above 15.
  With all 32 phases open the window starts at 0 and is 32 wide.
* At each open phase, the Vref range is the largest contiguous range of
  passing Vref points that contains REF_VREF, and its height is
  ``high - low + 1``.
* The window's Vref span is the range of greatest height among its phases.
  Among equal heights, the phase that comes first from the window's start
  is taken.
* The centre phase is ``(start + (width - 1) / 2) mod 32`` and the Vref
  centre is ``(low + high) / 2``, both rounded down.
* A lane with no open phase has width 0 and all other results 0.

5.3 Lane classes and maps
-------------------------

============  ====  ==============================================================
Class         Code  Condition
============  ====  ==============================================================
good          0     width >= GOOD_WIDTH and height >= GOOD_HEIGHT
marginal      1     not good, width >= MARGINAL_WIDTH and height >= MARGINAL_HEIGHT
failed        2     neither, or width 0
============  ====  ==============================================================

The usable lanes are the good and marginal ones. When a cluster has 16 or
more, the classifier writes its RX shadow map so that logical lanes 0
upwards take the good physical lanes in ascending order and then the
marginal ones in ascending order, and sets its link-up bit. With fewer
than 16 the cluster cannot be repaired: its shadow map is left as it was
and its link-up bit is cleared. The TX shadow map is never written by the
classifier, because it follows the far die's repair result.

6. Resets
=========

Each clock domain has its own reset pin. A reset pin is asserted
asynchronously, and every port is closed from a register in its own clock
before the logic behind it is reset, so a port never changes
asynchronously.

==============  ===============================================================================
Reset           What it does alone
==============  ===============================================================================
rst_core_n      Within 6 clk_core cycles of the pin falling, every ``adp_tx_ready`` and
                ``adp_rx_valid`` is low. The top's core logic is reset 10 cycles after the pin
                falls and leaves reset 10 cycles after it rises. The partitions' core side,
                which holds the elastic buffers' read side and STATUS.eb_slip, follows one
                cycle later (11 cycles after each), in the same cycle in all four partitions.
                The core reset returns the link state to IDLE, every register in section 7 to
                its reset value, the maps to identity and the generators to their seeds. Every
                STATUS.eb_slip bit is cleared, and the first read position that a buffer takes
                after the reset never sets its flag, so from release 1.4 a port closed by a
                slip opens again like any other, at a write of 1 to its LINK_OPEN bit. The
                fclk_rx domains and the APB side are not reset. ``phy_ctl_req`` is low in
                reset. The APB side sees the pin through a two-stage synchroniser in pclk, and
                the core stops serving accesses within 3 clk_core cycles of the pin falling. An
                access whose completion has not reached the APB side by the time it sees the
                pin is not completed then. It is issued to the core again after the core reset
                ends and completes on the values after the reset: a write takes effect after
                the reset (and may also have taken effect before it), and a read returns the
                value after the reset. Only an access that the core served before the pin fell
                can complete in the first three pclk cycles after it. rst_core_n must stay low
                for at least three pclk cycles.
rst_rxN_n       Within 4 clk_core cycles of the pin falling, cluster N's ``adp_rx_valid`` and
                ``adp_tx_ready`` are low, and STATUS.rx_reset[N] is set. The fclk_rx logic of
                cluster N is reset 8 fclk_rx cycles after the pin falls. The elastic buffer's
                read side is frozen from the cycle in which STATUS.rx_reset[N] is set until it
                clears, 17 to 19 clk_core cycles after the pin rises. The buffer then takes a
                read position without setting its flag, and the ports may reopen. Checkers of
                that cluster see no new data meanwhile. The reset does not clear
                STATUS.eb_slip[N] or LINK_OPEN. The freeze stops only the setting of the flag,
                so CTRL[4] clears it in every state, while the pin is low and after it rises
                alike. From release 1.4 an RX port closed by a slip therefore stays closed
                after the reset: LINK_OPEN.rx_open[N] reads 0, and a write of 1 to it has no
                effect until CTRL[4] has cleared the flag. Nothing else is affected.
presetn         The APB side is reset, and an access in progress is abandoned: its write
                may or may not take effect. ``apb_pready`` is a pclk register, low from
                the first pclk edge after presetn falls until presetn rises.
                The core side's acknowledge path is cleared through a reset synchroniser.
                Core registers keep their values. The first access after presetn rises
                completes normally.
==============  ===============================================================================

An access may start in the first pclk cycle after presetn rises, and a
transfer may be offered in the first clk_core cycle after a reset's ports
reopen.

7. Registers
============

The registers are 32 bits wide at word addresses. A write sets a byte only
where its strobe is set. Reads and writes of an address not listed answer
PSLVERR, and so do the accesses marked below. Writes to read-only fields
are ignored. Every access completes with ``apb_pready`` after its core
side has acted, which takes a few pclk cycles because of the clock
crossing. An access to a register from 0x000 to 0x03C other than STORE_DATA
acts at the sixth clk_core edge after the first pclk edge at which
``apb_psel`` and ``apb_penable`` are both sampled high, or at the seventh
when the request synchroniser resolves late. A write takes effect at that
edge (the link state follows a CTRL command one edge later, section 4.2),
and a read returns the value that the register holds just before it.
Reset values apply after the core reset.

7.1 Register map
----------------

The map is shown below.

=============  ============  ====  ==========================================================
Address        Name          Type  Fields
=============  ============  ====  ==========================================================
0x000          ID            RO    [31:0] 0x4C545231
0x004          CTRL          W1P   [0] start, [1] abort, [2] boundary, [3] send,
                                   [4] clear the sticky STATUS bits. Reads 0.
0x008          STATUS        RO    [2:0] state, [5:4] cause (0 none, 1 abort, 2 time-out),
                                   [8] cmd_error (sticky), [15:12] link_up copy,
                                   [19:16] eb_slip (sticky, one a cluster, from
                                   release 1.4 it closes that cluster's RX port),
                                   [23:20] rx_reset (one a cluster, live)
0x00C          LINK_OPEN     RW    [3:0] rx_open, [7:4] tx_open. Reset 0.
                                   Cleared by the boundary, which wins over a write.
                                   From release 1.4 rx_open[c] takes 0 at every edge from
                                   E + 1 to W + 3 of a slip of cluster c, and a write of 1
                                   to it that acts at those edges has no effect
                                   (section 7.2).
0x010          SETTLE        RW    [15:0] cycles, reset 16
0x014          LOCK_TIME     RW    [15:0] cycles, reset 16
0x018          DWELL         RW    [15:0] cycles, reset 256
0x01C          TIMEOUT       RW    [23:0] cycles, reset 4096, 0 disables
0x020          THRESHOLD     RW    [5:0] highest passing count, reset 0
0x024          REF_VREF      RW    [3:0] reference Vref, reset 8
0x028          CLASS_LIMITS  RW    [5:0] GOOD_WIDTH (reset 8), [11:8] GOOD_HEIGHT (reset 4),
                                   [21:16] MARGINAL_WIDTH (reset 4),
                                   [27:24] MARGINAL_HEIGHT (reset 2)
0x02C          LINK_UP       RW    [3:0] one a cluster, reset 0. Written by the classifier.
                                   A write in TRAIN, ANALYZE or CENTER answers PSLVERR.
0x030          STORE_ADDR    RW    [7:0] word address, [10:8] SRAM, [13:12] 32-bit slice
0x034          STORE_DATA    RO    the slice of the store word that STORE_ADDR names.
                                   A read in TRAIN or ANALYZE answers PSLVERR and 0.
0x038          POINT         RO    [4:0] phase and [11:8] Vref of the current sweep point.
                                   After the sweep, an abort or a time-out it holds the
                                   last point until the next start, which sets it to 0.
0x03C          ANALYZE_CYC   RO    [15:0] store read cycles of the last analysis. An
                                   analysis ended by an abort leaves the number of reads
                                   that it made.
0x100 + 16c    RX_MAP c      RW    four words a cluster, word k holds logical lanes 4k to 4k+3,
  + 4k                             lane i in byte i mod 4 at bits [4:0] of that byte.
                                   A write in TRAIN, ANALYZE or CENTER answers PSLVERR.
0x200 + 32c    TX_MAP c      RW    five words a cluster, word k holds physical lanes 4k to
  + 4k                             4k+3 in the same layout (word 4 holds lanes 16 and 17).
                                   Writes are accepted in every state.
0x300 + 8c     CLASS c       RO    two words a cluster, lane l's class at bits
  + 4k                             [2(l mod 16)+1 : 2(l mod 16)] of word l / 16
0x400 + 8n     EYE n         RO    two words for global lane n (0 to 71).
                                   Word 0: [4:0] start, [13:8] width, [20:16] centre phase.
                                   Word 1: [3:0] Vref low, [11:8] Vref high,
                                   [19:16] Vref centre
=============  ============  ====  ==========================================================

The shadow map fields read back the partition's shadow map. The eye
results and classes are cleared by the core reset and written by the
analysis, cluster by cluster.

7.2 Requests that meet
----------------------

Where two requests meet on one register or resource, the outcome is:

* A software write to an RX shadow map or LINK_UP during TRAIN, ANALYZE or
  CENTER is refused with PSLVERR, because the classifier owns them then.
* A TX shadow map write is accepted in every state. In ACTIVE it changes
  only the shadow map; the active selects change at the next boundary.
* A read of STORE_DATA during TRAIN or ANALYZE is refused with PSLVERR,
  because the sequencer and the eye-center unit own the store then.
* A boundary, start or send in TRAIN, ANALYZE or CENTER is ignored and
  sets STATUS.cmd_error. An abort there ends in FAILED.
* A start during training is ignored, as above. The running sweep goes on.
* A command is judged by the link state before the edge at which it
  changes the state. A command that is taken wins over the sequencer's own
  change at that edge (the end of the sweep, of the analysis or of CENTER),
  and a refused one leaves that change to happen.
* The boundary and a LINK_OPEN write in the same cycle leave LINK_OPEN
  cleared.

From release 1.4 the slip flag of cluster c meets the requests below. E is
the recentring edge of section 3.2, and W the edge at which a CTRL write
with bit 4 set acts (section 7). At the partition's ports, E is the edge
after which cluster c's ``sts_eb_slip`` is first 1, and CTRL[4] reaches the
partitions as a one-cycle pulse on ``ctl_eb_clear``, high from W + 1 to
W + 2. The flag clears at W + 3, and LINK_OPEN sees it one edge late, so
rx_open[c] takes 0 at every edge from E + 1 to W + 3.

* A LINK_OPEN write that acts at any edge from E + 1, the first at which
  LINK_OPEN sees the flag, to W + 3 leaves rx_open[c] at 0, and the rest of
  the write takes effect. A write of 1 that acts at E itself sets the bit
  for one cycle, so the port can present one word read at the new position
  within the four cycles of section 3.2. A write that acts after W + 3
  takes effect.
* A boundary clears LINK_OPEN at any edge. With the flag set, rx_open[c]
  stays 0 after it until W + 3.
* CTRL[4] and a LINK_OPEN write never meet in one cycle, because the
  register port serves one access at a time. CTRL[4] clears the flags of
  all four clusters at W + 3, before the CTRL write completes on APB.
* A recentre at W + 3 or later keeps its flag set, and the port stays
  closed.
* The clear also removes the flag of any other cluster whose buffer
  recentred at W + 2 or earlier. If that cluster's port was open, its
  rx_open bit has been cleared by W + 3, so the port is closed while
  STATUS.eb_slip shows no slip, and a LINK_OPEN write built from a value
  read before the recentre opens it again after lost words. Section 4.5
  gives the rule that software follows.
* A LINK_OPEN write issued after the CTRL write has completed sets
  rx_open[c] unless the buffer recentres again at W + 3 or later, before
  the write acts.
