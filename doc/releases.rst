Release history
===============

Dunmore-RPT has had eight releases. The RTL was frozen at commit 9a182bb and
stayed unchanged up to release 1.3, which adds the compact derivative to the
two speed grades. Release 1.4 changes the RTL for power. Releases 1.5 and
1.5.1 add ECO 1, a counter clear made by a script on the 120 MHz grade's
routed layout, with its RTL and bench changes as patches; the README and
``runs/eco1.rst`` give its figures. Release 1.6 repairs six faults of the
receive, replay and reset logic and lays every configuration out again
(``runs/release_16.rst``). Each release below
gives its figures with the runs that made them, newest first.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 22 26

   * - Release
     - Commit
     - Configurations
     - Sign-off runs
     - Change
   * - 1.6
     - 380946c, a5c42d2, 61184db
     - 120 MHz, 135 MHz, compact, ECO 1
     - S37, S39, S41, S42 (S38 and S40 failed and were mended)
     - six faults repaired, ``hresetn`` at 10 ns, every layout made again;
       three configurations signed off, ECO 1 not (idle power 3.738 mW
       against 3.654 mW), release runs not made
   * - 1.5.1
     - 18fce98
     - 120 MHz, ECO 1
     - S33, S34, release runs S35 and S36
     - ECO 1's clear checks in the main bench, new checks, the ECO script's
       load count; ECO 1 not signed off (mutants 25 of 30)
   * - 1.5
     - f8a71f8
     - 120 MHz, 135 MHz, compact, ECO 1
     - S27 to S30, release runs S31 and S32
     - ECO 1 (counter clear); ECO 1 not signed off (mutants 25 of 30)
   * - 1.4
     - e0a3f69
     - 120 MHz, 135 MHz, compact
     - S21 to S23, release runs S24 to S26
     - clock gate on each entry of the tables and queues kept in flops
   * - 1.3
     - e823bfc
     - 120 MHz, 135 MHz, compact
     - S15 to S17, release runs S18 to S20
     - compact derivative
   * - 1.2
     - 60708c8
     - 120 MHz, 135 MHz
     - S11 and S12, release runs S13 and S14
     - 135 MHz grade
   * - 1.1
     - 1efb7cb
     - 120 MHz
     - S9, release run S10
     - insertion from every clock pin met, new floorplan and clock tree
   * - 1.0
     - 27fe8e0
     - 120 MHz
     - S6, release run S7, rebuild S8
     - first release, insertion from ``scan_clk`` missed

Release 1.6
-----------

The repairs, their checks before and after, and the runs are in
``runs/release_16.rst`` and the README. Against release 1.5.1 (S33 and
S21 to S23) the 120 MHz grade's setup at the slow corner went from +0.655 to
+0.668 ns, and hold at the fast corner from +0.094 to +0.081 ns; the 135 MHz
grade's setup from +0.160 to +0.134 ns and its ``tx_clk`` skew from 0.481 to
0.563 ns. Idle standard-cell power of the 120 MHz grade went from 3.483 to
3.618 mW (9.91% of full load), with the new registers of the receive side and
the synchronizers.

Release 1.4
-----------

Release 1.4 recovers standard-cell power with a clock gate on each entry of
the per-packet tables and word queues kept in flops (specification, section
Power). Its sign-off runs used commit e0a3f69. All three configurations are
**signed off** from one clean clone of that commit, the three runs side by
side:

- 120 MHz: sign-off run S21, ``make signoff SIGNOFF_ARGS=--record``, and its
  release run S24 (``signoff run signoff/dunmore_rpt.toml --release``).
- 135 MHz: sign-off run S22, ``make signoff GRADE=135 SIGNOFF_ARGS=--record``,
  and its release run S25.
- Compact derivative: sign-off run S23, ``make signoff DERIVATIVE=compact
  SIGNOFF_ARGS=--record``, and its release run S26.

Each ``make signoff`` run ended in SIGNOFF PASS with 29 checks passed and
none open, and every own script passed on its configuration's final layout,
the new port-trace comparison with release 1.3 and the power breakdown
included. Each release run ended in SIGNOFF PASS with 30 checks passed and
the record check at 18 of 18, and noted that the kit's extra DRC rules were
not run (``runs/release.rst``). Commit
bf73857, after the runs, changes one CI script: the layout plan check failed
on e0a3f69 because the smaller logic fills the frozen outlines to 51.7% and
63.3% instead of the planned 53% and 65%; it now accepts that while the core
and die are the frozen ones. No file that ``make signoff`` reads changed.

