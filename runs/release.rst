Release 1.5.1: sign-off runs S33 to S36
=======================================

Release 1.5.1 finishes what ECO 1 could finish (``runs/eco1.rst``). S33 and
S34 are one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
18fce98 beside the locked limits, 92 minutes at 8 threads: S33 the 120 MHz
grade, SIGNOFF PASS with 29 checks passed and its record equal to release
1.4's, and S34 ECO 1, SIGNOFF OPEN with 29 passed and the mutant draw open.
S35 and S36 are the release runs (``signoff run ... --release``) on those
builds. Every own script passed on both layouts. The 135 MHz grade and the
compact derivative read none of the files that changed from f8a71f8 (``eco/``,
``flow/eco1.tcl``, the ECO's generated configuration, documents and records;
``scripts/grade_config.py`` writes their configurations unchanged, which CI
checks), so S27 and S28 stand for them.

.. code-block:: text

   S33  SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   S34  SIGNOFF OPEN dunmore_rpt_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   S35  SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   S36  SIGNOFF FAIL dunmore_rpt_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

S36's draw is S34's: 25 of 30 caught, the mutant of the transmit copy's
``clear_gate_req`` now by the main bench's run ahb, so the release counts it.
A release takes the draw as it stands, whatever the pending list says, so S36
fails on it alone; its record check passed at 18 of 18. The release runs note
that the kit's extra DRC rules were not run (a release of over 10,000 cells).

Release 1.5: sign-off runs S27 to S32
=====================================

Release 1.5 adds ECO 1 (``runs/eco1.rst``). S27 and S28 are ``make signoff
GRADE=135 SIGNOFF_ARGS=--record`` and ``make signoff DERIVATIVE=compact
SIGNOFF_ARGS=--record`` in one clean clone of commit 6361c45, side by side
(40 and 39 minutes). That commit differs from the sign-off commit f8a71f8 only
in ``eco/tb.patch`` and documents, which neither configuration reads. Both
ended in SIGNOFF PASS with 28 checks passed. Their lock check had nothing to
compare, since that clone did not stand beside the locked limits; the lock
check of both passes in CI and in the clone of S29. Their record equals
release 1.4's to the last digit, and their result documents differ from S22's
and S23's only in the commit.

S29 and S30 are one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
of f8a71f8 beside the locked limits: S29 the 120 MHz grade, SIGNOFF PASS with
29 checks passed, its record equal to release 1.4's, and S30 ECO 1, SIGNOFF
OPEN with 29 passed and the mutant draw open. S31 and S32 are the release runs
on those builds. Every own script passed on all four layouts, the cell
breakdown of S30 after its fix (``runs/eco1.rst``).

.. code-block:: text

   S27  SIGNOFF PASS dunmore_rpt_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   S28  SIGNOFF PASS dunmore_rpt_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   S29  SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   S30  SIGNOFF OPEN dunmore_rpt_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   S31  SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   S32  SIGNOFF FAIL dunmore_rpt_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The release runs note that the kit's extra DRC rules were not run (a release
of over 10,000 cells). The 135 MHz grade and the compact derivative had no
release run in 1.5; their release 1.4 runs S25 and S26 stand for the same
figures.

Release 1.4: sign-off runs S21 to S26
=====================================


Release 1.4's sign-off runs used commit e0a3f69. The three configurations were
signed off from one clean clone of that commit with an empty home folder: the
120 MHz and 135 MHz runs started together, the compact derivative's 19
minutes later, and each ran its flow from an empty build folder. Each took
71 to 75 minutes, about 20 more than in release 1.3 because the three ran side
by side (DRC alone took 2,962 s in S21).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - S21
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed, every own script passed, 75 minutes
   * - S22
     - ``make signoff GRADE=135 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed, every own script passed, 74 minutes
   * - S23
     - ``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed, every own script passed, 71 minutes
   * - S24
     - ``signoff run signoff/dunmore_rpt.toml --release -j 5``
     - SIGNOFF PASS, 30 passed, record 18 of 18, 32 minutes
   * - S25
     - ``signoff run signoff/dunmore_rpt_135.toml --release -j 5``
     - SIGNOFF PASS, 30 passed, record 18 of 18, 32 minutes
   * - S26
     - ``signoff run signoff/dunmore_rpt_compact.toml --release -j 5``
     - SIGNOFF PASS, 30 passed, record 18 of 18, 30 minutes

