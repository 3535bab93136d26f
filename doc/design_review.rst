Dunmore-RPT design review
=========================

The block's plan was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Findings are grouped as ordinary operation (O), limits, errors and mode
changes (E), and budgets (B). A second reading of the ARQ, sync and reset
rules found six more cases (R1 to R6). The floorplan and clocking revised for
release 1.1 were reviewed the same way, by a reviewer who had no part in them
and was given only the requirements and the plan (L1 to L4). The 135 MHz
speed grade of release 1.2, with its early SRAM read clocks, was reviewed in
the same way (H1 to H5), and so was the floorplan of the compact derivative of
release 1.3 (D1 to D6), before its layout was judged. The entry clock gates of
release 1.4, a change of the clock structure for power, were reviewed in the
same way before the RTL changed (K1 to K7). The plan of ECO 1, a counter clear
added to the 120 MHz grade's routed layout for release 1.5, was reviewed the same
way before the RTL patch was written (M1 to M12). Release 1.5 was read again
for release 1.5.1 (N1 to N4). Release 1.5.1's receive, replay and reset logic
was read again for release 1.6 (A1 to A7). The counter clear cases of release 1.5's run
counter_clear now stand in the ECO 1 bench's run ahb. Each fix is now in the
specification, in the integration notes or in *Dunmore-RPT interface*.