A local run of ``.ci/run`` on a clean clone of commit 911d473, with an empty
home folder, took 17 minutes while the sign-off runs S21 to S23 shared the
machine, and passed 14 of 17 steps: the layout plan check failed on all three
configurations (utilization below the plan in the frozen outline). Commit
bf73857 fixed that check, which then passed on the three placed layouts of
that CI run; ``.ci/run`` was not run again in full.

What release 1.4 changes:

- RTL: 140 entry gates (``rpt_clock_gate``) on the replay table, the receive
  list, the reorder release queue and the extractor's two word queues, each
  opened by its entry's write condition and by ``scan_en`` in shift. The
  testbench is unchanged and passes in both simulators at both periods, and
  ``make trace-compare`` shows every run's port changes identical to release
  1.3's, cycle by cycle, at 8.333 and 7.407 ns.
- Review K1 to K7 of the change (``doc/design_review.rst``), and the trees
  tried for it, runs W1 to W10 (``runs/closure_power.rst``).
- The constraints after the clock tree are read into an empty constraint set,
  so the forty warnings per build of release 1.3 are gone.
- The power check names the drivers without parasitics: all 194 are SRAM
  read-data outputs that reach no pin and have no wire.
- Every configuration repairs hold twice, the second time on the first
  round's extracted layout, to 0.1 ns.
- The SRAM clock lead of the 135 MHz grade keeps the nearer of its last two
  taps, which holds ``tx_clk`` skew at 0.481 ns.
- ``make power-classes`` breaks full-load power down by class, unit, register
  group and clock gate, and counts the SRAM enables.

.. list-table:: Targets, release 1.4 (commit e0a3f69)
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Target
     - Limit
     - 120 MHz (S21)
     - 135 MHz (S22)
     - Compact (S23)
   * - Standard-cell power at full load
     - at most 47.52 mW (120 MHz)
     - 35.979 mW (-31.9%)
     - 39.547 mW (-33.2%)
     - 35.663 mW (-32.7%)
   * - Idle standard-cell power and ratio
     - 3.654 mW (120 MHz), at most 15%
     - 3.483 mW, 9.68%
     - 3.814 mW, 9.64%
     - 3.596 mW, 10.08%
   * - Sign-off's workload power (macros included)
     - reported
     - 52.85 mW
     - 57.82 mW
     - 52.60 mW
   * - Sustained rate, ack turnaround, resend start
     - 7.68 / 8.64 Gb/s, 6, 9 cycles
     - 7.68 Gb/s, 5, 8
     - 8.64 Gb/s, 5, 8
     - 7.68 Gb/s, 5, 8
   * - Setup, ``func`` and ``capture``, slow / fast
     - at least 0
     - +0.655 / +3.051 ns
     - +0.160 / +2.233 ns
     - +0.519 / +2.886 ns
   * - Setup, ``shift``, slow / fast
     - at least 0
     - +3.825 / +6.645 ns
     - +1.850 / +5.299 ns
     - +2.290 / +5.962 ns
   * - Hold, every mode, slow / fast
     - at least 0
     - +0.205 / +0.094 ns
     - +0.279 / +0.098 ns
     - +0.244 / +0.100 ns
   * - Insertion, slow corner, max: rx_clk, tx_clk, hclk
     - at most 2.7 ns
     - 1.798, 2.279, 1.111 ns
     - 1.786, 2.242, 1.035 ns
     - 2.075, 2.207, 1.303 ns
   * - Insertion from scan_clk, slow corner, capture and shift
     - at most 2.7 ns
     - 2.472, 2.611 ns
     - 2.366, 2.479 ns
     - 2.550, 2.562 ns
   * - Skew per domain, slow corner: rx, tx, hclk, shift
     - at most 0.6 ns
     - 0.130, 0.181, 0.023, 0.198 ns
     - 0.115, 0.481, 0.036, 0.481 ns
     - 0.195, 0.192, 0.074, 0.202 ns
   * - Static IR drop
     - at most 2%
     - 0.41%
     - 0.46%
     - 0.38%
   * - Standard cells as placed (sign-off)
     - ceiling 62,000
     - 35,467
     - 35,604
     - 35,328
   * - Die area
     - as locked
     - 2,883,793 um2
     - 2,883,793 um2
     - 2,359,382 um2

