Runs
====

One row for each run that decided something. Slack
is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty, scan flops and clock gates in, ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 9 9 8 9 6 14 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - S96
     - cf6d383
     - synthesis, ``WINDOW`` = 96
     - -3.84 (estimate)
     -
     -
     -
     -
     - 1,542,050
     - 45,979
   * - S64
     - dfa40a3
     - synthesis, ``WINDOW`` = 64
     - -0.92 (estimate)
     -
     -
     -
     -
     - 1,393,524
     - 35,451
   * - P1
     - dfa40a3
     - global placement
     - -0.20
     - -1.30
     -
     - (placement density 0.10)
     -
     - 1,544,685 (54%)
     - 43,542

   * - P2
     - 934dbef
     - global placement
     - +0.62
     - 0.00
     -
     - (placement density 0.10)
     -
     - 1,531,621 (55%)
     - 41,985

   * - R1
     - 0066162
     - GDS, sign-off run S1
     - -1.105 (S1, capture)
     - -6.8
     - +0.011 (S1)
     - 0
     - 0
     - 802,359 cells (57%)
     - 45,291

   * - P3
     - 821b9cf
     - global placement
     - +0.70
     - 0.00
     -
     - (placement density 0.10)
     -
     - 1,533,162 (55%)
     -

   * - R2
     - f09b4c4
     - GDS, sign-off run S2
     - +1.023 (S2)
     - 0.00
     - +0.021 (S2)
     - 0
     - 0
     - 756,621 cells (55%)
     - 42,542

   * - R3
     - a81f8bb
     - GDS, sign-off run S3
     - +0.641 (S3)
     - 0.00
     - +0.015 (S3)
     - 0
     - 0
     - 756,440 cells (55%)
     - 43,034

   * - R4
     - 64441de
     - GDS, timing run T2
     - +0.687 (T2)
     - 0.00
     - +0.0145 (T2)
     - 0
     -
     - 755,514 cells
     - 42,802
   * - P4
     - 64441de, ``GPL_KEEP_OVERFLOW = 0``
     - GDS
     -
     -
     -
     -
     -
     -
     - 43,890
   * - P5
     - 431eaef, ``DOMAIN_REGIONS``
     - global route (overflow)
     - -0.636 (after the tree)
     -
     -
     - 331,000 tracks
     -
     -
     -
   * - R5
     - 34b15c7
     - timing ECO on R4, timing run T3
     - +0.687 (T3)
     - 0.00
     - +0.054 (T3)
     - 0
     -
     - 755,554 cells
     - 42,806
   * - P6
     - 34b15c7, local pair moved west
     - GDS and ECO
     - +0.381 (before its ECO)
     -
     -
     -
     -
     -
     - 43,536
   * - R6
     - 6e28a3c
     - GDS with ECO, timing run T4, sign-off runs S6 and S8
     - +0.606 (S6)
     - 0.00
     - +0.045 (S6)
     - 0
     - 0
     - 761,016 cells (55.5%)
     - 43,585
   * - Q1
     - 55eb967
     - global and detailed route
     - +0.648 (global route)
     - 0.00
     - -
     - 0
     - 0
     - 745,639 cells
     - 41,324
   * - Q2
     - 4bec2ed
     - global and detailed route
     - +0.648 (global route)
     - 0.00
     - -
     - 0
     - 0
     - 746,428 cells
     - 41,327
   * - Q3
     - d5aefc9
     - GDS with ECO
     - +0.674 (ECO)
     - 0.00
     - +0.051 (ECO)
     - 0
     - 0
     - 745,686 cells
     - 41,001
   * - Q4
     - d5aefc9, trees on all nets over the limit
     - global and detailed route
     - +0.650 (global route)
     - 0.00
     - -
     - 0
     - 0
     - 756,190 cells
     - 40,729
   * - Q6
     - 673a175
     - GDS with ECO, sign-off slack and electrical
     - +0.688 (slack)
     - 0.00
     - +0.054 (slack)
     - 0
     - 0 (router)
     - 747,950 cells
     - 41,058
   * - P7
     - release 1.0 floorplan, 400 um repeaters (not committed)
     - clock tree
     - +0.621 (tree)
     - 0.00
     - -
     - -
     - -
     - -
     - -
   * - P8
     - column at 0.21, 151 um repeaters (not committed)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P9
     - column at 0.21, 400 um repeaters (not committed)
     - clock tree
     - +0.624 (tree)
     - 0.00
     - -
     - -
     - -
     - -
     - -
   * - P10
     - c3b9ebd
     - clock tree
     - +0.660 (tree)
     - 0.00
     - -
     - -
     - -
     - -
     - -
   * - R7
     - 44306d2
     - GDS with ECO, timing run T5
     - +0.599 (T5)
     - 0.00
     - +0.051 (T5)
     - 0
     - 0
     - -
     - -
   * - Q7
     - d5aefc9 on the new floorplan, hold margin 0.05
     - GDS with ECO
     - +0.602 (ECO)
     - 0.00
     - +0.051 (ECO)
     - 0
     - 0
     - 742,638 cells
     - 40,685
   * - Q8
     - 673a175 on the new floorplan, no output buffers
     - GDS with ECO
     - +0.604 (ECO)
     - 0.00
     - +0.051 (ECO)
     - 0
     - 0
     - 737,679 cells
     - 39,977
   * - Q9
     - 673a175 on the new floorplan, no repair at global route
     - GDS with ECO
     - +0.756 (ECO)
     - 0.00
     - +0.051 (ECO)
     - 0
     - 0
     - 736,594 cells
     - 40,034
   * - Q10
     - 6c01fce
     - GDS with ECO, timing run T6
     - +0.626 (T6)
     - 0.00
     - +0.030 (T6)
     - 0
     - 0
     - 734,674 cells
     - 39,852
   * - R8
     - 1efb7cb (release 1.1)
     - GDS with ECO, timing run T7, sign-off runs S9 and S10
     - +0.626 (S9)
     - 0.00
     - +0.061 (S9)
     - 0
     - 0
     - 735,707 cells (54.6%)
     - 39,892

   * - G1
     - 12de7f0, periods at 7.407 ns (trial copy)
     - GDS with ECO, 135 MHz
     - -0.124 (ECO report)
     -
     - +0.080 (ECO report)
     - 0
     -
     -
     -
   * - G2
     - G1 with all eight read clocks early (trial copy)
     - GDS with ECO, 135 MHz, timing run T8
     - +0.206 (T8)
     - 0.00
     - +0.043 (T8)
     - 0
     -
     -
     -
   * - G3
     - 60708c8 (release 1.2, 135 MHz)
     - GDS with ECO, timing run T9, sign-off runs S12 and S14
     - +0.229 (S12)
     - 0.00
     - +0.047 (S12)
     - 0
     - 0
     - 743,351 cells (54.9%)
     - 40,823
   * - R8
     - 60708c8 (release 1.2, 120 MHz)
     - rebuilt, sign-off runs S11 and S13
     - +0.626 (S11)
     - 0.00
     - +0.061 (S11)
     - 0
     - 0
     - 735,707 cells (54.6%)
     - 39,892
   * - CD1
     - ebdee64 with 40 um halos on every macro edge (compact derivative)
     - GDS with ECO, timing run on its layout
     - +0.742
     - 0.00
     - +0.096
     - 0
     - 0
     -
     -
   * - CD2
     - ebdee64 (compact derivative), second ECO round from 23cb66e
     - GDS with two ECO rounds, trial sign-off run T10
     - +0.792 (first round)
     - 0.00
     - +0.063 (first round)
     - 0
     - 0
     -
     -
   * - W1
     - efc2ae3 (entry gates)
     - GDS with ECO, clock check and power
     - +0.700 (ECO)
     - 0.00
     - +0.081 (ECO)
     - 0
     - 0
     -
     -
   * - W4
     - efc2ae3, 135 MHz
     - GDS with ECO, clock check failed (``shift`` 2.740 ns)
     -
     -
     -
     - 0
     - 0
     -
     -
   * - W7
     - 12e9539 tree and flow, 120 MHz
     - GDS with two ECO rounds, sign-off slack, clocks, electrical, IR
     - +0.655
     - 0.00
     - +0.094
     - 0
     - 0
     -
     - 35,462
   * - W9
     - 12e9539, 135 MHz
     - GDS with two ECO rounds, sign-off slack, clocks, electrical, IR
     - +0.160
     - 0.00
     - +0.098
     - 0
     - 0
     -
     -
   * - W10
     - 12e9539 flow, compact derivative
     - GDS with two ECO rounds, sign-off slack, clocks, electrical, IR
     - not recorded
     - 0.00
     - not recorded
     - 0
     - 0
     -
     -
   * - F6
     - d5e82e5 (ECO 1 script)
     - ECO 1 on the release 1.4 layout, sign-off layout and logic checks
     - +0.655
     - 0.00
     - +0.086
     - 0
     - 0
     -
     - 35,858
   * - F10
     - 7267d68, ECO 1
     - ECO 1, clock check and whole sign-off run
     - +0.655
     - 0.00
     - +0.069
     - 0
     - 0
     -
     -
   * - F11
     - 51a7f0e, ECO 1
     - ECO 1, clock check and idle power
     -
     -
     -
     - 0
     -
     -
     - 35,856
   * - S29
     - f8a71f8, 120 MHz
     - release 1.4 layout rebuilt, ``make signoff``
     - +0.655
     - 0.00
     - +0.094
     - 0
     - 0
     - 710,748
     - 35,467
   * - S30
     - f8a71f8, ECO 1
     - ECO 1 on S29's layout, ``make signoff ECO=eco1``
     - +0.655
     - 0.00
     - +0.069
     - 0
     - 0
     - 715,623
     - 35,856
   * - F12
     - c5fa422, ECO 1
     - ECO 1, frozen and slack checks and idle power
     - +0.655
     - 0.00
     - +0.068
     - 0
     -
     -
     - 35,840
   * - S33
     - 18fce98, 120 MHz
     - release 1.4 layout rebuilt, ``make signoff``
     - +0.655
     - 0.00
     - +0.094
     - 0
     - 0
     - 710,748
     - 35,467
   * - S34
     - 18fce98, ECO 1
     - ECO 1 on S33's layout, ``make signoff ECO=eco1``
     - +0.655
     - 0.00
     - +0.068
     - 0
     - 0
     - 715,344
     - 35,840
   * - T11
     - e2b7200, 120 MHz
     - trial layout, faults 1 and 2 mended; slack and crossings
     - +0.736
     - 0.00
     - +0.100
     - 0
     -
     -
     -
   * - S37
     - 380946c, 120 MHz
     - release 1.6 layout, ``make signoff``, SIGNOFF PASS
     - +0.668
     - 0.00
     - +0.081
     - 0
     - 0
     - 706,836
     - 34,327
   * - S38
     - 380946c, ECO 1
     - ECO 1 on S37's layout, SIGNOFF FAIL (6 checks)
     - -4.295
     - -8.22
     - +0.076
     - 0
     - 0
     - 711,301
     - 34,700
   * - S39
     - 380946c, 135 MHz
     - release 1.6 layout, ``make signoff GRADE=135``, SIGNOFF PASS
     - +0.134
     - 0.00
     - +0.099
     - 0
     - 0
     - 709,450
     - 34,387
   * - S40
     - 380946c, compact
     - release 1.6 layout, SIGNOFF PASS, idle-ratio script stopped
     - +0.688
     - 0.00
     - +0.101
     - 0
     - 0
     - 702,953
     - 33,968
   * - S41
     - a5c42d2, compact
     - release 1.6 layout, ``make signoff DERIVATIVE=compact``, SIGNOFF PASS
     - +0.688
     - 0.00
     - +0.101
     - 0
     - 0
     - 702,953
     - 33,968
   * - S42
     - 61184db, ECO 1
     - ECO 1 on the release 1.6 layout, ``make signoff ECO=eco1``, SIGNOFF PASS
     - +0.669
     - 0.00
     - +0.076
     - 0
     - 0
     - 711,292
     - 34,699
   * - S43
     - ed2eb69, 120 MHz
     - bench with the replay ring fill, ``make signoff``, SIGNOFF PASS
     - +0.668
     - 0.00
     - +0.081
     - 0
     - 0
     - 706,836
     - 34,327
   * - S44
     - ed2eb69, ECO 1
     - ECO 1 in S43's run, SIGNOFF PASS
     - +0.669
     - 0.00
     - +0.076
     - 0
     - 0
     - 711,292
     - 34,699

