Dunmore-RPT integration notes
=============================

Dunmore-RPT (``dunmore_rpt``) is delivered as one flat hard block in IHP
SG13G2. It sits between the upstream PHY on its west edge and the downstream
PHY on its east edge, with the display controller's AXI4-Stream port on the
north edge and the AHB-Lite fabric and test pins on the south edge. Its ports,
formats, registers and reset behaviour are defined in *Dunmore-RPT
interface*. Its outline, pin placement and budgets are derived in
*Dunmore-RPT specification*. It comes in three configurations: the 120 MHz
and 135 MHz speed grades, which share one outline, and the compact
derivative, the 120 MHz grade in an outline 18% smaller. Unless a section
names a configuration, it holds for all three.

Outline and pins
----------------

The die of both speed grades is 2,073.12 x 1,391.04 um (2,883,793 um2), with
the core inset by 10.08 um at the west and east and 11.34 um at the south and
north. The compact derivative has its own outline and pin places (section The
compact derivative). The outline
is fixed (specification, section RTL freeze). The abstract (LEF) covers the
whole die on Metal1 to TopMetal2, so the chip must route around the block, not
across it, and keep its own cells out of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Edge
     - Ports
     - Layer
     - Place and pitch
   * - West
     - ``up_word``, ``up_bc``, ``rx_clk``, ``rx_rst_n``
     - Metal3
     - centred on the reorder channel, 2.40 um
   * - East
     - ``dn_word``, ``dn_bc``, ``tx_clk``, ``tx_rst_n``
     - Metal3
     - above the replay stack, y 753 to 952 um, 2.40 um
   * - North
     - ``m_axis_*``
     - Metal2
     - just east of ``u_local0``, x 1,307 to 1,473 um, 2.52 um
   * - South
     - AHB-Lite, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - Metal2
     - west of the reorder stack, x 270 to 524 um, 2.52 um
   * - South
     - ``scan_clk``
     - Metal2
     - between the reorder and replay stacks, x 1,456.8 um

In release 1.1 the east, north and ``scan_clk`` pins moved from their release
1.0 places (east pins in the band below the local pair, ``m_axis`` pins west
of the local pair, ``scan_clk`` among the south pins); every pin kept its
edge and layer. The LEF gives each pin's exact place. Inside the block each SRAM keeps a
40 um halo free of cells. The chip needs no keep-out beyond the die.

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
are bounded inside the block. The chip needs no clock relation between them.
The 200 ppm tolerance lets the reorder buffer and pause absorb the rate
difference between two chips' PLLs. Each clock pin gets its own insertion
delay inside the block, which the Liberty views carry.

