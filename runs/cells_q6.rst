Cell recovery: trials Q1 to Q5 and run Q6
==========================================

Run R6 placed 43,577 standard cells against the plan's 31,000, about 31,200
of them logic. The aim of this work was at most 40,000 as placed, with no
RTL change and with setup and hold still closing. Three causes were found in
R6's logs and its cell breakdown. Each was fixed where it arises, judged on
the trials below at placement, after the tree and at global route, and then
routed. Run Q6 is the full flow of commit 673a175 to GDS with the timing
ECO. It places 41,050 standard cells, so the aim is missed by 1,050 (see
What limits the count).

Trials Q1 to Q5 ran ``make route`` at four threads from the build of R6,
so that each stage ran again from the first one whose inputs had changed.
Q6 is Q5 finished with the ECO (``make gds``). The sign-off extraction that
the ECO reads was run by hand at four threads with the same command as the
flow's rule.

Shared ties on SRAM pins
------------------------

Seen
~~~~

R6 had 2,126 tie cells. Of these, 1,711 drove one pin each, and 1,606 of
those pins were SRAM inputs that are constant in this design: the byte
masks, every BIST input and the data inputs of the read port.

Cause
~~~~~

- The stock floorplan script repairs tie fanout, which gives every tie pin a
  tie cell of its own: 4,708 at the floorplan of R6.
- The placement repair then merges ties whose loads stand close (2,574 were
  removed on R6), but never a tie on a pin of a hardened block. A trial that
  shared them ahead of that repair saw it split every shared tie back to one
  a pin, even two pins 5 um apart. Only a tie net under dont_touch was left
  as it was.
- The SRAM datasheet asks only that ``*_DLY`` be tied to 1. Neither it, the
  LEF nor the Liberty view, nor the kit's cell documentation, asks for a tie
  cell for each pin. The tie's Liberty limits are a fanout of 8 and 0.3 pF.

Fix
~~~

``flow/ties.tcl`` runs ahead of the placement repair. It shares the ties of
one value on the bus pins of one SRAM by position along the pin edge, up to
8 pins within 60 um of the first pin of each group, moves each kept tie to
the middle of its pins and puts the shared net under dont_touch. The span
covers about three 17.7 um bit columns. With the 40 um halo between tie and
pins such a net comes to about 0.1 pF. The single-bit pins (enables, clocks
and ``*_DLY``) and the two constant output ports keep a tie each, since a
glitch on an enable would change what the SRAM does and the ports have their
own rule.

In trial Q1 the 1,518 bus pins came to share 209 ties. Q6 has 817 ties: 209
on SRAM bus pins, 88 on single-bit SRAM pins, 518 on 3,092 pins of standard
cells (merged by the repair, as before) and 2 on ports.

Setup repair on global routes
-----------------------------

Seen
~~~~

At global route R6's setup repair found no failing end (worst slack
+0.642 ns), yet it inserted 681 buffers and resized 668 cells. Ahead of
detailed routing that repair works on the cells of every path together, for
slack and area, as the router's log notes.

Fix
~~~

A setting of the router in the tool include keeps that repair to the cells
of failing paths, and ``flow/global_route.tcl`` passes it to the repair of
that stage alone. The repair after the clock tree keeps its form, because it
removes more buffers than it inserts (924 against 608 in Q6). In Q2 the
repair at global route changed no cell, where Q1's had resized 313.

Design repair at global route
-----------------------------

On R6 the design repair at global route inserted 346 buffers in 345 nets
and reported 16 nets: one slew violation, 13 nets ahead of reset pins or into
blocks and 2 into or over blocks that its own rules find exposed to switching
neighbours. Timed at that point on the global routes, the design had one slew
violation (``u_extract.u_local1.u_mem/A_DIN[23]``, 0.39 ns against 0.38 ns
at the fast corner) and no capacitance or fanout violation.

- 10 of the buffers served a limit: 9 for slew and 1 for capacitance on a
  2.4 mm net to two mux selects.
- 335 split nets of 7 or 8 loads, 60 to 390 um long, that met every limit
  (slew about 0.27 ns against 2.5 ns, 0.04 pF against 0.3 pF). They serve no
  limit that sign-off checks.

The flow has no setting that drops these alone. A trial with the router's
cures for switching neighbours turned off inserted 1,055 buffers instead, so
the repair stays as it is. In Q6 it inserted 248 buffers.

High-fanout test and reset nets
-------------------------------

Seen
~~~~

In R6 ``scan_en`` reached its 6,712 loads through 1,442 buffers and
inverters, at most 22 deep, where a balanced tree at the fanout limit of 8
needs about 960. The synchronized reset nets were chains too, 17 deep to the
1,997 loads of ``_02471_``. These cells are in the largest repair class,
the buffers of the timing-driven placement (5,336).

