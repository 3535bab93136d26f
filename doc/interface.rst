Dunmore-RPT interface
=====================

Dunmore-RPT is the link-layer hop repeater of one chip in a daisy chain of
display serializers. It terminates the link-layer ARQ of its upstream hop on
``rx_clk``, restarts it on its downstream hop on ``tx_clk``, delivers packets
addressed to its own hop on an AXI4-Stream port, and is configured over
AHB-Lite. This document gives everything that is seen at the ports and
registers, in enough detail to verify the block from it.

All resets are active low and asserted asynchronously. Every number below
that a test needs is given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``rx_clk``
     - in
     - 1
     -
     - Recovered upstream clock, 120 MHz (8.333 ns)
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Reset of the receive domain
   * - ``up_word``
     - in
     - 66
     - rx_clk
     - Forward word from the upstream PHY
   * - ``up_bc``
     - out
     - 16
     - rx_clk
     - Backchannel word to the upstream PHY
   * - ``tx_clk``
     - in
     - 1
     -
     - Local link clock, 120 MHz (8.333 ns)
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - Reset of the transmit domain
   * - ``dn_word``
     - out
     - 66
     - tx_clk
     - Forward word to the downstream PHY
   * - ``dn_bc``
     - in
     - 16
     - tx_clk
     - Backchannel word from the downstream PHY
   * - ``m_axis_tdata``
     - out
     - 64
     - tx_clk
     - AXI4-Stream data of packets for this hop
   * - ``m_axis_tvalid``
     - out
     - 1
     - tx_clk
     - AXI4-Stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - tx_clk
     - Last beat of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - tx_clk
     - AXI4-Stream ready
   * - ``hclk``
     - in
     - 1
     -
     - Register port clock, 50 MHz (20 ns)
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Register port reset, deasserted synchronously to ``hclk``
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, 25 MHz (40 ns)
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - scan_clk
     - Scan chains, one bit each

``test_mode`` and ``scan_en`` must be 0 in functional operation. The block
has one parameter, ``WINDOW`` (outstanding packets, 64 to 128).

Forward word
------------

A forward word (``up_word``, ``dn_word``) has 66 bits. Bits ``[65:64]`` give
the kind and ``[63:0]`` the data.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Data
   * - idle
     - 0
     - Ignored on receive. The block sends zero.
   * - header
     - 1
     - Packet header, see below
   * - body
     - 2
     - Payload word or CRC trailer
   * - sync
     - 3
     - ``[63:16]`` = ``48'hA5_C3_5A_3C_96_E1``, ``[15]`` = 0, ``[14:8]`` = inverted
       epoch, ``[7]`` = 0, ``[6:0]`` = epoch

A packet is one header word, 1 to 32 payload words and one trailer, sent
back to back. A 32-word packet takes 34 cycles.

.. list-table:: Header data
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - Sequence number
   * - ``[13:8]``
     - Length, payload words, 1 to 32
   * - ``[15:14]``
     - Reserved
   * - ``[23:16]``
     - Type
   * - ``[31:24]``
     - Destination hop
   * - ``[63:32]``
     - Reserved

Reserved bits are forwarded unchanged, and they are covered by the CRC.