The release runs ran side by side in the same clone on S21 to S23's builds,
each into a folder of its own. Each noted that the kit's extra DRC rules were
not run, as for every release of over 10,000 cells; S21 to S23 carried no
such note. S21's closing lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2962 s
   SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=28429 cell_area_um2=7.1075e+05 wire_length_um=2.605e+06 power_mw=52.846 period_ns=8.333 setup_slack_ns=0.65515 hold_slack_ns=0.094288 ...

The own scripts of each run passed: the port-trace comparison with release
1.3 (24 runs identical), the clock-controller simulation, the four-state reset
check on RTL and netlist, the scan shift, the gating share, the clock check in
nine corner and mode runs, the cell breakdown, the power check and the power
breakdown with their fault cases. The six result documents they wrote are
committed, as is ``runs/signoff.csv`` from the ``--record`` runs.

Commit bf73857, after these runs, changes the layout plan check, a CI script
that ``make signoff`` does not run, and two documents.

Release 1.3: sign-off runs S15 to S20
=====================================

Release 1.3 is commit e823bfc (RTL of commit 9a182bb, unchanged). The two
speed grades and the compact derivative were signed off from one clean clone
of that commit, with the locked limits beside it. The grades' flows were
built side by side first, at commit 39829de of the same clone, which differs
from e823bfc only in documents and in the derivative's second ECO round. The
clone was then moved to e823bfc, which left the grades' builds current, and
the derivative's flow was built (``make gds handoff DERIVATIVE=compact``, 15
minutes). Then:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Layout
     - Result
   * - S15
     - ``make signoff SIGNOFF_ARGS=--record``
     - R8 (120 MHz)
     - SIGNOFF PASS, 29 passed, every own script passed, 58 minutes
   * - S16
     - ``make signoff GRADE=135 SIGNOFF_ARGS=--record``
     - G3 (135 MHz)
     - SIGNOFF PASS, 29 passed, every own script passed, 57 minutes
   * - S17
     - ``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--record``
     - CD2 (compact derivative)
     - SIGNOFF PASS, 29 passed, every own script passed, 50 minutes
   * - S18
     - ``signoff run signoff/dunmore_rpt.toml -j 8 --release``
     - R8, S15's build
     - SIGNOFF PASS, 30 passed, record 18 of 18 within 2%, 19 minutes
   * - S19
     - ``signoff run signoff/dunmore_rpt_135.toml -j 8 --release``
     - G3, S16's build
     - SIGNOFF PASS, 30 passed, record 18 of 18 within 2%, 18 minutes
   * - S20
     - ``signoff run signoff/dunmore_rpt_compact.toml -j 8 --release``
     - CD2, S17's build
     - SIGNOFF PASS, 30 passed, record 18 of 18 within 2%, 16 minutes

Each sign-off run started once the one before it had reached its DRC check,
which runs on one thread for 20 to 45 minutes, so two runs overlapped in that
stage and at most one was in its parallel checks. The same holds for the
release runs, S18 overlapping the DRC stage of S17.