Cause
~~~~~

The repair that runs inside the timing-driven placement buffers a net of
thousands of loads as a chain of small buffers and inverter pairs. That
placement first removes every buffer that is not held, so a tree built
earlier is lost.

Fix
~~~

``flow/fanout_trees.tcl`` runs ahead of the placement repair, on the final
placement. For each net whose loads past the fanout limit are at least nine
in ten scan enables or reset pins (``FANOUT_TREE_PINS``), it takes out the
buffers and inverters of the placement repair and builds a balanced tree by
location. Loads are cut in halves along the longer side of their box until
each group of at most 8 gets a buffer at its middle, level by level, and the
top level stops once the driver stays within the limit. Loads that the
repair drove through an odd number of inverters get an inverter of their own
at the top. The levels take ``sg13g2_buf_2``, ``buf_4`` and ``buf_8``, and the
trees and their nets are dont_touch.

Six nets qualify in Q6: ``scan_en`` behind its port buffer, the reset nets
of the two link domains (1,997 and 1,164 loads, after their test-mode muxes),
``hresetn`` behind its port buffer (392 loads) and two nets of 21 loads.
Their 1,792 repair cells were replaced by 1,471.

Trial Q3 built the same trees ahead of the timing-driven placement, held by
dont_touch, and reached 40,993 cells after its ECO. The trees then held
their loads together by their first rough positions: placed wire rose from
2.32 m to 2.34 m and routed wire from 3.52 m to 3.55 m, and the clock check
put tx_clk's latest sink at 2.635 ns with sign-off's extraction. Q5 builds
them after that placement. Its routed wire is 3.52 m, as in R6, at 57 more
cells.

Other high-fanout nets were tried twice and not kept:

- Q4 built all 600 signal nets over the limit as trees ahead of the
  placement. It saved 266 cells against Q3 but took 4.5% more routed wire
  (3.71 m) and 159 more hold buffers.
- Rebuilding the other nets on the final placement, as for the test nets,
  left a setup slack of -1.84 ns before repair (+0.67 ns before the
  rebuild). The placement's buffering of data nets serves timing.

scan_en
~~~~~~~

From the clock check (``make clock-check``, sign-off's extraction of each
layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - Q6
   * - Buffers and inverters from the port to the 6,712 loads
     - 1,442
     - 962
   * - Most of them on a path
     - 22
     - 6
   * - Capture, slow: latest fall against the 8.333 ns bound
     - 5.591 ns (+2.370)
     - 3.428 ns (+4.353)
   * - Shift, slow: setup slack
     - +27.139 ns
     - +28.882 ns
   * - Shift, fast: hold slack
     - +0.147 ns (a scan enable)
     - +0.138 ns (``u_reorder.u_desc.u_mem/B_REN``)

Result
------

``make cell-breakdown`` on R6 and Q6, standard cells and macros, fill left
out:

.. list-table::
   :header-rows: 1

   * - Class
     - R6
     - Q6
   * - Logic from synthesis
     - 30,238
     - 30,247
   * - Clock gates, controllers and the test clock mux
     - 27
     - 27
   * - Clock-tree buffers and inverters, always-on branch buffers included
     - 1,739
     - 1,698
   * - Hold buffers (after the tree, at global route, ECO)
     - 1,141 (752, 384, 5)
     - 1,033 (711, 313, 9)
   * - Fanout trees
     - 0
     - 1,471
   * - Buffers of the timing-driven placement
     - 5,336
     - 3,693
   * - Buffers of the design repair at placement
     - 538
     - 405
   * - Buffers after the tree
     - 557
     - 592
   * - Buffers at global route
     - 1,027
     - 248
   * - Gates rebuilt after the tree
     - 497
     - 468
   * - Port buffers
     - 311
     - 311
   * - Tie cells
     - 2,126
     - 817
   * - Antenna diodes
     - 40
     - 40
   * - Standard cells
     - 43,577
     - 41,050

The trials, judged on the flow's own reports (setup at the slow corner on
estimated parasitics, the repair tables after the tree and at global route):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at placement (ns)
     - Setup after the tree (ns)
     - Setup at global route (ns)
     - Hold buffers (tree, route)
     - Routed wire (m)
     - Cells after routing
   * - R6
     - release 1.0
     - +0.67
     - +0.631
     - +0.643
     - 752, 384
     - 3.518
     - 43,572
   * - Q1
     - shared ties
     - +0.67
     - +0.665
     - +0.648
     - 638, 194
     - 3.465
     - 41,316
   * - Q2
     - and setup repair on global routes
     - +0.67
     - +0.665
     - +0.648
     - 638, 194
     - 3.465
     - 41,319
   * - Q3
     - and test trees ahead of placement
     - +0.67
     - +0.633
     - +0.626
     - 820, 334
     - 3.551
     - 40,987
   * - Q4
     - trees on all 600 nets (not kept)
     - +0.69
     - +0.633
     - +0.650
     - 975, 338
     - 3.709
     - 40,721
   * - Q5 (Q6)
     - test trees on the final placement
     - +0.67
     - +0.645
     - +0.683
     - 711, 313
     - 3.522
     - 41,041

