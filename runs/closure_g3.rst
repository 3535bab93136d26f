135 MHz grade: runs G1 to G3
============================

The 135 MHz grade runs ``rx_clk`` and ``tx_clk`` at 7.407 ns on the RTL,
outline, pins and macros of release 1.1. This record covers where R8 stood at
that period, the three layouts built for the grade (G1 to G3), and the paths
that decided each. Every layout was built to GDS with the timing ECO at eight
threads, ``make gds GRADE=135`` or its equivalent, and judged by sign-off's
slack, clocks and electrical checks and ``make clock-check GRADE=135``. G3 is
the grade's layout in release 1.2.

R8 at 7.407 ns
--------------

R8's routed layout (sign-off run S9's build) was timed with the functional
constraints at 7.407 ns, at the slow corner, on S9's extraction:

.. code-block:: text

   tns max -8.89
   wns max -0.30
     32 u_reorder.u_word0.rd_data$_DFF_P_/D  <- u_reorder.u_word0.u_mem/B_DOUT
     32 u_reorder.u_word1.rd_data$_DFF_P_/D  <- u_reorder.u_word1.u_mem/B_DOUT
     19 u_replay.u_word0.rd_data$_DFF_P_/D   <- u_replay.u_word0.u_mem/A_DOUT
     14 u_replay.u_word1.rd_data$_DFF_P_/D   <- u_replay.u_word1.u_mem/A_DOUT
      5 u_replay.nak_elapsed$_DFF_PP0_/D     <- u_replay.nak_slot$_DFF_PP0_/Q

97 of the 102 failing ends are reads of the four 512-word macros. The worst
one, from ``u_reorder.u_word0.u_mem/B_DOUT[29]``, is the macro's clock pin at
1.90 ns, a read of 6.93 ns, and the capture flop's clock at 1.70 ns with its
setup of 0.32 ns and 0.25 ns of uncertainty: -0.17 ns. There is no cell on
the path. The tree had put the macro's pin 0.2 ns after its capture flops. The
256-word macros' reads had 0.73 to 0.98 ns to spare, the paths into the macros
at least 1.52 ns, and the paths out of the capture flops at least 3.6 ns. The
nak look-up is sized for 8.333 ns (a ``nand2_1`` into 120 fF, an ``inv_1``
and an ``a22oi_1``).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 12 14 12

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - ``tx_clk`` skew (ns)
     - Cells added by the ECO
   * - G1
     - Flow at 7.407 ns from synthesis on, tree as in release 1.1, ECO
       margins of the 120 MHz grade (setup 0.6, hold 0.08 ns)
     - -0.124 (ECO report)
     - +0.080 (ECO report)
     - not measured
     - 1,129
   * - G2
     - G1 with the read clock of all eight SRAMs tapped 0.35 ns ahead of its
       capture flops
     - +0.206
     - +0.043
     - 0.574
     - 203
   * - G3
     - G2 with only the four 512-word macros' read clocks tapped, ECO hold
       margin 0.1 ns and setup margin 0.3 ns
     - +0.229
     - +0.047
     - 0.450
     - 380

Setup and hold of G2 and G3 are sign-off's slack check over every mode and
both corners (setup at the slow corner in ``func`` and ``capture``, hold at
the fast corner), in runs T8 and T9 (``signoff run signoff/dunmore_rpt_135.toml
--only slack,clocks,electrical``, which passed every item of the three checks
on both layouts). Skew is ``make clock-check GRADE=135`` at the slow corner on
the parasitics of those runs.

- G1 confirmed that the flow cannot close the read stage. After the ECO the
  worst ends were still the 512-word reads, at -0.124 ns. Synthesis and repair
  at 7.407 ns had sized the nak look-up out of the list of failing ends. The
  ECO spent 1,129 cells, most of them on hold, on paths that it could not
  mend. G1 was not routed to a sign-off run.
- G2 closed setup at +0.206 ns, on ``u_replay.u_word0.u_mem/A_DOUT[11]``:
  the macro's clock pin at 1.405 ns through its new tap, a read of 6.786 ns
  and a buffer of 0.13 ns on the read net. But the 256-word macros' read
  clocks were moved too, and ``u_extract.u_local0.u_mem/B_CLK`` at 1.328 ns
  became the earliest ``tx_clk`` sink, with the latest flop at 1.902 ns:
  0.574 ns of skew against the bound of 0.6 ns. Those macros had 0.73 ns to
  spare without a lead. In G2 the ECO's margins were not set, because the
  trial's copy of the flow lacked the grade's settings; its report shows hold
  repaired to 0.08 ns.