Flops behind clock gates and the clock-controller simulation pass on every
configuration as in release 1.3 (the own scripts of S21 to S23). The
insertion figures are the clock check's, on sign-off's extraction.

What the recovery saves and costs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.3 (S15, S16, S17 on e823bfc), from ``make power-classes``
on both layouts (typical corner, sustained run, mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz, 1.3 / 1.4
     - 135 MHz, 1.3 / 1.4
     - Compact, 1.3 / 1.4
   * - Standard cells at full load
     - 52.802 / 35.979
     - 59.235 / 39.547
     - 53.015 / 35.663
   * - Clock tree to the root gates
     - 1.661 / 1.492
     - 1.638 / 1.652
     - 1.510 / 1.609
   * - Clock tree below the root gates
     - 11.334 / 8.348
     - 12.904 / 9.306
     - 11.717 / 8.281
   * - Flop clock pins
     - 28.755 / 13.481
     - 32.287 / 15.111
     - 28.755 / 13.481
   * - Flop data
     - 5.148 / 7.003
     - 5.881 / 7.432
     - 5.405 / 7.064
   * - Data logic and enable multiplexers
     - 3.581 / 3.539
     - 3.974 / 3.912
     - 3.524 / 3.189
   * - Repair, hold and port buffers
     - 2.326 / 2.116
     - 2.549 / 2.125
     - 2.106 / 2.040
   * - Units ``u_replay``, ``u_rx``, ``u_extract``, ``u_reorder``
     - 10.877, 11.162, 5.645, 3.209 / 4.179, 6.437, 4.032, 2.984
     - 12.213, 12.602, 6.375, 3.615 / 4.621, 7.143, 4.515, 3.264
     - 10.876, 11.205, 5.658, 3.385 / 4.158, 6.457, 4.038, 3.003
   * - Idle standard cells
     - 3.654 / 3.483
     - 3.809 / 3.814
     - 3.502 / 3.596
   * - Sign-off's workload power
     - 66.84 / 52.85
     - 74.08 / 57.82
     - 67.03 / 52.60
   * - Standard cells as placed
     - 39,884 / 35,467
     - 40,815 / 35,604
     - 39,832 / 35,328
   * - Latest sink, ``tx_clk`` / ``scan_clk`` in ``shift`` (ns)
     - 2.048 / 2.329 -> 2.279 / 2.611
     - 1.842 / 2.127 -> 2.242 / 2.479
     - 1.840 / 2.224 -> 2.207 / 2.562
   * - Setup ``func`` slow, hold fast (ns)
     - +0.626, +0.061 -> +0.655, +0.094
     - +0.229, +0.047 -> +0.160, +0.098
     - +0.792, +0.087 -> +0.519, +0.100

The release 1.3 figures are from the power reports of S15 to S17, those of
release 1.4 from S21 to S23. The gates save the flops' clock pins and the tree
below them. Flop data rises because a gated flop's clock-to-output energy now
counts there. The cost is insertion delay: the tree builder balances every
domain with the gated leaves, so ``scan_clk`` in ``shift`` keeps 0.089 ns of
margin at 120 MHz, and the 135 MHz grade gives up 0.069 ns of setup.

The 120 MHz grade and the compact derivative show the same flop clock-pin
power, to the microwatt in both releases, because the power breakdown reads
the functional constraints without propagated clocks, so the power tool takes
every flop's clock-pin energy from the Liberty table at the ideal clock's zero
transition and not at the tree's own slew, and both layouts take their clock
toggles and flop states from the same testbench window of the same RTL at
8.333 ns.

Open
~~~~

- Idle power rose on the 135 MHz grade (3.814 against 3.809 mW, +0.1%) and
  on the compact derivative (3.596 against 3.502 mW, +2.7%), from deeper
  always-on trees. Both are under the 120 MHz grade's 3.654 mW only for the
  derivative; the 135 MHz grade was above it in release 1.3 too. The ratios
  stay under 10.1% against 15%.
- Insertion margin in ``shift`` is 0.089 ns (120 MHz), 0.221 ns (135 MHz)
  and 0.138 ns (compact). The tree structures tried to drive the entry gates
  earlier did not help or failed (runs W2, W3, W5, W6).
- The router's timer reads hold into SRAM data pins 30 to 40 ps above
  sign-off's, so the ECO's 0.1 ns comes out at 94 to 100 ps.
- The port-trace comparison runs Verilator at seed 1 only.
- The weaknesses listed under release 1.3 below still stand, apart from the
  hold method, which is now one for all three configurations.

Release 1.3
-----------

Release 1.3 is commit e823bfc. It holds the two speed grades of release 1.2,
unchanged, and adds the compact derivative. All three are **signed off** from
one clean clone of that commit, each run starting when the one before it had
reached its DRC check, which runs on one thread:

- 120 MHz: sign-off run S15, ``make signoff SIGNOFF_ARGS=--record``, and its
  release run S18 (``signoff run signoff/dunmore_rpt.toml --release``). Its
  layout is byte for byte release 1.2's (run R8).
- 135 MHz: sign-off run S16, ``make signoff GRADE=135
  SIGNOFF_ARGS=--record``, and its release run S19. Its layout is byte for
  byte release 1.2's (run G3).
- Compact derivative: sign-off run S17, ``make signoff DERIVATIVE=compact
  SIGNOFF_ARGS=--record``, and its release run S20. Its layout is run CD2.

Each ``make signoff`` run ended in SIGNOFF PASS with 29 checks passed and
none open, and every one of the project's own scripts passed on its
configuration's final layout. Each release run ended in SIGNOFF PASS with 30
checks passed and its figures within 2% of the record. ``runs/release.rst``
holds the runs and their closing lines, and ``runs/signoff.csv`` the record of
all three configurations.

No item stands in ``signoff/pending`` or ``tb/pending``, so neither file is
present. The commits after e823bfc add the records of these runs and the
documents that use them. What release 1.3 adds:

- ``DERIVATIVE=compact`` builds and signs off the derivative in
  ``build/compact`` from the settings of ``flow/compact.mk``, which reads
  ``flow/config.mk`` and overrides the outline, halos, channels and column
  place. Its sign-off configuration ``signoff/dunmore_rpt_compact.toml`` is
  generated from the 120 MHz one (``make grade-configs``), includes the
  locked ``signoff/dunmore_rpt_compact.limits.toml`` (die area at most
  2,359,400 um2) and its own supply feed points.
- The derivative's floorplan is a section of the specification (Compact
  derivative), with its outline derived at 65% utilization, the heights of
  the macro column against the core, the rows and tracks of each region and
  the tree estimates. Its review by a reviewer who had no part in it found
  three serious and three minor findings (``doc/design_review.rst``, D1 to
  D6). The first floorplan (CD1) showed two of the serious ones, and the
  second (CD2) keeps the 40 um macro halo on pin edges only
  (``runs/closure_cd2.rst``). The third (D3, replay capture flops away from
  their pins) is answered by measurement, with no change.
