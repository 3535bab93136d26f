Compact derivative: runs CD1 and CD2
====================================

The compact derivative is the 120 MHz grade's design on a core of 1,854.24 x
1,236.06 um (specification, section Compact derivative). This record covers
the two floorplans built for it, what decided between them, the second round
of the timing ECO, and the trial sign-off run T10. Each layout was built with
``make gds DERIVATIVE=compact`` at eight threads and judged first at global
placement and global route, then by sign-off's slack, clocks, electrical and
IR checks (``signoff run signoff/dunmore_rpt_compact.toml --only
slack,clocks,electrical,ir``). CD2 is the derivative's layout in release 1.3.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Floorplan
     - Result
   * - CD1
     - The grades' column plan on the smaller core: 40 um halos on every
       macro edge, channels of 130 um (reorder, replay) and 125 um (local),
       a release band of 90.61 um with no rows, column at 0.20 of the width
     - No global-route overflow, routed clean. Sign-off: setup +0.742 ns,
       hold +0.096 ns, IR 0.48%, clocks passed; electrical failed on one pin
       (``u_reorder.u_desc.u_mem/B_DOUT[14]`` 67.64 fF, limit 64 fF, in every
       mode at the slow corner). Rejected.
   * - CD2
     - CD1 with 10 um on the macros' pinless edges and 10 um between the backs
       of ``u_word1`` and ``u_desc``, so that the release band holds 70.61 um
       of rows
     - No global-route overflow, routed clean. Sign-off: setup +0.792 ns,
       hold +0.063 ns after one ECO round and +0.1 ns repaired by the second,
       IR 0.455%, clocks and electrical passed. Kept.

CD1 was the first floorplan, written before its review (specification, section
Compact column plan; review D1 to D6). The review found the release band with
no rows beside the pins of ``u_desc`` (D1) and the rows too full after the
tree and repair (D2). CD1 showed both. The placer put the descriptor's capture
flops a median 193 um from its pins (up to 453 um), and one read output drove
67.64 fF of wire to them. CD2 keeps the 40 um halo on pin edges only, which
adds 149,000 um2 of rows and puts 18 rows in the band.

Placement and global route
--------------------------

Global placement (timing-driven, density 0.70) and global routing after the
tree, with R8 (the 120 MHz grade's layout, sign-off run S11's build) for
comparison. Slack is at the slow corner on global-route estimates, with the
constraints after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - CD1
     - CD2
   * - Rows for standard cells (um2)
     - 1,613,636
     - 1,087,615
     - 1,236,598
   * - Cells placed in the regions (um2, global placement)
     - 724,053 (44.9%)
     - 721,805 (66.4%)
     - 726,990 (58.8%)
   * - Placed wire estimate (m)
     - 2.86
     - 2.54
     - 2.44
   * - Overflow of the first global routes (tracks)
     - 5,414
     - 6,922
     - 5,333
   * - Final global-route overflow
     - 0
     - 0
     - 0
   * - Tightest gcell
     - 86%
     - 97%
     - 93%
   * - Setup at global route (ns)
     - +0.747
     - +0.751
     - +0.788
   * - Detailed router's first violation count, final
     - 296, 0
     - 338, 0
     - 286, 0
   * - Routed wire length (m, before the ECO)
     - 2.609
     - 2.502
     - 2.526

The congestion maps after the tree, from ``make congestion-picture
DERIVATIVE=compact`` (global routing with the flow's layer adjustments,
drawn by OpenROAD), are ``runs/congestion_cd1.png`` and
``runs/congestion_cd2.png``. On both the most crowded area is the transmit
logic above the replay stack (the replay table and the transmit path), and
the macros' areas are full on Metal1 to Metal4, with traffic across the
column on Metal5 over them. On CD2 the release band is as busy as the two
channels, where on CD1 it carried wires only.

Capture flops of the SRAM reads, median and largest distance from the
macro's pin edge at global placement:

.. list-table::
   :header-rows: 1

   * - Macro
     - R8 (um)
     - CD1 (um)
     - CD2 (um)
   * - ``u_reorder.u_word0``, ``u_word1``
     - 46 / 66, 50 / 66
     - 44 / 68, 51 / 61
     - 45 / 72, 52 / 72
   * - ``u_reorder.u_desc``
     - 69 / 107
     - 193 / 453
     - 52 / 70
   * - ``u_extract.u_local0``, ``u_local1``
     - 60 / 174, 55 / 193
     - 51 / 199, 56 / 172
     - 52 / 201, 49 / 142
   * - ``u_replay.u_word0``, ``u_word1``
     - 98 / 129, 93 / 426
     - 94 / 134, 92 / 417
     - 94 / 133, 92 / 388
   * - ``u_replay.u_desc``
     - 130 / 184
     - 153 / 201
     - 123 / 147

