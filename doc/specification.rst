Dunmore-RPT specification
=========================

Dunmore-RPT is the link-layer hop repeater of one chip in a daisy chain of
display serializers. Words arrive from the upstream PHY on ``rx_clk``. They are
checked, acknowledged and put back in order, then leave either on the
AXI4-Stream port (packets for this hop) or renumbered toward the downstream
PHY on ``tx_clk``. A replay buffer keeps each sent packet until the next chip
acknowledges it. The SerDes PHYs and the PLL are outside the block.

The block is built flat in IHP SG13G2 at 120 MHz per link clock, with about
31,000 cells and eight SRAM macros as placed. It closes in three modes
(``func``, ``shift``, ``capture``) on one layout. It keeps one level because
the critical word path runs from the reorder macros through three units into
the replay macros. A partition edge would cut that path and force budgets
that buy nothing, and at this size a layout takes minutes.

Everything seen at the ports and registers is in the document
*Dunmore-RPT interface*, which rules where the two differ. This document
says how the block meets it.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 22 38

   * - Instance
     - Module
     - Clock
     - Memories
     - Job
   * - ``u_rx``
     - ``rpt_rx``
     - rx
     -
     - Input capture, framing, CRC check, sequence and window check,
       scoreboard, ack, nak, pause and sync on ``up_bc``, writes words and
       descriptors
   * - ``u_reorder``
     - ``rpt_reorder``
     - rx write, tx read
     - ``u_word0``, ``u_word1`` (2P 512x32), ``u_desc`` (2P 256x32)
     - Word ring of 512 x 64 bits in arrival order, descriptors by slot,
       in-order release, Gray slot pointers
   * - ``u_extract``
     - ``rpt_extract``
     - tx
     - ``u_local0``, ``u_local1`` (2P 256x32)
     - Hop match, local buffer of 256 x 64 bits, AXI4-Stream master
   * - ``u_tx``
     - ``rpt_tx``
     - tx
     -
     - Renumbering, CRC regeneration, transmit mux, ``dn_word``
   * - ``u_replay``
     - ``rpt_replay``
     - tx
     - ``u_word0``, ``u_word1`` (1P 512x32), ``u_desc`` (1P 256x32)
     - Replay ring of 512 x 64 bits, descriptors by sequence number, packet
       table, ack, nak and timeout handling from ``dn_bc``
   * - ``u_regs``
     - ``rpt_regs``
     - hclk
     -
     - AHB-Lite slave, register file, hclk side of the configuration and
       counter copies
   * - ``u_rx_cfg``, ``u_tx_cfg``
     - ``rpt_link_cfg``
     - rx, tx
     -
     - Link side of the copies, configuration shadow, counter snapshot
   * - ``u_rx_occ``, ``u_tx_occ``, ``u_hclk_mux``
     - ``rpt_occ``, ``rpt_clock_mux``
     - each
     -
     - Clock controllers and the hclk test mux
   * - ``u_rx_gate``, ``u_fwd_gate``, ``u_replay_gate``, ``u_local_gate``
     - ``rpt_root_gate``
     - rx, tx
     -
     - Root clock gates
   * - ``u_rx_rst_sync``, ``u_tx_rst_sync``, ``u_epoch_rst_sync``
     - ``rpt_reset_sync``
     - rx, tx
     -
     - Link reset synchronizers, sync epoch reset

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers
(``rpt_sram_*``, ``rpt_clock_gate``, ``rpt_clock_mux``, ``rpt_sync``,
``rpt_far_reset_sync``). The
macro instance inside an SRAM wrapper is ``u_mem``.

Memories
~~~~~~~~

Each pair of 32-bit macros holds the low half (``u_word0``, ``u_local0``)
and the high half (``u_word1``, ``u_local1``) of one 64-bit word, so there is
no mux between macros. Port A of a two-port macro writes and port B reads.

SRAM outputs go straight into a capture flop inside the wrapper, placed
beside the macro's pin edge, with no logic in between. By the Liberty tables
at their smallest load and slew, the slow-corner read takes 6.56 ns
(2P 512x32), 6.38 ns (1P 512x32) and about 5.2 ns (256x32). With the routed
loads and derates of the layout it takes 6.93 and 6.79 ns for the 512-word
macros, nearly the whole of either grade's period, so nothing else fits in that
stage. A read requested in
cycle n is in the capture flop from cycle n+2 on. Byte masks are tied to all
ones, ``A_DLY`` and ``B_DLY`` to 1, and the BIST inputs off. Memory enables
are forced off while ``scan_en`` is high.

Receive path (rx_clk)
~~~~~~~~~~~~~~~~~~~~~

``up_word`` enters an always-on input register and then an always-on second
stage, which holds the first word of a packet while the rx root gate opens.
The gated receive logic frames the packet, updates the CRC once per word
(flop to flop), compares the trailer and checks sequence and window. Words
are written into the reorder ring in arrival order while the CRC is still
being checked, and the write pointer rewinds if the packet is dropped.

Forward path (tx_clk)
~~~~~~~~~~~~~~~~~~~~~

The forward word path is:

#. reorder ring read, captured in the wrapper flops at the macro
#. hop match and route to the local buffer or onward
#. renumbering with the sender's ``next``
#. CRC update, one cycle per word from flops to flops
#. transmit mux (idle, sync, resent, new) and the ``dn_word`` register

A copy of the output word is registered beside the replay macros for the
replay write. The latency of this path is free, so register stages are added
wherever the placed path needs them. The CRC update is the one stage that
cannot be split.

The reorder release side prefetches the next descriptor, so packets leave back
to back and a sustained stream of 32-word packets fills every ``tx_clk``
cycle. A local packet enters the local buffer only when the whole packet
(length + 1 words) fits, otherwise the release stream waits. The AXI4-Stream
outputs come from a two-entry skid buffer, and ``m_axis_tready`` steers only
its load enables.

Packet and link format
----------------------

Forward words, headers, trailers and backchannel words are defined in
*Dunmore-RPT interface*, sections Forward word and Backchannel word. The
block uses the CRC-32 and CRC-5 functions of ``rtl/rpt_pkg.sv``, and the
bench carries independent copies.

Link protocol
-------------

The hop runs selective-repeat ARQ with 8-bit sequence numbers, so ``WINDOW``
stays at or below 128. The rules seen at the ports are in
*Dunmore-RPT interface*, section Link protocol. Below is how the units keep
them.

Receiver
~~~~~~~~

- The scoreboard holds one entry per sequence offset below ``WINDOW``, in
  flops. A stored packet at offset 0 commits together with the stored run
  behind it, in the cycle that judges its trailer: ``expected`` and the
  commit slot move past the whole run and the run's entries clear at once.
- The stored run behind ``expected`` is found in two register stages after
  each change of the scoreboard, so the wide search stays off the ack path.
  The first stage finds the first free position after ``expected`` with a
  tree search on the scoreboard as it stands. The second registers the
  run's scoreboard bits, its length, and ``expected`` and the commit slot
  past it. Good packet ends are at least three cycles apart, and the next
  one comes at least three cycles after a sync word or a flush, so both
  stages are current when a trailer is judged.
- A packet whose scoreboard entry is set is a duplicate at any offset below
  ``WINDOW``, also after the WINDOW register has been lowered under the
  offset of a packet that is still stored.
- Packets are numbered by slot, a count that advances by one per committed
  packet. A sequence maps to its slot through an offset that a sync moves.
  The descriptor (start word, length, hop, type) is written at its slot
  address in ``u_desc``.
- A packet is accepted only while its slot is below the synchronized release
  slot plus 256, so a descriptor is never overwritten before it is released.
- Ring space is reserved at the header from its length. The storage rule
  keeps 33 words and one storage entry free for every missing sequence below
  the highest stored one. A missing packet can then always be stored, however
  the losses fall.
- A storage-order list of ``WINDOW`` entries, in flops, lets the receiver
  reclaim ring space in storage order, skipping released and dropped packets.
- The commit slot crosses to ``tx_clk`` as a Gray count once the descriptor
  and the words are written. After a filled gap the Gray count follows the
  commit slot one step a cycle. The release slot comes back the same way
  after a packet's last read.

Pause levels
~~~~~~~~~~~~

Pause must leave room for everything that arrives before the upstream sender
reacts. Let L be the pause loop, counted in ``rx_clk`` cycles from a word at
``up_word`` through the block to ``up_bc``, on to the upstream sender and back
to ``up_word``. A packet is stored whole at its trailer, so the packet that
takes the ring over PAUSE_WORDS adds up to 33 words before pause can start.
The sender may also finish a maximum packet (33 stored words), and a minimum
packet takes 3 cycles. The levels must then satisfy

- PAUSE_WORDS + 33 + (L - 1) + 33 <= 512
- PAUSE_PACKETS + L / 3 (rounded up) + 1 <= ``WINDOW``

The reset values (PAUSE_WORDS = 400, PAUSE_PACKETS = ``WINDOW`` - 24) hold
for L up to 47 cycles, which the words level sets. The packet level still
allows 69. These levels serve loss-free traffic. After a loss the
storage rule can still drop a packet for lack of space, and the resend
recovers it. The integration notes give the share of L that the links may
take.

Sender
~~~~~~

- The replay table holds ``WINDOW`` entries in flops, each with its state
  and the cycle at which its last transmission started. Replay descriptors
  are stored in ``u_desc`` by sequence number.
- The sender counts outstanding packets against the WINDOW register and
  replay words against the 512-word ring.
- A nak acts as an ack of its sequence first, then asks for a resend. A nak
  of a packet whose last transmission started fewer than HOLDOFF cycles ago is
  ignored, because each out-of-order arrival behind one loss naks it again.
- The timeout scan visits one table entry per cycle. The replay gate stays
  open while any packet is outstanding, so the scan never stops.
- Resends go ahead of new packets, and nak'd resends ahead of timed-out ones.
  Pause holds back new packets only. Resends and sync words always go,
  because only the expected packet can drain a receiver that waits on a loss.
- The replay word macros are single-port, so each cycle they either write a
  sent word or read a resent one. When a resend follows a new packet, the
  transmitter sends idle words until that packet's last word is written, then
  reads. The replay-pipeline model contains exactly this stall and no other.
- A nak that passes its hold-off while a new packet or another resend is
  still going out is parked with its descriptor. It starts in the first cycle
  with no new word left to write, which puts its header at ``dn_word`` 4
  cycles after the trailer. Each nak acknowledges the packets below its own,
  so only the latest can be owed and one parked entry is enough. The timeout
  scan serves timed-out packets.
- A packet's replay space is freed after its ack and after the last word of
  any resend in progress has been read.

Sync
~~~~

A sync episode clears the replay table one entry per cycle, counting each
unacknowledged packet that it drops. The epoch lets the sender tell the
confirmation of its current sync word from one left over from an earlier
episode. Because the episode ignores acks, naks and sync requests, and both
links deliver in order, nothing sent under the old numbering can act on the
new one.

On the receive side a sync only moves the sequence-to-slot offset and drops
the stored out-of-order packets. Committed packets keep their slots, so slot
pointers never jump on a sync.

Protocol decisions
~~~~~~~~~~~~~~~~~~

These rules were settled while the protocol was worked through case by case,
and each answers a failing case in the design review table (R1 to R6):

- the storage rule of 33 words and one entry per missing sequence (R1)
- sync episodes with epochs, repeated every 64 cycles until confirmed (R2)
- a fresh configuration copy after a link reset, with no packet moved
  before it loads (R3)
- acks, naks and sync requests ignored during an episode (R4)
- the fixed 48-bit sync pattern and the inverted epoch (R5)
- an hclk holding register without reset for the configuration copy (R6)
- a nak also acts as an ack of its sequence