- The layout plan check holds each configuration to its own settings and
  outline, with per-edge halos.
- The timing ECO of the derivative runs a second round on the first round's
  extracted layout, where the first round's hold of 0.1 ns came out at
  0.063 ns. It came out at 0.087 ns after the second.
- Every hand-off folder carries a manifest (``dunmore_rpt_views.txt``) that
  names its configuration and checks its LEF and SDC against it, since the
  three configurations share view and cell names (integration notes, section
  Telling the configurations apart).
- ``make congestion-picture`` draws the routing congestion map after the
  tree; those of CD1 and CD2 are in ``runs/``.
- The specification's read-stage figures of the 135 MHz budget now agree
  with its table and with review row H4.

Every figure below is from the runs of release 1.3 on commit e823bfc: S15 on
the 120 MHz layout, S16 on the 135 MHz layout and S17 on the compact
derivative's, with the project's own scripts in the same runs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Target
     - Limit
     - 120 MHz (R8, S15)
     - 135 MHz (G3, S16)
     - Compact (CD2, S17)
   * - Link-clock period
     - as the configuration
     - 8.333 ns
     - 7.407 ns
     - 8.333 ns
   * - Sustained forward rate
     - at least 7.68 and 8.64 Gb/s
     - 7.68 Gb/s
     - 8.64 Gb/s
     - 7.68 Gb/s
   * - Ack turnaround
     - at most 6 rx_clk cycles
     - 5
     - 5
     - 5
   * - Resend start
     - at most 9 tx_clk cycles
     - 8
     - 8
     - 8
   * - Setup, ``func`` and ``capture``, slow corner
     - slack at least 0
     - +0.626 ns
     - +0.229 ns
     - +0.792 ns
   * - Setup, ``shift``, slow corner
     - slack at least 0
     - +2.189 ns
     - +2.719 ns
     - +2.771 ns
   * - Hold, every mode, fast corner
     - slack at least 0
     - +0.061 ns
     - +0.047 ns
     - +0.087 ns
   * - Insertion from rx_clk, tx_clk, hclk, slow corner
     - at most 2.7 ns
     - 1.401, 2.048, 1.109 ns
     - 1.403, 1.842, 1.086 ns
     - 1.638, 1.840, 1.247 ns
   * - Insertion from scan_clk, slow corner
     - at most 2.7 ns
     - 2.244 ns in capture, 2.329 ns in shift
     - 2.106 ns in capture, 2.127 ns in shift
     - 2.190 ns in capture, 2.224 ns in shift
   * - Skew per domain, slow corner
     - at most 0.6 ns
     - rx 0.090, tx 0.175, hclk 0.040, shift 0.175 ns
     - rx 0.079, tx 0.450, hclk 0.042, shift 0.450 ns
     - rx 0.106, tx 0.130, hclk 0.059, shift 0.143 ns
   * - Clock controller: two full pulses per capture, glitch-free
     - pass, and a wait after scan_en's fall of at least 22.3 and 19.5 ns
     - pass, 14 captures, shortest wait 25.009 ns
     - pass, 14 captures, shortest wait 22.231 ns
     - pass, 14 captures, shortest wait 25.009 ns
   * - Idle standard-cell power
     - at most 15% of full load
     - 6.92% (3.654 of 52.802 mW)
     - 6.43% (3.809 of 59.235 mW)
     - 6.60% (3.502 of 53.015 mW)
   * - Flops behind clock gates
     - at least 90%
     - 94.0%
     - 94.0%
     - 94.0%
   * - Static IR drop per rail
     - at most 2%
     - 0.452% (VSS), 0.446% (VDD)
     - 0.515% (VSS), 0.498% (VDD)
     - 0.45% (VDD), 0.41% (VSS)
   * - Workload power
     - reported
     - 66.84 mW (typical corner)
     - 74.08 mW (typical corner)
     - 67.03 mW (typical corner)
   * - Standard cells as placed
     - ceiling 62,000
     - 39,884 and 8 SRAMs
     - 40,815 and 8 SRAMs
     - 39,832 and 8 SRAMs
   * - Die area
     - at most 2,883,800 um2 (grades), 2,359,400 um2 (compact)
     - 2,883,793 um2
     - 2,883,793 um2
     - 2,359,382 um2