The replay capture flops stand at the open west end of the replay channel on
all three layouts (review D3).

Timing ECO
----------

The first round repairs the routed layout on sign-off's extraction of it:

.. code-block:: text

   CD1  ECO before: setup 0.7381 ns (slow), hold -0.0771 ns (fast), hold -0.0919 ns (slow)
   CD1  ECO changes: 213 cells added, 226 moved or resized, 0 removed, 873 nets rerouted
   CD1  ECO after: setup 0.7381 ns (slow), hold 0.1001 ns (fast), hold 0.2488 ns (slow)
   CD2  ECO before: setup 0.7842 ns (slow), hold -0.0709 ns (fast), hold -0.0704 ns (slow)
   CD2  ECO changes: 319 cells added, 297 moved or resized, 0 removed, 1223 nets rerouted
   CD2  ECO after: setup 0.7842 ns (slow), hold 0.1005 ns (fast), hold 0.2456 ns (slow)

The margins are 0.6 ns of setup, as in the 120 MHz grade, and 0.1 ns of
hold. Setup stood above the margin before the ECO on both layouts, so the
ECO sized no path for setup. Sign-off measured hold at +0.096 ns on CD1 (4 ps
under the ECO's figure) and +0.063 ns on CD2 (37 ps under), on the write-data
inputs of ``u_extract.u_local0.u_mem`` through hold buffers that the ECO had
added and timed on estimated wires:

.. code-block:: text

   0.0633  u_extract.write_data[6]   -> u_extract.u_local0.u_mem
   0.0822  u_extract.write_data[45]  -> u_extract.u_local1.u_mem
   0.0824  u_extract.write_data[3]   -> u_extract.u_local0.u_mem
   0.0861  u_extract.write_data[40]  -> u_extract.u_local1.u_mem
   0.0932  u_tx.ring_wr_data[30]     -> u_replay.u_word0.u_mem

The derivative therefore repairs a second time on the first round's own
extraction (``flow/flow.mk``, variant ``eco2``). Its timing before the repair
agreed with sign-off's to 0.1 ps:

.. code-block:: text

   ECO before: setup 0.7849 ns (slow), hold 0.0632 ns (fast), hold 0.2480 ns (slow)
   ECO changes: 7 cells added, 3 moved or resized, 0 removed, 19 nets rerouted
   ECO after: setup 0.7849 ns (slow), hold 0.1004 ns (fast), hold 0.2480 ns (slow)

Trial sign-off T10
------------------

T10 was ``make signoff DERIVATIVE=compact`` on CD2 with both ECO rounds, in
the working tree that became commit 23cb66e, so without the hand-off
manifest of the later commit efb8cbc. The sign-off command
passed 29 checks, DRC and LVS included, and failed only the record check,
because ``runs/signoff.csv`` had no row for the derivative yet:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 322 s
   PASS  clocks       27 of 27 items passed, 848 s
   PASS  ir           2 of 2 items passed, 900 s
   PASS  lvs          13 of 13 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 2529 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dunmore_rpt_compact: run once with --record, and commit it
   SIGNOFF FAIL dunmore_rpt_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every own script passed: the clock check in all nine corner and mode runs,
the clock controller (14 captures, shortest wait 25.009 ns), the four-state
reset check on the RTL and the final netlist, the scan shift of all eight
chains, gating (94.0%), the cell breakdown (39,832 standard cells) and idle
power (6.60%). Its figures are those of the compact column of release 1.3
(*Release history*, section Release 1.3), which sign-off run S17 of the
release commit reproduced. Hold came out at
+0.087 ns at the fast corner after the second ECO round's +0.1004 ns, 13 ps
under the ECO's figure, on 19 rerouted nets timed on estimates.

A clean build of the release candidate then stopped before the second ECO
round: its rule asked for the first round's ``6_final.odb``, which no rule
names, and the working tree had it from an earlier run. Commit 92acc1e makes
the round wait for the first round's GDS instead, whose final report writes
the database too.

Decisions
---------

- CD2 is the derivative's layout. No setup path needs repair (+0.792 ns
  before and after the ECO), so the ECO's setup margin of 0.6 ns from the
  120 MHz grade is kept; it sizes nothing on this layout.
- The hold margin of 0.1 ns stays. With one round it left 63 ps, with two
  87 ps, and a third round was not tried.
- The replay capture flops are left where the placer puts them (review D3):
  no replay read end is among the 25 ends of sign-off's setup report at the
  slow corner in ``func``, whose worst five are reorder reads at +0.792 to
  +0.814 ns and whose sixth is at +1.298 ns.