Latency budgets
---------------

Both targets are counted at the ports without contention. Each line below is
one clock edge after the event at the input port.

Ack turnaround, at most 6 ``rx_clk`` cycles from the trailer at ``up_word``
to its ack at ``up_bc``:

#. input register takes the trailer
#. always-on second stage
#. CRC compare registered
#. scoreboard and ``expected`` updated, ack owed
#. ``up_bc`` register

Resend start, at most 9 ``tx_clk`` cycles from a nak at ``dn_bc`` to the first
resent word at ``dn_word``:

#. input register takes the nak
#. always-on second stage
#. decode, range test and slot registered; descriptor read issued
#. time stamp looked up and elapsed time registered; descriptor sampled
#. descriptor captured; hold-off compare drives the word read
#. first replay word sampled by ``u_word0`` and ``u_word1``
#. word captured in the wrapper flops
#. ``dn_word`` register

The ack takes 5 cycles and the resend 8, as the latency run measures. The
plan had 7 for the resend. The always-on second stage on ``dn_bc`` holds a
backchannel word while the replay gate opens, and it takes one of the two
spare cycles. The descriptor read is issued speculatively at the decode
stage, so the single-port descriptor macro costs no extra cycle when no
descriptor write competes. A read lost to a descriptor write is repeated one
stage later, when the transmitter is still busy with the packet that the
write started. The spare cycle of the ack covers the receive gate.

Behind a new packet the first read waits for the cycle after the trailer is
at ``dn_word``, in which the trailer is written, so the resent header follows
the trailer by 4 cycles.

Clocks, modes and gating
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 16 42

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Clocks
   * - ``rx_clk``
     - 8.333 ns
     - 0.25 ns
     - 0.05 ns
     - Receive unit, reorder write side
   * - ``tx_clk``
     - 8.333 ns
     - 0.25 ns
     - 0.05 ns
     - Reorder read side, extractor, transmitter, replay unit
   * - ``hclk``
     - 20 ns
     - 0.5 ns
     - 0.05 ns
     - Register port
   * - ``scan_clk``
     - 40 ns
     - 1 ns
     - 0.05 ns
     - All chains in shift, the hclk domain in capture

The four clocks are asynchronous to each other. The SDC names equal the port
names.

Setup closes at the slow corner (1.08 V, 125 C, max RC). Hold closes there
and at the fast corner (1.32 V, -40 C, min RC), whose SRAM views are
characterised at -55 C. All three modes close at both corners, with a flat
derate of 5% early and late on cells and nets.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Link trees
     - hclk tree
   * - ``func``
     - 0
     - 0
     - functional clock
     - ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - two functional pulses
     - ``scan_clk``

Each link clock enters a clock controller (``rpt_occ``) beside its pin. It
holds a pulse gate on the functional clock, open in ``func``, followed by a
select between that gate and ``scan_clk``. After ``scan_en`` falls in
``capture`` the controller passes exactly two functional pulses (launch and
capture) and then nothing until ``scan_en`` rises. Its pulse counter runs on
the functional clock and takes ``scan_en`` through a synchronizer. The
select is driven by ``test_mode`` and ``scan_en`` directly, so case analysis
fixes one clock per tree in each mode. ``hclk`` passes a test mux that selects
``scan_clk`` whenever ``test_mode`` is 1.

Paths between domains are asynchronous in ``func`` and ``capture``. In
``shift`` all trees run from ``scan_clk`` and are timed together.

Clock gating
~~~~~~~~~~~~

Four root gates sit right after the clock controllers:

- ``u_rx_gate`` clocks the receive datapath and the reorder write side.
- ``u_fwd_gate`` clocks the reorder read side, the extractor word path and
  the transmitter.
- ``u_replay_gate`` clocks the replay unit and its macros.
- ``u_local_gate`` clocks the local buffer, its macros and the AXI4-Stream
  skid buffer.

Each is a scan clock gate (``sg13g2_slgcp_1``) whose test enable is
``scan_en``. Its enable register runs on the ungated clock and samples the
units' request, so a request high in cycle n gives the gated flops an edge at
the end of cycle n+1. The configuration shadows and counter snapshots in
``rpt_link_cfg`` sit behind leaf gates that open only when they load, and so
does each entry of the per-packet tables and the word queues (section Entry
clock gates).

The rx gate opens on the first non-idle word in the input register. It stays
open while pause is asserted, while any backchannel word is owed, during the
sync-request loop and for a few cycles after the synchronized release slot
moves, so that pause can fall while the upstream sends only idle words. It
also opens while the receive configuration copy is acknowledged, so that
pause follows new levels on an idle link. The last ``up_bc`` word before the
gate closes is a word of kind none with the current pause, because ``up_bc``
holds its value while the gate is closed.

At least 90% of all flops sit behind a functional clock gate. The
controllers' own pulse gates do not count. The always-on flops are the
controllers, the gate-enable registers, the input stages, the synchronizers,
the handshake flops of ``rpt_link_cfg`` and the register port's bus
interface. Idle standard-cell power must stay at or below 15% of full load.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 2.7 ns from every clock pin to every flop and
macro clock pin that it reaches, through controller, test mux and gate. It
holds at every corner, in each mode for every pin that clocks flops or macros
there:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Mode
     - Clock pins
     - Path of ``scan_clk``
   * - ``func``
     - ``rx_clk``, ``tx_clk``, ``hclk``
     -
   * - ``capture``
     - ``rx_clk``, ``tx_clk``, ``scan_clk``
     - ``hclk`` test mux to the ``hclk`` domain
   * - ``shift``
     - ``scan_clk``
     - Both controller selects and the ``hclk`` test mux, to every tree

At the slow corner a mux or gate level costs about 0.3 ns. In ``func`` a
clock enters at its pin, passes the controller's pulse gate and select and a
root gate, and then its tree. In ``shift``, and for the ``hclk`` domain in
``capture``, ``scan_clk`` enters at its own pin and reaches the controller's
select, or the ``hclk`` test mux, over a buffered route that takes the place
of the functional pin and the pulse gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``func`` and capture pulses (ns)
     - ``scan_clk`` in shift (ns)
   * - Route from the pin to the controller
     - 0.1
     - 0.5
   * - Controller pulse gate
     - 0.3
     -
   * - Controller select
     - 0.3
     - 0.3
   * - Root gate
     - 0.3
     - 0.3
   * - Entry gate, behind which the tree builder balances the whole domain
     - 0.3
     - 0.3
   * - Tree to the farthest sink
     - 1.3
     - 1.3
   * - Margin
     - 0.1
     - 0.0
   * - Total
     - 2.7
     - 2.7

The entry gates of release 1.4 (section Entry clock gates) add a gate level to
the tables and queues, and the tree builder balances every other sink of the
domain with them, so the whole domain moves. On the first layout with them
(run W1, 120 MHz) the latest ``tx_clk`` sink came at 2.163 ns in ``func``
(release 1.3: 2.048 ns), ``rx_clk`` at 2.059 ns (1.401 ns) and ``scan_clk`` in
``shift`` at 2.568 ns (2.329 ns). Moving each root gate's entry gates behind a
buffer of their own (runs W2 and W3) left ``shift`` at 2.574 ns or worse, and
a tree built without the gates' time left the clock controllers' flops
unbalanced (W5), so the tree is built as before. In the 135 MHz grade the SRAM
read clock lead adds to ``tx_clk``'s skew, and a lead that overshot by a tree
stage took it to 0.613 ns (W8). The lead step now keeps the nearer of its last
two taps (W9, 0.481 ns). The records are in ``runs/closure_power.rst``. The final figures of each configuration are in
the README.

The ``hclk`` domain has no controller and no root gate, so in ``capture`` its
path from ``scan_clk`` (route, test mux, tree) is shorter than the shift row.

At the Liberty fanout limit of 8, which binds the tree too, five levels serve
32,768 sinks, more than any domain has. The rest of the tree is the wire to
the farthest sink, driven by repeaters. On Metal3 to Metal5 the wire's own RC
delay is small against a repeater's, so the repeaters stand up to 400 um apart
(``CTS_BUF_DISTANCE``). Each stage then costs 70 to 110 ps at the slow
corner, about 0.4 ns per mm with the leaf levels, where the tool's shortest
spacing of 40 rows (151 um) cost about 0.6 ns per mm. With the column of
macros at 0.21 of the core width, ``tx_clk`` reached 2.33 ns after the tree
at the short spacing and 1.72 ns at 400 um (runs P8 and P9).

The reorder channel's west end is about 2.0 mm from the ``tx_clk`` pin, and
its east end about 1.3 mm from the ``rx_clk`` pin. The farthest ``tx_clk``
flops are the transmit error counters, which the register port copies and
which therefore sit beside it in the south-west, about 2.5 mm from the pin.
Their tree takes about 1.0 ns from the root gate. The ``scan_clk`` pin sits on
the south edge between the reorder and replay stacks, about 1.8 mm from the
receive controller and 1.4 mm from the transmit controller, and its route to
the transmit select takes about 0.5 ns. The tree builder balances the three
trees in ``shift``, so ``scan_clk`` reaches every sink within a few tenths of
a nanosecond of the latest tree.

Skew is at most 0.6 ns per domain, flops and macros together, in every mode.
In ``func`` and ``capture`` the sinks of one clock pin form a domain. In
``shift`` all ``scan_clk`` sinks form one domain, the three trees together,
because the paths between trees are timed on that one clock. SRAM clock pins
may be scheduled early inside that target, which helps both the read path and
the macros' input hold of 0.85 to 1.03 ns, while the flops share the rest. The
120 MHz grade keeps the tree balanced. The 135 MHz grade schedules the read
clocks of the four 512-word macros 0.35 ns early, and its flops share the other
0.25 ns (section Timing budget of the 135 MHz grade).

Gate-enable registers and the other always-on flops are balanced with the
gated leaves. Clocked at the root instead, they would arrive about 1.9 ns
early and break the skew target. Balanced, the register-to-gate path keeps
about 5.5 ns at the slow corner. That is the 8.333 ns period less 2.1 ns from
the gate's clock pin to the leaves, 0.25 ns of uncertainty and about 0.5 ns of
clock-to-output and gate setup, and about 4.6 ns at 7.407 ns. The enable
logic ahead of the registers gets a full cycle.

In ``shift`` the three trees run from ``scan_clk`` with different insertion
delays, so paths between trees see the difference as skew. Hold on those
paths is closed at the fast corner by the repair step, within the repair
cells of the size plan. In ``shift`` the clock check holds every tree and
all ``scan_clk`` sinks together to the insertion and skew limits above,
counted from the ``scan_clk`` pin. It also reports each tree and the
difference between trees beside the worst hold paths.

Scan
~~~~

All flops but the controllers' are scan flops. There are eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``), each within one clock domain and
balanced within it. They are stitched by location after global placement,
and none ends on a synchronizer's first stage. Resets bypass their
synchronizers to the reset ports while ``test_mode`` is 1.

Resets
------

The effect of each reset at the ports is in *Dunmore-RPT interface*, section
Resets. All resets are active low and asserted asynchronously.

