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