The generated result documents are ``doc/results_clock_controller.rst`` and
``doc/results_idle_power.rst`` (120 MHz), their ``_135`` copies (135 MHz) and
their ``_compact`` copies (compact derivative), each written by the
configuration's sign-off run.

What the compact derivative saves and costs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the 120 MHz grade of release 1.2, whose layout S15 rebuilt, from S15
and S17 (commit e823bfc). Routing figures are from the flow's logs of each
layout (R8, CD2):

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz (R8, S15)
     - Compact (CD2, S17)
   * - Die area
     - 2,883,793 um2
     - 2,359,382 um2 (-18.2%)
   * - Core area
     - 2,809,188 um2
     - 2,291,952 um2 (-18.4%)
   * - Final utilization (standard cells and macros over the core)
     - 54.6%
     - 67.0%
   * - Standard cells as placed, and their area
     - 39,884, 735,707 um2
     - 39,832, 736,953 um2
   * - Cells by class: logic from synthesis, clocking, hold buffers, setup
       and slew repair, port buffers, ties and diodes
     - 29,991, 1,419, 594, 6,753, 1,127
     - 30,366, 1,345, 834, 6,172, 1,115
   * - Wire length
     - 2.611 m
     - 2.529 m
   * - Global-route overflow: first routes, final
     - 5,414 tracks, 0
     - 5,333 tracks, 0
   * - Detailed router: first violation count, final
     - 296, 0
     - 286, 0
   * - Workload power (typical corner)
     - 66.84 mW (clock network 11.04, SRAMs 20.84)
     - 67.03 mW (clock network 11.24, SRAMs 20.84)
   * - Idle power ratio
     - 6.92%
     - 6.60%
   * - Static IR drop, VDD and VSS
     - 0.446%, 0.452%
     - 0.45%, 0.41%
   * - Insertion, slow corner, min / max: rx_clk, tx_clk, hclk
     - 1.311 / 1.401, 1.874 / 2.048, 1.068 / 1.109 ns
     - 1.533 / 1.638, 1.710 / 1.840, 1.188 / 1.247 ns
   * - Insertion, slow corner, min / max: scan_clk in capture, in shift
     - 2.204 / 2.244, 2.155 / 2.329 ns
     - 2.131 / 2.190, 2.081 / 2.224 ns
   * - Skew, slow corner: rx_clk, tx_clk, hclk, scan_clk in shift
     - 0.090, 0.175, 0.040, 0.175 ns
     - 0.106, 0.130, 0.059, 0.143 ns
   * - Setup, ``func`` and ``capture``, slow / fast
     - +0.626 / +2.930 ns
     - +0.792 / +3.105 ns
   * - Setup, ``shift``, slow / fast
     - +2.189 / +6.067 ns
     - +2.771 / +6.286 ns
   * - Hold, ``func`` and ``capture``, slow / fast
     - +0.210 / +0.061 ns
     - +0.261 / +0.087 ns
   * - Hold, ``shift``, slow / fast
     - +0.208 / +0.061 ns
     - +0.252 / +0.087 ns

