Release 1.1: runs P7 to P10, R7 and R8
======================================

Release 1.0 (run R6) missed one target: from the ``scan_clk`` pin its trees
reached 2.884 ns in ``shift`` and the ``hclk`` domain 2.767 ns in
``capture`` at the slow corner, over 2.7 ns. The transmit domain spread over
the whole north half, and the layout spent cells that the function does not
need on tie cells, on repair at global route and on ``scan_en``'s chain.
This record covers the floorplan trials P7 to P10, the routed layouts R7 (new
floorplan and clock tree) and R8 (R7 with the cell recovery), and the cell
recovery trials. The trials were made with ``make cts`` at six or eight
threads, and insertion after the tree is the clock check at the slow corner on
the tree's estimated parasitics.

Why the transmit logic sat in the north-west
--------------------------------------------

The fan-in and fan-out of the replay table were read on R6's global
placement (``3_3_place_gp.def``), tracing each of its 1,472 state flops
through logic to the next flops:

.. code-block:: text

   1472 flops match u_replay.table_, centroid (541, 1152)
   fan-out: 4853 logic cells; 1516 ends
       1088 u_replay.table_stamp     (427, 1155)
        384 u_replay.table_length    (862, 1141)
         17 u_replay.scan_look_stamp (435, 1002)
         17 u_replay.nak_elapsed     (511, 898)
   fan-in: 5944 logic cells; 1577 ends
         17 u_replay.timer           (445, 934)
         16 u_tx_cfg.cfg_shadow      (570, 808)
          6 u_replay.next_slot, nak_check_slot, engine_slot ...

- Apart from itself, the table connects only to the replay timer, the
  transmit configuration copy (``u_tx_cfg``, 191 flops) and a few slot
  registers. It has no pin on a macro and none on a port.
- ``u_tx_cfg`` takes 186 bits from the register port's holding registers
  and returns 131 counter bits to it, so it sits beside the register port,
  whose pins are on the south edge west of the reorder stack. The table and
  its timer follow it.
- The east third of the core was walled by the replay stack and the local
  pair, with a 215 um band between them. The transmit logic needs about
  733,000 um2 at the placement density of 0.6, and the east of the core held
  about 550,000 um2 of free area, so the least anchored logic, the table,
  went to the free north-west.

Floorplans
----------

The new floorplan stands the reorder stack and the local pair in one column.
The column divides the core: receive logic to the west, transmit logic to the
east, and only the release band and the channels between them. The east
pins moved above the replay stack, the ``m_axis`` pins to just east of
``u_local0``, and ``scan_clk`` alone to the south edge between the reorder and
replay stacks. The other pins keep their places.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Tree repeaters (um)
     - HPWL at placement (m)
     - Farthest tx_clk flop (mm)
     - rx / tx / hclk after the tree (ns)
     - Shift from scan_clk (ns)
     - Setup after the tree (ns)
   * - R4
     - release 1.0
     - 151
     - 2.32
     - 2.40
     - 2.14 / 2.46 / --
     - not checked
     - +0.617
   * - P7
     - release 1.0
     - 400
     - 2.32
     - 2.40
     - 1.451 / 1.856 / 1.140
     - 2.258
     - +0.621
   * - P8
     - column at 0.21
     - 151
     - 2.39
     - 2.57
     - 2.205 / 2.329 / 1.736
     - 2.804
     - not recorded
   * - P9
     - column at 0.21
     - 400
     - 2.39
     - 2.57
     - 1.546 / 1.724 / 1.254
     - 2.067
     - +0.624
   * - P10
     - column at 0.27
     - 400
     - 2.29
     - 2.54
     - 1.390 / 1.765 / 1.151
     - 2.088
     - +0.660

Skew after the tree stayed at or below 0.112 ns in every domain of P7, P9
and P10 (0.194 ns on ``tx_clk`` in P8). The farthest ``tx_clk`` flop of P8 to
P10 is an error counter (``u_replay.cnt_sync_episodes``) beside the register
port, which the register port copies.

.. image:: placed_domains_p10.png
   :width: 600
   :alt: Placement of P10 by clock domain