Rows R1 to R6 are sign-off figures (S and T runs) on the routed layout, with propagated
clocks and extracted parasitics, over every mode and both corners.
Q6's slack and hold come from sign-off's slack check alone. Q1 to Q4 are trials
of the cell recovery, with the setup slack of the repair at global route or of
the timing ECO's report on sign-off's extraction. P7 to P10 are floorplan and
clock-tree trials judged after the tree, with the setup slack of the repair
after the tree. R7, Q10 and R8 carry sign-off's slack check (T5 to T7); Q7 to
Q9 the timing ECO's report. G1 to G3 are the 135 MHz grade's layouts, timed at
7.407 ns: G1 by the timing ECO's report, G2 and G3 by sign-off's slack check
(T8, T9) and sign-off runs. The second R8 row is release 1.1's layout built
again from release 1.2's commit, byte for byte the same. CD1 and CD2 are the
compact derivative's layouts, timed by sign-off's slack check
(``--only slack,clocks,electrical,ir``); CD1 failed the electrical check on one
SRAM output. W1 to W10 are the layouts with entry clock gates, W1 and W4 timed by
the timing ECO's report, W7, W9 and W10 by sign-off's slack check; the other W
runs stopped at the clock check and have no row. F6, F10, F11 and F12 are layouts
of ECO 1 (F1 to F5, F7 to F9 stopped or failed a check, ``eco1.rst``), timed
by sign-off's slack check. W10's slack figures were not
written down when it ran; its release run S23 gave setup +0.519 ns and hold
+0.100 ns. T11 and S37 to S44 are release 1.6's layouts, timed by
sign-off's slack check; S38's setup figures are the miss of the ``hresetn``
port into the ECO's clear synchronizer, which the script then stopped wiring.
S43 and S44 built S37's and S42's layouts again from commit ed2eb69, whose
bench has the replay ring fill, with the same figures.

Records: ``trial_synthesis.rst`` (S96, S64), ``placement.rst`` (P1, P2),
``route_r1.rst`` (R1, S1), ``route_r3.rst`` (R2, S2, C1, C2, R3, S3),
``closure_r5.rst`` (T1 to T4, R4 to R6, P4 to P6), ``release.rst`` (S6, S7, S8),
``cells_q6.rst`` (Q1 to Q5, Q6), ``closure_r8.rst`` (P7 to P10, R7, Q7 to Q10,
R8, T5 to T7), ``release.rst`` (S9, S10), ``closure_g3.rst`` (G1 to G3, T8,
T9), ``release.rst`` (S11 to S14), ``closure_cd2.rst`` (CD1, CD2, T10),
``release.rst`` (S15 to S20), ``closure_power.rst`` (W1 to W10),
``eco1.rst`` (F1 to F12, S29, S30, S33, S34), ``release.rst`` (S21 to S36),
``release_16.rst`` (T11, V2, V3, S37 to S44), ``mutants.rst`` (V4).