- ``rx_rst_n`` and ``tx_rst_n`` pass through ``rpt_reset_sync`` (asynchronous
  assertion, deassertion on the domain's always-on clock).
- ``hresetn`` is deasserted synchronously to ``hclk`` by the fabric, as AMBA
  requires, so the register port uses it directly, timed by recovery and
  removal. A two-stage synchronizer in ``hclk`` would lose the first transfer
  after reset. The link domains take it from ``link_hresetn``, a register
  port flop that it clears, so that every path from the port ends in
  ``hclk``.
- A flop of a running domain sees a reset of another domain, or
  ``hresetn``, only through ``rpt_far_reset_sync``, which synchronizes both
  edges on the local clock. An asynchronous clear between two edges could
  meet an edge at which the flops it reaches are loading, and leave
  ``expected`` or a replay descriptor half updated.
- The sync epoch clears only while all three resets are asserted
  (``u_epoch_rst_sync`` on ``tx_clk``). Then the replay unit is itself in
  reset, and no reset or pair of resets can let an epoch repeat while its
  confirmations may still arrive.
- All flops have an asynchronous reset, except SRAM capture flops, wide data
  registers that are always written before they are read, and the
  configuration holding register.

Reorder buffer
~~~~~~~~~~~~~~

A slot pointer is cleared only through a flag handshake between the two
sides. While one side is in reset, the other holds its synchronized copy of
that side's pointer in reset, from two cycles of its own clock after the
reset. A pointer that jumps at its reset can be sampled mid-jump in those
cycles, so each pointer copy has a third stage, which the reset clears
before the local side loads it. After ``rx_rst_n`` the tx side finishes the
packet that it is releasing, clears its side and answers through a
synchronized flag. ``tx_rst_n`` empties the buffer the same way from the
other side. No Gray count ever jumps while the other side samples it, and
``up_word`` takes no packet until both sides are clear.

Configuration copy
~~~~~~~~~~~~~~~~~~

The RW registers are copied into each link domain through a four-phase
handshake whose idle value equals its reset value. When a copy starts, the
RW values are loaded into an ``hclk`` holding register without reset. It
stays stable until the handshake has returned to idle, so ``hresetn`` during
a copy cannot change what the link side loads. The link side loads nothing
while its synchronized ``hresetn`` is asserted, which is from the third edge
of its clock after ``hresetn`` falls.

After its reset a link domain raises a need flag, which starts a fresh
copy of the current register values. Until that copy has loaded, the domain
moves no packet. Counters and STATUS travel the other way by the same kind of
handshake, from snapshot registers that hold still during the copy. The
register port loads a copy only after the acknowledge has passed its two-stage
synchronizer, so a read shows a link event no sooner than three ``hclk``
cycles after the link domain counted it.

Crossings
---------

Each crossing is a synchronizer or data held stable by a handshake. There is
no combinational path between clock domains.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - From, to
     - Method
   * - Commit slot
     - rx to tx
     - Gray count through ``rpt_sync``
   * - Release slot
     - tx to rx
     - Gray count through ``rpt_sync``
   * - Reorder reset flags
     - rx and tx
     - Level flags through ``rpt_sync``
   * - Reorder words and descriptors
     - rx to tx
     - Two-port macros, read only after the commit slot has crossed
   * - Configuration request and acknowledge
     - hclk and each link
     - Four-phase handshake through ``rpt_sync``
   * - Configuration data
     - hclk to each link
     - Holding register, stable through the handshake
   * - Need flag
     - each link to hclk
     - ``rpt_sync``
   * - Counter and status copy
     - each link to hclk
     - Four-phase handshake, snapshot held stable
   * - ``link_hresetn``
     - hclk to each link
     - ``rpt_far_reset_sync``
   * - ``rx_rst_n``, ``tx_rst_n``, ``link_hresetn``
     - to the epoch reset, ``tx_clk``
     - ``rpt_reset_sync``, asserted only with ``tx_rst_n``
   * - ``rx_rst_n``, ``tx_rst_n``
     - port to its link domain
     - ``rpt_reset_sync``

Each crossing and each asynchronous reset input is bounded by
``set_max_delay -ignore_clock_latency`` of at most one link period (8.333 ns)
with ``set_false_path -hold``. The mode constraints have no clock groups and
no blanket false paths. The flow constraints, which hold all four clocks at
once so that one layout is repaired for every mode, make ``hclk`` and
``scan_clk`` physically exclusive: they share the hclk tree behind its mux,
and no mode runs both.

Each link reset also clears the far side's ready flag and its copies of the
slot pointers in the reorder buffer, through ``rpt_far_reset_sync`` on the
far side's clock, on both edges.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input
     - Output
   * - West
     - ``up_word``, ``up_bc``
     - ``rx_clk``
     - 3.3 ns
     - 3.3 ns
   * - East
     - ``dn_bc``, ``dn_word``
     - ``tx_clk``
     - 3.3 ns
     - 3.3 ns
   * - North
     - ``m_axis_*``
     - ``tx_clk``
     - 4.2 ns
     - 4.2 ns
   * - South
     - AHB-Lite, ``hresetn``
     - ``hclk``
     - 10 ns
     - 10 ns

Each budget is the delay outside the block, counted from the mean clock
arrival at the port registers. Every output is driven by a flop, and no input
reaches an output without a register. Inputs go to flops with at most a
buffer between. Two exceptions are allowed by their protocols:
``m_axis_tready`` steers the load enables of the skid buffer, and the AHB-Lite
inputs are decoded into the register port's flops (``hsel``, ``htrans`` and
``hready`` qualify the address phase so that an IDLE completes with zero wait
states, ``haddr`` selects the read data, and ``hwdata`` is clamped and
decoded into the registers that it writes). ``hresetn`` reaches only the
register port's flops, by recovery and removal. Port drivers and loads are
given in the integration notes.

Test pins
~~~~~~~~~

``test_mode`` is static. ``scan_en`` switches between shift and capture, and
reaches every scan flop's scan enable, the test enables of all 152 clock
gates (the four root gates, the eight leaf gates of the configuration and
counter copies and the 140 entry gates of section Entry clock gates) and both
clock controllers. It is timed in both test modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Reference
     - Budget
   * - ``shift``
     - ``scan_in``, ``scan_en`` (inputs), ``scan_out`` (outputs)
     - ``scan_clk``, mean arrival
     - 0 to 5 ns outside the block
   * - ``capture``
     - fall of ``scan_en``
     - its own edge at the port
     - one link period (8.333 or 7.407 ns) to every flop and clock gate

In ``shift`` the tester drives ``scan_en`` like ``scan_in``, so its setup and
hold at every scan enable are timed against ``scan_clk``. In ``capture`` each
clock controller sends its first pulse no sooner than three link periods
(25 ns) after ``scan_en`` falls at the port: two synchronizer stages and the
pulse enable. One link period is therefore a safe bound on the fall at every
link-domain flop, and the controller bench asserts a wait of at least
3 x 8.333 - 2.7 = 22.3 ns in every capture (3 x 7.407 - 2.7 = 19.5 ns in the
135 MHz grade) (the 2.7 ns allows for the
synchronizer's clock arriving up to the insertion limit after the edge that
samples the fall). The ``hclk`` domain captures on ``scan_clk``, against which
``shift`` times the same paths. ``scan_en`` rises again only after both pulses,
so it has no hold check in ``capture``. Case analysis holds only the
controllers' selects (and, in ``shift``, their synchronizers' first stages)
and the ``hclk`` test mux, never the ``scan_en`` port in a test mode.

Speed grades
------------

The block comes in two speed grades from one RTL, testbench, outline, pin
plan, macro plan and set of modes. They differ only in the period of
``rx_clk`` and ``tx_clk`` in ``func`` and ``capture``:

.. list-table::
   :header-rows: 1

   * - Grade
     - Link period
     - Forward rate at one word a cycle
     - Sign-off configuration
   * - 120 MHz
     - 8.333 ns
     - 7.68 Gb/s
     - ``signoff/dunmore_rpt.toml``
   * - 135 MHz
     - 7.407 ns
     - 8.64 Gb/s
     - ``signoff/dunmore_rpt_135.toml``

``hclk`` stays at 50 MHz and ``scan_clk`` at 25 MHz in both. Every other
target holds unchanged in both grades: the uncertainty (0.25 ns on the link
clocks, 0.05 ns hold), insertion of at most 2.7 ns and skew within 0.6 ns per
domain, ack turnaround of at most 6 ``rx_clk`` cycles and resend start of at
most 9 ``tx_clk`` cycles, idle power at most 15% of full load, at least 90%
of flops behind clock gates, static IR drop within 2% per rail, and the port
budgets of section Port timing, which are the external devices' delays and do
not scale with the period. The bound on crossings, asynchronous inputs and
the fall of ``scan_en`` in ``capture`` is one link period, 7.407 ns in the
faster grade, and the clock controllers' shortest wait after that fall is then
3 x 7.407 - 2.7 = 19.5 ns.

The periods are set in one place, ``constraints/grades.tcl``. Each mode's
constraint file reads the period there for the grade that ``LINK_GRADE``
names; make sets it from ``GRADE`` (``make ... GRADE=135``), and each sign-off
mode names it. The 135 MHz grade builds in ``build/grade_135`` and the
120 MHz grade keeps ``build/``. The bench runs every test of the 135 MHz
grade at ``+period_ns=7.407``.

Timing budget of the 135 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The starting point was release 1.1's layout (run R8) timed at 7.407 ns at the
slow corner: 102 setup ends missed. 97 of them are SRAM read ends of the four
512-word macros and five are ends of the replay unit's nak look-up. The
figures below come from R8's and G3's sign-off reports at the slow corner,
where the period binds, with derates, routed loads and the clock tree as
extracted.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - Budget at 7.407 ns
     - Assumes
   * - SRAM read stage, 512-word macros (clock pin to capture flop)
     - Read 6.93 ns (2P 512x32) or 6.79 ns (1P 512x32) from the clock pin,
       capture setup 0.32 ns (``sg13g2_sdfrbpq_1``) and uncertainty 0.25 ns
       give 7.50 and 7.36 ns when macro and capture flops are clocked
       together. R8's tree clocked the macro pins 0.1 to 0.2 ns after their
       capture flops, so the stage missed by 0.17 ns (2P) and 0.12 ns (1P).
       With the read clock 0.35 ns ahead of its earliest capture flop it
       takes 7.15 and 7.01 ns. G3 measured +0.23 to +0.25 ns.
     - Read clock leads its capture flops by 0.35 ns
   * - SRAM read stage, 256-word macros
     - +0.73 to +0.90 ns on R8 with the tree as built
     - No lead
   * - SRAM read stage hold (macro to capture flop)
     - The lead takes its own size off this hold margin. The macros' read
       takes at least 2 ns at the fast corner, and G3 measured at least
       2.08 ns of hold slack there and 5.77 ns at the slow corner.
     - Lead as above
   * - SRAM input setup (address, data, enables into the macros)
     - At least 1.5 ns to spare on R8. The lead takes 0.35 ns of it from the
       512-word macros, leaving about 1.15 ns, and adds the same to the
       margin of the macros' input hold of 0.85 to 1.03 ns.
     - Lead as above
   * - Word path (capture flops onward to the output mux, ``dn_word`` and the
       skid buffer)
     - At least 3.6 ns to spare on R8. The capture flops keep their place in
       the tree, so the lead does not touch these paths.
     - Capture flops balanced with the rest of the domain
   * - Nak look-up (``u_replay.nak_slot`` to ``u_replay.nak_elapsed``)
     - -0.30 ns on R8, as sized for 8.333 ns: a ``nand2_1`` into 120 fF
       (1.13 ns), an ``inv_1`` (0.75 ns) and an ``a22oi_1`` (0.77 ns) on the
       path. Sized for 7.407 ns from synthesis on, and by a timing ECO whose
       setup margin reaches 0.3 ns, it has room.
     - Flow and ECO sized for 7.407 ns
   * - Clock in ``func`` and ``capture``
     - Insertion at most 2.7 ns from every pin. Skew within 0.6 ns per
       domain, flops and macros together: 0.35 ns of lead leaves 0.25 ns for
       the flops, which spread over 0.17 ns on R8 (``tx_clk``).
     - The tree as in release 1.1, with the four read clocks tapped nearer
       the root
   * - Clock in ``shift``
     - All ``scan_clk`` sinks form one domain, so the receive and ``hclk``
       trees must arrive inside the transmit tree's window, from its earliest
       read clock to its latest flop (0.6 ns wide). On G3 in ``shift`` the
       receive tree arrived from 2.005 to 2.080 ns and the ``hclk`` tree from
       2.064 to 2.106 ns, inside the transmit tree's 1.676 to 2.127 ns.
     - The ``scan_clk`` routes as in release 1.1

