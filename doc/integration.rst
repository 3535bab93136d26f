Dunmore-RPT integration notes
=============================

Dunmore-RPT (``dunmore_rpt``) is delivered as one flat hard block in IHP
SG13G2. It sits between the upstream PHY on its west edge and the downstream
PHY on its east edge, with the display controller's AXI4-Stream port on the
north edge and the AHB-Lite fabric and test pins on the south edge. Its ports,
formats, registers and reset behaviour are defined in *Dunmore-RPT
interface*. Its outline, pin placement and budgets are derived in
*Dunmore-RPT specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Clock
     - Frequency
     - Source
     - Requirement
   * - ``rx_clk``
     - 120 MHz
     - recovered by the upstream PHY
     - within 200 ppm of ``tx_clk``
   * - ``tx_clk``
     - 120 MHz
     - local PLL through the downstream PHY
     -
   * - ``hclk``
     - 50 MHz
     - AHB fabric
     -
   * - ``scan_clk``
     - 25 MHz
     - test pin
     - shift clock of all chains, capture clock of the ``hclk`` domain

The four clocks are asynchronous to each other, and all paths between them
is bounded inside the block. The chip needs no clock relation between them.
The 200 ppm tolerance lets the reorder buffer and pause absorb the rate
difference between two chips' PLLs. Each clock pin gets its own insertion
delay inside the block, which the Liberty views carry.

Resets
------

All three resets are active low, asserted asynchronously, and can each be
asserted alone at any time in traffic. ``rx_rst_n`` and ``tx_rst_n`` can be
released at any time, because they are synchronized inside. ``hresetn`` must
be released synchronously to ``hclk``, as AMBA requires of the fabric, because
the register port uses it directly.

The upstream PHY should hold ``rx_rst_n`` asserted while it has no lock, and
the clock source should hold ``tx_rst_n`` asserted until the PLL is locked, to
avoid running the link logic on an unstable clock. The link recovers by
itself through the sync procedure after either reset.

At power-up we recommend this order:

#. Start ``hclk``, then release ``hresetn``.
#. Write HOP, WINDOW, TIMEOUT, HOLDOFF, PAUSE_WORDS and PAUSE_PACKETS.
#. Release ``tx_rst_n`` and ``rx_rst_n``, in either order, once their clocks
   are stable.

Each link domain then loads a copy of the registers before it moves any
packet. A write made while a copy is in flight reaches the link domains with
the next copy, as *Dunmore-RPT interface* (Configuration copy) says, so
packets that move in between use the earlier values. With the link resets
released before the writes, packets can move with the reset values (HOP =
0x00, for example) until the copy has loaded.

Test pins and modes
-------------------

``test_mode`` is static and selects test operation, and ``scan_en`` selects
shift within it. The mode encoding is in the specification, section Modes.
Both must be 0 in functional operation.

- There are eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), each within
  one clock domain. The scan chain list gives the domain, length and order of
  each.
- In shift all chains run on ``scan_clk``.
- In capture the ``hclk`` domain captures on ``scan_clk``. Each link domain
  gets exactly two pulses at its functional period from its clock
  controller after ``scan_en`` falls.
- ``rx_clk`` and ``tx_clk`` must keep running at 120 MHz through capture.
  ``scan_en`` must change only while ``scan_clk`` is low, and stay low until
  both link domains have had their pulses.
- While ``test_mode`` is 1 the reset ports bypass their synchronizers, so the
  tester controls the resets directly.
- The SRAM enables are forced off while ``scan_en`` is high, and the macros'
  BIST inputs are tied off. The eight macros are therefore not tested by this
  block, and a memory test must be provided at the chip level if one is
  required.

Hand-off views
--------------

The Makefile builds the views from the routed database. None has been built
yet.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Layout merged with the kit's cells and SRAM macros
   * - LEF
     - Abstract with pins, obstructions and supply pins on TopMetal2
   * - Liberty
     - One timing view for each of the specification's two corners, slow
       for setup and fast for hold
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics at max RC and at min RC
   * - SDC
     - One file for each mode (``func``, ``shift``, ``capture``)
   * - Scan chain list
     - Each chain's ports, clock domain, length and flop order
   * - Clock controller
     - Result of the clock-controller simulation
   * - Idle power
     - Idle and full-load standard-cell power, and their ratio

Timing at the chip level
------------------------

The block is one flat level with no hardened partition inside it, so flat
timing across a hierarchy does not apply within it. At the chip level it is a
single hard macro, timed either through its Liberty views or flat from its
netlist and SPEF.

The port budgets in the specification, section Port timing, are the delays
outside the block. They count from the mean clock arrival at the block's port
registers, which includes the block's own insertion delay. The chip must
therefore time these ports with the Liberty views, or with the netlist and
SPEF, and not with the budgets alone.

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS, with pins on TopMetal2 straps
that cover the whole block. The SRAM array supply (``VDDARRAY!``) is tied to
VDD inside. The block uses Metal1 to Metal5 for signals and Metal5, TopMetal1
and TopMetal2 for its grid, so chip routes should go around it.

Static IR drop inside the block is at most 2% per rail. It is measured with
the ideal supply applied 1 um inside both ends of every TopMetal2 strap, where
a chip grid that routes around the block reaches it, so the chip must join
each strap at both the west and the east edge. Drops at successive levels add, so
the chip grid's drop up to those pins must fit in the chip's budget less
the block's 2%.

What the chip must provide
--------------------------

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

The block is timed with an ``sg13g2_buf_4`` driving every input, clocks
included, and a load of 10 fF on every output. The chip must drive each input
at least as strongly and load each output no more. A longer wire or a larger
load needs a buffer outside the block, placed close to the pin.

Link and backchannel delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integrator must state both one-way delays of each hop, PHYs included, in
link clock cycles. They set three limits:

- Pause loop. With the reset values of PAUSE_WORDS and PAUSE_PACKETS the
  loop from ``up_word`` through the block, the backchannel and the upstream
  sender back to ``up_word`` must stay within 69 ``rx_clk`` cycles. The
  block's part is planned at 5 cycles, and we assume that an upstream
  Dunmore-RPT reacts to pause within 9 cycles, as fast as its resend bound.
  The two one-way delays of the upstream hop must then add up to at most
  55 cycles (about 460 ns). For a longer loop,
  lower both levels by the rule in the specification, section Pause levels.
- Nak hold-off. HOLDOFF must cover the downstream round trip plus one maximum
  packet of 34 cycles, because naks from the packets behind a loss keep
  arriving until the resent packet itself has been received. The round trip
  is both one-way delays of the downstream hop plus the downstream receiver's
  ack turnaround (6 cycles for a Dunmore-RPT). The reset value of 128 covers
  one-way delays that add up to 88 cycles. A shorter HOLDOFF costs duplicate
  resends, not data.
- Timeout. TIMEOUT must exceed HOLDOFF, so that no packet is resent before
  its ack can arrive. The reset value is 1,024 cycles.

Until a run measures the pause loop these limits are planning figures.