S15's and S16's layouts are byte for byte R8's and G3's, the layouts of
release 1.2 (the routed DEFs compared equal with S11's), and their figures
equal S11's and S12's, so ``runs/signoff.csv`` kept the grades' rows. S17's
layout is byte for byte CD2 as T10 built it in the working tree
(``runs/closure_cd2.rst``), and S17 wrote the derivative's rows. A first
start of S15 on commit 39829de was stopped in its DRC check when the
derivative's clean build showed the missing rule that commit 92acc1e mends;
its figures are not used.

Closing lines of the sign-off command in S17:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 294 s
   PASS  clocks       27 of 27 items passed, 675 s
   PASS  ir           2 of 2 items passed, 894 s
   PASS  lvs          13 of 13 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 2474 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_forward_gbps=7.6803 bench_ack_turnaround_cycles=5 bench_resend_start_cycles=8 synth_cells=33878 die_area_um2=2.3594e+06 core_area_um2=2.292e+06 cell_area_um2=7.3695e+05 wire_length_um=2.5294e+06 power_mw=67.026 period_ns=8.333 setup_slack_ns=0.79164 hold_slack_ns=0.086823 timed_endpoints=66160 exceptions=39 excepted_endpoints=42992 max_delays_ns=8.333
   SIGNOFF PASS dunmore_rpt_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S15 and S16 ended in the same way with their grades' figures (S15:
``SIGNOFF PASS dunmore_rpt: 29 passed``, DRC 2,796 s; S16: ``SIGNOFF PASS
dunmore_rpt_135: 29 passed``, DRC 2,768 s). The DRC checks of S15 to S17
carried no note that the kit's extra rules were left out. The release runs
note that they were not run (a release of over 10,000 cells), as S13 and S14
did:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1125 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts in S17 passed with the figures of T10: the clock check in all
nine corner and mode runs, the clock controller (14 captures, shortest wait
25.009 ns), the reset check on the RTL and the final netlist, the scan shift
of all eight chains, gating 94.0%, the cell breakdown (39,832 standard
cells) and idle power 6.60%. The result documents that S15 to S17 wrote are
committed with the records.


Release 1.2: sign-off runs S11 to S14
=====================================

Release 1.2 is commit 60708c8 (RTL of commit 9a182bb, unchanged). Both grades
were signed off from one clean clone of that commit, with the locked limits
beside it. Both flows were first built side by side (``make gds handoff`` and
``make gds handoff GRADE=135``, eight threads each, about 14 minutes). Then,
one at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Layout
     - Result
   * - S11
     - ``make signoff SIGNOFF_ARGS=--record``
     - R8 (120 MHz)
     - SIGNOFF PASS, 29 passed, every own script passed, 58 minutes
   * - S12
     - ``make signoff GRADE=135 SIGNOFF_ARGS=--record``
     - G3 (135 MHz)
     - SIGNOFF PASS, 29 passed, every own script passed, 67 minutes
   * - S13
     - ``signoff run signoff/dunmore_rpt.toml -j 8 --release``
     - R8, S11's build
     - SIGNOFF PASS, 30 passed, record 18 of 18 within 2%, 22 minutes
   * - S14
     - ``signoff run signoff/dunmore_rpt_135.toml -j 8 --release``
     - G3, S12's build
     - SIGNOFF PASS, 30 passed, record 18 of 18 within 2%, 21 minutes

S11's layout is byte for byte R8's, the layout of release 1.1 (the routed DEF
compared equal), and its figures equal S9's but for the RTL simulation's run
time, so ``runs/signoff.csv`` kept its 120 MHz rows. S12's layout is byte for
byte G3's from the working tree (``runs/closure_g3.rst``). In both runs the
hand-off timing views were written again by ``make signoff`` although the flow
had just written them, because make deleted the grade's copies of the mode
constraints as intermediate files; the views came out the same.

Closing lines of the sign-off command in S11:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  crossings    19 of 19 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  placement    3 of 3 items passed, 219 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  antenna      1 of 1 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 313 s
   PASS  electrical   28 of 28 items passed, 315 s
   PASS  corners      15 of 15 items passed, 319 s
   PASS  slack        57 of 57 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 655 s
   PASS  clocks       27 of 27 items passed, 668 s
   PASS  constrained  26 of 26 items passed, 668 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  sdc          34 of 34 items passed, 673 s
   PASS  power        5 of 5 items passed, 746 s
   PASS  macros       19 of 19 items passed, 747 s
   PASS  routing      6 of 6 items passed, 825 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  rtl          7 of 7 items passed, 1045 s
   PASS  lvs          13 of 13 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 2678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes are those of S9 and S6: the RTL check compares with ``scan_en`` at
0 and leaves ``scan_out`` out, LVS and DRC take the SRAMs as black boxes, and
DRC does not check density.

