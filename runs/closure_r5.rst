Closure after the first pass: runs R4 to R6
===========================================

The first pass ended in SIGNOFF PASS on the layout of R3 (sign-off run S5).
Reading that layout as a block owner's reviewer would found six items, each
handled below: the outline still followed the netlist, ``scan_en`` was timed
in no mode, the transmit domain sat far from its clock pin, the flow had no
timing ECO and its fast-corner hold margin was 15 ps, shift-mode clocking was
not reported, and the cell count stood 39% above the plan without a
breakdown.

Run R4 is the base variant of the flow with the new ``scan_en`` constraints
and the scan-stitch fix (commits fdafccf and 64441de). Run R5 is R4 after the
timing ECO (commit 34b15c7). Run R6 is the same with the clock trees built
from cells of drive 4 and up (commit 6e28a3c), and is the final layout.
All runs were made with ``make gds handoff`` at eight threads, the trials at
four or six, which gave the same layout where both were run.

Outline fixed at freeze
-----------------------

``DIE_AREA`` and ``CORE_AREA`` are now settings equal to the specification's
RTL freeze section (die 2,073.12 x 1,391.04 um, core 2,052.96 x 1,368.36 um),
and the floorplan hook only reports the utilization inside them. The layout
plan check (``make check-layout``) compares the placed die and core with the
settings and with the specification, and its bad case fails on both. With the
R3 netlist the rebuilt floorplan, placement and final DEF were identical to
R3's.

scan_en timing
--------------

Seen
~~~~

Every mode held ``scan_en`` by case analysis at its port, so the paths to the
6,687 scan enables, the four root gates' test enables and the clock
controllers were timed in none. The first sign-off timing run with the port
free (T1, ``signoff run ... --only timing`` on R3) failed capture setup by
11.465 ns at the slow corner:

.. code-block:: text

   fail setup/capture/slow_1p08V_125C: -11.465 ns (at least 0), scan_en to u_reorder.fifo_data[0][17]$_DFFE_PP0P_/SCE; 6269 of 20485 endpoints miss

Cause
~~~~~

- The ``scan_en`` net was a chain 31 cells deep of ``sg13g2_buf_1`` and
  ``sg13g2_inv_1`` (1,059 cells), 11.4 ns from the port to the last scan
  enable at the slow corner. The placer's repair pass at an overflow of 0.3
  builds it, and nothing timed it afterwards.
- The first constraint launched ``scan_en`` against ``scan_clk`` at its mean
  arrival, which put 5 ns of budget and 2.9 ns of ``scan_clk`` latency ahead
  of the one-period bound.

Fix
~~~

- Case analysis holds only the controllers' select pins (and in ``shift``
  their synchronizers' first stages) and the ``hclk`` test mux.
- ``shift``: ``scan_en`` is an input against ``scan_clk``, 0 to 5 ns, as the
  tester drives it, with setup and hold at every scan enable.
- ``capture``: ``scan_en`` is launched from ``rx_clk`` and ``tx_clk`` with no
  budget and its fall is bounded by 8.333 ns at every flop and clock gate.
  Each controller sends its first pulse no sooner than three link periods
  after the fall, which the controller bench now asserts (at least 22.3 ns in
  every capture, shortest seen 25.0 ns).
- The flow's constraints carry the same bound, so placement and repair see the
  net. On R4 the chain is 18 cells deep.

Result
~~~~~~

On R6 every timing check of sign-off passes with ``scan_en`` free (run T4,
below). Its worst paths, timed in OpenROAD on R6 with sign-off's extraction
of each corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Endpoint
     - Arrival (ns)
     - Slack (ns)
   * - ``capture``, slow, bound on the fall
     - ``u_reorder.u_word1.rd_data[16]`` scan enable
     - 5.591 from the port
     - +2.370
   * - ``shift``, slow, setup
     - ``u_fwd_gate`` test enable
     - 12.416 (5 ns budget and the ``scan_clk`` mean arrival included)
     - +27.086
   * - ``shift``, fast, hold
     - ``u_rx.cnt_no_space[15]`` scan enable
     - 1.340
     - +0.171

