ECO 1: runs F1 to F11
=====================

ECO 1 adds COUNTER_CLEAR to the 120 MHz grade by a script (``flow/eco1.tcl``,
``make eco1``) on the final routed database of release 1.4, the second
timing-ECO round of commit e0a3f69's flow. Release 1.4 has no spare cells, so
every new cell goes into free sites and the ECO may touch every routing layer
from Metal1 to Metal5. The runs below were made on this machine at 8 threads,
each from the same release layout, rebuilt from the committed files at the
start of this work. Each was judged by ``signoff run
signoff/dunmore_rpt_eco1.toml --only ...`` on its layout and by the clock
check, and F6, F10 and F11 also by a whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Result
   * - F1
     - First script
     - Stopped: the database writes a bracket in a name as ``\[``, so
       ``u_regs.write_addr[0]`` was not found (FLW-0951).
   * - F2
     - Names escaped as the database writes them
     - Stopped: a reset fanout net that the flow marks dont_touch refused a
       new pin (ODB-0373).
   * - F3
     - The mark is lifted around each connection and put back
     - Stopped: every net of the ``scan_en`` tree had 8 loads, the Liberty
       limit (FLW-0964).
   * - F4
     - A full reset or ``scan_en`` net gives one load to a new buffer,
       which also drives the new flops
     - Completed, 384 cells added. Sign-off: the frozen check could not read
       the release ``.odb`` (a newer database schema than its own), the
       electrical check found ``haddr[2]`` and ``haddr[7]`` meeting logic
       without a buffer (their port nets also reach an antenna diode, so the
       script took the port net itself), and hold was +0.055 ns on a new scan
       path.
   * - F5
     - The frozen table starts from the release DEF. Ports are read after
       their port buffer. Hold is repaired on every end of the new nets, not
       only the missing ones
     - 399 cells. The frozen check failed only on the clock tree (the twenty
       new flops as added sinks, now listed as exceptions). Hold +0.062 ns on
       a scan splice 813 um long into chain 6.
   * - F6
     - Each new flop joins the nearest chain flop of its domain, a chain
       counting 50 um farther for each new flop that it has taken
     - 391 cells, 814 nets rerouted. All twelve layout and logic checks run
       passed, hold +0.086 ns.
   * - F7
     - F6 built again through ``make handoff ECO=eco1``, with its own
       extraction of the release layout
     - The same cells and figures as F6. The clock check failed at the slow
       corner: ``tx_clk`` skew 0.643 ns against 0.6 ns, because the new flops
       had taken nets with room high in the tree (earliest flop 1.646 ns
       against a mean of 2.199 ns).
   * - F8
     - Clock nets only at the reference flop's depth below the tree's root
     - Stopped: no net of the receive always-on tree had room at that depth
       (FLW-0964).
   * - F9
     - Where every net at that depth is full, a copy of the nearest leaf's
       buffer on the same input net
     - The parasitics check failed on the two new clock nets: each had the
       name of its buffer, and the extracted file could not tell them apart.
   * - F10
     - The copies named ``eco1_clock_buffer_*``
     - Clock check passed, ``tx_clk`` skew 0.184 ns at the slow corner. The
       whole sign-off run passed every check but two: mutants (25 of 30) and
       the record (no row yet). Idle 3.668 mW, 0.19 mW over release 1.4.
   * - F11
     - The copies take the four-fold buffer, since each drives four to six
       flops (the sixteen-fold copy drew 21 uW in idle)
     - 389 cells added, 687 nets rerouted by the script's count. Clock check
       passed, idle 3.638 mW.

Release runs S29 and S30
------------------------

S29 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
f8a71f8 beside the locked limits. It rebuilds release 1.4's 120 MHz layout
from the committed files (synthesis to the release GDS took 284 s at 8
threads), signs it off and runs the own scripts, then goes on as S30 to ECO 1
(``make signoff ECO=eco1``): the patched copies, their resynthesis, the
start's extraction, the ECO stage (6 s) with its final report and GDS (10 s),
the ECO's hand-off views, the sign-off command and the own scripts on the ECO
layout. Closing lines of S29 and S30:

.. code-block:: text

   SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 860 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN dunmore_rpt_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every other check of S30 passed, the frozen check among them (placement,
pins, pin order, outline, ports, clock tree with its exceptions, and the
TopMetal1 and TopMetal2 layers unchanged), and the goals: 389 cells added
(at most 450), none resized (at most 100), 816 nets rerouted (at most 2,000).
The one open item is the mutant draw, whose new survivor is in
``runs/mutants.rst``, section ECO 1, and in ``signoff/pending``.

.. list-table:: Release 1.4 (S29) against ECO 1 (S30), slow / fast corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - ECO 1
   * - Cells added, resized, removed
     - 
     - 389, 0, 0
   * - Nets rerouted
     - 
     - 816
   * - Standard cells as placed
     - 35,467
     - 35,856
   * - Setup, ``func`` and ``capture``
     - +0.655 / +3.051 ns
     - +0.655 / +3.052 ns
   * - Setup, ``shift``
     - +3.825 / +6.645 ns
     - +3.730 / +6.601 ns
   * - Hold, ``func``
     - +0.205 / +0.101 ns
     - +0.203 / +0.101 ns
   * - Hold, ``capture``
     - +0.205 / +0.094 ns
     - +0.203 / +0.094 ns
   * - Hold, ``shift``
     - +0.205 / +0.101 ns
     - +0.203 / +0.069 ns
   * - Insertion / skew, slow, ``func``: ``rx_clk``
     - 1.798 / 0.130 ns
     - 1.800 / 0.129 ns
   * - Insertion / skew, slow, ``func``: ``tx_clk``
     - 2.279 / 0.181 ns
     - 2.282 / 0.184 ns
   * - Insertion / skew, slow, ``func``: ``hclk``
     - 1.111 / 0.023 ns
     - 1.141 / 0.050 ns
   * - Insertion / skew, slow, ``shift``: ``scan_clk``
     - 2.611 / 0.198 ns
     - 2.612 / 0.196 ns
   * - Insertion / skew, fast, ``func``: ``rx_clk``, ``tx_clk``, ``hclk``
     - 0.791 / 0.084, 0.983 / 0.108, 0.487 / 0.025 ns
     - 0.791 / 0.082, 0.983 / 0.106, 0.489 / 0.025 ns
   * - Insertion / skew, fast, ``shift``: ``scan_clk``
     - 1.134 / 0.108 ns
     - 1.133 / 0.106 ns
   * - Standard-cell power, full load and idle (typical corner)
     - 36.000 / 3.478 mW (9.7%)
     - 36.200 / 3.638 mW (10.1%)
   * - Sign-off's workload power, macros included
     - 52.85 mW
     - 53.01 mW
   * - Static IR drop, worst rail
     - 0.413%
     - 0.414%
   * - Run time, this machine at 8 threads
     - 284 s from synthesis to the release GDS
     - 16 s for the ECO stage, final report and GDS

The worst hold of ECO 1 is ``scan_en`` to the scan enable of a new
register-port flop in ``shift`` at the fast corner, +0.069 ns, through the
buffer that took one load off a full ``scan_en`` net. The shift setup falls
by 0.095 ns on the new flops' scan paths, with 3.73 ns left. Insertion and
skew are the clock check's on the ECO's hand-off parasitics, in every mode at
both corners (all nine corner and mode runs passed).

The own scripts of S30 on the ECO layout: port traces against release 1.4
(eleven runs at both periods, the ID value accepted, TRACE PASS), the
counter_clear run on the final and the resynthesized netlist, the clock
controller (14 captures), the four-state reset check on the patched RTL and
the netlist, the scan shift through all eight chains, the gating check
(94.0% gated), the clock check, all passed. The cell breakdown then failed:
its classes did not know the ECO's 309 cells that are neither flops nor
repair buffers. The script learnt an ECO stage (commit 999ee9c), and it and
the checks that follow it in the sequence, which had not run, were run on
S30's layout in the same clone: cell breakdown PASS (20 flops, 289 gates and
copied leaves, 65 repair and 15 hold buffers), idle power 3.638 of 36.200 mW
(10.07%, PASS), power classes PASS and its fault cases.