Closing lines of the sign-off command in S12, with the same notes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  crossings    19 of 19 items passed, 219 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  placement    3 of 3 items passed, 258 s
   PASS  antenna      1 of 1 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  electrical   28 of 28 items passed, 361 s
   PASS  corners      15 of 15 items passed, 366 s
   PASS  slack        57 of 57 items passed, 367 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  clocks       27 of 27 items passed, 758 s
   PASS  constrained  26 of 26 items passed, 758 s
   PASS  exceptions   3 of 3 items passed, 759 s
   PASS  sdc          34 of 34 items passed, 768 s
   PASS  power        5 of 5 items passed, 769 s
   PASS  routing      6 of 6 items passed, 846 s
   PASS  macros       19 of 19 items passed, 854 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1105 s
   PASS  rtl          7 of 7 items passed, 1194 s
   PASS  lvs          13 of 13 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 3111 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunmore_rpt_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S13 and S14 are the release runs, on S11's and S12's builds in the same clone.
Both passed every check, the record check among them, and both noted that the
kit's extra DRC rules were not run (a release of over 10,000 cells), as S10
did:

.. code-block:: text

   S13  PASS  drc          3 of 3 items passed, 1307 s
   S13  PASS  record       18 of 18 items passed, 0 s
   S13  SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   S14  PASS  drc          3 of 3 items passed, 1259 s
   S14  PASS  record       18 of 18 items passed, 0 s
   S14  SIGNOFF PASS dunmore_rpt_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts in S11 and S12, on each grade's final netlist and
layout, with the hand-off SPEF of each corner where they time:

.. list-table::
   :header-rows: 1

   * - Script
     - S11, 120 MHz (R8)
     - S12, 135 MHz (G3)
   * - Clock controller (``make occ-check``, ``make occ-result``)
     - PASS, 14 captures, pulses 4.167 ns high, shortest wait 25.009 ns
       against 22.299 ns
     - PASS, 14 captures, pulses 3.704 ns high, shortest wait 22.231 ns
       against 19.521 ns
   * - Four-state reset, RTL and final netlist
     - PASS, 9 outputs known after reset
     - PASS, 9 outputs known after reset
   * - Scan shift, final netlist
     - PASS, 8 chains, 6,687 flops
     - PASS, 8 chains, 6,687 flops
   * - Gating
     - PASS, 94.0%
     - PASS, 94.0%
   * - Clock, every clock pin in func, capture and shift, three corners
     - PASS; slow corner rx_clk 1.401 / 0.090, tx_clk 2.048 / 0.175, hclk
       1.109 / 0.040 ns (insertion / skew); scan_clk 2.244 / 0.040 ns in
       capture and 2.329 / 0.175 ns in shift
     - PASS; slow corner rx_clk 1.403 / 0.079, tx_clk 1.842 / 0.450, hclk
       1.086 / 0.042 ns; scan_clk 2.106 / 0.042 ns in capture and
       2.127 / 0.450 ns in shift
   * - ``scan_en`` in capture, slow corner
     - 963 buffers and inverters, fall at the last load 3.109 ns against
       8.333 ns
     - 966 buffers and inverters, fall at the last load 3.495 ns against
       7.407 ns
   * - Cell breakdown
     - PASS, 39,884 standard cells
     - PASS, 40,815 standard cells
   * - Idle power, typical corner, final netlist with its SPEF
     - PASS, 3.654 of 52.802 mW, 6.92%
     - PASS, 3.809 of 59.235 mW, 6.43%

The four result documents in ``doc/`` were written by these two runs.

Release 1.1: sign-off runs S9 and S10
=====================================

Release 1.1 is commit 1efb7cb (RTL of commit 9a182bb, unchanged). Sign-off run
S9 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of that
commit, with the locked limits beside it: synthesis, the flow to GDS with its
timing ECO (run R8), the hand-off views, the sign-off command at eight
threads, then the project's own scripts. It took 70 minutes on this machine,
48 of them in the sign-off command, whose DRC check ran longest. Its layout equals R8's (the same ECO report,
39,884 standard cells). The figures that it recorded are
``runs/signoff.csv``.