Each link clock enters a clock controller beside its pin, which passes the
functional clock in functional operation, ``scan_clk`` in shift and two
functional pulses in capture. ``hclk`` passes a test mux that selects
``scan_clk`` whenever ``test_mode`` is 1. Behind them sit the four root clock
gates. The chip tree should balance to the insertion delays below (run R8,
``make clock-check``, from each clock pin to the registers and SRAM clock
pins, on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Clock pin and mode
     - Slow, min / mean / max (ns)
     - Typical, min / max (ns)
     - Fast, min / max (ns)
   * - ``rx_clk``, ``func`` and ``capture``
     - 1.311 / 1.358 / 1.401
     - 0.848 / 0.892
     - 0.577 / 0.619
   * - ``tx_clk``, ``func`` and ``capture``
     - 1.874 / 1.935 / 2.048
     - 1.170 / 1.270
     - 0.776 / 0.881
   * - ``hclk``, ``func``
     - 1.068 / 1.082 / 1.109
     - 0.676 / 0.698
     - 0.450 / 0.479
   * - ``scan_clk``, ``capture`` (``hclk`` domain)
     - 2.204 / 2.217 / 2.244
     - 1.390 / 1.412
     - 0.937 / 0.966
   * - ``scan_clk``, ``shift`` (all chains)
     - 2.155 / 2.222 / 2.329
     - 1.352 / 1.452
     - 0.913 / 1.018

The tables in this document give release 1.3's trees. Release 1.4 adds a
clock gate on each entry of the block's tables and word queues, and the tree
balances every domain with those gated leaves, so its insertion delays are
later. Release 1.6 lays every configuration out again. At the slow corner,
min / max in ns (sign-off runs S37, S39 and S41, ``make clock-check`` on
sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Clock pin and mode
     - 120 MHz
     - 135 MHz
     - Compact
   * - ``rx_clk``, ``func`` and ``capture``
     - 1.465 / 1.577
     - 1.491 / 1.616
     - 1.531 / 1.659
   * - ``tx_clk``, ``func`` and ``capture``
     - 2.188 / 2.414
     - 1.679 / 2.242
     - 2.136 / 2.356
   * - ``hclk``, ``func``
     - 1.131 / 1.188
     - 1.064 / 1.097
     - 1.349 / 1.436
   * - ``scan_clk``, ``capture`` (``hclk`` domain)
     - 2.264 / 2.321
     - 2.367 / 2.400
     - 2.446 / 2.534
   * - ``scan_clk``, ``shift`` (all chains)
     - 2.264 / 2.547
     - 2.040 / 2.603
     - 2.200 / 2.540

Release 1.6's workload power is 53.22 mW (120 MHz), 58.80 mW (135 MHz) and
52.82 mW (compact), and hold at the fast corner has 81, 99 and 101 ps of
margin. Every figure below is release 1.3's.

Every figure is within the 2.7 ns of the specification, and skew within each
domain is at most 0.175 ns (``tx_clk`` and ``scan_clk`` in ``shift``, slow
corner). In release 1.0 (run R6) ``scan_clk`` reached 2.884 ns in ``shift``
and 2.767 ns in ``capture``, and ``tx_clk`` 2.453 ns.

Resets
------

All three resets are active low, asserted asynchronously, and can each be
asserted alone at any time in traffic. ``rx_rst_n`` and ``tx_rst_n`` can be
released at any time, because they are synchronized inside. ``hresetn`` must
be released synchronously to ``hclk``, as AMBA requires of the fabric, because
the register port uses it directly. All three asserted together also clear
the sync epoch, which any one or two of them keep. Do that only at power-up,
or when the downstream hop can have no sync confirmation of this block on its
way.

The upstream PHY should hold ``rx_rst_n`` asserted while it has no lock, and
the clock source should hold ``tx_rst_n`` asserted until the PLL is locked, to
avoid running the link logic on an unstable clock. The link recovers by
itself through the sync procedure after either reset.

What a reset of one domain alone does is given in *Dunmore-RPT interface*,
section Resets. In short, ``rx_rst_n`` empties the receiver and the reorder
buffer and starts sync toward the upstream hop; ``tx_rst_n`` clears the
transmitter, replay unit, extractor and local buffer, drops
``m_axis_tvalid`` and starts sync toward the downstream hop; ``hresetn``
returns the registers to their reset values while the link domains keep the
configuration they last loaded. Packets already acknowledged upstream but not
yet sent are lost in a transmit reset, and counted.

The recommended order at power-up is:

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
- In shift ``scan_en`` and ``scan_in`` are driven against ``scan_clk`` with
  0 to 5 ns outside the block, and ``scan_out`` is strobed with 5 ns outside
  (specification, sections Port timing and Test pins).

The capture sequence is:

#. Shift the pattern in with ``test_mode`` and ``scan_en`` at 1.
#. With ``scan_clk`` low, drive ``scan_en`` to 0. Each clock controller
   samples it through a two-flop synchronizer on its link clock, and sends
   its first pulse no sooner than three link periods (25 ns) later. The fall
   reaches every flop within one link period (8.333 ns), which the capture
   constraints time.
#. Each link domain receives exactly two pulses at 8.333 ns (launch and
   capture). Give the ``hclk`` domain its capture edge on ``scan_clk`` in
   the same window.
#. Wait until both controllers have sent their pulses, at least five link
   periods after the fall, then raise ``scan_en`` while ``scan_clk`` is low
   and shift the result out.

*Clock-controller result* gives the simulated pulses, widths and waits.

- While ``test_mode`` is 1 the reset ports bypass their synchronizers, so the
  tester controls the resets directly.
- The SRAM enables are forced off while ``scan_en`` is high, and the macros'
  BIST inputs are tied off. The eight macros are therefore not tested by this
  block, and a memory test must be provided at the chip level if one is
  required.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/flow/handoff/`` and lists them. Each timing view is read back and
checked before it is moved there.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - GDS
     - ``dunmore_rpt.gds``
     - Layout merged with the kit's cells and SRAM macros
   * - LEF
     - ``dunmore_rpt.lef``
     - Abstract with pins, obstructions and supply pins on TopMetal2
   * - Liberty
     - ``dunmore_rpt_CORNER.lib``, ``dunmore_rpt_shift_CORNER.lib``,
       ``dunmore_rpt_capture_CORNER.lib``
     - A functional view and one view for each test mode, at each of the
       corners slow, typ and fast (see Timing views)
   * - Netlist
     - ``dunmore_rpt.v``
     - Routed Verilog netlist with the scan chains stitched
   * - SPEF
     - ``dunmore_rpt_CORNER.spef``
     - Parasitics for each corner as the sign-off command extracts them: max RC
       at slow, nominal at typ, min RC at fast
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - One file for each mode
   * - Scan chain list
     - ``dunmore_rpt_scan_chains.txt``
     - Each chain's ports, clock domain, length and flop order (see Scan chain
       list)
   * - Clock controller
     - *Clock-controller result*
     - Pulses, widths and waits of the clock-controller simulation
   * - Idle power
     - *Idle-power result*
     - Idle and full-load standard-cell power, and their ratio, on the final
       netlist and its parasitics
   * - Manifest
     - ``dunmore_rpt_views.txt``
     - The configuration that the views belong to, its die and link period as
       the LEF and SDC give them, the commit, and a SHA-256 checksum of every
       view (see Telling the configurations apart)