The ``scan_en`` net on R6 is a buffer chain 22 deep with 1,441 cells, 5.6 ns
at the slow corner, against 31 deep and 11.4 ns on R3. A balanced tree of
fanout 8 would need five levels; the chain's shape is discussed under Planned
size.

Timing ECO and fast-corner hold
-------------------------------

Seen
~~~~

The flow repaired hold to 0.1 ns, yet S5 read +0.015 ns at the fast corner.
The worst hold paths in ``func`` and ``capture`` are all one class: flops of
the transmit and receive domains into the data and address pins of the SRAMs,
whose hold time at the fast corner is 0.27 to 0.37 ns. In ``shift`` the worst
were the ``hrdata`` outputs against ``scan_clk`` (+0.063 ns) and the same SRAM
pins.

Cause
~~~~~

Every repair of the flow ran on estimated wires, the last one at global route.
R3's worst path (``u_extract.write_data[48]`` to
``u_extract.u_local1.u_mem/A_DIN[16]``, fast corner, ``func``) was timed on
three sets of parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Arrival (ns)
     - SRAM hold time (ns)
     - Slack (ns)
   * - Global-route estimate (what repair saw)
     - 1.350
     - 0.321
     - +0.101
   * - Extracted, nominal RC (the flow's final report)
     - 1.293
     - 0.342
     - +0.029
   * - Sign-off's extraction, min RC
     - 1.290
     - 0.342
     - +0.016

The estimate over-states the wire delay of these paths by 60 to 90 ps, and
the sharper extracted slew at the SRAM pin raises its hold time by 22 ps. The
last 10 ps come from the min RC of the fast corner. Over the design the
estimate read +0.097 ns where sign-off read +0.015 ns.

Fix
~~~

``make eco`` is a stage on the routed database (``flow/eco.tcl``, variant
``eco``). It has the sign-off command extract the base layout
(``--only parasitics``), reads the slow and fast SPEF, repairs slew,
capacitance and fanout on violating nets, setup on failing ends and hold to
0.05 ns on the ends that miss it, legalizes, removes the wires of every net of
a new, moved or resized cell, and routes those nets again. The final report
and the GDS merge then finish the variant, which is the layout that sign-off,
the own checks and the hand-off read.

The router's hold repair also pads ends that meet the margin narrowly. On R3
that put 869 buffers in for 33 ends below 0.05 ns; keeping it to the ends that
miss (a setting in the tool include) put in 22.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold, fast (ns)
     - Setup, slow (ns)
     - Cells changed
     - Nets rerouted
   * - R3 (S5)
     - +0.015
     - +0.641
     -
     -
   * - R4, before the ECO (T2)
     - +0.0145
     - +0.687
     -
     -
   * - R5, after the ECO (T3)
     - +0.054
     - +0.687
     - 4 hold buffers added, 8 cells resized or moved
     - 23
   * - R6, before the ECO (the ECO's own report)
     - -0.000
     - +0.606
     -
     -
   * - R6, after the ECO (T4)
     - +0.045 (``shift``), +0.055 (``func``, ``capture``)
     - +0.606
     - 5 hold buffers added, 7 cells resized or moved
     - 24

T2, T3 and T4 are ``signoff run ... --only timing,placement,routing,antenna``
on R4, R5 and R6. The ECO times the flow's constraints, which hold all three
modes at once, on sign-off's parasitics. Its figure after repair equalled
sign-off's in ``func`` and ``capture`` (+0.0540 against +0.053971 ns on R5).
In ``shift`` sign-off's worst hold on R6 is ``scan_in[4]`` into the first flop
of chain 4 (+0.045 ns), whose input budget counts from the mean ``scan_clk``
arrival of the shift trees, which the flow's constraints do not reproduce; it
is above zero but under the ECO's 0.05 ns.

Transmit-domain placement
-------------------------

``runs/placed_domains_r6.png`` is R6's placement with each cell coloured by the
clock domain of the flops that it serves (``make domain-picture``):

.. image:: placed_domains_r6.png
   :width: 600
   :alt: Placement of R6 by clock domain

.. list-table::
   :header-rows: 1

   * - Domain
     - Cells
     - Centroid (um)
     - Bounding box (um)
   * - rx_clk
     - 14,149
     - 343, 395
     - 10, 11 to 1,537, 903
   * - tx_clk
     - 24,664
     - 927, 967
     - 122, 11 to 2,063, 1,380
   * - hclk
     - 1,431
     - 479, 660
     - 141, 11 to 742, 975
   * - test and clock logic
     - 3,281
     - 749, 744
     - whole core

- The receive domain fills the south-west, between its west pins and the
  reorder stack's channel, and reaches the reorder write pins.
- The register port sits west of centre, between the receive logic and the
  north band, where its copies meet both link domains.
- The transmit domain holds 60% of the cells. The east third is walled by the
  replay stack and the local pair, and the band between them, where the east
  pins are, is 215 um tall. The transmit logic therefore spreads over the whole
  north half, and the replay table (1,692 flops) lands in the north-west, its
  farthest flop 2.40 mm from the ``tx_clk`` pin.
- The tree builder balances every gated branch of ``tx_clk`` against the
  replay branch that reaches that table, so the forward branch, 46 um from its
  gate at the root, is padded with 14 single-fanout inverters. On R5 that
  branch then drifted in routing (see Clock tree below).

Two floorplans were tried against R4, each judged at placement and after the
tree:

- P5 held every ``tx_clk`` flop east of x = 600 um by a placement region
  (``DOMAIN_REGIONS``). The placer keeps all other cells out of a region, so
  the receive domain, the register port and all the transmit logic were
  packed into the 590 um west of it, with the transmit flops in a strip along
  its edge. ``runs/placed_domains_p5.png`` shows it.
- P6 moved the local pair a halo west of the replay stack, so that the east
  edge above the replay stack (420 x 600 um) opened to the transmit logic
  beside the east pins, which moved to the middle of that edge.

.. list-table::
   :header-rows: 1

   * - Run
     - HPWL at placement (m)
     - Farthest tx_clk flop (mm)
     - Insertion after the tree, rx / tx (ns)
     - tx skew (ns)
     - Setup after the tree (ns)
     - Result
   * - R4
     - 2.32
     - 2.40
     - 2.14 / 2.46
     - 0.200
     - +0.617
     - kept
   * - P5
     - 7.27
     - 2.21
     - 2.30 / 3.72
     - 0.691
     - -0.636
     - global route overflowed (331,000 tracks)
   * - P6
     - 2.28
     - 2.47
     - 2.83 / 2.75
     - 0.131
     - +0.212
     - routed, setup +0.381 ns before its ECO

Insertion after the tree is the clock check at the slow corner on the tree's
estimated parasitics. P6 shortened the wires by 2% but left the transmit
logic spread (its farthest flop, ``u_replay.cnt_sync_episodes``, went to the
south-west), and the tree builder put 0.7 ns more ahead of both link trees.
Neither beat R4, which is kept. The transmit-domain margin on insertion is
the thinnest after hold; see the clock check below.

Clock tree
~~~~~~~~~~

On R5 ``tx_clk`` reached 2.627 ns at ``u_tx.ring_wr_data`` at the slow
corner, 0.13 ns after its farthest flop (2.497 ns). The forward branch ends in
``sg13g2_inv_1`` and ``inv_2`` stages with 0.10 to 0.12 ns slews, whose delay
grows most with the routed wires; at the tree's estimate the same branch was
within the builder's 0.15 ns. R6 builds the trees from drive 4 and up
(``CTS_BUF_LIST``). Clock check at the slow corner on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - rx_clk insertion / skew (ns)
     - tx_clk insertion / skew (ns)
     - hclk insertion / skew (ns)
     - Setup (ns)
     - Cells
   * - R3
     - 2.167 / 0.172
     - 2.509 / 0.247
     - 1.468 / 0.075
     - +0.641
     - 43,042
   * - R5
     - 2.179 / 0.180
     - 2.627 / 0.357
     - 1.516 / 0.074
     - +0.687
     - 42,806
   * - R6
     - 2.024 / 0.145
     - 2.541 / 0.195
     - 1.506 / 0.078
     - +0.606
     - 43,585

These three rows come from the clock check as it stood then, with the kit's
copy of the cell Liberty and its own extraction scaled by 11%. That copy
differs from the platform's Liberty that the flow and sign-off use, which was
found while adding the shift report (below); the check now reads the
platform's views and sign-off's SPEF. On R6 it gives rx_clk 1.920 / 0.106,
tx_clk 2.453 / 0.203 and hclk 1.414 / 0.040 ns at the slow corner. Measured
the same way, R6 keeps 0.159 ns of ``tx_clk`` insertion margin against R5's
0.073; measured as sign-off does, 0.247 ns. The
repair at global route of R6 added 681 buffers while no end failed (its
closing pass sizes and buffers all cells for slack and area), which R4's did
not; that is most of R6's 779 extra cells.

Shift-mode clocking
-------------------

Slow corner (1.08 V, 125 C, max RC):

.. code-block:: text

   tree        sinks  flops macros   min ns   max ns  mean ns  skew ns  verdict
   u_rx_occ     2158   2155      3    2.754    2.861    2.818    0.106  PASS
   u_tx_occ     4085   4075     10    2.681    2.884    2.754    0.203  PASS
   u_hclk_mux    457    457      0    2.727    2.767    2.748    0.040  PASS
   from         u_rx_occ   u_tx_occ u_hclk_mux
   u_rx_occ            -      0.129      0.012
   u_tx_occ        0.180          -      0.086
   u_hclk_mux      0.134      0.157          -
   clock: worst 10 hold paths, one for each endpoint
   slack ns  launch     capture     hold  hold ns  added  added ns  startpoint, endpoint
      0.206  u_rx_occ   u_tx_occ       2    0.705      1     0.187  u_rx.rx_word_wr_data[33]$_DFF_PP0_/Q, u_reorder.u_word1.u_mem/A_DIN[1]
      0.210  port       u_rx_occ       0    0.000      1     0.219  scan_in[2], u_rx_cfg.snapshot[107]$_DFF_P_/SCD
      0.234  u_tx_occ   u_tx_occ       2    0.707      1     0.191  u_extract.write_data[32]$_DFFE_PP_/Q, u_extract.u_local1.u_mem/A_DIN[0]
      0.234  u_rx_occ   u_tx_occ       1    0.638      1     0.214  u_rx.rx_word_wr_data[34]$_DFF_PP0_/Q, u_reorder.u_word1.u_mem/A_DIN[2]
      0.238  port       u_tx_occ       0    0.000      1     0.197  scan_in[4], u_tx.ring_wr_data[14]$_DFFE_PP_/SCD
      0.241  u_rx_occ   u_tx_occ       4    0.887      0     0.000  u_rx.rx_word_wr_data[32]$_DFF_PP0_/Q, u_reorder.u_word1.u_mem/A_DIN[0]
      0.243  u_rx_occ   u_tx_occ       1    0.630      1     0.243  u_rx.rx_word_wr_data[14]$_DFF_PP0_/Q, u_reorder.u_word0.u_mem/A_DIN[14]
      0.244  u_tx_occ   u_tx_occ       2    0.787      0     0.000  u_replay.desc_write_data[24]$_DFFE_PP_/Q, u_replay.u_desc.u_mem/A_DIN[24]
      0.249  u_tx_occ   u_tx_occ       2    0.789      0     0.000  u_replay.desc_write_data[26]$_DFFE_PP_/Q, u_replay.u_desc.u_mem/A_DIN[26]
      0.251  u_tx_occ   u_tx_occ       1    0.617      1     0.212  u_extract.write_data[38]$_DFFE_PP_/Q, u_extract.u_local1.u_mem/A_DIN[6]
   clock: scan_en paths, 6712 loads through 1442 buffers and inverters, at most 22 deep
   check      arrival ns slack ns bound ns library ns buffers  endpoint
   setup          12.364   27.139        -      0.235      17  u_fwd_gate.u_gate.u_cell/SCE
   hold            2.932    0.390        -     -0.275       3  u_regs.pause_words[1]$_DFFE_PN0P_/SCE

Fast corner (1.32 V, -40 C, min RC):

.. code-block:: text

   tree        sinks  flops macros   min ns   max ns  mean ns  skew ns  verdict
   u_rx_occ     2158   2155      3    1.169    1.241    1.213    0.071  PASS
   u_tx_occ     4085   4075     10    1.168    1.253    1.220    0.085  PASS
   u_hclk_mux    457    457      0    1.148    1.178    1.163    0.029  PASS
   from         u_rx_occ   u_tx_occ u_hclk_mux
   u_rx_occ            -      0.083      0.009
   u_tx_occ        0.072          -      0.010
   u_hclk_mux      0.092      0.104          -
   clock: worst 10 hold paths, one for each endpoint
   slack ns  launch     capture     hold  hold ns  added  added ns  startpoint, endpoint
      0.045  port       u_tx_occ       0    0.000      1     0.070  scan_in[4], u_tx.ring_wr_data[14]$_DFFE_PP_/SCD
      0.055  u_tx_occ   u_tx_occ       1    0.059      2     0.223  u_extract.write_data[19]$_DFFE_PP_/Q, u_extract.u_local0.u_mem/A_DIN[19]
      0.056  u_rx_occ   u_tx_occ       1    0.132      1     0.080  u_rx.rx_word_wr_data[24]$_DFF_PP0_/Q, u_reorder.u_word0.u_mem/A_DIN[24]
      0.058  u_tx_occ   u_tx_occ       1    0.066      1     0.136  u_reorder.word_rd_addr[7]$_DFF_PP0_/Q, u_reorder.u_word0.u_mem/B_ADDR[7]
      0.059  port       u_tx_occ       0    0.000      1     0.065  scan_in[3], u_replay.u_word0.rd_data[0]$_DFF_P_/SCD
      0.059  u_tx_occ   u_tx_occ       1    0.066      1     0.136  u_reorder.word_rd_addr[7]$_DFF_PP0_/Q, u_reorder.u_word1.u_mem/B_ADDR[7]
      0.059  u_tx_occ   u_tx_occ       1    0.167      1     0.144  u_extract.write_data[45]$_DFFE_PP_/Q, u_extract.u_local1.u_mem/A_DIN[13]
      0.060  u_tx_occ   u_tx_occ       0    0.000      2     0.298  u_extract.write_data[22]$_DFFE_PP_/Q, u_extract.u_local0.u_mem/A_DIN[22]
      0.060  u_tx_occ   u_tx_occ       1    0.132      2     0.079  u_tx.ring_wr_data[0]$_DFFE_PP_/Q, u_replay.u_word0.u_mem/A_DIN[0]
      0.060  port       u_rx_occ       0    0.000      1     0.076  scan_in[2], u_rx_cfg.snapshot[107]$_DFF_P_/SCD
   clock: scan_en paths, 6712 loads through 1442 buffers and inverters, at most 22 deep
   check      arrival ns slack ns bound ns library ns buffers  endpoint
   setup           7.936   31.315        -      0.063      17  u_fwd_gate.u_gate.u_cell/SCE
   hold            1.318    0.147        -     -0.099       5  u_rx.cnt_no_space[15]$_DFF_PP0_/SCE

``make clock-check`` on R6 with sign-off's extraction of each corner. In
``shift`` all three trees hang on ``scan_clk``, which first crosses the die
to the three muxes (the two controllers sit at the west and east pins, the
``hclk`` mux at the south). From the ``scan_clk`` pin the trees reach
2.68 to 2.88 ns at the slow corner. The specification bounds insertion from
the functional pins only, so this is reported, not judged; each tree keeps
its skew within 0.21 ns against 0.6. The trees lie within 0.18 ns of each
other at the slow corner and 0.10 ns at the fast one.

The worst shift hold paths at the fast corner are the scan inputs into the
first flop of their chain and flops into SRAM data and address pins, each
through one or two cells that the layout added (hold buffers or repair
buffers); none misses. The worst, ``scan_in[4]`` at +0.045 ns, equals
sign-off's worst ``shift`` hold on R6. The table's ``hold`` columns count the
hold buffers on the path and their delay, ``added`` the other cells that are
not in the synthesized netlist.

While this report was written, it was found that the clock check read the kit's copy
of the cell Liberty and timed without on-chip variation, which put its shift
hold slacks 0.16 ns under sign-off's. It now reads the platform's views, as
the flow and sign-off do, and agrees with sign-off.

Planned size
------------

``make cell-breakdown`` on R6 (standard cells and macros, fill left out):

.. code-block:: text

   Class                                           Cells     Area (um2)
   --------------------------------------------------------------------
   Logic from synthesis                           30,238      647,151.1
     scan flops                                    6,687      424,723.8
     flops                                             0            0.0
     other logic                                  23,551      222,427.3
   Clocking                                        1,766       26,132.8
     clock gates                                      12          370.1
     clock controllers and test clock mux             15          611.5
     clock-tree buffers and inverters              1,737       25,104.0
     always-on branch buffers                          2           47.2
   Hold buffers                                    1,141       12,103.9
     hold, after the tree                            752        8,888.7
     hold, at global route                           384        3,178.8
     hold, timing ECO                                  5           36.3
   Setup and slew repair                           7,955       57,478.4
     buffers, timing-driven placement              5,336       36,879.5
     buffers, repair_design at placement             538        4,552.3
     buffers, after the tree                         557        3,949.9
     buffers, at global route                      1,027        7,716.6
     buffers, timing ECO                               0            0.0
     gates rebuilt, after the tree                   497        4,380.0
     gates rebuilt, at global route                    0            0.0
   Other                                           2,485      817,177.9
     port buffers                                    311        2,502.1
     tie cells                                     2,126       15,429.7
     antenna diodes                                   40          217.7
     tap cells                                         0            0.0
     macros                                            8      799,028.4
   --------------------------------------------------------------------
   Total                                          43,585    1,560,044.1
   Standard cells (total less macros)             43,577      761,015.6

Fill cells (81,598) are left out. Sign-off counts the standard cells,
43,577.

Cause of the largest repair class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffers of timing-driven placement (5,336 on R6) are the largest repair
class.
The placer's first repair pass runs at an overflow of 0.3 and is kept. Its
work is mostly demanded by Liberty's fanout limit of 8, which holds on clocks
and signals alike: the floorplan's 584 signal nets with more than 8 loads
need at least 3,594 buffers (``scan_en`` alone 955 for 6,688 loads, the two
synchronized link resets 285 and 165). What a fault put there is the shape,
not the count: those nets were built as chains 14 to 31 cells deep (the
``scan_en`` chain of 1,059 cells on R3).

One attempt, P4, took the kept pass out (``GPL_KEEP_OVERFLOW = 0``), so that
placement repair builds the trees on the spread placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Repair buffers
     - Hold buffers
     - Deepest scan_en chain
   * - R4
     - 42,802
     - 7,261
     - 1,102
     - 18
   * - P4
     - 43,890
     - 6,877
     - 2,144
     - 15

Repair and hold buffers are counted by ``make cell-breakdown`` on each base
layout, rebuilt gates included. P4 saved 384 repair buffers but needed 1,042
more hold buffers, since placement repair then buffered 630 nets for slew
with chains of small buffers, and its ``scan_en`` chain was hardly shorter.
It is not kept. The count that the design needs is about 43,600 cells as
placed, which the specification's size plan now states with this breakdown.

Sign-off of R6
--------------

Sign-off run S6, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 27fe8e0, rebuilt R6 from the committed files and ended in SIGNOFF
PASS, with every own script passing (``runs/release.rst``). Against S5 on R3:

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (R3)
     - S6 (R6)
   * - Setup, func and capture, slow
     - +0.641 ns
     - +0.606 ns
   * - Setup, shift, slow
     - +1.366 ns
     - +2.134 ns
   * - Hold, func and capture, fast
     - +0.015 ns
     - +0.055 ns
   * - Hold, shift, fast
     - +0.063 ns
     - +0.045 ns
   * - Timed endpoints
     - 52,365
     - 66,157 (``scan_en`` and its loads now timed)
   * - Cells placed (standard cells)
     - 43,034
     - 43,577
   * - Workload power, typical corner
     - 68.1 mW
     - 68.3 mW
   * - Static IR drop
     - 0.474%
     - 0.478%
   * - Idle standard-cell power ratio (own script)
     - 6.9%
     - 7.33%

The shift figures moved with both the new constraints and the new layout;
the constraints were not run on R3's layout apart, so the two causes are
not separated. The worst shift hold path on R6 is ``scan_in[4]`` into the
first flop of chain 4 (see Shift-mode clocking).