``runs/placed_domains_p7.png`` and ``runs/placed_domains_p9.png`` show P7 and
P9 (P8 has P9's placement).

- P7 kept release 1.0's floorplan. The replay table stayed in the
  north-west, 2.40 mm from the ``tx_clk`` pin.
- P8 and P9 put the column at 0.21 of the core width. The transmit logic
  filled the east half, but the receive half was 431 um wide, so the receive
  logic spread north over the whole west edge, and the reorder channel's west
  end, which the transmit read port reaches, moved 0.3 mm further from the
  ``tx_clk`` pin.
- P10 put the column at 0.27. The receive logic stays south of y = 1,190 um,
  HPWL is the lowest of the four, and setup after the tree the best. P10 is
  kept.

Clock tree repeaters
--------------------

The clock path to the farthest flops of P8, read with full clock expansion,
had 18 to 27 levels behind the root gate, almost all of fanout 1:

.. code-block:: text

   0.612 ^ u_replay_gate.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.697 v clkbuf_0__00514_/Y (sg13g2_inv_4)
   0.758 ^ clkbuf_2_0_0__00514_/Y (sg13g2_inv_8)
   ...                                  one inverter every 100 to 160 um
   1.622 v clkbuf_17_0_0__00514_/Y (sg13g2_inv_8)
   ...                                  seven more at one spot
   2.224 ^ clkbuf_leaf_281__00514_/Y (sg13g2_inv_4)

The tree builder takes any ``CTS_BUF_DISTANCE`` below 40 rows as 151 um,
and it put a repeater at that spacing along every trunk, at about
0.6 ns per mm. The wire's own RC delay over 400 um on Metal3 to Metal5 is a
few picoseconds, so ``CTS_BUF_DISTANCE`` is now 400 um. On P9 against P8
(same placement) that took ``tx_clk`` from 2.329 to 1.724 ns and shift from
2.804 to 2.067 ns, and on R7 each trunk stage costs 70 to 110 ps, about
0.4 ns per mm with the leaf levels.

Setup margin on the routed layout
---------------------------------

R7 is P10 routed. Its timing ECO began at +0.315 ns at the slow corner on
sign-off's extraction, against +0.748 ns at global route:

.. code-block:: text

   u_replay.nak_slot[3]$_DFF_PP0_/Q to u_replay.nak_elapsed[16]$_DFF_PP0_/D
     5.559 v _45392_/Y (sg13g2_nand4_1)   cap 0.086 pF, slew 1.552 ns
     6.748 ^ _45393_/Y (sg13g2_nor4_1)    slew 0.980 ns
                                          0.317 slack (MET)

The nak look-up reads the table through a 64-to-1 multiplexer, and with the
table spread over the east half one of its nets ran 328 um on Metal5 from a
``nand4_1``. The estimate at global route put it well inside the margin. The
ECO now repairs setup up to 0.6 ns on the extracted wires
(``ECO_SETUP_MARGIN``). On R7 it resized ten cells and added two, and
sign-off's slack run gave +0.599 ns (run T5, ``signoff run ... --only
slack,electrical``), with hold +0.051 ns at the fast corner.

Cell recovery
-------------

The three causes named by the release 1.0 review (one tie cell for each
constant SRAM pin, a closing repair at global route that changed cells on
paths that met, and ``scan_en`` and the reset nets built as chains) were
fixed on release 1.0's floorplan first, in trials Q1 to Q5 and run Q6
(``runs/cells_q6.rst``). Q6 placed 41,050 standard cells. With the new
floorplan and tree the same flow placed 40,378 (R7 with the cell recovery
merged, commit 673a175 on the branch of this release).

The rest came from where the flow repairs before routing. Both repairs ahead
of detailed routing work on estimated wires, and the timing ECO repairs the
routed layout again on sign-off's extraction:

- At global route the hold repair padded 130 ends with a margin of 0.1 ns,
  where the extracted layout needed 24, and 234 buffers of the design repair
  split nets that met every limit.
- After the tree the hold repair to 0.1 ns put in 721 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the flow of 40,378 cells
     - Standard cells
     - Hold buffers (tree / route / ECO)
     - ECO setup, hold fast (ns)
     - Kept
   * - Q7
     - hold margin 0.05 ns ahead of routing, on the flow of commit d5aefc9
       (40,668 cells)
     - 40,685
     - 502 / 448 / 29
     - +0.602, +0.051
     - no: the repair at global route made up the difference
   * - Q8
     - no buffer on output ports
     - 39,977
     - 669 / 277 / 1
     - +0.604, +0.051
     - no: sign-off asks for a buffer at each port that switches
   * - Q9
     - no repair at global route
     - 40,034
     - 721 / 0 / 24
     - +0.756, +0.051
     - yes
   * - Q10
     - Q9 and hold margin 0.05 ns ahead of routing
     - 39,852
     - 437 / 0 / 125
     - +0.625, +0.051
     - yes, run R8

R8 places the flow of Q10 to GDS. Its cell breakdown, by class against R6:

.. list-table::
   :header-rows: 1

   * - Class
     - R6
     - R8
   * - Logic from synthesis
     - 30,238
     - 29,991
   * - Clock gates, controllers and test mux
     - 27
     - 27
   * - Clock-tree cells
     - 1,739
     - 1,392
   * - Hold buffers
     - 1,141
     - 594
   * - Balanced trees of ``scan_en`` and the reset nets
     - 0
     - 1,471
   * - Buffers of the timing-driven placement
     - 5,336
     - 3,531
   * - Other setup, slew and fanout repair
     - 2,619
     - 1,751
   * - Port buffers
     - 311
     - 309
   * - Tie cells
     - 2,126
     - 812
   * - Antenna diodes
     - 40
     - 6
   * - Standard cells
     - 43,577
     - 39,884

``scan_en`` now reaches its 6,712 loads through 963 buffers and inverters at
most 6 deep (R6: 1,442 cells, 22 deep), and its fall reaches the last load
3.1 ns after the port in ``capture`` at the slow corner.