Timing views
~~~~~~~~~~~~

Each view is written from the routed layout with the SDC of one mode, the
cells of one corner and that corner's SPEF, in a session of its own. A session
that holds several corners gives the fast view the slow clock-to-output. The
set_driving_cell lines are left out of the SDC while a view is written,
because the port driver would otherwise be counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - SDC
     - Use at the chip level
   * - ``dunmore_rpt_CORNER.lib``
     - ``func.sdc``
     - Functional operation. ``rx_clk``, ``tx_clk`` and ``hclk`` with the
       port budgets. ``test_mode`` and ``scan_en`` are held at 0 and have no
       arcs, and ``scan_clk`` reaches no flop. The arcs at ``scan_in`` and
       ``scan_out`` are only the one-period bound of the SDC.
   * - ``dunmore_rpt_shift_CORNER.lib``
     - ``shift.sdc``
     - Scan shift. Every chain on ``scan_clk``, with setup and hold at
       ``scan_in`` and clock-to-output at ``scan_out``, and the functional
       ports against ``scan_clk`` as the tester drives them.
   * - ``dunmore_rpt_capture_CORNER.lib``
     - ``capture.sdc``
     - At-speed capture. The link ports against ``rx_clk`` and ``tx_clk``,
       which give the two capture pulses at their functional period, and the
       AHB ports against ``scan_clk``, which clocks the ``hclk`` domain.

The corners are those of the specification. Setup is timed with the slow
views (1.08 V, 125 C) and hold with the slow and fast views (1.32 V, -40 C).
The typ views (1.20 V, 25 C) are for estimates only. ``test_mode`` is held at
1 in both test modes. ``scan_en`` has arcs in a test view only when its SDC
times it as an input rather than holding it, and the view check requires them
then.

There is one view for each test mode rather than one view for both, because
a Liberty view holds a single set of arcs with no modes, and the two modes
hold ``scan_en`` at different values and so select different clocks at the
clock controllers. A single test view with ``scan_en`` left free was tried on
the final layout. Counting each bus once, it held 71 distinct arcs against
44 in the shift view and 49 in the capture view, among them hold at
``scan_in`` and setup and hold at ``scan_en`` against ``rx_clk`` and
``tx_clk``, which neither mode has. The chip therefore loads the view of the
mode that it times.