Closing lines of the sign-off command in S9:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  bench        17 of 17 items passed, 75 s
   PASS  placement    3 of 3 items passed, 171 s
   PASS  crossings    19 of 19 items passed, 195 s
   PASS  antenna      1 of 1 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  grid         7 of 7 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   28 of 28 items passed, 264 s
   PASS  corners      15 of 15 items passed, 266 s
   PASS  slack        57 of 57 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  clocks       27 of 27 items passed, 643 s
   PASS  constrained  26 of 26 items passed, 644 s
   PASS  exceptions   3 of 3 items passed, 645 s
   PASS  power        5 of 5 items passed, 647 s
   PASS  sdc          34 of 34 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 652 s
   PASS  macros       19 of 19 items passed, 780 s
   PASS  routing      6 of 6 items passed, 810 s
   PASS  ir           2 of 2 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  lvs          13 of 13 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 2851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command's notes in S9, as in S6: the RTL check compares with
``scan_en`` at 0 and leaves ``scan_out`` out, and 68 of its 22,293 compare
points rest on 20,000 random cycles instead of a proof; LVS and DRC take the
SRAMs as black boxes; DRC does not check density.

The project's own scripts in S9, on the final netlist and layout, with the
hand-off SPEF of each corner where they time:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock controller (``make occ-check``, ``make occ-result``)
     - PASS, 14 captures, every pulse 4.167 ns high, shortest wait from
       ``scan_en``'s fall 25.009 ns against 22.299 ns
   * - Four-state reset, RTL and final netlist
     - PASS, 9 outputs known after reset
   * - Scan shift, final netlist
     - PASS, 8 chains, 6,687 flops
   * - Gating
     - PASS, 94.0% of flops behind clock gates
   * - Clock, every clock pin in func, capture and shift, three corners
     - PASS; slow corner rx_clk 1.401 / 0.090, tx_clk 2.048 / 0.175, hclk
       1.109 / 0.040 ns (insertion / skew); scan_clk 2.244 / 0.040 ns in
       capture and 2.329 / 0.175 ns in shift
   * - ``scan_en`` in capture, slow corner
     - 963 buffers and inverters at most 6 deep, fall at the last load
       3.109 ns against 8.333 ns
   * - Cell breakdown
     - PASS, 39,892 cells with the SRAMs, every cell in a class
   * - Idle power, typical corner, final netlist with its SPEF
     - PASS, idle 3.654 mW against 52.802 mW of standard-cell power, 6.92%

The clock-controller and idle-power result documents were written by this
run.