The release runs on the same builds: S31 (``signoff run
signoff/dunmore_rpt.toml --release``) ended in SIGNOFF PASS with 30 checks
passed and the record at 18 of 18. S32 (the same for
``dunmore_rpt_eco1``) passed 30 checks, the record at 18 of 18 among them,
and failed the mutant draw, which a release takes as it stands, whatever the
pending list says:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1020 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dunmore_rpt_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Not run: the kit's extra DRC rules in the release runs (as in every release
of over 10,000 cells), and ECO 1 on the 135 MHz grade and the compact
derivative, which keep release 1.4's function.

Release 1.5.1: idle power and run F12
-------------------------------------

Idle power rose 0.160 mW in S30 against 0.08 mW planned. The per-instance
idle reports of the power check on release 1.4's and S30's final netlists
(``build/power/reports/idle_instances.txt`` and
``build/eco1/power/reports/idle_instances.txt``, typical corner, 120 MHz link
clocks) were compared cell by cell, with each new cell's clock net read from
the final netlist. The power-classes report splits full-load power only, so
it was not used for idle. The instance files add up to 3.4829 and
3.6404 mW, a rise of 157.5 uW; the check reports 3.478 and 3.638 mW because
it takes the macros out of totals with three significant digits.

.. list-table:: Idle rise of S30's ECO layout over release 1.4, typical corner
   :header-rows: 1
   :widths: 52 10 14 24

   * - Part
     - Cells
     - Rise (uW)
     - Note
   * - New flops (``sg13g2_sdfrbpq_1``): 12 on always-on link leaves,
       8 on ``hclk`` leaves
     - 20
     - 80.7
     - clock-pin internal power, 5.2 and 2.2 uW each
   * - Copied leaf buffers (``sg13g2_buf_4``)
     - 2
     - 11.7
     - 8.4 and 3.3 uW
   * - Other new gates, repair and hold buffers
     - 367
     - 0.05
     - leakage only, no toggles in idle
   * - Leaf buffers that took new flops
     - 11
     - 61.7
     - switching power: 12 flops 120 to 1,052 um from their leaf buffer,
       405 fF of new leaf wire
   * - Other existing cells (clock tree neighbours, the copies' drivers)
     - 178
     - 3.4
     - the four root gates and their enable flops unchanged

The twenty flops take the planned figure. The rest is leaf wire and the two
copies. Both copies sit on the same input net as the buffer that they copy,
on an ungated tree, as the original is: ``clkbuf_leaf_22_u_rx_occ_always_on``
on ``clknet_3_3__f_u_rx_occ_always_on`` (the always-on ``rx_clk`` tree) and
``clkbuf_leaf_15__00507_`` on ``clknet_5_4__f__00507_`` (the ``hclk`` tree,
which has no gate). No copy is left ungated where its original was gated.

The far leaves had a cause in the script: it counted a new flop on a leaf
once through the leaf's pins, which the new cell joins as it is made, and
once more in its own table of chosen nets. A leaf with seven sinks then
looked full, and the flop went to the nearest leaf with room, however far.
The transmit copy's ``clear_now`` went to a leaf 1,071 um away, 17 uW, where
one 315 um away had room.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Result
   * - F12
     - A net's loads counted from its pins alone (commit c5fa422)
     - 373 cells added, 666 nets rerouted by the script's count; still the
       same two leaves copied. The script's own slack after the ECO: setup
       0.608 ns at the slow corner, hold 0.059 ns fast and 0.116 ns slow.
       Sign-off frozen, corners and slack checks passed. Idle 3.618 mW
       (the power check, ``make power-ratio``), 0.140 mW over release 1.4.

On F12's layout the instance files give 135.6 uW over release 1.4: the
flops 80.7 uW, the copies 10.9 uW, existing cells 44.0 uW, of which the
eight leaf buffers that took flops 39.5 uW. The flops still hang on leaves
up to several hundred um away wherever the nearest leaf at the reference
flop's depth is full at eight sinks; a closer copy would cost its own
buffer, so the script was not changed further.

Release runs S33 to S36
-----------------------

S33 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
18fce98 beside the locked limits; it went on as S34 to ECO 1, as S29 and S30
did. The whole command took 92 minutes at 8 threads. S33 ended in SIGNOFF
PASS with 29 checks passed and figures equal to S29's. Closing lines of S34:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 144 s
   OPEN  mutants      1 of 2 items passed, 1180 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN dunmore_rpt_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

ECO 1 moved from S30 to S34 with the script's load count (F12). Every figure
is sign-off's or the own scripts' on each run's layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S30 (release 1.5)
     - S34 (release 1.5.1)
   * - Cells added, resized; nets rerouted (frozen check)
     - 389, 0; 816
     - 373, 0; 794
   * - New cells: flops, gates and copied leaves, repair, hold
     - 20, 289, 65, 15
     - 20, 287, 55, 11
   * - Standard cells as placed
     - 35,856
     - 35,840
   * - Setup, ``func`` and ``capture``, slow / fast
     - +0.655 / +3.052 ns
     - +0.655 / +3.052 ns
   * - Setup, ``shift``, slow / fast
     - +3.730 / +6.601 ns
     - +3.779 / +6.614 ns
   * - Hold, slow / fast ``func``, ``capture``, ``shift``
     - +0.203 / +0.101, +0.094, +0.069 ns
     - +0.204 / +0.101, +0.094, +0.068 ns
   * - Insertion, slow: ``rx_clk``, ``tx_clk``, ``hclk``, shift
     - 1.800, 2.282, 1.141, 2.612 ns
     - 1.798, 2.282, 1.143, 2.612 ns
   * - Skew, slow: rx, tx, hclk, shift
     - 0.129, 0.184, 0.050, 0.196 ns
     - 0.127, 0.184, 0.053, 0.196 ns
   * - Flops behind clock gates
     - 93.8% (see below)
     - 93.8%
   * - Standard-cell power, full load / idle
     - 36.200 / 3.638 mW
     - 36.200 / 3.618 mW (10.0%)
   * - Sign-off's workload power, macros included
     - 53.01 mW
     - 52.99 mW

The new flops sit on nearer leaves, so fewer nets were rerouted and fewer
repair and hold buffers were needed; shift setup gained 0.049 ns on the new
flops' scan paths. The worst hold is still ``scan_en`` to the scan enable of
a new register-port flop in ``shift`` at the fast corner, +0.068 ns. Hold
in ``shift`` is the one figure that fell, by 1 ps. The gating check gives
6,298 of 6,717 flops gated, 93.8%, on both layouts, with the same list of
ungated flops; the record of S30 above says 94.0%, which is release 1.4's
figure and was copied in error.

The own scripts of S34 on the ECO layout all passed: port traces against
release 1.4 (eleven runs at both periods with the patched bench, the ID
value accepted, TRACE PASS), the run ahb on the ECO's final and the
resynthesized netlist, the clock controller (14 captures, shortest wait
25.009 ns), the four-state reset check on the patched RTL and the netlist,
the scan shift through all eight chains (721, 721, 719, 1,021, 1,022,
1,019, 1,019 and 465 flops), the gating check (93.8%), the clock check in
all nine corner and mode runs, the cell breakdown, idle power 3.618 of
36.200 mW (10.0%), power classes and the fault cases. The routed layout of
S34 is ``runs/routed_s34.png``.