The SPEF files are those that the sign-off command extracts from the final
layout for its three corners (maximum RC at slow, nominal at typ, minimum RC
at fast), and each view is written with its corner's file. The platform's own
extraction rules hold a single model, so the flow's own SPEF is nominal at
every corner and is not handed off.

The SDC files are the block's own sign-off constraints. They source the
procedures of the sign-off command for the port budgets (``at_mean_arrival``),
which the chip must provide or replace.

Scan chain list
~~~~~~~~~~~~~~~

The list is traced again in the routed netlist from each ``scan_in`` port
through the scan inputs (``SCD``) of the scan flops, over buffers and delay
cells, and the build fails if it differs from the flow's own list. In shift
(``test_mode`` and ``scan_en`` at 1) every chain moves one position on each
rising edge of ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Content
   * - ``chain N scan_in[N] scan_out[N] CLOCK LENGTH``
     - One line for each chain, with the clock domain whose flops it holds
   * - ``N POSITION INSTANCE CELL``
     - One line for each flop, position 0 being the flop that ``scan_in[N]``
       drives and the last one the flop that drives ``scan_out[N]``

Instance names are those of the routed netlist, without the escape of
Verilog's escaped identifiers. Lines that start with ``#`` are comments.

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

Static IR drop inside the block is at most 0.452% (5.4 mV) per rail at the
workload's power (sign-off run S9 on R8). It is measured with the ideal supply applied 1 um inside both ends of
every TopMetal2 strap (36 feed points a rail, ``make feed-points``), where a
chip grid that routes around the block reaches it, so the chip must join each
strap at both the west and the east edge. Drops at successive levels add.
Of the 2% budget per rail the block keeps 1%, about twice its measured
drop, so the chip grid's own drop up to those strap ends must stay within the
other 1%. The figure is static: current density in the grid and dynamic drop
are not checked inside the block.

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
  sender back to ``up_word`` must stay within 47 ``rx_clk`` cycles. The
  block's part is 6 cycles, from a packet's trailer at ``up_word`` to pause
  at ``up_bc``. An upstream Dunmore-RPT reacts to pause within 9 cycles. The
  two one-way delays of the upstream hop must then add up to at most
  32 cycles (about 267 ns). For a longer loop,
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

The limits are counted in cycles, so a delay that is fixed in time takes more
of them in the 135 MHz grade. In time they are:

.. list-table::
   :header-rows: 1

   * - Limit
     - Cycles
     - 120 MHz (8.333 ns)
     - 135 MHz (7.407 ns)
   * - Pause loop, whole
     - 47
     - 392 ns
     - 348 ns
   * - Pause loop, both one-way delays of the upstream hop
     - 32
     - 267 ns
     - 237 ns
   * - Nak hold-off at its reset value, both one-way delays of the
       downstream hop
     - 88
     - 733 ns
     - 652 ns
   * - Timeout at its reset value
     - 1,024
     - 8.53 us
     - 7.58 us

A chain whose hop delays fit the 120 MHz column may not fit the 135 MHz one.
Lower the pause levels, or raise HOLDOFF and TIMEOUT, for the grade that the
chip uses.

The 135 MHz grade
-----------------

The 135 MHz grade is the same block with ``rx_clk`` and ``tx_clk`` at
7.407 ns. Its outline, pins, supply and ports are those above, and so are
its port budgets, which are the external devices' delays. ``make handoff
GRADE=135`` builds its views into ``build/grade_135/flow/handoff/``, with the
same file names as the 120 MHz grade's. A chip uses the views of one grade.
Its SDC files carry the period of 7.407 ns, and its Liberty views are written
in the same way, one mode and one corner a session.