The trailer is a body word whose data is ``{32'h0, crc}``. The CRC is the
IEEE 802.3 CRC-32 (polynomial ``0x04C11DB7``, reflected, initial value
``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the header and payload words,
each word taken as eight bytes from ``[7:0]`` to ``[63:56]``. This is the
CRC that ``zlib``'s ``crc32`` gives over the same byte string.

A received packet is malformed, dropped and counted as a CRC error when its
length field is 0 or above 32, its CRC does not match, or the upper half of
its trailer is not zero. A header whose length field is 0 or above 32 starts
a malformed packet. It takes every body word up to the next word of another
kind and counts one CRC error. A packet is truncated, dropped and counted as a
format error when any word other than body arrives before its trailer. A body word
outside a packet is ignored and counted as a format error. A sync-kind word
whose bits ``[63:15]`` and ``[7]`` differ from the pattern, or whose
``[14:8]`` is not the inverse of its ``[6:0]``, is a corrupted word. It is counted as a format error and does nothing else, except that it
truncates a packet in progress.

Backchannel word
----------------

A backchannel word (``up_bc``, ``dn_bc``) is sent every cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15]``
     - Pause
   * - ``[14:13]``
     - Kind: 0 none, 1 ack, 2 nak, 3 sync
   * - ``[12:5]``
     - Sequence number
   * - ``[4:0]``
     - Check

The check is a CRC-5 over bits ``[15:5]`` taken from bit 15 down, with
polynomial ``x^5 + x^2 + 1``, initial value ``5'b11111`` and no final XOR.
A word whose check fails is ignored as a whole, pause included, and counted.

A sync word with sequence bit 7 clear is a sync request (bits ``[6:0]`` are
zero when sent). With bit 7 set it is a sync confirmation, and bits ``[6:0]``
carry the epoch of the sync word that it answers. A word of kind none has a
zero sequence field.

Link protocol
-------------

The hop runs selective-repeat ARQ with 8-bit sequence numbers. Sequence
arithmetic is modulo 256. ``window`` below is the value of the WINDOW
register.

Sender (``dn_word``, ``dn_bc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sender keeps ``base``, the oldest unacknowledged sequence, and
  ``next``, the sequence of the next new packet. It sends a new packet only
  while ``next - base < window``, while the replay buffer has room for its
  header, payload and trailer (512 words in all), and while the last valid
  backchannel word did not carry pause. Pause ends the packet in progress and
  holds back new packets only.
- An ack with sequence ``a`` in ``[base, next]`` frees every packet below
  ``a``. A nak with sequence ``n`` in ``[base, next)`` first acts as an ack of
  ``n``, then asks for a resend of ``n``. An ack or nak outside these ranges is
  ignored and counted.
- A nak'd packet is resent unless its last transmission started fewer than
  HOLDOFF cycles before the nak arrived (counted from the cycle in which the
  packet's header is at ``dn_word`` to the cycle in which the nak is at
  ``dn_bc``). A packet whose last transmission
  started TIMEOUT cycles ago or more is resent. Timeouts are scanned one
  table entry per cycle. Without contention, a timed-out resend starts at
  most TIMEOUT + ``WINDOW`` + 16 cycles after the last transmission. Resends
  that are due together go one after another.
- Resends go ahead of new packets, and nak'd resends ahead of timed-out ones.
  Resends and sync words are never held back by pause. A resent packet is sent
  exactly as first sent.
- A packet's replay space is freed only after it is acknowledged and after
  the last word of any resend in progress has been read.
- When a resend follows a new packet, the sender sends idle words until that
  packet's last word has been written to the replay buffer, then starts the
  resend. Without contention the first resent word leaves at most 9 cycles
  after the nak is at ``dn_bc``.
- Between packets the sender sends idle words. Packets leave back to back when
  they are ready, so a sustained stream fills every cycle.

Sync
~~~~

- A sync episode starts when ``tx_rst_n`` is released and when a valid sync
  request arrives while no episode is running. The sender drops every
  unacknowledged packet (counted), increments its 7-bit epoch and sends a
  sync word carrying it. The epoch clears only while ``hresetn``, ``rx_rst_n`` and
  ``tx_rst_n`` are all asserted, as at power-up. Any one or two of them keep
  it, so that a confirmation still on the backchannel from an earlier episode
  cannot end the next one. It repeats the sync word every 64 cycles, and sends
  idle words in between. During the episode it sends no packet and ignores
  acks, naks and sync requests. The episode ends when a sync confirmation
  carrying the current epoch arrives. ``base`` and ``next`` then restart at 0.
  A confirmation outside an episode, or with another epoch, is ignored and
  not counted. Acks and naks that arrive before the configuration has
  loaded, or during an episode, are not counted in TX_BC_RANGE. A packet that
  has started on ``dn_word`` when an episode starts is finished before the
  first sync word. Until its configuration has loaded, the sender sends only
  idle words, and backchannel words change nothing but the error counters and
  the pause status.
- After ``rx_rst_n`` is released and its configuration has loaded, the
  receiver sends a sync request every 64 cycles until a valid sync word
  arrives. Packets received until then are dropped and counted as out of
  window. Sync words that arrive before the configuration has loaded are
  ignored.
- On every valid sync word the receiver drops its stored out-of-order
  packets (counted as flushed), keeps the packets that it has already
  committed, maps sequence 0 to its next slot, and owes one sync
  confirmation carrying the word's epoch.

A lost sync word or confirmation is recovered by the repetition. Because both
links deliver in order, every sync request that was sent before the sync word
arrived reaches the sender before the confirmation, while the episode still
ignores it.

Receiver (``up_word``, ``up_bc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The receiver keeps ``expected``, the next sequence to deliver. A good packet
  whose offset ``d = seq - expected`` is below ``window`` is stored if it
  fits (below). A packet with ``d`` at or above ``256 - window`` is a
  duplicate: it is dropped, counted, and acknowledged again. Any other is out
  of window, dropped and counted. A packet whose sequence is already stored
  is a duplicate too, and it is not stored again.
- A stored packet at ``d = 0`` is committed together with every stored
  packet that follows it without a gap, and ``expected`` moves past them.
  Committed packets leave in sequence order on the transmit side.
- Every stored or duplicate packet makes an ack owed, carrying ``expected``.
  A packet stored at ``d > 0`` makes a nak owed, carrying ``expected``. A nak
  is sent only while a stored packet still waits behind a gap. When the gap
  fills before the nak leaves, an ack goes instead, so the upstream never sees
  a nak of a sequence that it has no longer outstanding.
- The receiver stores a packet's header and payload (``length + 1`` words)
  in a ring of 512 words. A packet is stored only if, after it, the free words
  still hold 33 words for each sequence that is missing below the highest
  stored one, and the free storage entries one for each. It is also stored
  only while its slot is below the released slot plus 256. Otherwise it is
  dropped and counted as no space, and no ack or nak is owed for it. The
  transmit side takes a packet's words and storage entry out of the ring at
  most 13 words before the packet's last word leaves on ``dn_word``, or 269
  beats before it leaves on ``m_axis_tdata``.
- Pause is set on every backchannel word while the ring holds more words than
  PAUSE_WORDS or more stored packets than PAUSE_PACKETS. Space that the
  transmit side releases, or that a sync word drops, counts again for pause
  and the storage rule in storage order, one packet every second ``rx_clk``
  cycle, starting at most 3 ``rx_clk`` cycles after the packet's last word is
  at ``dn_word`` or ``m_axis_tdata``, or 6 cycles after the sync word is at
  ``up_word``.
- Each cycle the receiver sends one backchannel word. A sync request or
  confirmation goes first, then a nak, then an ack, else a word of kind none.
  Owed acks merge, so one ack carries the latest ``expected``.
- Without contention, the ack of a packet leaves on ``up_bc`` at most 6 cycles
  after the packet's trailer is at ``up_word``.

Packets for this hop
--------------------

A committed packet whose destination hop equals HOP leaves on the AXI4-Stream
port. Any other is forwarded. A local packet is sent as its header beat
followed by its payload beats, with ``m_axis_tlast`` on the last payload beat.
``m_axis_tvalid`` is never withdrawn before ``m_axis_tready``, and the data is
held while it waits. The local buffer holds 256 words, and up to 6 more words wait in its output
stages. When the local buffer has no room for a packet, the release of every
later packet waits. A packet's destination is compared with HOP as the packet
leaves the reorder buffer.

The forwarded packet keeps the header's reserved bits, type, length and
destination, takes the sender's ``next`` as its sequence number, and gets a
new CRC trailer.

Registers
---------

The register port is an AHB-Lite slave with zero wait states. ``hreadyout``
is always 1 and ``hresp`` always OKAY. Only word transfers are defined, and
``haddr[1:0]`` and ``hsize`` are not decoded. A write to a read-only or
unmapped address is ignored. A read of an unmapped address returns 0. A read
that follows a write to the same RW address returns the written value. IDLE and
BUSY transfers, and transfers with ``hsel`` or ``hready`` low, do nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52505401
     - Block identifier and version. The ECO 1 design reads 0x52505402.
   * - 0x24
     - COUNTER_CLEAR
     - WO
     - 0
     - ECO 1 design only. ``[0]`` clears the eight receive counters,
       ``[1]`` the eight transmit counters. Reads 0.
   * - 0x04
     - HOP
     - RW
     - 0x00
     - ``[7:0]`` this hop's address
   * - 0x08
     - WINDOW
     - RW
     - ``WINDOW``
     - ``[7:0]`` outstanding-packet window. A write of 0 stores 1, and a
       write above ``WINDOW`` stores ``WINDOW``.
   * - 0x0C
     - TIMEOUT
     - RW
     - 0x0400
     - ``[15:0]`` resend timeout in tx_clk cycles. A write below 64 stores 64.
   * - 0x10
     - HOLDOFF
     - RW
     - 0x0080
     - ``[15:0]`` cycles after a transmission during which a nak of that
       packet is ignored
   * - 0x14
     - PAUSE_WORDS
     - RW
     - 0x190
     - ``[8:0]`` pause level of the receive ring in words
   * - 0x18
     - PAUSE_PACKETS
     - RW
     - ``WINDOW`` - 24
     - ``[7:0]`` pause level of the receive ring in stored packets
   * - 0x20
     - STATUS
     - RO
     - 0
     - ``[0]`` receive configuration loaded, ``[1]`` transmit configuration
       loaded, ``[2]`` receiver synchronized, ``[3]`` sync episode running,
       ``[4]`` pause received on ``dn_bc``, ``[5]`` pause sent on ``up_bc``
   * - 0x40
     - RX_PACKETS
     - RO
     - 0
     - Packets stored
   * - 0x44
     - RX_CRC_ERRORS
     - RO
     - 0
     - Malformed packets
   * - 0x48
     - RX_FORMAT_ERRORS
     - RO
     - 0
     - Truncated packets, stray body words, corrupted sync words
   * - 0x4C
     - RX_DUPLICATES
     - RO
     - 0
     - Duplicate packets
   * - 0x50
     - RX_OUT_OF_WINDOW
     - RO
     - 0
     - Out-of-window packets, and packets before synchronization
   * - 0x54
     - RX_NO_SPACE
     - RO
     - 0
     - Packets dropped for lack of space
   * - 0x58
     - RX_SYNCS
     - RO
     - 0
     - Valid sync words received
   * - 0x5C
     - RX_FLUSHED
     - RO
     - 0
     - Stored packets dropped by a sync word or by a transmit-side reset
   * - 0x60
     - TX_PACKETS
     - RO
     - 0
     - New packets forwarded
   * - 0x64
     - TX_LOCAL
     - RO
     - 0
     - Packets delivered on the AXI4-Stream port
   * - 0x68
     - TX_NAK_RESENDS
     - RO
     - 0
     - Resends started by a nak
   * - 0x6C
     - TX_TIMEOUT_RESENDS
     - RO
     - 0
     - Resends started by a timeout
   * - 0x70
     - TX_BC_ERRORS
     - RO
     - 0
     - Backchannel words with a failed check
   * - 0x74
     - TX_BC_RANGE
     - RO
     - 0
     - Acks and naks outside the outstanding range
   * - 0x78
     - TX_SYNC_DROPS
     - RO
     - 0
     - Unacknowledged packets dropped by sync episodes
   * - 0x7C
     - TX_SYNC_EPISODES
     - RO
     - 0
     - Sync episodes started

A write ignores the bits above a register's field. WINDOW and TIMEOUT clamp
the field's value.

Counters are 16 bits wide and stop at 0xFFFF. Each is kept in its link
domain, cleared by that domain's reset (and in the ECO 1 design by
COUNTER_CLEAR), and copied to the register port
continuously, so a read returns a value at most 2 microseconds old. STATUS is
copied the same way.

Counter clear
~~~~~~~~~~~~~

The ECO 1 design (configuration ``dunmore_rpt_eco1``, the 120 MHz grade) adds
the write-only register COUNTER_CLEAR. Software tells it apart by the ID value
0x52505402. In the other configurations 0x24 is unmapped. Writing 1 to a bit
of COUNTER_CLEAR clears its group of counters, and both bits may be set in one
write. A write of 0, and bits ``[31:2]``, do nothing. A read returns 0, also
right after a write. Traffic, configuration and STATUS are not affected. When
one write sets both bits, the order of the two groups' clearing edges is
free.

- A group is cleared at one clock edge of its link domain, the clearing edge,
  at which all eight counters of the group become 0 together. It comes after
  the data phase of the write and at most 1 us after it.
- A counter event that would be counted at the clearing edge is lost, so the
  counter is 0 after that edge. Events after it are counted from 0. A counter
  that stood at 0xFFFF counts again after the clear.
- The clear reaches the counters also while the link is idle and its clock
  gates are closed.
- A second write to a group while its clear is still on its way gives a
  second clear that follows the first. Each write is followed by a clearing
  edge within 1 us, and two writes may be served by one clearing edge that
  comes after both.
- A group is cleared whether or not its link domain has loaded its
  configuration. A write while the group's link domain is in reset, or a
  link reset while the clear is on its way, gives a clearing edge at most
  1 us after that reset ends. Events counted between the end of the reset and
  the clearing edge are lost.
- If ``hresetn`` falls while a clear is on its way, the group is either
  cleared within 1 us of the write or not at all, all eight counters alike.
  No clear follows ``hresetn`` without a new write.
- The counters are copied to the register port as before, at most 2 us old,
  so a read that starts 3 us or more after the write's data phase returns the
  count since the clearing edge, provided that the group's link domain was
  not in reset in that time. After a link reset, the same holds 3 us after
  the reset ends.

Configuration copy
~~~~~~~~~~~~~~~~~~

The RW registers live in the ``hclk`` domain. A write to any of them starts a
copy of all of them to both link domains. A write during a copy is taken by
the next copy, so the last written values are in effect after at most two
copies. The order in which the two link domains load is free.

A link domain loads nothing until its first copy after its own reset. Until
then its receive side drops packets without counting them and sends words of
kind none with pause set, and its transmit side sends idle words and holds
``m_axis_tvalid`` low. When a link reset ends, the link domain asks for a new
copy of the current register values. Each copy loads the values held when
it started. A copy that a link domain has not loaded by the third edge of its
clock after ``hresetn`` falls is abandoned, and that domain keeps the values
of its last loaded copy.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rx_rst_n``
     - The receiver clears its state, drops packets in progress and every
       stored packet, and after its configuration has loaded sends sync
       requests. The transmit side finishes the packet that it is releasing,
       then empties its side of the reorder buffer. ``up_word`` takes no
       packet until both sides are clear. Such a packet is dropped and
       counted as no space, with no ack. A duplicate is still acknowledged.
       Packets already committed are lost, uncounted, since the reset clears
       RX_FLUSHED.
   * - ``tx_rst_n``
     - The transmitter, replay unit, extractor and local buffer clear.
       ``m_axis_tvalid`` falls, ``dn_word`` sends idle words, then after the
       configuration has loaded a sync episode starts. The receive side
       empties the reorder buffer, and packets committed but not yet sent are
       lost and counted as flushed. While ``tx_rst_n`` is asserted, and for
       at most 8 ``rx_clk`` cycles after its release until both sides of the
       reorder buffer are clear, ``up_word`` takes no packet. Such a packet is
       dropped and counted as no space.
   * - ``hresetn``
     - Registers return to their reset values. The sync epoch and a running
       episode are not affected. The link domains keep their configuration
       until the next register write. Counters and STATUS read
       as their last copy once the next copy has arrived. The first transfer
       after ``hresetn`` rises completes normally.