The read clock of each 512-word macro is taken off its leaf once the tree is
built and hung on the same tree nearer to its root (``flow/sram_clock_lead.tcl``),
so that it leads the earliest of its capture flops by ``SRAM_CLOCK_LEAD_NS`` =
0.35 ns at the slow corner. The tap stays behind the same root gate, so the
macro's clock gating does not change. It keeps the leaf's polarity: the new
cell is an inverter where an odd number of inverters stands between the tap and
the old leaf, and a buffer otherwise. The clock check takes only rising
arrivals from each clock pin, so an inverted macro clock would fail it as
unreached. The tap moves in whole tree stages of 70 to 110 ps, so the lead is a
target met to within about one stage. What binds is the skew bound of each
domain, in every mode and at every corner, and ``make clock-check`` holds it.
The 120 MHz grade keeps the balanced tree (``SRAM_CLOCK_LEAD_NS`` = 0), where
the read stage has 0.76 ns to spare.

Two other ways were weighed and not taken:

* A capture flop with a smaller setup. The non-scan ``sg13g2_dfrbpq_1`` has
  about 0.19 ns of setup against 0.32 ns, a gain of 0.13 ns. On R8's tree the
  read stage missed by 0.17 ns (2P) and 0.12 ns (1P), so the 2P read would
  still miss by 0.04 ns and the 1P read pass by 0.01 ns. With macro and
  capture flops clocked together the 2P read is 0.09 ns over (7.50 ns), and
  the gain would leave 0.04 ns. Neither leaves a margin, and the 128 capture
  flops of the four macros would leave the scan chains, with the read data
  path untested.
* A read stage of two cycles, as a multicycle path from the macro to its
  capture flop. The forward path reads the reorder buffer and the replay
  buffer every cycle in a sustained stream, so the macro's output does not
  stand for two cycles; holding it would need two macros interleaved per
  word half or half the read rate. Either changes the macro plan, and the
  extra cycle would take the resend start from 8 to 9 cycles, the limit.

The lead changes no RTL, no macro and no latency.

The pause loop ``L`` of section Pause levels is counted in ``rx_clk`` cycles.
Delay outside the block that is fixed in time costs an eighth more cycles at
135 MHz: the 47 cycles that the pause levels serve are 392 ns at 120 MHz and
348 ns at 135 MHz. The integration notes give the external share for each
grade.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle of width 1.5 times its height, with a starting
utilization of 53%:

- core area = (standard-cell area + macro area) / 0.53
- height = sqrt(core area / 1.5), width = 1.5 x height

The standard-cell area is taken at the floorplan with scan flops included.
The macro area comes from the kit's LEF views:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - 2P 512x32
     - 685.49 x 219.77
     - 2
     - 301,300.3
   * - 2P 256x32
     - 702.83 x 136.97
     - 3
     - 288,799.9
   * - 1P 512x32
     - 416.64 x 191.34
     - 2
     - 159,439.8
   * - 1P 256x32
     - 416.64 x 118.78
     - 1
     - 49,488.5
   * - Total
     -
     - 8
     - 799,028.4

The plan uses 799,029 um2, rounded up. The plan's estimate of 600,000 um2 of cells
gave a core of about 2,639,700 um2, or 1,990 x 1,327 um. Up to the RTL
freeze the outline was computed from the synthesized netlist. The cells' area
was taken with each flop at its scan twin's area (14.5 um2 more), since the
flops become scan flops after the floorplan, and with one tie cell for each
pin on a tie net. Height is rounded up to whole rows (3.78 um) and width to
whole sites (0.48 um), and the die adds a margin of 10.08 um, rounded up to
whole rows and sites, on each side.

From the freeze on, the die and core below are fixed inputs of the floorplan
settings (``DIE_AREA`` = 0 0 2073.12 1391.04, ``CORE_AREA`` = 10.08 11.34
2063.04 1379.70), so a later netlist change can't move the outline. The
floorplan only reports the utilization that the netlist gives inside it, and
the layout plan check (``make check-layout``) fails if the placed die or core
differs from the settings or from this section.

Macros are placed by offsets from the core edges, so they stay legal when the
outline changes.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9a182bb. Later RTL changes need a reason from a
report, a review finding or a failing test, named in the commit. The outline
below is derived from that RTL's netlist at the floorplan (sign-off run S2):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Instances at the floorplan
     - 35,801 (8 SRAMs, 4,708 tie cells, 6,687 flops)
   * - Standard-cell area, ties included
     - 591,122 um2
   * - Scan allowance (6,687 flops)
     - 97,063 um2
   * - Macro area
     - 799,028 um2
   * - Core area at 53%
     - 1,487,213 / 0.53 = 2,806,062 um2
   * - Core height
     - sqrt(2,806,062 / 1.5) = 1,367.74, rounded up to 362 rows: 1,368.36 um
   * - Core width
     - 1.5 x 1,368.36 = 2,052.54, rounded up to 4,277 sites: 2,052.96 um
   * - Core
     - 2,052.96 x 1,368.36 um, 2,809,188 um2, 52.9% utilization
   * - Die
     - 2,073.12 x 1,391.04 um, 2,883,793 um2

Macros
~~~~~~

Macros stay in R0 or MX, because their signal pins all lie on one long Metal2
edge and their supply pins run upright on Metal4. Each macro faces its logic,
and the two macros of a pair face one channel of 150 um. Halos are at least
40 um on pin sides.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Instance
     - Orient
     - Place
     - Pins face
   * - ``u_reorder/u_word0``
     - MX
     - south edge, west edge at 0.27 of the core width
     - up, reorder channel
   * - ``u_reorder/u_word1``
     - R0
     - above ``u_word0`` across the channel
     - down, reorder channel
   * - ``u_reorder/u_desc``
     - MX
     - above ``u_word1``, 40 um halo
     - up, release band
   * - ``u_extract/u_local0``
     - R0
     - north edge, west edge in line with the reorder stack
     - down, local channel
   * - ``u_extract/u_local1``
     - MX
     - below ``u_local0`` across the channel
     - up, local channel
   * - ``u_replay/u_word0``
     - MX
     - south-east corner
     - up, replay channel
   * - ``u_replay/u_word1``
     - R0
     - above ``u_replay/u_word0`` across the channel
     - down, replay channel
   * - ``u_replay/u_desc``
     - MX
     - above ``u_replay/u_word1``, 40 um halo
     - up, transmit band

The reorder stack and the local pair stand in one column, which divides the
core into a receive half to the west and a transmit half to the east. Only
the release band between the reorder descriptor macro and the local pair, and
the two channels, connect the halves. On the frozen core the column spans
x 564 to 1,267, the reorder stack y 11 to 778 and the local pair y 956 to
1,380, and the replay stack x 1,646 to 2,063 and y 11 to 703. The placer is
kept out of channel mouths by soft blockages where global routing shows
overflow.

The column's place follows from the areas of the two halves and from the
reorder channel, which both link trees must reach across its whole width. At
0.27 of the core width the receive half keeps 514 um of width (about
700,000 um2) for 284,000 um2 of receive and register-port cells, and the
transmit half, its channels included, about 900,000 um2 for 440,000 um2 of
transmit cells, at the placement density of 0.6. With the
column at 0.21 the receive logic spread north over the whole west edge and
``tx_clk`` reached the reorder channel's west end 0.13 mm later.

Regions and pins
~~~~~~~~~~~~~~~~

The regions follow the data flow. Receive logic fills the west half, and
writes the reorder channel from its west end. The register port sits in the
south-west corner beside its pins. The extractor and the reorder release logic
sit in the release band above the reorder stack and at the east ends of the
reorder and local channels. The transmitter and the replay unit, its packet
table included, fill the east half between the column, the replay stack and
the east pins.

In release 1.0 the local pair stood in the north-east corner, and the east
third of the core was walled by macros. The transmit logic then spread over the
whole north half, and the replay table (1,692 flops) was placed in the
north-west, 2.4 mm from the ``tx_clk`` pin. The table's only neighbours are
the replay timer, the transmit configuration copy and a few slot registers.
The configuration copy takes its values from the register port in the
south-west, so the placer pulled the table towards it, into the free area of
the north-west.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Ports
     - Pins
     - Place (frozen core)
   * - West
     - ``up_word``, ``up_bc``, ``rx_clk``, ``rx_rst_n``
     - 84
     - centred on the reorder channel, y 207 to 406
   * - East
     - ``dn_word``, ``dn_bc``, ``tx_clk``, ``tx_rst_n``
     - 84
     - above the replay stack, y 753 to 952
   * - North
     - ``m_axis_*``
     - 67
     - just east of ``u_local0``, x 1,307 to 1,473
   * - South
     - AHB-Lite, ``hclk``, ``hresetn``, test pins but ``scan_clk``
     - 102
     - west of the reorder stack, x 270 to 524
   * - South
     - ``scan_clk``
     - 1
     - between the reorder and replay stacks, x 1,457

Power grid
~~~~~~~~~~

- Metal1 followpins on the cell rows
- TopMetal1 and TopMetal2 straps over the whole core, with the block's supply
  pins on TopMetal2
- Metal5 straps over each SRAM, crossing its Metal4 supply pins (``VDD!`` and
  ``VDDARRAY!`` to VDD, ``VSS!`` to VSS)

Signals route on Metal1 to Metal5. Static IR drop is at most 2% per rail.

Size plan
---------

The plan was 31,000 cells as placed at ``WINDOW`` = 96, of which 3,000 were
tree, hold and repair buffers. The first synthesis gave 45,979 cells at 96 and
35,451 at 64, so ``WINDOW`` is 64, the lowest legal value
(``runs/trial_synthesis.rst``). The per-packet state that scales with
``WINDOW`` (receive scoreboard, storage-order list, replay table with its
start times) is kept in flops.