Inside, the read clock pins of the four 512-word SRAMs are clocked 0.33 to
0.38 ns ahead of their capture flops at the slow corner (0.14 to 0.17 ns at the
fast corner). That is the block's own affair: no port path starts or ends at
those macros, and the insertion figures below include them. The chip tree
should balance to these insertion delays (run G3, ``make clock-check
GRADE=135``, on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Clock pin and mode
     - Slow, min / mean / max (ns)
     - Typical, min / max (ns)
     - Fast, min / max (ns)
   * - ``rx_clk``, ``func`` and ``capture``
     - 1.324 / 1.369 / 1.403
     - 0.851 / 0.917
     - 0.576 / 0.646
   * - ``tx_clk``, ``func`` and ``capture``
     - 1.391 / 1.780 / 1.842
     - 0.892 / 1.178
     - 0.613 / 0.811
   * - ``hclk``, ``func``
     - 1.044 / 1.066 / 1.086
     - 0.665 / 0.702
     - 0.455 / 0.487
   * - ``scan_clk``, ``capture`` (``hclk`` domain)
     - 2.064 / 2.085 / 2.106
     - 1.324 / 1.360
     - 0.918 / 0.950
   * - ``scan_clk``, ``shift`` (all chains)
     - 1.676 / 2.061 / 2.127
     - 1.089 / 1.375
     - 0.772 / 0.970

The ``tx_clk`` minimum is a leading SRAM read clock. Skew within each domain
is at most 0.450 ns (``tx_clk``, and ``scan_clk`` in ``shift``, slow corner)
against the specification's 0.6 ns.

At the workload the 135 MHz grade draws 74.08 mW at the typical corner
(sign-off run S12), against 66.84 mW at 120 MHz (S11). Its static IR drop is
at most 0.515% (6.2 mV, VSS) with the same feed points at the strap ends, so
the chip grid's share of the budget is unchanged. Idle standard-cell power is
3.809 mW, 6.43% of the 59.235 mW at full load (``make power-result
GRADE=135``). Hold at the fast corner has 47 ps of margin in every mode, into
SRAM data pins.

The compact derivative
----------------------

The compact derivative is the 120 MHz grade in a smaller outline: the same
RTL, ports, pin edges and pin order, modes, clocks, macros and port budgets,
on a die of 1,874.40 x 1,258.74 um (2,359,382 um2, 18.2% less) with the core
inset as in the grades. ``make handoff DERIVATIVE=compact`` builds its views
into ``build/compact/flow/handoff/``. Its pins keep their edges and layers at
these places:

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Edge
     - Ports
     - Layer
     - Place and pitch
   * - West
     - ``up_word``, ``up_bc``, ``rx_clk``, ``rx_rst_n``
     - Metal3
     - y 196.6 to 395.6 um, 2.40 um
   * - East
     - ``dn_word``, ``dn_bc``, ``tx_clk``, ``tx_rst_n``
     - Metal3
     - y 703.1 to 902.6 um, 2.40 um
   * - North
     - ``m_axis_*``
     - Metal2
     - x 1,123.7 to 1,290.2 um, 2.52 um
   * - South
     - AHB-Lite, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - Metal2
     - x 86.4 to 341.3 um, 2.52 um
   * - South
     - ``scan_clk``
     - Metal2
     - x 1,265.8 um

The chip tree should balance to these insertion delays (run CD2, ``make
clock-check DERIVATIVE=compact`` in trial sign-off run T10, on sign-off's
extraction):

.. list-table::
   :header-rows: 1

   * - Clock pin and mode
     - Slow, min / mean / max (ns)
     - Typical, min / max (ns)
     - Fast, min / max (ns)
   * - ``rx_clk``, ``func`` and ``capture``
     - 1.533 / 1.586 / 1.638
     - 0.974 / 1.055
     - 0.654 / 0.726
   * - ``tx_clk``, ``func`` and ``capture``
     - 1.710 / 1.773 / 1.840
     - 1.091 / 1.169
     - 0.743 / 0.817
   * - ``hclk``, ``func``
     - 1.188 / 1.212 / 1.247
     - 0.764 / 0.809
     - 0.527 / 0.563
   * - ``scan_clk``, ``capture`` (``hclk`` domain)
     - 2.131 / 2.155 / 2.190
     - 1.348 / 1.393
     - 0.919 / 0.956
   * - ``scan_clk``, ``shift`` (all chains)
     - 2.081 / 2.154 / 2.224
     - 1.324 / 1.411
     - 0.894 / 0.984

Skew within each domain is at most 0.143 ns (``scan_clk`` in ``shift``, slow
corner). At the workload the derivative draws 67.03 mW at the typical corner,
as the 120 MHz grade does (66.84 mW), and its static IR drop is at most 0.45%
(VDD; 0.41% on VSS) with a feed point 1 um inside each end of every
TopMetal2 strap (32 points on VDD, 34 on VSS). The chip must join each strap
at both its west and east end, as for the grades. Idle standard-cell power is
3.502 mW, 6.60% of the 53.015 mW at full load (``make power-result
DERIVATIVE=compact``). Hold at the fast corner has 87 ps of margin in every
mode.

Telling the configurations apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two grades and the compact derivative hand off views with the same file
names and the same cell name, ``dunmore_rpt``, so a chip's library can hold
one of them only. Each hand-off folder carries ``dunmore_rpt_views.txt``,
which names the configuration, the make arguments and the commit that built
it, the die as the LEF gives it and the link period as ``func.sdc`` gives it,
and a SHA-256 checksum of every view. The script that writes it stops if the
LEF's size or the SDC's period does not match the configuration. Chip
integration should take all views from one folder and compare their
checksums with the manifest. By eye the configurations differ as follows:

.. list-table::
   :header-rows: 1

   * - Configuration
     - LEF ``SIZE`` (um)
     - Link period in the SDC and Liberty (ns)
     - Folder
   * - 120 MHz grade
     - 2073.12 BY 1391.04
     - 8.333
     - ``build/flow/handoff``
   * - 135 MHz grade
     - 2073.12 BY 1391.04
     - 7.407
     - ``build/grade_135/flow/handoff``
   * - Compact derivative
     - 1874.40 BY 1258.74
     - 8.333
     - ``build/compact/flow/handoff``
   * - 120 MHz grade with ECO 1
     - 2073.12 BY 1391.04
     - 8.333
     - ``build/flow/handoff_eco1``

A chip that must hold two configurations at once has to rename one block's
cell in all its views; the project does not do that.

ECO 1: the counter clear
~~~~~~~~~~~~~~~~~~~~~~~~

Only the 120 MHz grade with ECO 1 (configuration ``dunmore_rpt_eco1``, release
1.5) has the register COUNTER_CLEAR at 0x24, which clears the receive counters
(bit 0) or the transmit counters (bit 1) without a link reset. Its behaviour
is in *Dunmore-RPT interface*, section Counter clear. Software tells the ECO
design apart by the ID register: 0x52505402 has the clear, 0x52505401 (the
120 MHz grade of release 1.4, the 135 MHz grade and the compact derivative)
does not, and there a write to 0x24 is ignored.

The ECO design is the 120 MHz grade's release 1.4 layout with about 400 cells
added in free sites. Its outline, pins, pin order and supply grid are those of
the 120 MHz grade, so it replaces that grade's views one for one. Its views are
built by ``make handoff ECO=eco1`` into ``build/flow/handoff_eco1/``, whose
manifest names the configuration "120 MHz grade with ECO 1 (COUNTER_CLEAR, ID
0x52505402)". The scan chains keep their ports, and chains 0, 1, 3, 4 and 7
are longer by the new flops (see the chain list of that folder).

Known weaknesses
----------------

- Hold at the fast corner has 61 ps of margin in every mode (flops into SRAM
  data pins, run R8), 47 ps in the 135 MHz grade (run G3) and 87 ps in the
  compact derivative (run CD2). Chip timing
  with the fast views must keep the block's hold uncertainty of 50 ps.
- The transmit error counters are the farthest ``tx_clk`` flops, 2.5 mm
  from the pin beside the register port, which reads them. ``tx_clk`` keeps
  0.65 ns of insertion margin against the specification's 2.7 ns, and
  ``scan_clk`` 0.37 ns in ``shift``.
- ``scan_en`` reaches its 6,712 loads through a balanced tree of 963 buffers
  and inverters, at most 6 deep. Its fall reaches the last load 3.1 ns after
  the port at the slow corner in ``capture``, against the bound of 8.333 ns.
  In the 135 MHz grade it takes 966 cells and 3.5 ns, against 7.407 ns.
- IR drop is static with ideal supplies at the strap ends. Current density
  and dynamic drop are not checked.
- The eight SRAMs are not tested by the scan chains (see Test pins and
  modes).