- G3 moves only the 512-word macros (``SRAM_CLOCK_LEAD_MASTERS``) and sets
  the ECO's margins for the grade (``flow/flow.mk``). Hold came out at
  +0.047 ns extracted where the ECO had repaired to 0.1 ns, on a path into
  ``u_replay.u_word1.u_mem`` through hold buffers that the ECO added and timed
  on estimates.

The taps of G3, as the tree script reported them at the clock tree:

.. code-block:: text

   SRAM clock lead: u_reorder.u_word0.u_mem/B_CLK 5 levels up through sg13g2_inv_8, 309 um: ... lead 0.330 ns (target 0.350), 1 leaf cells removed
   SRAM clock lead: u_reorder.u_word1.u_mem/B_CLK 5 levels up through sg13g2_inv_8, 293 um: ... lead 0.336 ns (target 0.350), 1 leaf cells removed
   SRAM clock lead: u_replay.u_word0.u_mem/A_CLK 5 levels up through sg13g2_inv_8, 399 um: ... lead 0.326 ns (target 0.350), 1 leaf cells removed
   SRAM clock lead: u_replay.u_word1.u_mem/A_CLK 5 levels up through sg13g2_inv_8, 334 um: ... lead 0.321 ns (target 0.350), 2 leaf cells removed

Measured on G3's extraction, from the macro's read clock pin to the earliest
of its capture flops:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead, slow (ns)
     - Lead, fast (ns)
     - Read setup, slow (ns)
     - Read hold, fast (ns)
   * - ``u_reorder.u_word0``
     - 0.379
     - 0.166
     - +0.240
     - +2.093
   * - ``u_reorder.u_word1``
     - 0.367
     - 0.166
     - +0.230
     - +2.094
   * - ``u_replay.u_word0``
     - 0.331
     - 0.144
     - +0.229
     - +2.085
   * - ``u_replay.u_word1``
     - 0.333
     - 0.145
     - +0.254
     - +2.080

The clock check on G3 (slow corner, ``make clock-check GRADE=135``):

.. code-block:: text

   clock: slow corner (1.08 V, 125 C, max RC), mode func
   rx_clk      2163   2160      3    1.324    1.403    1.369    0.079  PASS
   tx_clk      4090   4080     10    1.391    1.842    1.780    0.450  PASS
   hclk         457    457      0    1.044    1.086    1.066    0.042  PASS
   clock: slow corner (1.08 V, 125 C, max RC), mode shift
   u_rx_occ     2158   2155      3    2.005    2.080    2.049    0.075  PASS
   u_tx_occ     4085   4075     10    1.676    2.127    2.065    0.450  PASS
   u_hclk_mux    457    457      0    2.064    2.106    2.085    0.042  PASS
   scan_clk     6700   6687     13    1.676    2.127    2.061    0.450  PASS

Result
------

G3 is the 135 MHz layout of release 1.2. Sign-off run S12, ``make signoff
GRADE=135 SIGNOFF_ARGS=--record`` in a clean clone of commit 60708c8, built it
again byte for byte and ended in SIGNOFF PASS with every own script passing
(``runs/release.rst``). Against the 120 MHz layout it places 931 more
standard cells (40,815), takes 743,351 um2 against 735,707 um2 and 2.613 m of
wire against 2.611 m, and draws 74.08 mW against 66.84 mW at the workload.
*Release history*, section Release 1.3, gives the margins of every mode for
both grades, whose layouts release 1.3 kept.

Not run or not checked
----------------------

- Each trial was judged on its routed layout after the timing ECO, not at
  placement or global route. The read stage's slack is set by the clock tree
  and the extracted wires, which placement does not see, and the whole flow
  from synthesis took 10 to 16 minutes at eight threads.
- G1 and G2 were not signed off in full, and G1's clock tree was not
  measured. G1's figures are the ECO's own report on sign-off's extraction of
  its routed layout.
- The lead is measured against the earliest capture flop only. It is not
  held to a window by a check of its own: the skew bound of each domain, which
  the clock check holds, is what binds it.