A serious finding loses or corrupts data, hangs the link or misses a
requirement. A minor one costs margin or bandwidth, or concerns a document.
The last column names the testbench run, the protocol model or the flow run
that covers the case. Results are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1, E3
     - With 1-word packets and the transmit side held by AXI back-pressure
       (or slow by 200 ppm), more than ``WINDOW`` committed packets wait
       unreleased and the storage-order list overflows. At ``WINDOW`` of 99
       or more, 130 committed packets and an out-of-order arrival at offset
       126 map to the sequence-indexed descriptor of an unreleased packet and
       overwrite it.
     - serious
     - Pause also counts stored packets (``WINDOW`` less the round trip in
       minimum packets). Descriptors are indexed by slot, and a packet is
       accepted only while its slot is below the released slot plus 256.
     - run pause, ``model/link.m``
   * - O2
     - A nak arrives while a new packet's last words are still in the write
       pipeline. Sending the first resent word with no gap needs a read of
       the single-port replay macros in a cycle that writes the tail.
     - serious
     - The transmitter sends idle words until the tail is written, then
       reads.
     - run errors (a nak at every cycle of the last five words), run latency
       (naks during new packets), ``model/replay.m``
   * - O3
     - A registered ``m_axis_tready`` makes the master repeat or drop a beat.
       A registered ``hready`` makes every AHB IDLE wait.
     - serious
     - A two-entry skid buffer with ``m_axis_tready`` on its load enables
       only. The AHB address phase is qualified by ``hsel``, ``htrans`` and
       ``hready``, and IDLE completes with zero wait states.
     - runs local and ahb
   * - O4
     - Every out-of-order arrival behind a loss naks it again, and each nak
       resends it.
     - minor
     - A nak is ignored for a packet whose last transmission started fewer
       than HOLDOFF cycles ago.
     - run errors (resends per loss counted)
   * - O5
     - Counted edge by edge, the resend path takes 7 cycles, not the 6 of
       the first budget.
     - minor
     - The budget counts each edge. The implemented path takes 8 cycles,
       since an always-on second stage on ``dn_bc`` holds the word while the
       replay gate opens.
     - run latency (``resend_start_cycles`` = 8)
   * - O6
     - The first floorplan put the reorder descriptor macro's ``tx_clk`` pin
       about 1.66 mm from the east edge.
     - minor
     - The descriptor macro sits on the reorder stack, and the farthest sink
       of each tree is recorded in the floorplan.
     - ``make clock-check`` on run R6 (sign-off run S6): the farthest tx_clk
       sink is a replay table flop 2.40 mm from the pin; tx_clk insertion
       2.453 ns, within 2.7 ns
   * - E1, B2
     - A lost head packet and 14 stored followers put the reorder buffer over
       high water. The paused sender holds back its timed-out resend, no new
       packet comes and the hop deadlocks.
     - serious
     - Pause holds back new packets only. Resends and sync words always go.
     - run pause, ``model/link.m``
   * - E2
     - A sync without a local reset, or ``rx_rst_n`` alone, takes the Gray
       commit count from 210 to 0 in one step. The transmit side can sample a
       mixed value and release a stale descriptor.
     - serious
     - Slots count delivered packets and never jump. A sync moves the
       sequence-to-slot offset and drops stored out-of-order packets. The far
       side holds its pointer copy in reset while the near side is in reset,
       and pointers are cleared only through the flag handshake.
     - runs sync and rx_reset
   * - E4
     - A two-stage reset synchronizer in ``hclk`` keeps the bus interface in
       reset when the first address phase is sampled, and that transfer is
       lost.
     - serious
     - ``hresetn`` is deasserted synchronously by the fabric, as AMBA
       requires, used directly and timed by recovery and removal. Only the
       link domains synchronize it.
     - run h_reset, sign-off recovery and removal checks
   * - E5
     - A toggle handshake whose toggle resets to 0 looks like a new request
       after an odd number of writes, so ``hresetn`` alone loads reset values
       into the link domains.
     - serious
     - A four-phase handshake whose idle value equals its reset value, and no
       shadow load while the synchronized ``hresetn`` is asserted.
     - run h_reset (odd and even number of writes)
   * - B1
     - While the upstream is paused only idle words arrive, so the rx root
       gate stays closed. The gated occupancy and pause logic never sees the
       release slot move, and pause never falls.
     - serious
     - The rx gate also stays open while pause is asserted, while a
       backchannel word is owed, and for a few cycles after the release slot
       moves.
     - run pause, on RTL and netlist
   * - B3
     - Gate-enable registers clocked right after the controller arrive about
       1.9 ns before the leaves, against a skew target of 0.6 ns, and need
       about 1 ns of hold repair in shift.
     - serious
     - Enable registers and the other always-on flops are balanced with the
       gated leaves. The register-to-gate path then keeps about 5.5 ns.
     - ``make clock-check`` on run R6 (tx_clk skew 0.203 ns; in shift the
       trees within 0.18 ns of each other, worst hold +0.045 ns), sign-off run
       S6 (shift hold +0.045 ns)
   * - B4
     - Sign-off lets synthesis reach 1.5 times the locked cells value
       (62,000), so it would pass a block far above the 31,000 cells of the
       size requirement.
     - minor
     - None. The locked value is a ceiling against the spread that synthesis
       settings alone cause. The size requirement is met by setting
       ``WINDOW`` and reporting the placed count against 31,000 in the
       README.
     - flow run, trial synthesis record
   * - B5
     - At 600,000 um2 of cells the core is 1,990 x 1,327 um, and the first
       macro table ran 6 to 10 um past it.
     - minor
     - Macros are placed by offsets from the core edges.
     - flow run through global placement, layout plan check
   * - R1
     - All packets are 32 words, 0 to 7 are lost and 8 to 14 stored. With
       the ring reclaimed in storage order, each recovered packet uses space
       that is not returned, and the ring deadlocks.
     - serious
     - A packet is stored only if the free ring still keeps 33 words and one
       storage entry for every missing sequence below the highest stored one.
     - run pause
   * - R2
     - One lost sync word after a sender reset silently loses packets or
       hangs the link.
     - serious
     - The sync episode repeats the sync word every 64 cycles and sends no
       packet until a confirmation with its epoch arrives.
     - run sync, ``model/link.m``
   * - R3
     - A link-domain reset loses the programmed configuration.
     - serious
     - After its reset the link domain asks for a fresh copy and moves no
       packet until it has loaded.
     - run tx_reset
   * - R4
     - Old acks and repeated sync requests act on the new numbering and hang
       the link.
     - serious
     - Acks, naks and sync requests are ignored during an episode. Both links
       deliver in order, so all stale requests arrive before the
       confirmation.
     - run sync, ``model/link.m``
   * - R5
     - A single bit error in the kind bits forges a sync.
     - serious
     - A sync word carries a fixed 48-bit pattern and its epoch both plain
       and inverted. Any other sync-kind word is a corrupted word.
     - run sync, ``model/link.m``
   * - R6
     - ``hresetn`` during a configuration copy corrupts the live link
       settings.
     - serious
     - The copy reads an ``hclk`` holding register without reset, which
       stays stable through the handshake.
     - run h_reset
   * - L1
     - In ``shift`` at the slow corner, the path from ``scan_clk`` to the
       farthest transmit flops adds up to 2.67 to 2.97 ns from the revised
       plan's own figures. The budget table had no row for ``shift`` or for
       the ``hclk`` domain in ``capture``, so its margin was counted once and
       spent in both modes.
     - serious
     - The budget now has a ``scan_clk`` column, with the route from the
       ``scan_clk`` pin in place of the functional pin and pulse gate. The
       bound is claimed for ``scan_clk`` only from the routed layout's
       measurement.
     - ``make clock-check`` on R8, every pin and mode at three corners
   * - L2
     - The plan costed a repeater stage 400 um apart at 50 to 60 ps. By the
       kit's Liberty such a stage takes 130 to 200 ps with a buffer, so the
       ``scan_clk`` routes and the far transmit branch could reach 2.6 to
       3.8 ns.
     - serious
     - The budget is rebuilt at the stage delays measured on the routed tree
       (70 to 110 ps per inverter stage, about 0.4 ns per mm with the leaf
       levels). The controllers stay beside their functional pins, because
       the measured insertion keeps its margin in every mode and a controller
       moved onto the trunk would lengthen the functional route.
     - runs P8 to P10 and R8, ``make clock-check``
   * - L3
     - The transmit error counters sit beside the register port in the
       south-west, 2.5 mm from ``tx_clk``, while the regions put the transmit
       logic in the east half. The configuration copy still pulls them west.
     - minor
     - None. The counters are read only by the register port, so the
       south-west is their shortest place. The specification now says so,
       and their branch (about 1.0 ns from the root gate) is inside the
       budget.
     - ``make clock-check`` (farthest sink), ``make domain-picture`` on R8
   * - L4
     - The leaf clock gates of the configuration and counter copies were not
       listed among ``scan_en``'s loads. Without a test enable, a chain
       through a shadow flop would lose shift edges whenever its enable bit
       is 0.
     - serious
     - Every clock gate's test enable is ``scan_en`` in the RTL; the Test pins
       section now lists all twelve gates.
     - ``make scan-check`` on the final netlist (every chain, every flop)
   * - H1
     - In ``shift`` all ``scan_clk`` sinks form one skew domain, and the
       early read clocks lead there too. If the receive tree's longer route
       from the ``scan_clk`` pin (1.8 mm against 1.4 mm) makes it arrive
       0.14 ns after the transmit tree, the domain spreads over
       0.35 + 0.25 + 0.14 = 0.74 ns. The budget had no ``shift`` row.
     - serious
     - The budget now has a ``shift`` row: the receive and ``hclk`` trees
       must arrive inside the transmit tree's window, from its earliest read
       clock to its latest flop. G3 measured 0.450 ns over all 6,700
       ``scan_clk`` sinks at the slow corner, with the receive and ``hclk``
       trees inside the transmit tree's span. The clock check holds the
       ``shift`` domain, macro pins included, at three corners.
     - ``make clock-check GRADE=135`` on G3
   * - H2
     - A lead of 0.35 ns and a flop share of 0.25 ns fill the 0.6 ns skew
       bound exactly, and the tap moves in stages of 70 to 110 ps, so a lead
       of 0.40 ns breaks it. The plan also still allowed only 0.3 ns of lead
       elsewhere.
     - minor
     - The lead is a target met to within a stage, and the skew bound is
       what binds, held in every mode and corner by the clock check. One
       allowance now stands, in section Clock insertion and skew. G3
       measured leads of 0.33 to 0.38 ns (slow) and 0.14 to 0.17 ns (fast),
       and ``tx_clk`` skew of 0.450 ns.
     - ``make clock-check GRADE=135`` on G3
   * - H3
     - The tap may go through an inverter, and nothing required it to keep
       the leaf's polarity. An inverted macro clock samples half a period
       (3.70 ns) off its edge and fails the read by nanoseconds.
     - minor
     - The tap script counts the inverters between the tap and the old leaf
       and uses an inverter only where their number is odd. The clock check
       takes only rising arrivals from each clock pin, so an inverted macro
       clock fails it as unreached; sign-off's timing would fail the read
       too.
     - ``make clock-check GRADE=135`` and sign-off slack on G3
   * - H4
     - The budget's figures did not add up: the 256-word row gave 0.8 ns of
       spare where its own numbers give 1.61 ns, the 1P 512-word row passed
       where R8 had 33 failing 1P ends, and section Memories gave other read
       times for the same macros.
     - minor
     - Every row is now taken from R8's and G3's sign-off reports, with
       derates, routed loads and the extracted tree (R8's macro pins were
       clocked 0.1 to 0.2 ns after their capture flops). Section Memories
       gives both the Liberty and the routed read times.
     - sign-off slack on R8 at 7.407 ns and on G3
   * - H5
     - The pause loop ``L`` is counted in ``rx_clk`` cycles. Delay outside
       the block that is fixed in time costs an eighth more cycles at
       135 MHz, so an integration at 69 cycles at 120 MHz reaches 70, and
       the packet pause level then needs 65 entries of the 64 in
       ``WINDOW``.
     - minor
     - No design change. The integration notes give the external share of
       ``L`` in ns for each grade (47 cycles are 392 ns at 120 MHz and
       348 ns at 135 MHz), and the same for the hold-off and timeout
       settings, which count cycles too.
     - Integration notes, section Speed grades; run pause at 7.407 ns
   * - D1
     - The compact plan's release band (90.61 um) was all halo, with no rows
       beside the pins of ``u_desc``. Its capture flops, the tie cells of
       its constant pins and the hold buffers on its inputs could not stand
       near the pins, and the ``tx_clk`` branch through the band had no
       room for repeaters over its 783 um.
     - serious
     - The 40 um halo stays on pin edges only. Pinless backs and short sides
       keep 10 um, and ``u_word1`` and ``u_desc`` stand 10 um apart, which
       gives the band 70.61 um of rows (46,449 um2). The layout plan check
       holds each edge to its own halo.
     - Run CD1 (40 um all round): the ``u_desc`` capture flops stood a median
       193 um and up to 453 um from its pins, and sign-off's electrical
       check failed on ``u_desc`` output ``B_DOUT[14]`` at 67.6 fF (limit
       64 fF). Run CD2: median 52 um and at most 70 um, electrical check
       passed.
   * - D2
     - Run CD1 placed 721,805 um2 in 1,087,615 um2 of rows. With the growth
       from the tree, hold repair and the timing ECO the rows reach about
       70%, the placement density of 0.70, with no margin, and the die is
       18 um2 under its limit, so no row can be added.
     - serious
     - The halos of D1 give 1,236,598 um2 of rows, and the plan derives the
       growth from the size plan's cell counts. Run CD2 placed 726,990 um2
       (58.8% of the rows).
     - Run CD2 at global route: no overflow, 5,333 overflowing tracks in the
       first routes against 6,922 on CD1, the tightest gcell at 93% against
       97%, and slow-corner setup slack +0.788 ns on estimated wires (CD1
       +0.751 ns, R8 +0.747 ns). Congestion map ``runs/congestion_cd2.png``.
   * - D3
     - The replay channel's rows are 2% used, so the replay read capture
       flops stand away from the replay macros' pins, on a read stage with
       0.76 ns to spare that can't take a second cycle.
     - serious
     - No change. The flops stand at the channel's open west end, a median
       94 um from the pin edge on CD1 and CD2, as on the speed grades' layout
       (98 um on R8), where the stage has met timing since release 1.0. The
       finding rests on cell-area averages, and the measured
       distances and slack decide it.
     - Runs CD1 and CD2 (capture flop distances), sign-off slack on the final
       layout (section Compact derivative of ``runs/closure_cd2.rst``)
   * - D4
     - The plan kept the 75.6 um strap pitch on a wrong argument: the rows
       carry about 1.4 times the grades' current per um2, so the drop grows
       by 1.2 to 1.4 times, and the plan gave no drop figure.
     - minor
     - The argument is corrected, with the 120 MHz grade's measured drop
       (0.452%) scaled to about 0.65% against the limit of 2%. The pitch is
       kept.
     - Sign-off IR check on CD1 (0.48% VDD, 0.42% VSS) and on the final
       layout
   * - D5
     - The requirements set a starting utilization of 53%, and the plan used
       65% without saying so. The plan named neither the derivative's
       limits nor its CI checks.
     - minor
     - At 53% the RTL-freeze netlist needs a core larger than the
       derivative's whole die, so 65% is the derivative's own outline rule,
       set with its die area in its locked limits. The specification says
       so. CI runs the derivative's configuration and lock checks, its
       placement, equivalence, early sign-off run and layout plan check.
     - ``.ci/run``; ``make check-layout DERIVATIVE=compact`` (65% within a
       point)
   * - D6
     - Figures that did not agree: the gap left on the grades' core (517.91
       against 477.91 um like for like), the region table's sum, the east
       pins' rise above the replay stack, the halves' roles in the reorder
       channel, the grades' row area and the corners of the clock check; and
       the ``scan_clk`` branch to the ``hclk`` test mux was left out of the
       tree estimates.
     - minor
     - Each figure is corrected from the floorplan of run CD2, and the
       ``hclk`` branch and its place in the ``shift`` window are in section
       Compact regions, pins and clock trees.
     - ``scripts/floorplan_figures.py`` on CD2; ``make clock-check
       DERIVATIVE=compact`` in ``shift``
   * - K1
     - The entry gates add a gate level of about 0.3 ns. If it only adds to
       the gated branches, the 135 MHz grade's ``tx_clk`` spread (0.35 ns of
       SRAM read lead and 0.17 ns of flop spread) reaches 0.82 ns in
       ``func``, and ``shift`` about 0.75 ns, against the skew limit of
       0.6 ns. If the tree builder balances the domain instead, the
       ``shift`` budget has no margin left (2.329 + 0.3 = 2.63 ns at
       120 MHz). The plan gave no step for either.
     - serious
     - The tree builder balances each domain with its gated leaves, and the
       insertion budget has an entry-gate row. On run W1 the domain moved
       (``shift`` 2.568 ns, skew 0.272 ns at 120 MHz). A buffer of their own
       for each root gate's entry gates (runs W2, W3) did not lower the latest
       sink, and a tree built without the gates' time (W5) broke the
       controllers' balance, so the tree is built as in release 1.3 and no
       early schedule was added. The 135 MHz grade first failed both ways:
       ``shift`` at 2.740 ns (W4) and ``tx_clk`` skew at 0.613 ns (W8), the
       second from an SRAM read clock led a stage too far, which the lead
       step now avoids (W9: 0.481 ns, ``shift`` 2.492 ns).
     - ``make clock-check`` on every configuration in every mode and corner,
       and sign-off's clock checks; runs W1 to W3 (``runs/closure_power.rst``)
   * - K2
     - The plan counted one leaf inverter below each gate, which would clock
       the entries on the falling edge, and so put the gate's clock pin
       0.4 ns ahead of its flops instead of about 0.5 ns.
     - minor
     - The tree builder puts a buffer or a pair of inverters below each gate,
       and the plan says so. Enable slack is taken from the layout.
     - Run W1: the worst entry-gate enable has 1.67 ns at 120 MHz; sign-off's
       clock-gating checks on every configuration
   * - K3
     - Power and idle figures were given for the 120 MHz grade alone. Scaled
       by the period, the 135 MHz grade's idle power (about 4.1 mW) would
       exceed the 120 MHz grade's 3.654 mW, which the change cannot lower.
     - minor
     - The 120 MHz grade's idle power is held to 3.654 mW, and each other
       configuration's to its own release 1.3 figure (3.809 and 3.502 mW) as
       an aim. Each reports its idle and full-load power before and after.
       The change lowers no idle power, and the deeper trees raised it on the
       135 MHz grade and the compact derivative (*Release history*, section
       Release 1.4).
     - ``make power-ratio`` on every configuration's final layout
   * - K4
     - The estimate used two costs for a gate, a write rate per structure
       rather than per entry, and a busy output queue, which the sustained run
       does not have.
     - minor
     - One measured gate cost (1.8 uW when closed), write rates per entry,
       and the output queue's whole 1.34 mW counted as a possible saving.
     - Run W1: 35.800 mW at full load, against about 36 mW estimated
   * - K5
     - Figures that disagree: the class table left out the ``scan_en`` and
       reset trees, the test-pin section counted twelve clock gates, and
       older sections of the plan carry small sums that do not add up.
     - minor
     - The class table is measured by ``make power-classes`` and the test-pin
       section counts 152 gates. The older figures are left as they were
       recorded.
     - ``make power-classes`` on run S15
   * - K6
     - Nothing shows that the function is that of release 1.3. Equivalence
       compares the netlist with the new RTL, so a slot gate without its
       resend term would pass every check but the testbench's.
     - minor
     - Every testbench run is compared at the block's ports, cycle by cycle,
       between release 1.3's RTL and the new RTL, at both periods. The
       four-state wording is corrected.
     - ``make trace-compare``, and its probe with the resend term removed
   * - K7
     - The unshared clock path between gated entries and the flops that read
       them grows, which adds hold pessimism on the paths of 3,200 flops.
     - minor
     - Hold is repaired at both corners as before. The size plan counts the
       hold buffers of the new layout.
     - Sign-off hold at the fast corner in every mode; ``make cell-breakdown``
   * - M1
     - ``hresetn`` falls 0.8 ns before the clearing edge. The link-side flops
       were reset through the reset synchronizer, which asserts at once, so
       ``clear_now`` falls while it travels through about 18 buffers to 128
       gates. Near gates load 0 and far ones keep counting, which tears a
       counter or clears some counters and not others. The gate request into
       the root gates' enable registers changes at any time as well.
     - serious
     - The link-side clear flops are reset by the link reset alone.
       ``hresetn`` passes a second synchronizer bit and clears the
       acknowledge and blocks the gate request on clock edges, so a clear
       pulse that has started always finishes.
     - ECO 1 run ahb (``hresetn`` during a clear, all eight counters
       alike); crossings check with the new synchronizer listed
   * - M2
     - The nearest ``tx_clk`` leaf beside ``u_tx_cfg`` may be that of a leaf
       gate, which opens only when a copy loads. A synchronizer hung on it
       never moves while the link is idle, and the clear never arrives.
     - serious
     - Each new flop takes a net of the always-on tree of its reference
       flop, found by tracing that flop's clock pin back to the tree's root,
       at the reference's depth below the root. A gated leaf has a clock
       gate as its root and is never taken. A first layout (run F7) took
       nets with room at any depth, and ``tx_clk`` skew at the slow corner
       came out at 0.643 ns against 0.6 ns.
     - ECO 1 run ahb on the ECO netlist (clear of an idle link);
       ``make clock-check`` on the ECO layout
   * - M3
     - The leaves drive up to 8 flops, the Liberty fanout limit. A ninth sink
       breaks the electrical check, and the frozen tree cannot take a new
       leaf buffer.
     - serious
     - A flop takes only a clock net with fewer than 8 sinks. Where every
       net at the reference's depth is full, a copy of the nearest leaf's
       buffer on the same input net drives the new flops, and the frozen
       check lists it as an exception. Full reset and ``scan_en`` nets give
       one load to a new buffer, which then also drives the new flops. Every
       other net that the ECO loads is repaired.
     - electrical check of ``dunmore_rpt_eco1``; frozen check (clock tree);
       ``make clock-check`` on the ECO layout
   * - M4
     - The testbench has no run that writes COUNTER_CLEAR, so nothing tests
       the clear against traffic, saturation, resets or repeated writes.
     - serious
     - A run ``counter_clear`` in the testbench patch, written from
       *Dunmore-RPT interface*, section Counter clear.
     - ECO 1 run ahb
   * - M5
     - The transmit clear also gives one edge to the local buffer, its macros
       and the skid buffer behind ``u_local_gate``, which no other unit
       shares.
     - minor
     - The run clears the transmit counters with the link idle and with
       ``m_axis_tready`` held low, and the port traces must stay as
       expected.
     - ECO 1 run ahb
   * - M6
     - The latency figures leave out the cycle to the gated edge and the
       acknowledge's own cycles: 82 ns, not 73 ns, and 268 ns, not 170 ns.
     - minor
     - Corrected in the specification. Both stay within 1 us.
     - ECO 1 run ahb (reads at the interface's bounds)
   * - M7
     - With ``rx_rst_n`` held for 10 us, a write at 1 us and a read at 5 us
       return the copy from before the reset, against the 3 us rule.
     - minor
     - The interface counts the 3 us from the end of the link reset as well.
     - ECO 1 run ahb (write during each link reset)
   * - M8
     - The read-after-write rule covers COUNTER_CLEAR, which reads 0, and
       the order of the two groups' clearing edges is not stated.
     - minor
     - The rule is for RW registers. The order of the two groups is free.
     - ECO 1 run ahb (read right after a write, both bits together)
   * - M9
     - 128 loads at 8 a net need at least 18 buffers a group, and the
       counters sit beside the register port, not in the east half.
     - minor
     - The estimate counts 36 to 40 buffers and 20 flops, and the placement
       section gives the counters' places from run S21.
     - ECO runs F1 to F6: cells added against the goal
   * - M10
     - The decode of ``hwdata[1:0]`` into the pending flags puts gates
       between an input and its flop, which the port rule forbids.
     - minor
     - The rule now says what release 1.4 already does: the register port
       decodes ``haddr`` and ``hwdata`` into its flops. The inputs keep half
       a period of budget.
     - slack check (port budgets of the AHB-Lite inputs)
   * - M11
     - Splicing every new flop beside its reference puts four flops into one
       chain of each link domain.
     - minor
     - The new flops spread over their domain's chains. The single ``hclk``
       chain takes all eight of its flops.
     - ``make scan-check`` on the ECO netlist and chain list
   * - M12
     - The plan does not say that the ECO's power, gating, reset and scan
       results are measured again, nor that the hand-off views come from
       the ECO database.
     - minor
     - The specification now says that ``make signoff`` runs the sign-off
       command and every own script on the ECO layout and writes its
       hand-off views.
     - ``make signoff`` (ECO 1 record in ``runs/``)
   * - N1
     - The mutant with the replay root gate's request stuck at 1 changes
       ``dn_word``: the port-trace comparison saw a word before the sync
       episode after ``tx_rst_n``, and no bench check looks there.
     - serious
     - The word is the first sync word, one ``tx_clk`` cycle early, not a
       data word: the mutant's replay unit is clocked already when the
       configuration loads, where the released gate opens a cycle after
       the request. The interface bounds that latency from above only. The
       released design sends nothing before the sync episode.
     - every run of the ECO 1 bench (idle ``dn_word`` until the first sync
       word); ECO 1 run ahb (``tx_rst_n`` in traffic with acks and naks
       going on, HOLDOFF and TIMEOUT after idles); ``runs/mutants.rst``
   * - N2
     - At a release the extra bench does not count, so the mutant that only
       counter_clear caught is lost to the release's draw.
     - serious
     - The counter clear checks moved into the run ahb of the ECO 1 bench,
       which already writes 0x24 and stays out of the port-trace
       comparison. The ECO configuration has no extra bench.
     - ECO 1 run ahb; ``signoff run ... --release`` for ``dunmore_rpt_eco1``
   * - N3
     - The clear's checks miss a second write lost inside one handshake and
       an event counted at the clearing edge.
     - serious
     - The second-write cases are judged to 8 link cycles, so a clearing
       edge before the second write shows. An event counted at the clearing
       edge reads like a clearing edge one cycle earlier, which the
       interface allows, so no port check can tell them apart.
     - ECO 1 run ahb (fails on a copy that loses the second write;
       passes on a copy that counts the edge's event)
   * - N4
     - Idle power rose by 0.160 mW against 0.08 mW planned.
     - minor
     - The new flops take the planned figure; the rest is leaf wire to
       new flops far from their leaf buffers and the two leaf copies. The
       ECO script counted each new flop twice on its leaf and so judged
       leaves full too early; counted once, idle power is 3.618 mW, 0.140 mW
       above release 1.4.
     - ``make power-ratio`` on the ECO layout; ``runs/eco1.rst``
   * - A1
     - ``hresetn``, with or without ``tx_rst_n``, cleared the sync epoch, so
       the next episode carried epoch 1 again, and a confirmation of an
       earlier episode still on a long backchannel ended it. With its first
       sync word lost, the sender numbered from 0 against a receiver that
       still expected 3, and three packets were acknowledged and never
       delivered.
     - serious
     - The epoch clears only while all three resets are asserted, when the
       replay unit is itself in reset. Any one or two resets keep it.
     - run sync (a downstream hop 400 cycles away, ``hresetn`` with and
       without ``tx_rst_n``, first sync word corrupted); the reset monitor
   * - A2
     - A link reset cleared the other link domain's ready flag and pointer
       copies asynchronously, so ``rx_ring_run``, ``tx_run`` and
       ``fetch_enable`` fell between clock edges into running logic, and
       ``expected`` could take a mix of its old and new bits. ``hresetn``
       did the same to the copy handshakes and the epoch.
     - serious
     - Far resets and ``hresetn`` reach a running domain only through
       ``rpt_far_reset_sync``, which synchronizes both edges. Each pointer
       copy has a third stage, which the synchronized reset clears before a
       pointer sampled mid-jump is used.
     - the reset monitor in every run (fails on release 1.5.1's RTL in runs
       tx_reset, rx_reset, h_reset and sync); crossings check
   * - A3
     - A filled gap committed its stored run one packet a cycle, so the
       first ack carried ``b + 1`` and a packet behind a run of 22 was
       acknowledged 25 cycles after its trailer.
     - serious
     - The run length beyond ``expected`` is kept in registers, and the
       packet that fills the gap moves ``expected`` and the commit slot past
       the whole run at once.
     - run latency (runs of 4 to 40 packets, alone and with a packet
       behind, each ack within 6 cycles)
   * - A4
     - A nak that met a packet in transmission waited for the timeout scan,
       6 to 41 idle cycles on ``dn_word``.
     - minor
     - A nak that finds the transmitter busy is parked and starts as soon as
       the packet's last word is written to the replay buffer.
     - run latency (naks 20 cycles before to 3 after a 32-word trailer,
       resent 4 cycles after it)
   * - A5
     - Pause levels lowered while the link was idle set no pause until a
       word arrived on ``up_word``.
     - minor
     - The receive copy's acknowledge opens the receive root gate, so pause
       is recomputed when the new levels load.
     - run pause (levels lowered while idle)
   * - A6
     - A stored packet sent again after WINDOW was lowered below its offset
       was counted out of window and not acknowledged.
     - minor
     - The stored bit is read for every offset below the WINDOW parameter.
     - run errors (WINDOW lowered to 1 with a packet stored at offset 4)
   * - A7
     - ``hresetn`` was timed at 4 ns against the AHB-Lite budget of 10 ns.
     - minor
     - The link domains take ``hresetn`` from the register port's flop
       ``link_hresetn``, so every functional path from the port ends in
       ``hclk``, and the port keeps 10 ns.
     - sdc and slack checks of every configuration