Hold buffers move by 100 to 300 between layouts that differ little, so the
count carries that much noise. R6's count after routing is its
final count less the five ECO buffers.

Timing
~~~~~~

The ECO's own report (flow constraints on sign-off's extraction):

.. code-block:: text

   R6  ECO after: setup 0.6056 ns (slow), hold 0.0523 ns (fast), hold 0.2060 ns (slow)
   Q6  ECO after: setup 0.6832 ns (slow), hold 0.0529 ns (fast), hold 0.1814 ns (slow)

``signoff run signoff/dunmore_rpt.toml --only slack,electrical`` on Q6
passed both checks, 57 and 28 items:

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 on R6
     - Q6
   * - Setup, func and capture, slow
     - +0.606 ns
     - +0.688 ns
   * - Setup, shift, slow
     - +2.134 ns
     - +3.244 ns
   * - Hold, fast, every mode
     - +0.045 ns (shift), +0.055 ns
     - +0.054 ns
   * - Hold, slow
     - 
     - +0.183 ns
   * - Slew, capacitance, fanout, port buffers
     - pass
     - pass

The clock check at the slow corner, with sign-off's extraction of each
layout (R6 as run in S6):

.. list-table::
   :header-rows: 1

   * - Clock
     - R6 insertion / skew (ns)
     - Q6 insertion / skew (ns)
   * - rx_clk
     - 1.920 / 0.106
     - 1.772 / 0.086
   * - tx_clk
     - 2.453 / 0.203
     - 2.574 / 0.195
   * - hclk
     - 1.414 / 0.040
     - 1.408 / 0.030
   * - scan_clk to the shift trees (reported only)
     - 2.68 to 2.88
     - 3.30 to 3.49

Every run of the check passed, in every mode at the three corners.

What limits the count
---------------------

Q6 is 1,050 cells over 40,000. Of its 41,050 cells, 30,247 are logic and 27
are clock gates and controllers, which leaves 10,776 for trees, repair,
hold, ties and ports. The floorplan's nets over the fanout limit need at
least 3,594 buffers, and the fanout trees keep within 1% of that floor for
their own nets. The largest classes beyond it are:

- 3,693 buffers of the timing-driven placement, most of them on data nets,
  whose buffering the two trials above showed to serve timing;
- 1,698 clock-tree cells, with clusters of 8 sinks and no cell under drive 4;
- 1,033 hold buffers, set mainly by the 0.1 ns hold margin of the repairs
  ahead of the ECO.

A hold margin of 0.05 ns in place of 0.1 ns, tried on the tree stage of
Q6's placement alone, put in 544 hold buffers after the tree against 711,
and would leave more to the ECO. Not tried: sharing the ties of standard
cells beyond the repair's own merge (518 ties for 3,092 pins, where 387
would do), skipping the design repair at global route, whose buffers mostly
serve no limit, and a clock tree with larger clusters. Together these come
to a few hundred cells, short of the 1,050.

Not run and weaknesses
----------------------

- Only the slack and electrical checks of sign-off were run on Q6. Of the
  project's scripts the clock check, the cell breakdown, the layout plan
  check, and the scan-shift, four-state reset and gating checks on the final
  netlist were run and passed (8 chains shift at their listed lengths, 9
  outputs known after reset, 94.0% of flops gated). The hand-off views, the
  rest of sign-off (equivalence, DRC, LVS, IR drop and power among them) and
  the power scripts were not run on it.
- tx_clk keeps 0.126 ns of insertion margin on Q6 against R6's 0.247 ns,
  and the shift trees start 0.6 ns later from the ``scan_clk`` pin. Ahead of
  routing the tree builder's own figure for tx_clk moved by up to 0.17 ns
  between two runs of the same placement, so neither change is put down to
  one fix.
- The worst ``scan_en`` hold in shift at the fast corner is now an SRAM read
  enable behind the inverted branch, +0.138 ns against R6's +0.147 ns.
- One shared tie net on ``u_reorder.u_word0``, whose pins lie 0.5 um apart
  in the busy reorder channel, kept the detailed router searching for about a
  minute in Q1 before it closed. Routing took 73 s against R6's 11 s and
  ended with no violation in every trial.
- Shared ties stand up to about 100 um from their farthest pin. The
  repair's own rule for block pins would keep one tie a pin, and a tie net
  under dont_touch is not rebuffered by later repair.
- The trees are dont_touch, so repair after placement can buffer above
  them but cannot resize or restructure them.