The design needs about 39,900 cells as placed. The breakdown below is that
of run R8, the layout of release 1.1 (``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - Purpose
     - Cells
   * - Logic from synthesis (6,687 scan flops and 23,304 other cells)
     - 29,991
   * - Clock gates, clock controllers and the ``hclk`` test mux
     - 27
   * - Clock-tree cells, always-on branch buffers included
     - 1,392
   * - Hold buffers (437 after the tree, 157 in the timing ECO)
     - 594
   * - Balanced trees of ``scan_en`` and the reset nets
     - 1,471
   * - Setup, slew and fanout repair (3,531 in timing-driven placement, 358 at
       placement, 713 after the tree, 680 gates rebuilt)
     - 5,282
   * - Port buffers
     - 309
   * - Tie cells (209 shared on SRAM bus pins, 88 on single-bit SRAM pins,
       513 on standard cells, mostly reset pins of flops without a reset,
       2 on ports)
     - 812
   * - Antenna diodes
     - 6
   * - SRAMs
     - 8
   * - Total
     - 39,892

Liberty's fanout limit of 8 holds on signals as on clocks, and the
floorplan's 584 signal nets with more loads need at least 3,594 buffers
(``scan_en`` alone 955). ``scan_en`` and the reset nets are built as
balanced trees on the placement, and the other nets are buffered by the
timing-driven placement. Hold is repaired to 0.05 ns ahead of routing and to
0.08 ns by the timing ECO on the extracted wires, and nothing is repaired at
global route. From release 1.4 every configuration repairs hold to 0.1 ns in
two ECO rounds, the second on the first round's extracted layout. The router's
own timer reads hold into SRAM data pins 30 to 40 ps above sign-off's on the
same parasitics, which no round can see, so the margin carries that offset. A tie cell drives up to 8 constant SRAM bus pins
within 60 um. The tie cells that every flop without a reset needs (the kit
has no scan flop without one), the hold buffers into the SRAMs and the
buffers on data nets make up most of the difference to the plan. The
specification's ceiling is 62,000.

The 135 MHz grade places 40,815 standard cells (run G3), 931 more than the
120 MHz grade:

.. list-table::
   :header-rows: 1

   * - Purpose
     - 120 MHz (R8)
     - 135 MHz (G3)
   * - Logic from synthesis
     - 29,991
     - 30,666
   * - Clock-tree cells, always-on branch buffers and SRAM clock taps
     - 1,392
     - 1,389
   * - Hold buffers (after the tree, timing ECO)
     - 594 (437, 157)
     - 751 (372, 379)
   * - Balanced trees of ``scan_en`` and the reset nets
     - 1,471
     - 1,470
   * - Setup, slew and fanout repair
     - 5,282
     - 5,416
   * - Port buffers, tie cells and antenna diodes
     - 1,127
     - 1,096
   * - Clock gates, controllers and test mux
     - 27
     - 27
   * - Total, with the 8 SRAMs
     - 39,892
     - 40,823

Synthesis at 7.407 ns gives 675 more cells of logic, and the timing ECO's hold
margin of 0.1 ns puts in 222 more hold buffers than the 120 MHz grade's
0.08 ns.

The compact derivative places 39,832 standard cells (run CD2, ``make
cell-breakdown DERIVATIVE=compact``), 52 fewer than the 120 MHz grade. It has
240 more hold buffers (834: 508 after the tree, 326 in its two ECO rounds at
0.1 ns) and 581 fewer setup, slew and fanout repair cells (6,172), most of
them gates that the repair after the tree rebuilt (320 against 680).

Power
-----

Standard-cell power at full load is measured at the typical corner on the
routed netlist and its parasitics, with the activity of the sustained run
(``make power-activity``, ``make power-ratio``). In release 1.3 the 120 MHz
grade drew 52.802 mW in standard cells and 28.540 mW in the SRAMs (sign-off
run S15, section Result of *Idle-power result*). The target of release 1.4 is
at most 47.52 mW for that grade, 10% less. Its idle power must stay at or
below 3.654 mW, its release 1.3 figure, and no other configuration's idle
power should rise against release 1.3 (3.809 mW at 135 MHz, 3.502 mW for the
compact derivative). Every other target of this specification is kept.

Full load in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell power at full load by class, run S15
   :header-rows: 1
   :widths: 52 16 16

   * - Class
     - Cells
     - mW
   * - Clock tree to the root gates (controllers, test mux, root gates and the
       always-on branches' buffers)
     - 159
     - 1.661
   * - Clock tree below the root gates, leaf gates included
     - 1,250
     - 11.334
   * - Flop clock pins (6,697 flops)
     -
     - 28.755
   * - Flop data
     -
     - 5.148
   * - Enable multiplexers found by structure
     - 274
     - 0.026
   * - Data logic
     - 24,523
     - 3.555
   * - Repair and hold buffers, ``scan_en`` and reset trees
     - 6,666
     - 2.193
   * - Port buffers
     - 309
     - 0.133
   * - Total
     - 39,878
     - 52.803

The table is written by ``make power-classes`` from the same netlist,
parasitics and activity as the power check. The flops' clock-pin share is
measured by a second report on the flops in which every pin but the clock
holds its value. Most hold logic is mapped into and-or gates that do not read
their flop's output, so the structural rule finds few enable multiplexers, and
the rest is counted as data logic. The 135 MHz grade (59.235 mW) and the
compact derivative (53.015 mW) split in the same proportions.

Flop clock pins and the tree below the root gates take 76% of the figure, and
the data logic little, because at full load every root gate is open. A flop
that holds its value still draws about 5.1 uW from its clock pin at 120 MHz, and each leaf
inverter of the tree (8 flops) about 6.3 uW. The per-packet tables and the
small word queues hold 3,200 flops and draw 16.4 mW between them, 31% of the
standard-cell power, although a table entry is written about once in 64
packets and a queue entry once in four words:

.. list-table:: Tables and queues kept in flops, run S15
   :header-rows: 1
   :widths: 34 14 30 12

   * - Registers
     - Entries x bits
     - Written at full load
     - mW
   * - Replay table (``table_stamp``, ``table_length``)
     - 64 x 23
     - once when the packet is sent and once for each resend
     - 7.523
   * - Receive list (``entry_slot``, ``entry_words``)
     - 64 x 15
     - once when the packet is stored
     - 4.901
   * - Reorder release queue (``fifo_data``)
     - 4 x 64
     - every fourth cycle
     - 1.337
   * - Extractor input queue (``queue_data``)
     - 4 x 64
     - every fourth cycle
     - 1.317
   * - Extractor output queue (``out_data``)
     - 4 x 64
     - every fourth local word
     - 1.342

The one-bit entries (``nak_pending``, ``entry_dropped`` and the receive
scoreboard ``stored``) draw 0.99 mW together. A closed gate draws about
1.8 uW (S15's configuration-copy gates), so a gate per bit would save about
0.6 mW for 192 more gates, and these bits are also written for many entries at
once (a sync clears every ``nak_pending`` bit). They stay on the root gates.

Entry clock gates
~~~~~~~~~~~~~~~~~

Each entry of the five structures above gets a clock gate of its own, 140 in
all. Every one is an ``rpt_clock_gate`` (``sg13g2_slgcp_1``) on its unit's
root-gated clock, whose enable is the entry's write condition and whose test
enable is ``scan_en``. The tree builder drives the flops behind each gate
through a buffer or a pair of inverters, so that they see the true clock. The
flops load on every edge that the gate passes,
so their hold multiplexers go away. The replay table's slot gate opens for a
new packet or a resend of that slot, and the slot then takes the new stamp and
length for a new packet, else the resend stamp, while the length keeps its
multiplexer. The receive list and the reorder queue keep their asynchronous
resets. The root gates, their enable registers and the always-on flops stay as
they are, so idle power does not rise.

.. list-table:: Estimated effect at full load, from run S15's figures
   :header-rows: 1
   :widths: 56 22

   * - Item
     - mW
   * - Replay table and receive list clock pins (2,432 flops, each entry
       written about once in 64 packets)
     - -12.4
   * - Queue clock pins (768 flops, an entry written every fourth word,
       the output queue only for local packets)
     - -3.0 to -4.0
   * - Leaf cells below the new gates (about 416)
     - -2.2
   * - 140 gates clocked every cycle, mostly closed (1.8 uW each)
     - +0.3
   * - Total
     - about -17

The estimate puts full load at about 36 mW (-32%), and the idle ratio at about
10% of it against the limit of 15%, since idle power stays where it is. The
share of flops behind functional clock gates does not change (94%), because
every new gate sits behind a root gate.

What the change costs:

- Cells and area. The 140 gates add 4,318 um2 (30.84 um2 each). About 1,700
  hold multiplexers of the receive list and the queues go away, and the
  replay stamps' three-way multiplexers become two-way, so cell count and
  area should fall. The size plan is updated from the first layout.
- Insertion and skew. A gate level costs about 0.3 ns at the slow corner, and
  the tree builder balances the gated leaves with the rest of their domain
  within its 0.15 ns bound. Release 1.3's latest ``scan_clk`` sink in
  ``shift`` was at 2.329 ns (120 MHz), so the margin to 2.7 ns can fall to
  about 0.1 ns if the whole domain moves. The farthest ``tx_clk`` sinks are
  the transmit error counters beside the register port, not behind a new gate,
  so we expect the gated leaves to be balanced by driving their gates earlier
  rather than by delaying the domain. The clock check decides it on the
  first layout.
- Enable timing. A gate's clock pin is reached about one gate and two leaf
  levels (about 0.5 ns) ahead of the flops it feeds, and the latch needs its
  enable before the rising edge. The slowest enable is the replay slot's,
  through ``start_read``, whose hold-off compare ends at the table in S15 at
  7.76 ns with 1.62 ns to spare at 120 MHz (about 0.7 ns at 135 MHz). Of
  that arrival, 1.6 ns are buffers that fan the slot select out to 23
  multiplexers, and the enable now drives one gate pin. The receive list's
  enable had 2.02 ns and the queues' at least 2.76 ns.
- ``scan_en``. Its balanced tree gains 140 loads. In ``shift`` every new gate
  is open, so the chains shift through them as through the root gates. In
  ``capture`` the gates follow their functional enables, which the shifted
  state sets.
- Checks. The equivalence check compares the netlist with the RTL, which
  instantiates the gates, so nothing changes there. The four-state reset check
  sees every gate closed after reset, since each enable comes from registers
  that are reset. Crossings, coverage, the scan shift through every chain and
  the clock-controller simulation run on the new design. None of these
  compares the new design with release 1.3, so the testbench's runs are also
  compared at the ports, cycle by cycle, between the two RTL versions (section
  Own checks). The four-state reset check sees the gates of the receive list
  and the queues closed after reset, since their enables come from reset
  registers. The replay slot gate's enable also reads state that has no reset,
  and is closed after reset only because ``new_start`` and ``start_read`` are
  reset low.

SRAMs
~~~~~

The SRAMs draw 28.540 mW at full load, outside the standard-cell figure. We
counted each port's enabled cycles in the sustained run's window of 2,048
cycles (``make power-classes``, run S15):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Port
     - Enabled
     - Access
     - Data used
   * - Reorder word macros, write port
     - 1,988
     - write
     - every word stored
   * - Reorder word macros, read port
     - 1,988
     - read
     - every word released
   * - Reorder descriptor macro, write and read
     - 60 and 61
     - write, read
     - one of each per packet
   * - Replay word macros
     - 2,048
     - write
     - every word sent, for a resend
   * - Replay descriptor macro
     - 60
     - write
     - one per packet
   * - Local pair, both ports
     - 0
     - none
     - the run has no local packets

No port is enabled in a cycle whose data is not used, and in the idle run no
SRAM clock edge passes a root gate. One read can be wasted outside this run.
The replay descriptor is read as soon as a nak is decoded, before its range
and hold-off are known, so that the resend starts within 9 cycles, and a nak
out of range or inside the hold-off wastes that read. Naks are rare, so the
read stays.

Compact derivative
------------------

The compact derivative (``dunmore_rpt_compact``) is the 120 MHz grade in a
smaller outline, for chips where the block's 2.88 mm2 is too much. It keeps
the 120 MHz grade's RTL, testbench, eight macros (same masters and instance
names), modes, clocks, pin sides and pin order, and every target of this
specification but the die area, which is at most 2,359,400 um2 in its locked
limits (``signoff/dunmore_rpt_compact.limits.toml``). Its outline starts at
65% utilization where the block's starts at 53%. At 53% the RTL-freeze
netlist needs a core of 2,806,062 um2, more than the derivative's whole die,
so the starting utilization is the derivative's own departure from the
block's outline rule, set with its die area. Only the
outline and the floorplan that follows from it change. It is built with
``make ... DERIVATIVE=compact`` in ``build/compact`` from the settings of
``flow/compact.mk``, which read ``flow/config.mk`` and override it where the
derivative differs, and it is signed off with
``signoff/dunmore_rpt_compact.toml``.

Compact outline
~~~~~~~~~~~~~~~

The method is that of section Outline, at a starting utilization of 65%, from
the RTL-freeze netlist of section RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard-cell area, ties included
     - 591,122 um2
   * - Scan allowance (6,687 flops)
     - 97,063 um2
   * - Macro area
     - 799,028 um2
   * - Core area at 65%
     - 1,487,213 / 0.65 = 2,288,020 um2
   * - Core height
     - sqrt(2,288,020 / 1.5) = 1,235.04, rounded up to 327 rows: 1,236.06 um
   * - Core width
     - 1.5 x 1,236.06 = 1,854.09, rounded up to 3,863 sites: 1,854.24 um
   * - Core
     - 1,854.24 x 1,236.06 um, 2,291,952 um2, 64.9% utilization
   * - Die
     - 1,874.40 x 1,258.74 um, 2,359,382 um2

The die is 18.2% smaller than the 2,883,793 um2 of the speed grades. The
margins are those of the grades (10.08 um across, 11.34 um up), so
``DIE_AREA`` = 0 0 1874.40 1258.74 and ``CORE_AREA`` = 10.08 11.34 1864.32
1247.40. The layout plan check (``make check-layout DERIVATIVE=compact``)
holds the placed die and core to these settings and to this section.

Compact column plan
~~~~~~~~~~~~~~~~~~~

The macros keep the orientations, pairs and pin faces of section Macros, and
the reorder stack and the local pair keep their one column. The core is
132.3 um lower than the grades', and the column's macros take 850.45 um of its
1,236.06 um (two 2P 512x32 of 219.77 um and three 2P 256x32 of 136.97 um).

The halo of 40 um stays on every pin edge. The pinless edges, the backs of the
macros and their short sides, keep 10 um (``MACRO_BACK_HALO``,
``MACRO_SIDE_HALO``), and ``u_word1`` and ``u_desc`` stand back to back 10 um
apart. On the grades' core every edge kept 40 um. A cell needs no routing room
beside a pinless edge, and the macros' Metal4 supply pins and Metal5 straps
lie inside their outline. With 40 um all round (run CD1) the rows came to
1,087,615 um2 and the release band had none, so the ``u_desc`` capture flops
stood a median 193 um and up to 453 um from its pins, and one of its read
outputs drove 67.6 fF against its limit of 64 fF. The smaller halos give
149,000 um2 more rows and 18 rows in the band.

After the macros and the gap between the backs, 375.61 um are left for the
three gaps, against 477.91 um on the grades' core. Each gap is set by what
faces it (``flow/compact.mk``; figures from ``scripts/floorplan_figures.py``
on the floorplan of run CD2):

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 28

   * - Gap
     - Faced by
     - Height (um)
     - Rows (um)
     - Across tracks (Metal3, Metal5)
   * - Reorder channel
     - Pins of both 512-word reorder macros
     - 130.00
     - 50.00
     - 618
   * - Release band
     - Pins of ``u_desc``, the back of ``u_local1``
     - 120.61
     - 70.61
     - 574
   * - Local channel
     - Pins of both local macros
     - 125.00
     - 45.00
     - 594

Both ports of a 2P macro have data, mask and output pins spread along the
whole 685 to 703 um edge, one bit column every 21 um, and their address and
control pins in its middle third. The receive half drives the write ports from
the west end of each gap and the transmit half takes the read data from the
east end, so each half's nets run up to the full length of the gap. The rows
between the halos hold the macros' capture flops, the tie cells of their
constant pins (within 60 um of the pins), the hold buffers on their inputs and
the tree's repeaters on the way across.

The macros obstruct Metal1 to Metal4 (their LEF views), so no upright route
crosses the column anywhere. Across the column, routes run on Metal3 and
Metal5 in the three gaps, 1,786 tracks in all, and on Metal5 over the
macros, where the SRAM grid's Metal5 straps (2.2 um every 20 um) leave about
1,760 of the 2,024 tracks over the 850.45 um of macros.

The column stands at 0.20 of the core width (x 381.08 to 1,083.91), where it
stood at 0.27 on the grades' core. The place follows from the cells of each
half. The speed grades place about 284,000 um2 of receive and register-port
cells west of the column and about 440,000 um2 of transmit cells east of it.
At 0.27 the west half would keep 490 um of width (about 600,000 um2 of rows)
and the east half about 500,000 um2 for its 440,000 um2, which can't be
placed with its tree and repair cells. At 0.20 both halves come out near the
same density:

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Region
     - Box (um)
     - Rows (um2)
     - Placed, run CD2 (um2)
   * - West of the column
     - x 10 to 371, y 11 to 1,247
     - 446,174
     - 270,464 (60.6%)
   * - East, beside the replay stack
     - x 1,094 to 1,438, y 11 to 693
     - 234,213
     - 130,230 (55.6%)
   * - East, above the replay stack
     - x 1,094 to 1,864, y 693 to 1,247
     - 426,104
     - 271,325 (63.7%)
   * - Reorder channel
     - x 371 to 1,094, y 231 to 361
     - 34,249
     - 21,809 (63.7%)
   * - Release band
     - x 371 to 1,094, y 728 to 848
     - 46,449
     - 16,326 (35.1%)
   * - Local channel
     - x 371 to 1,094, y 985 to 1,110
     - 30,055
     - 16,357 (54.4%)
   * - Replay channel
     - x 1,438 to 1,864, y 203 to 333
     - 19,352
     - 479 (2.5%)
   * - All regions
     -
     - 1,236,598
     - 726,990 (58.8%)

The placed figures are those of the timing-driven global placement, ahead of
the clock tree, hold repair and the timing ECO. The rows left to standard
cells are 1,236,598 um2 of the 2,291,952 um2 core, against about 1,620,000
um2 on the grades' core. The size plan's growth after placement (1,392 tree
cells, 594 hold buffers and 713 repair cells on R8, about 30,000 um2) takes
the rows to about 61%. The placement density (``PLACE_DENSITY``) is 0.70,
which leaves the placer 9 points above that average for the local peaks of
the replay table and the transmit logic.

The replay stack stays in the south-east corner with its channel of 130 um.
The placer keeps its channel nearly empty, as on the grades' core, and puts
the replay capture flops at the open west end, a median 94 um from the pin
edge (R8: 98 um). Upright routes in the west half have 1,504 tracks on Metal2
and Metal4 over its 361 um width, and the east half beside the replay stack
1,432 over 344 um.

Compact regions, pins and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions follow the grades' data flow (section Regions and pins): receive
logic and the register port west of the column, transmit logic and the replay
unit east of it, the release logic at the east ends of the channels. The pins
keep their edges and order and are placed by the same rules, which gives on
the compact outline:

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Ports
     - Pins
     - Place (compact core)
   * - West
     - ``up_word``, ``up_bc``, ``rx_clk``, ``rx_rst_n``
     - 84
     - centred on the reorder channel, y 197 to 396
   * - East
     - ``dn_word``, ``dn_bc``, ``tx_clk``, ``tx_rst_n``
     - 84
     - centred 150 um above the replay stack, y 703 to 903
   * - North
     - ``m_axis_*``
     - 67
     - just east of ``u_local0``, x 1,124 to 1,290
   * - South
     - AHB-Lite, ``hclk``, ``hresetn``, test pins but ``scan_clk``
     - 102
     - west of the reorder stack, x 86 to 341
   * - South
     - ``scan_clk``
     - 1
     - between the reorder and replay stacks, x 1,266

The clock controllers, the ``hclk`` test mux and the root gates are placed
beside the pins that they serve before the tree is built (``flow/cts.tcl``),
as on the grades. The tree budget of section Clock insertion and skew gives
about 1.0 ns from the pin through the controller and root gate and about
0.4 ns per mm of tree. The farthest sinks on the compact core, measured along
the routes around the column, are:

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Tree
     - Farthest sinks
     - Distance
     - Insertion, estimate (slow)
   * - ``rx_clk``
     - North-west corner of the west half
     - 1.3 mm
     - 1.5 ns (grades: 1.40 ns at 1.3 mm)
   * - ``tx_clk``
     - Transmit error counters beside the register port in the south-west,
       reached through the release band
     - 2.4 mm
     - 2.0 ns (grades: 2.05 ns at 2.5 mm)
   * - ``hclk``
     - Register port, south-west
     - 0.5 mm
     - 1.1 ns
   * - ``scan_clk``, ``shift``
     - Receive controller 1.55 mm, transmit controller 1.45 mm and the
       ``hclk`` test mux in the south-west 1.6 mm from the pin, then the
       trees above
     - 1.6 mm
     - 2.3 ns, within 2.7 ns

In ``shift`` all ``scan_clk`` sinks form one domain, so the ``hclk`` tree,
which is short (on R8 in ``func`` it reached its flops at 1.07 to 1.11 ns
from its pin, ``tx_clk`` at 1.87 to 2.05 ns), must arrive inside the transmit
tree's window. Its route from the pin runs the
same distance as the routes to the controllers, and the tree builder
balances the three trees in ``shift`` as on the grades. The estimates are
checked on the routed layout by ``make clock-check DERIVATIVE=compact`` in
every mode at the slow, typical and fast corners (the typical corner is
reported for the chip's tree, not signed off).

Compact power grid
~~~~~~~~~~~~~~~~~~

The grid is that of section Power grid: TopMetal1 and TopMetal2 straps of
2.2 um at a pitch of 75.6 um over the whole core, Metal1 followpins, and
Metal5 straps over the macros. The block draws the grades' current from 82%
of their core, so the cell rows carry about 1.4 times the current per um2.
A strap fed at both ends drops with its load per um and the square of its
length, and the straps are 10% shorter, so their drop grows by about 1.2
times, and the followpin drop between straps by about 1.4 times. The 120 MHz
grade's static drop was 0.452% (run S11), which scales to about 0.65%
against the limit of 2% per rail, so the pitch is kept. On run CD1 the drop was
0.48% on VDD and 0.42% on VSS. The chip reaches the TopMetal2 straps at
their two ends on the block's edge. Their feed points for the IR-drop check
are written from the derivative's routed layout into
``signoff/dunmore_rpt_compact.sources.toml`` (``make feed-points
DERIVATIVE=compact``).

ECO 1
-----

The sixteen counters are cleared only by their link domain's reset, which
also drops every stored packet, and a counter that has reached 0xFFFF stays
there. ECO 1 adds the write-only register COUNTER_CLEAR (0x24) to the 120 MHz
grade, as a late change to its routed database rather than a new layout.
Its behaviour at the register port is in *Dunmore-RPT interface*, section
Counter clear. The ID register reads 0x52505402. With COUNTER_CLEAR never
written, every port behaves as in the 120 MHz grade. The 135 MHz grade and
the compact derivative have no counter clear.

``rtl/`` and ``tb/`` hold the grades' design, so that make still rebuilds the
120 MHz grade's database. The RTL change and the testbench change are patches in
``eco/`` (``rtl.patch``, ``tb.patch``) that make applies to copies in
``build/eco1/src``. The ECO is a script on the final routed database of the
120 MHz grade (the second round of the timing ECO), and it has its own
sign-off configuration, ``dunmore_rpt_eco1``, with the 120 MHz grade's limits.
The layout has no spare cells, so every new cell goes into free sites and
the ECO may touch every routing layer from Metal1 to Metal5.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

Each group has its own four-phase handshake from the register port to its
link domain, built like the configuration copy:

- In ``hclk``, a write of 1 to a group's bit sets ``clear_pending``. When
  neither ``clear_req`` nor the synchronized ``clear_ack`` is high, the
  pending flag moves to ``clear_req``. ``clear_req`` falls when the
  synchronized acknowledge arrives. A write while a clear is on its way leaves
  the flag set, and it starts the next handshake once the acknowledge has
  fallen.
- In the link domain's always-on clock, ``clear_req`` and ``link_hresetn``
  (the register port's flop that ``hresetn`` clears) pass a two-flop
  synchronizer (``rpt_sync``, two bits). ``clear_ack`` follows the
  synchronized request one cycle later while the synchronized ``hresetn`` is
  high. The cycle in which the synchronized request is high, the acknowledge
  still low and the synchronized ``hresetn`` high asks the root gates to open,
  exactly as the units' own requests do, and ``clear_now`` is registered from
  it.
- ``clear_now`` is high for one cycle, in which the root gates pass an edge
  (a request in cycle n gives an edge at the end of cycle n+1). Every counter
  of the group loads 0 at that edge, the clearing edge, whatever its own
  increment is, so the clear also works while the link is idle.

The receive group opens ``u_rx_gate``. The transmit counters sit behind three
gates (``cnt_tx_packets`` on ``u_fwd_gate``, ``cnt_local`` on
``u_local_gate``, the six replay counters on ``u_replay_gate``), and the
transmit clear opens all three. The link-side flops are reset by the
link reset alone. ``hresetn`` reaches them only through the synchronizer, so
it clears the acknowledge and blocks a new clear on clock edges. An
asynchronous reset there could cut ``clear_now`` while it travels to 128 gates, and clear some counters
or bits and not others. ``hresetn`` is low for at least one ``hclk`` cycle,
more than two link cycles, so the synchronizer always sees it, and an
acknowledge of a clear that ``hresetn`` cut short is cleared before a new
request can be answered. The hclk-side flops are reset by ``hresetn``.

From the write's data phase to the clearing edge there are two ``hclk``
cycles (40 ns) to ``clear_req``, at most three link cycles for the
synchronizer, one for ``clear_now`` and one to the gated edge, 5 x 8.333 =
42 ns, so 82 ns at 120 MHz. A second write that finds the handshake busy waits
for the acknowledge to rise and fall: 3 + 1 link cycles and 3 + 1 ``hclk``
cycles each way, then its own 5 link cycles, 13 x 8.333 + 8 x 20 = 268 ns.
Both are well inside the 1 us that the interface allows.

The clear gives an idle domain one gated edge that it would not otherwise
see. The gated logic must hold its state over it. The transmitter, the
extractor and the reorder read side already share ``u_fwd_gate``, so each of
them sees edges whenever another one keeps that gate open while it is idle.
The receive side and the replay unit have gates of their own, and for them
the testbench's clear of an idle link is the check.

The new crossings (``clear_req`` and ``link_hresetn`` to each link domain,
``clear_ack`` back) are level signals through ``rpt_sync`` and are listed in
the sign-off configuration with the synchronizer scheme. The constraints
bound every path between ``hclk`` and the link clocks to one link period with
``set_max_delay -ignore_clock_latency`` already, so they need no new line.

Logic to add
~~~~~~~~~~~~

The ECO netlist implements the patched RTL cone by cone, so that every
register's next state equals that of the patched RTL, which synthesis
resynthesizes for the equivalence check. Each counter bit's next state
becomes its old next state with ``clear_now`` low, one ``sg13g2_nor2b_1``
(``!A & B_N``, with ``clear_now`` on A) in front of the flop's D pin.

.. list-table:: ECO 1 cells by function (estimate)
   :header-rows: 1
   :widths: 52 12 36

   * - Function
     - Cells
     - Cell types
   * - Counter clear, one gate per counter bit (16 x 16)
     - 256
     - ``sg13g2_nor2b_1``
   * - ``clear_now`` fanout (128 bits a group, at most 8 loads a net), by
       repair
     - 36 to 40
     - buffers
   * - Link-side handshake: two-bit synchronizer, acknowledge, ``clear_now``
       (two groups)
     - 12 flops, 6 gates
     - ``sg13g2_sdfrbpq_1``, and, and-not gates
   * - Root gate requests (four gates)
     - 4
     - two-input or
   * - hclk-side handshake: pending, request, acknowledge synchronizer (two
       groups)
     - 8 flops, about 10 gates
     - ``sg13g2_sdfrbpq_1``, and-or gates
   * - Write decode of 0x24 with ``hwdata[1:0]``
     - about 4
     - and, nor gates
   * - ID bits 0 and 1 on a read of 0x00
     - about 5
     - and, or gates
   * - Hold repair on the new paths, mainly scan shift between neighbours
     - up to 40
     - delay cells, buffers
   * - Scan enable and reset nets that are full, one buffer each
     - a few
     - buffers
   * - Clock leaves that are full at the reference flop's depth, one copy
       of the leaf buffer each
     - a few
     - the leaf's own buffer
   * - Total
     - about 400
     -

Release 1.4 placed 35,467 cells (S21), so ECO 1 adds about 1%. The flops are
scan flops from the start, since the netlist that the ECO edits is already
scan-stitched. Every net has at most 8 loads, the Liberty limit, and the tree
nets of the clocks, resets and ``scan_en`` are kept as they are.

Placement
~~~~~~~~~

New cells are placed next to the logic that they serve, in free sites, and
no start cell moves. The fill cells are taken out before placement and put
back after routing. Each counter bit's gate goes beside its flop. All
sixteen counters were placed in the south-west beside the register port,
which copies them (S21: the receive counters about x 190 um, y 184 um,
``cnt_flushed`` at x 281, y 426, the replay counters at x 420, y 149,
``cnt_tx_packets`` and ``cnt_local`` at x 344 to 536, y 260 to 286). The
link-side flops go beside the configuration copy of their domain
(``u_rx_cfg`` at x 337, y 431, ``u_tx_cfg`` at x 479, y 442), and the
hclk-side flops and the decode beside the register port. The transmit
``clear_now`` net so spans about 0.4 mm. The core is 53% utilized (S21), so
every such area has free sites within a few rows. The detailed placer
legalizes the new cells with every start cell locked.

Frozen scope
~~~~~~~~~~~~

The ``[frozen]`` table of ``dunmore_rpt_eco1`` compares the ECO layout with
the release 1.4 routed database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kept
     - Why it can be kept
   * - ``placement``
     - The new cells fit into free sites, and no start cell is moved or
       removed, fill aside.
   * - ``pins``, ``pin_order``, ``outline``, ``ports``
     - The change is inside the block. No port is added, and the register
       port keeps its pins, so integration sees the same abstract.
   * - ``clock_tree``
     - No start tree cell is moved, resized or removed. The twenty new flops
       join nets of the always-on tree of their reference flop (``cfg_ack``
       of the domain's configuration copy, or ``rx_cfg_req`` of the register
       port), found by tracing that flop's clock pin back to its tree's root,
       at the same depth below the root as the reference flop's net, so that
       they are balanced with it. A gated leaf has a clock gate as its root
       and is never taken. Only a net with fewer than 8 sinks is taken. Where
       every net at that depth is full, the nearest leaf's buffer is copied
       beside it onto the same input net, and the copy drives the new flops.
       The new flops and such copies are listed under ``except``.
   * - Layers TopMetal1, TopMetal2 and their vias
     - They carry only the power grid. New nets need Metal1 to Metal5, and
       the router may reroute neighbours up to Metal5.

Effects
~~~~~~~

- Insertion and skew. Each new flop loads a tree net at its reference
  flop's depth by one clock pin (about 2 fF), a few picoseconds on that
  net, or hangs on a copy of a leaf buffer at that depth. The 120 MHz grade keeps 0.089 ns of insertion margin in ``shift``
  (S21), so each new flop is hung on the nearest always-on leaf of its clock
  with room, and the clock check measures every clock pin in every mode
  again.
- Hold. The synchronizer and handshake paths run flop to flop in one clock,
  and ``clear_now`` reaches the counters from an always-on flop that is
  balanced with the gated leaves. The scan paths of the new flops join
  neighbours in their chain and need hold repair in ``shift``. The ECO
  repairs hold to 0.1 ns on the changed paths, as the timing ECO does.
- Setup. A counter's next-state path gains one gate of about 0.1 ns at the
  slow corner. The counters are short saturating adders and sit far from the
  binding paths.
- Scan. The twenty flops join the chains of their own clock domain, in
  turn over that domain's chains: each new flop is spliced between the flop
  of its chain nearest to it and that flop's successor. The receive chains
  grow by 2, the transmit chains by 1 or 2, and the single ``hclk`` chain by
  8. The chain list, the scan shift simulation and shift timing include
  them.
- Idle power. The twenty flops are always on, like the other handshake
  flops and the register port's bus interface. At about 5.1 uW per flop at
  120 MHz (12 flops) and 2.1 uW at 50 MHz (8 flops) they add about 0.08 mW to
  the 3.483 mW idle figure of S21, which stays below the 3.654 mW limit and
  near 10% of full load. Flops behind clock gates stay above 90%: 20
  always-on flops among about 6,700.

``make signoff`` builds release 1.4's layout, then the ECO on it, and runs
the sign-off command and the project's own scripts on both: clock
controller, scan shift, four-state reset, gating, clock, power and idle
ratio, and cell breakdown. The hand-off views of the ECO design (GDS, LEF,
Liberty, netlist, SPEF, SDC and the chain list) are written from the ECO
database.

Goals
~~~~~

The ECO's own targets are goals in ``signoff/dunmore_rpt_eco1.toml``, from
the figures of the frozen check:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 450
     - about 400 by the table above, and 10% for hold repair
   * - ``cells_resized``
     - at most 100
     - setup repair on the counter paths only, which have margin
   * - ``nets_rerouted``
     - at most 2,000
     - about 600 nets whose pins change (256 counter inputs split in two,
       clock, reset, ``scan_en`` and chain nets), and as many neighbours
       again for the router to reach the new pins


Tests of ECO 1
~~~~~~~~~~~~~~

The testbench patch sets the ID value to 0x52505402 and adds the checks of
COUNTER_CLEAR, written from *Dunmore-RPT interface*, section Counter clear,
by someone other than the RTL patch's author. Since release 1.5.1 they run
at the end of the run ahb, which already writes all ones to 0x24 and is
left out of the port-trace comparison; in release 1.5 they were a run
``counter_clear`` of their own, which the sign-off command took as a second
bench, and a second bench does not count at a release. The checks clear each
group alone and both together in traffic while every counter counts errors,
clear counters that stand at 0xFFFF, sweep the write across the link
clocks' phases against event streams on every cycle, write clears during
and just before each link reset and in the first cycle after each reset
ends, let ``hresetn`` fall during a clear, write back-to-back clears and
second writes while the first clear is on its way, write values that clear
nothing, and clear an idle link. They hold every counter between the events
certain after the latest possible clearing edge and those possible after the
earliest. Where the interface fixes the outcome at the ports, the table of
runs below says which case checks it, and where it leaves it free.

The other eleven runs keep the grades' stimulus and checks. Beside the ID
value, the run ahb changes in its expected counts alone, since its write to
0x24 clears both groups in the ECO design. Every run of the patched bench
also checks that ``dn_word`` sends only idle words from each release of
``tx_rst_n`` until the first sync word (*Dunmore-RPT interface*, Resets).
This check drives nothing, so the runs' port traces stay those of the
grades' RTL of the same commit, which ``make trace-compare ECO=eco1``
checks. The
run ahb further takes ``tx_rst_n`` in traffic while the downstream model,
which is not reset, goes on sending acks and naks, HOLDOFF to the cycle and
TIMEOUT within its bound, each after a long idle in which the replay unit's
clock gate closes. ``make eco1-netlist-runs`` runs ahb on the ECO's final
netlist and the resynthesized one in the four-state simulator.

Measured in run S30 (release 1.5), against the estimates above: 389 cells
added (about 400), of which 20 flops, 2 copies of full clock leaves and 2
buffers taken off full ``scan_en`` nets; idle standard-cell power 3.638 mW,
0.160 mW above release 1.4's 3.478 mW on the same build (0.08 mW estimated).
The ECO script counted each new flop twice on the clock leaf that it chose,
so it judged leaves with seven sinks full and sent flops to leaves farther
away. Counted once (release 1.5.1), the ECO adds 373 cells in its own count
and idle power is 3.618 mW, 0.140 mW above release 1.4. The twenty flops
take 81 uW of it, which is the estimate; the leaf wire to flops that sit
far from their leaf buffers and the two leaf copies take the rest
(``runs/eco1.rst``).

Verification
------------

The specification and a reference model come first, then the RTL, hardest
unit first (replay, then receive). The top-level testbench is written from
the specification by someone other than the RTL's author.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked before the protocol RTL, with ``make model``
outside CI:

- ``model/link.m``, a message model of one hop (sender, lossy in-order forward
  link, receiver, lossy in-order backchannel, pause, sync episodes with
  epochs, resets of either side) at the smallest size at which sequence
  numbers wrap and requests collide. A message that a state does not expect is
  an error. It checks data, ownership of replay space, order and deadlock.
- ``model/replay.m``, a cycle model of the replay pipeline with its table and
  single-port memories, where acks, naks and timeouts race a resend.

A model that runs past five minutes is cut down, and what it leaves out is
recorded here.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Time
   * - ``link.m``
     - 3-bit sequence numbers, window 3, payloads of 1 or 2 words, ring of 8
       words with 4 entries, replay of 10 words, links 2 deep, 2-bit epoch
     - 4,514,294
     - 121 s
   * - ``replay.m``
     - 2-bit sequence numbers, window 3, packets of 2 or 3 words, ring of 7
       words, 2 write stages, 2-cycle read path
     - 4,319,056
     - 101 s

Both pass with the rules now in *Dunmore-RPT interface*. Before them the hop
model found three faults, each of which is now a testbench case:

- A transmit reset that clears the epoch lets a confirmation of the episode
  before the reset end the next episode before its sync word has left. The
  sender then numbers from 0 against a receiver that never saw the sync, and
  a stale ack frees a packet that the receiver took as a duplicate. The epoch
  now clears only when all three resets are asserted together (runs sync
  and h_reset).
- A bit error in the unchecked epoch field of a repeated sync word makes the
  same stale confirmation possible. The sync word now carries the inverted
  epoch, and a mismatch makes it a corrupted word (run sync).
- A nak owed for a gap that fills before the nak leaves names a sequence that
  the sender no longer has outstanding. A nak is now sent only while a stored
  packet still waits behind a gap (runs errors and latency).

Decisions that the models needed: a packet whose sequence is already stored is
a duplicate; a confirmation outside an episode or with another epoch is
ignored; the sender ignores the backchannel until its configuration has
loaded; owed acks survive a sync word; and once the resend engine has picked a
packet, the resend runs to its end even if an ack frees the packet meanwhile.

What the models leave out: packet length follows the sequence number (both
lengths still occur at every window offset); one reset per run; one sync word
and one sync request on a link at a time; timers fire at any time;
configuration load and packet release are one step each; the replay model has
no sync or pause; and the 9-cycle resend start is left to the latency run.

Testbench runs
~~~~~~~~~~~~~~

The bench (``tb/dunmore_rpt_tb.sv``) selects a run with ``+test=NAME`` and a
seed with ``+seed=N``. It models the upstream sender, the downstream receiver
with their link delays and faults, an AXI4-Stream sink and an AHB-Lite
master, and checks each packet against a reference model of the block at
its ports.

The make targets also bind a reset monitor (``tb/rpt_tb_reset_monitor.sv``)
into the design. In every run it checks that the reset nets through which
another domain's reset or ``hresetn`` clears a running domain
(``rx_link_rst_n``, ``tx_link_rst_n``, each copy's ``handshake_rst_n`` and
the epoch reset) change only in the time step of a rising edge of that
domain's clock, and that the epoch reset falls only with ``tx_rst_n``. The
runs sync, rx_reset, tx_reset and h_reset fail when none of their resets fell
between such edges. Zero-delay simulation cannot show a metastable clear, so
this is the check of the synchronized resets. The sign-off command's bench
must not reach inside the design, so its runs leave the monitor out.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Content
   * - workload
     - Back-to-back 32-word packets, all forwarded, both link clocks at
       8.333 ns. Prints ``FIGURE forward_gbps``, which must reach 7.68, and
       gives the activity for full-load power.
   * - idle
     - Link up, idle words only. Gives the activity for idle power.
   * - latency
     - Single packets without contention. Prints
       ``FIGURE ack_turnaround_cycles`` and ``FIGURE resend_start_cycles``,
       the worst seen. Then a packet lost at the last slot below a multiple
       of 256 and stored behind 35 later packets. Then runs of 4 to 40
       stored packets of 1 to 3 words behind a gap that fills after an idle
       spell, alone and with a packet right behind: the first ack after the
       trailer that fills the gap carries the end of the run, and the
       packet behind is acknowledged, each within 6 cycles. Then naks during
       new packets, with HOLDOFF at 0, TIMEOUT at 0xFFFF and no acks from
       the downstream: a nak of one of 8 to 40 outstanding one-word packets
       from 20 cycles before a 32-word packet's trailer to 3 cycles after it,
       two naks during one packet, a nak during the packet's own resend, and
       naks at each cycle of a stream of one-word packets. A nak 5 or more
       cycles before the trailer must be resent 4 cycles after it, and a
       later one 8 cycles after the nak. Then the replay ring filled with no
       acks from the downstream: after fifteen 30-word packets (480 of its
       512 words), a sixteenth 30-word packet, which takes the last 32 words,
       must leave without an ack, and a 31-word packet must wait until an ack
       of the first packet frees 32 words and leave within 200 cycles of it.
   * - errors
     - Bad CRC, lost and duplicated packets, corrupted and lost backchannel
       words, timeouts, resends per loss counted, a nak at every cycle of a
       packet's last five words, a lost nak'd resend that times out while new
       packets leave back to back, and a packet stored at d = 4 sent again
       after WINDOW is lowered to 1, which must count as a duplicate and be
       acknowledged
   * - pause
     - AXI back-pressure that raises pause and releases it, back-to-back
       1-word packets held by back-pressure and then a burst loss, a lost head
       packet with its naks above high water, and the burst loss of packets
       0 to 7 with 8 to 14 stored. Then each pause level lowered below what
       the ring holds while committed packets wait behind downstream pause
       and ``up_word`` is idle: pause on ``up_bc`` within 60 ``hclk``
       cycles of the write, and off again when the level goes back up
   * - sync
     - First, on a downstream hop 400 cycles away each way with HOLDOFF 900
       and TIMEOUT 6000: ``hresetn`` and ``tx_rst_n`` together, then
       ``hresetn`` alone after an episode, each time with the next
       episode's first sync word corrupted among confirmations of earlier
       episodes. The sync word must repeat and the episode end only on a
       confirmation of its own epoch, and every packet must arrive. Then
       upstream sync in mid-traffic with committed and out-of-order packets
       present, a lost sync word after a sender reset, repeated sync requests
       while a sync is in flight, a bit error that turns a kind into sync
   * - rx_reset
     - ``rx_rst_n`` alone in mid-traffic, a packet at ``up_word`` in the first
       cycle after it ends
   * - tx_reset
     - ``tx_rst_n`` alone in mid-traffic, a nak at ``dn_bc`` in the first
       cycle after it ends, programmed settings in effect again
   * - h_reset
     - ``hresetn`` alone after an odd and an even number of configuration
       writes and during a copy, a write and a read in the first ``hclk``
       cycle after it ends
   * - ahb
     - All registers, reset values, clamps, read-only and unmapped
       addresses, read after write, back-to-back, IDLE and BUSY transfers,
       and the age of TX_BC_ERRORS on reads in every cycle while bad
       backchannel words arrive
   * - local
     - Mixed local and forwarded packets with random ``m_axis_tready``
   * - random
     - Mixed traffic and faults from a seed
   * - ahb, ECO 1 bench
     - The run ahb above, then the checks of COUNTER_CLEAR (release 1.5's
       run counter_clear) and three cases of the replay unit after idle.
       Each case of *Dunmore-RPT interface*, Counter clear, is checked
       where the interface fixes the outcome at the ports:

       - the ID value, a read of 0 right after a write, writes of 0 and of
         bits ``[31:2]``, and STATUS and configuration unchanged: idle
         clears, read-back
       - each group and both, every counter to 0 together: idle clears with
         every counter non-zero, clears in traffic with errors
       - a clearing edge after the data phase and within 1 us: every clear,
         between the events certain after the latest possible edge and those
         possible after the earliest, with 500 ns allowed between an event
         and what the bench sees of it at a port in traffic
       - counting again from 0xFFFF: a counter at 0xFFFF cleared while its
         events go on
       - events at the clearing edge lost: writes swept across the ``hclk``
         phases under an event on every cycle. An event counted at the
         clearing edge instead reads like a clearing edge one cycle earlier,
         which the interface also allows, so no port check can tell the two
         apart, and none does
       - a second write while the first clear is on its way: back-to-back
         writes and second writes 1 to 48 ``hclk`` cycles after the first,
         the gaps of 4 to 7 six times over. With only error words counting,
         an event is taken as counted within 8 link cycles of its port (the
         interface gives no figure, and the design's pipelines take about
         4), so a clearing edge
         before the second write's data phase shows. A lost second write
         fails there
       - each reset: writes during and just before each link reset, and in
         the first cycle after each reset; ``hresetn`` at 28 times after a
         write, each group cleared whole or not at all and no clear after it
       - the read 3 us after the write or the link reset: every check reads
         then

       The replay unit after idle: ``tx_rst_n`` in traffic with 2% of the
       downstream words lost, while the downstream model goes on sending
       acks and naks through the reset; naks 98 to 101 cycles after a
       packet's header with HOLDOFF at 100, after idles of 1,500 to 7,000
       cycles, resent from 100 on and not before; a quietly lost packet
       after idles of 2,000 to 12,000 cycles resent between TIMEOUT and
       TIMEOUT + WINDOW + 16 cycles after its header.

The sign-off command also runs the bench on the netlists. The pause run there
shows that the rx gate reopens with real clock gates.

Own checks
~~~~~~~~~~

The sign-off command checks the bench on RTL and netlists, coverage and
mutants, equivalence, crossings, timing in all modes at both corners, the
layout, the power grid, IR drop, DRC and LVS. The project's own scripts cover
the rest:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Pass condition
   * - Clock-controller simulation (``tests/occ/``)
     - Each capture gives exactly two full pulses at the functional period,
       glitch-free at entry and exit
   * - Scan shift simulation
     - A pattern passes end to end through each chain
   * - Four-state reset simulation
     - No control output is unknown after reset
   * - Insertion and skew per domain, routed layout
     - The budgets of Clock insertion and skew
   * - Share of flops behind gates
     - At least 90%
   * - Idle and sustained standard-cell power
     - Idle at most 15% of full load
   * - Layout plan check, in CI
     - Utilization, aspect, keep-outs, pin sides, macro orientation, chains
       and routing layers as in Floorplan and Scan

CI runs the sign-off command's lock, design and bench checks, the flow through
global placement with an equivalence check of its last netlist, the early
sign-off run on the placed design, and the layout plan check. ``make
signoff`` rebuilds everything from a clean checkout and runs the rest outside
CI.

All figures in this document are plans or an estimate until a run in
``runs/`` records them. The insertion delay, the clock controller, idle power
and IR drop are measured later by the project's own scripts and the sign-off
command.