S10 is ``signoff run signoff/dunmore_rpt.toml -j 8 --release`` on S9's build,
in the same clone. It took 21 minutes and ended in SIGNOFF PASS with 30
checks passed, its record check among them (18 of 18 figures within 2% of
``runs/signoff.csv``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1242 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

S9's DRC check carried no such note and took 2,851 s against 1,242 s.

Release 1.0: sign-off runs S6 and S7
====================================

Release 1.0 is commit 27fe8e0 (RTL of commit 9a182bb). Sign-off run S6 is
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of that commit, with
the locked limits beside it: synthesis, the flow to GDS with its timing ECO
(run R6), the hand-off views, the sign-off command at eight threads, then the
project's own scripts. It took 36.5 minutes on this machine. The figures that
it recorded are ``runs/signoff.csv``.

Closing lines of the sign-off command in S6:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  bench        17 of 17 items passed, 45 s
   PASS  placement    3 of 3 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  crossings    19 of 19 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   28 of 28 items passed, 154 s
   PASS  corners      15 of 15 items passed, 154 s
   PASS  slack        57 of 57 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  constrained  26 of 26 items passed, 268 s
   PASS  clocks       27 of 27 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 270 s
   PASS  sdc          34 of 34 items passed, 300 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  power        5 of 5 items passed, 416 s
   PASS  macros       19 of 19 items passed, 448 s
   PASS  routing      6 of 6 items passed, 459 s
   PASS  ir           2 of 2 items passed, 517 s
   PASS  rtl          7 of 7 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  lvs          13 of 13 items passed, 634 s
   PASS  drc          3 of 3 items passed, 1518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts in S6, on the final netlist and layout, with the
hand-off SPEF of each corner where they time:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock controller (``make occ-check``, ``make occ-result``)
     - PASS, 14 captures, every pulse 4.167 ns high, shortest wait from
       ``scan_en``'s fall 25.009 ns against 22.299 ns
   * - Four-state reset, RTL and final netlist
     - PASS, 9 outputs known after reset
   * - Scan shift, final netlist
     - PASS, 8 chains, 6,687 flops (718, 718, 719, 1,018, 1,019, 1,019,
       1,019, 457)
   * - Gating
     - PASS, 94.0% of flops behind clock gates
   * - Clock, func and capture, slow corner
     - PASS, rx_clk 1.920 / 0.106, tx_clk 2.453 / 0.203, hclk 1.414 / 0.040 ns
       (insertion / skew)
   * - Clock, shift, slow and fast corners
     - PASS, each tree within 0.203 ns of skew; worst hold +0.045 ns (fast,
       ``scan_in[4]``); ``scan_en`` bound in capture +2.372 ns (slow)
   * - Cell breakdown
     - PASS, 43,585 cells with the SRAMs, every cell in a class
   * - Idle power, typical corner, final netlist with its SPEF
     - PASS, idle 3.999 mW against 54.578 mW of standard-cell power, 7.33%

The clock and idle-power result documents were written by this run.

Release run S7
--------------

Sign-off run S7 is ``signoff run signoff/dunmore_rpt.toml --release -j 8``
in the same clone after S6, on the same build and with S6's
``runs/signoff.csv``. It took 11 minutes, and the record check compared its
figures with S6's. Its closing lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  bench        17 of 17 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  crossings    19 of 19 items passed, 92 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   28 of 28 items passed, 142 s
   PASS  corners      15 of 15 items passed, 157 s
   PASS  slack        57 of 57 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  constrained  26 of 26 items passed, 316 s
   PASS  clocks       27 of 27 items passed, 316 s
   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  sdc          34 of 34 items passed, 338 s
   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  power        5 of 5 items passed, 383 s
   PASS  macros       19 of 19 items passed, 388 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  ir           2 of 2 items passed, 475 s
   PASS  lvs          13 of 13 items passed, 602 s
   PASS  rtl          7 of 7 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  drc          3 of 3 items passed, 649 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

S7 notes that the kit's extra DRC rules were not run, as for every release of
over 10,000 cells; S6 ran them (DRC 1,518 s against 649 s in S7). No fault is
listed in the configuration, so the faults check had nothing to plant.


Reproduction run S8
-------------------

Sign-off run S8 is ``make signoff`` in a clean clone of commit 8dd6532 on a
new machine, with an empty build folder and the locked limits beside it. The
commits from 27fe8e0 to 8dd6532 change only records and document wording, so
S8 rebuilds release 1.0 from the committed files: synthesis, the flow to GDS
with its timing ECO, the hand-off views, the sign-off command at eight
threads, then the project's own scripts. It took 60 minutes (the DRC check
alone 2,457 s, against 1,518 s in S6). Its record check compared every figure
with S6's ``runs/signoff.csv`` and passed. Its closing lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_forward_gbps=7.6803 bench_ack_turnaround_cycles=5 bench_resend_start_cycles=8 synth_cells=33878 die_area_um2=2.8838e+06 core_area_um2=2.8092e+06 cell_area_um2=7.6102e+05 wire_length_um=2.683e+06 power_mw=68.346 period_ns=8.333 setup_slack_ns=0.60602 hold_slack_ns=0.045073 timed_endpoints=66157 exceptions=39 excepted_endpoints=42986 max_delays_ns=8.333
   SIGNOFF PASS dunmore_rpt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed, with the figures of S6: clock check PASS in all nine
corner and mode runs, cell breakdown PASS, scan shift, reset and gating PASS,
clock controller 14 captures with a shortest wait of 25.009 ns, and idle power
3.999 of 54.578 mW (7.33%). The two result documents that S8 wrote differed
from the committed ones only in the commit that they name, so they were not
committed again.