The ECO on R8 first repaired hold to 0.05 ns. Its own report then read
+0.051 ns at the fast corner, but sign-off's slack run on that layout (T6)
read +0.030 ns on ``u_tx.ring_wr_data[56]`` into ``u_replay.u_word1``, whose
two new hold buffers had been timed on estimated wires. The ECO now repairs
hold to 0.08 ns (``ECO_HOLD_MARGIN``), which added 32 cells, and sign-off's
slack run (T7) reads +0.061 ns in every mode.

Timing and clocks of R8
-----------------------

Sign-off slack and electrical checks (T7, ``signoff run ... --only
slack,electrical``) passed, 57 and 28 items:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.62595 ns, u_replay.nak_slot[2]$_DFF_PP0_/Q to u_replay.nak_elapsed[13]$_DFF_PP0_/D
   setup/shift/slow_1p08V_125C  2.1894 ns, tx_rst_n to u_replay_gate.u_gate.u_cell/GATE
   hold/func/fast_1p32V_m40C    0.060575 ns, u_rx.rx_word_wr_data[28]$_DFF_PP0_/Q to u_reorder.u_word0.u_mem/A_DIN[28]
   hold/shift/fast_1p32V_m40C   0.060566 ns, u_rx.rx_word_wr_data[28]$_DFF_PP0_/Q to u_reorder.u_word0.u_mem/A_DIN[28]

``make clock-check`` on R8 with sign-off's extraction, slow corner:

.. code-block:: text

   clock      sinks  flops macros   min ns   max ns  mean ns  skew ns  verdict
   rx_clk      2163   2160      3    1.311    1.401    1.358    0.090  PASS    func
   tx_clk      4090   4080     10    1.874    2.048    1.935    0.175  PASS    func
   hclk         457    457      0    1.068    1.109    1.082    0.040  PASS    func
   scan_clk     457    457      0    2.204    2.244    2.217    0.040  PASS    capture
   u_rx_occ    2158   2155      3    2.185    2.273    2.232    0.088  PASS    shift
   u_tx_occ    4085   4075     10    2.155    2.329    2.216    0.175  PASS    shift
   u_hclk_mux   457    457      0    2.204    2.244    2.217    0.040  PASS    shift
   scan_clk    6700   6687     13    2.155    2.329    2.222    0.175  PASS    shift

Every pin and mode passes at the three corners. R7, with the same floorplan
and tree before the cell recovery, reached 1.829 ns on ``tx_clk`` and
2.142 ns in ``shift``. The cell recovery moved the latest ``tx_clk`` sinks to
the backchannel input registers (``u_replay.bc_hold``) at 2.048 ns; the tree
builder balances every sink to them within its 0.15 ns skew limit.

.. image:: placed_domains_r8.png
   :width: 600
   :alt: Final layout of R8 by clock domain

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (release 1.0)
     - R8
   * - Setup, func and capture, slow (ns)
     - +0.606
     - +0.626
   * - Setup, shift, slow (ns)
     - +2.134
     - +2.189
   * - Hold, fast (ns)
     - +0.045 shift, +0.055 func and capture
     - +0.061 in every mode
   * - Insertion, slow: rx / tx / hclk (ns)
     - 1.920 / 2.453 / 1.414
     - 1.401 / 2.048 / 1.109
   * - Insertion from scan_clk, slow: shift / capture (ns)
     - 2.884 / 2.767
     - 2.329 / 2.244
   * - Skew, slow: rx / tx / hclk / shift (ns)
     - 0.106 / 0.203 / 0.040 / 0.203
     - 0.090 / 0.175 / 0.040 / 0.175
   * - Standard cells
     - 43,577
     - 39,884

Sign-off and power
------------------

Sign-off run S9 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 1efb7cb) rebuilt R8 and ended in SIGNOFF PASS, with every own script
passing (``runs/release.rst``).

Workload power, typical corner, the sustained run on the final netlist with
its SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (S6)
     - R8 (S9)
     - Change
   * - Sign-off power (mW)
     - 68.35
     - 66.84
     - -1.51
   * - Standard-cell power, ``make power-result`` (mW)
     - 54.578
     - 52.802
     - -1.776
   * - of which switching, nets and pins (mW)
     - 16.732
     - 15.508
     - -1.224
   * - of which internal, cells (mW)
     - 37.837
     - 37.285
     - -0.552
   * - Clock network (mW)
     - 14.578
     - 12.995
     - -1.583
   * - Routed wire, sign-off (m)
     - 2.683
     - 2.611
     - -2.7%
   * - Idle standard-cell power (mW)
     - 3.999
     - 3.654
     - -0.345

Of the 1.776 mW saved in the standard cells, 1.224 mW (69%) is switching
power of nets and pins, from the shorter wires and the fewer loads of the
clock trees and buffer chains, and 0.552 mW (31%) internal power of the
removed cells. Most of both is in the clock network (1.583 mW), whose trees
lost 347 cells and most of their trunk repeaters. Macro power is unchanged
(28.540 mW). The split is read from the power reports' switching and
internal columns; it does not separate a net's wire from its pin loads.