The derivative saves 524,411 um2 of die and costs 12.4 points of
utilization. It needs about the same cells and power. Its wires are 3%
shorter, and its trees are shorter from ``tx_clk`` and ``scan_clk`` (the
column stands nearer the west edge, so the transmit half lies nearer its pin)
and longer from ``rx_clk`` and ``hclk``, whose logic now fills a narrow west
half from the south edge to the north edge. Its timing ECO adds 240 more hold
buffers than the 120 MHz grade's (two rounds at 0.1 ns against one at
0.08 ns), and placement and the tree use 581 fewer repair cells.

Closed and open
~~~~~~~~~~~~~~~

Closed: specification and review tables (the plan, its revision for release
1.1, the speed grades of release 1.2 and the compact derivative of release
1.3), protocol models (``make model``), RTL of every unit and its freeze, the
testbench with twelve runs passing in both simulators at either period,
coverage, mutants (26 of 30 over all modules and 19 of 20 in control logic),
the fixed outlines, the floorplans and clock structure of the grades and of
the derivative, the early SRAM read clocks of the 135 MHz grade, insertion
from every clock pin, ``scan_en`` timed in shift and bounded in capture, the
timing ECO stage on sign-off's parasitics, the flow to GDS and the hand-off
views of each configuration (GDS, LEF, netlist, SPEF and Liberty for each
corner with one functional and two test views, SDC for each mode, the scan
chain list, the manifest), sign-off in every mode at both corners for all
three, and the project's own controller, scan-shift, four-state reset,
gating, clock, power and cell-count scripts on each configuration's final
layout, each seen to fail on a bad input. The integration notes are in
``doc/integration.rst``.

Open and known weaknesses:

- The cell count as placed is 39,884 (120 MHz), 40,815 (135 MHz) and 39,832
  (compact) against the plan's 31,000, within the ceiling of 62,000. The
  specification's size plan gives the breakdown of the grades. The buffers of
  the timing-driven placement (3,469 to 3,613) are mostly on data nets and
  serve timing.
- In the 135 MHz grade the read stage of the 512-word SRAMs keeps +0.23 ns at
  the slow corner, the least of any path. The SRAM clock lead is a target met
  to within a tree stage (0.33 to 0.38 ns measured), not a window held by a
  check of its own; the skew bound of each domain binds it, and ``tx_clk``
  and ``scan_clk`` in ``shift`` use 0.450 ns of the 0.6 ns.
- Hold at the fast corner has 61 ps (120 MHz), 47 ps (135 MHz) and 87 ps
  (compact) of margin, into SRAM data pins. The timing ECO times the hold
  buffers it adds on estimates. In release 1.3 only the derivative repaired a
  second time on the extracted layout, and its second round's 0.1 ns came out
  at 0.087 ns. The flow now runs the second round in every configuration. On
  the 120 MHz grade its 0.08 ns came out at 0.041 ns in the sign-off slack
  check alone (``signoff run ... --only slack``), which is not a sign-off run.
- The compact derivative's cells fill 67% of its core. Its global routing
  has no overflow, but its tightest gcell is at 93% against 86% on the
  grades, so a later logic change has less room.
- The compact derivative's replay read capture flops stand a median 94 um
  from the macros' pin edge, at the open end of the replay channel, as on the
  grades (review D3); no fence holds them there.
- The transmit error counters sit beside the register port, which reads
  them, 2.4 to 2.5 mm from the ``tx_clk`` pin. ``tx_clk`` keeps 0.65 ns
  (120 MHz), 0.86 ns (135 MHz) and 0.86 ns (compact) of insertion margin.
- IR drop is static, with ideal supplies at the strap ends. Current density
  is not checked, and the 135 MHz grade draws 11% more current.
- The hop-delay limits of the integration notes are counted in cycles, so a
  chain that fits at 120 MHz may not fit at 135 MHz (design review H5).
- The three configurations' hand-off views have the same file and cell
  names, in different folders; the manifest tells them apart, and a chip can
  hold only one of them without renaming.
- Sign-off's RTL check compares with ``scan_en`` at 0 and leaves the scan
  outputs out, and 68 of its 22,293 compare points rest on 20,000 random
  cycles rather than a proof. Its DRC does not check density, and the
  release runs S18 to S20 did not run the kit's extra DRC rules (a release of
  over 10,000 cells); S15 to S17 carried no such note.
- Five mutants survive, none of which changes what the ports show
  (``runs/mutants.rst``).


Release 1.2
-----------

Release 1.2 is commit 60708c8. It added the 135 MHz grade (``GRADE=135``),
with the read clocks of its four 512-word SRAMs hung nearer the root of their
tree so that they lead their capture flops by 0.35 ns
(``flow/sram_clock_lead.tcl``, ``runs/closure_g3.rst``, review H1 to H5).
Both grades were signed off from one clean clone of that commit: S11 (120
MHz) and S12 (135 MHz) with ``make signoff ... SIGNOFF_ARGS=--record``, SIGNOFF
PASS with 29 checks passed and every own script passing, and the release runs
S13 and S14, SIGNOFF PASS with 30 checks passed. Its figures are the grades'
columns above. Release 1.2 stays buildable from its commit.

Release 1.1
-----------

Release 1.1 is commit 1efb7cb, the layout of run R8, at 120 MHz. It was
signed off by run S9 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone,
SIGNOFF PASS, 29 passed, every own script passed) and its release run S10
(SIGNOFF PASS, 30 passed). It met the one target that release 1.0 missed,
insertion of at most 2.7 ns from every clock pin, ``scan_clk`` included, with
a new floorplan and clock tree (``runs/closure_r8.rst``), and recovered the
cell count from 43,577 to 39,884 (``runs/cells_q6.rst``). Its figures are the
120 MHz column above. Release 1.1 stays buildable from its commit.

Release 1.0
-----------

Release 1.0 is commit 27fe8e0 (RTL frozen at commit 9a182bb). It missed one
target of the requirements: from the ``scan_clk`` pin its trees reached
2.884 ns in ``shift`` and the ``hclk`` domain 2.767 ns in ``capture`` (slow
corner, ``make clock-check`` on R6), because the specification had bounded
only the functional clock pins. Apart from that it was signed off: sign-off
run S6 on that commit ended in SIGNOFF PASS with 29 checks passed, S7
(``--release``) with 30, and S8, a rebuild in a clean clone on a new
machine, with 30 and S6's figures. ``runs/release.rst`` holds their closing
lines and ``runs/closure_r5.rst`` the closure work. Release 1.0 stays
buildable from its commit.
