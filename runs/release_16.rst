Release 1.6: repairs of the receive, replay and reset logic
===========================================================

Release 1.6 repairs six faults of release 1.5.1's RTL and restores the
AHB-Lite budget of ``hresetn``. The RTL and constraints are shared by every
configuration, so each one has a new layout: the 120 MHz grade, the 135 MHz
grade and the compact derivative are laid out again from the repaired RTL,
and ECO 1 is made again by its script (``flow/eco1.tcl``) on the new
120 MHz layout, with its patches written again against the repaired files.
No ECO script or patch became unneeded, so none was retired.

Faults and repairs
------------------

Each new check was run on the RTL of release 1.5.1 (commit 6d7a34d) and on
the repaired RTL, in Verilator at seed 1. The lines below are the first
failures on the old RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Fault
     - Repair
     - Check, before and after
   * - Epoch reused after ``hresetn``
     - The epoch clears only while all three resets are asserted
       (``u_epoch_rst_sync``), commit a54a7d0.
     - Run sync, downstream hop 400 cycles away, first sync word corrupted.
       Before: "after hresetn and tx_rst_n: the episode of epoch 1 ended 51
       cycles after its first sync word, before a confirmation of its own
       epoch reached dn_bc", the sync word not repeated, three committed
       packets never delivered; the same after ``hresetn`` alone. After:
       epoch 2, 14 sync words, 8 stale confirmations ignored, the episode
       ended by its own confirmation 866 cycles after its first sync word.
   * - Far resets asserted asynchronously into running logic
     - ``rpt_far_reset_sync`` synchronizes both edges of a far reset and of
       ``link_hresetn``, and each pointer copy has a third stage
       (a54a7d0).
     - Reset monitor, every run. Before: "u_reorder.rx_link_rst_n changed
       to 0 at 1807.761 ns, 2.666 ns after a rising edge of rx_clk" (tx_reset),
       "u_reorder.tx_link_rst_n changed to 0 at 6803.228 ns" (rx_reset),
       "u_replay.epoch_rst_n fell at 4302.300 ns with tx_rst_n released"
       (h_reset), "u_rx_cfg.handshake_rst_n changed to 0 at 8982.300 ns"
       (sync). After: no change between edges.
   * - Filled gap committed one packet a cycle
     - A registered run length beyond ``expected`` moves ``expected`` and
       the commit slot past the run at once (9143d89).
     - Run latency. Before: "gap below a run of 4 filled: first ack 5 cycles
       after the trailer carried 76, expected 80"; behind runs of 11 to 40
       the next packet was acknowledged after 14 to 42 cycles. After: the
       first ack 5 cycles after the trailer carries the end of the run, and
       the packet behind is acknowledged after 5.
   * - Nak during a packet waited for the timeout scan
     - A nak that finds the transmitter busy is parked and starts when the
       packet's last word is written (4a05178).
     - Run latency. Before: "8 outstanding, nak 20 cycles before the
       trailer: ... resent 6 after it (26 after the nak), limit 4", and naks
       5 to 20 cycles ahead resent up to 19 cycles after the trailer. After:
       at most 4 cycles after the trailer.
   * - Lowered pause levels ignored while idle
     - The receive copy's acknowledge opens the receive root gate
       (032ffe8).
     - Run pause. Before: "register 0x18 lowered to 2 while idle: no pause
       on up_bc within 60 hclk cycles", the same for 0x14. After: pause
       80 ns after each write.
   * - Stored packet out of window after WINDOW lowered
     - The stored bit is read for every offset below the WINDOW parameter
       (da0dd84).
     - Run errors. Before: no ack within 6 cycles, RX_DUPLICATES +0,
       RX_OUT_OF_WINDOW +1. After: ack 5 cycles after the trailer, +1 and
       +0.
   * - ``hresetn`` timed at 4 ns
     - The link domains take ``hresetn`` from ``u_regs.link_hresetn``, and
       ``func.sdc`` and ``flow.sdc`` give the port 10 ns (f2f2562).
     - Sign-off's sdc and slack checks with the limits that list
       ``hresetn`` with the AHB-Lite ports.

The faults' own cases are in *Dunmore-RPT design review* (A1 to A7). Three
further mends came from the runs of this release: the ECO script still took
the ``hresetn`` port for the clear synchronizer (S38), the power window gave
the power tool a VCD code that its reader cannot take (S40), and the clock
controller's result document looked for the ECO's controller log in the
wrong folder (S42). All three are below.

Function checks
---------------

``make sim-all`` passes the twelve runs in both simulators on the repaired
RTL, and the figures stay at an ack turnaround of 5 cycles, a resend start of
8 and 7.68 Gb/s. The sign-off function checks on the repaired RTL (run V2,
``signoff run signoff/dunmore_rpt.toml --only
lock,design,bench,coverage,mutants``, commit 56341f3 with the monitor moved
out of the bench) passed: lines 99.7%, branches 99.0%, mutants 26 of 30 with
26 needed and 18 of 20 in the control draw. Its first try failed on two
things, both mended before V2: the bench reached inside the design for the
reset check, which the sign-off bench must not do, so the check became the
bound monitor ``tb/rpt_tb_reset_monitor.sv`` that only the make targets
compile; and ``design.json`` did not list ``rpt_far_reset_sync.sv``. The
ECO 1 function checks on the patched copies (V3) caught 27 of 30, so its
pending row was removed.

Survivors of V2: ``u_replay.u_desc`` read enable, ``decode_kind`` without
reset and ``sync_running`` in ``scan_drop`` (all three from release 1.4,
``runs/mutants.rst``), and the new ``test_rst_n`` inverted in ``rpt_far_reset_sync``, which
acts only while ``test_mode`` is high. The bench keeps ``scan_clk`` low in
test mode and checks the bypass of each reset port at the ports, and the
handshake flops that this bypass resets show nothing at the ports there, so
no check was written for it; the scan shift simulation shifts the chains but
does not capture. It is listed as open.

Trial layout T11
----------------

The 120 MHz grade was laid out from commit e2b7200's RTL (faults 1 and 2
mended, the others not yet) and judged by ``signoff run --only
structure,crossings,sdc,constrained,exceptions,parasitics,slack``: setup
+0.736 ns, hold +0.100 ns, every check but crossings passed. The crossings
check found ``u_regs.link_hresetn`` reaching the link domains' synchronizers
in ``capture``, where that flop runs on ``scan_clk``, with no entry. The
test modes' entry for the reset ports now names it too, and the check then
passed on T11.

Interface figures
-----------------

The figures that *Dunmore-RPT interface* now gives for the receive side were
measured by a probe bound into the bench, which was not committed, over the
twelve runs at seeds 1 to 5 at both periods, with scratch stimuli that reach
the bounds counted from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Runs, max
     - Bound from the RTL
     - Interface
   * - Trailer at ``up_word`` to pause at ``up_bc``
     - 6 (1,481 crossings)
     - 6
     - 6 (loop of 47 cycles)
   * - Words after the release, ``dn_word`` / ``m_axis_tdata``
     - 12 / 268
     - 13 / 269 (reached by scratch stimuli)
     - 13 / 269
   * - Last word at the port to the first reclaim, ``dn_word``
     - +1
     - +1
     - 3 (one cycle for the count, one for the synchronizer)
   * - Sync word at ``up_word`` to the first reclaim
     - 5
     - 5
     - 6
   * - ``tx_rst_n`` released to ``up_word`` taking packets
     - ``rx_ring_run`` by the 8th ``rx_clk`` edge, so a header at
       ``up_word`` from the 6th is taken (1,152 phases swept)
     - 8 and 6
     - 8 (6 and one cycle for each of two synchronizers)

These are zero-delay figures. Where a figure crosses between the link
clocks, a synchronizer can take one cycle more in silicon, and the interface
carries that cycle.

Sign-off runs
-------------

Each configuration was built with ``make signoff SIGNOFF_ARGS=--record``
(with ``GRADE=135``, ``DERIVATIVE=compact`` or ``ECO=eco1``) in a clean clone
beside the locked limits, at 8 threads. S37, S39 and S40 ran side by side,
started a few minutes apart, then S41 and S42.

.. list-table::
   :header-rows: 1
   :widths: 8 16 20 56

   * - Run
     - Commit
     - Configuration
     - Result
   * - S37
     - 380946c
     - 120 MHz
     - SIGNOFF PASS, 29 checks passed; every own script passed
   * - S38
     - 380946c
     - ECO 1, in S37's clone
     - SIGNOFF FAIL: equiv, rtl, crossings, frozen, slack and electrical.
       The script still wired the ``hresetn`` port's tree into
       ``u_clear_sync.first_stage[1]``, where the patched RTL takes
       ``link_hresetn``: two registers differed from the resynthesized
       netlist and four from the RTL, the crossing had no entry, setup missed
       by 4.295 ns from the port under its 10 ns budget, and one port tree
       net reached 9 loads. No clock leaf was full on the new layout, so the
       frozen table's ``eco1_clock_buffer_*`` matched nothing. Commit
       61184db mends both.
   * - S39
     - 380946c
     - 135 MHz
     - SIGNOFF PASS, 29 checks passed; every own script passed
   * - S40
     - 380946c
     - compact
     - SIGNOFF PASS, 29 checks passed. The idle-ratio script stopped: the
       simulator gave a real variable of an SRAM model the VCD code
       ``#Q*``, and the power tool's VCD reader takes a code that starts with
       ``#`` after a real or vector value for a time (``stoll``). The power
       window now gives such codes a new one (commit a5c42d2), and read on
       the same dump the activity annotated 128,921 pins.
   * - S41
     - a5c42d2
     - compact
     - SIGNOFF PASS, 29 checks passed; every own script passed; 36 minutes.
       Its layout figures equal S40's.
   * - S42
     - 61184db
     - ECO 1
     - SIGNOFF PASS, 30 checks passed; mutants 27 of 30. The own scripts
       stopped at the clock controller's result document, which looked for
       the controller log in ``build/occ``, where only a 120 MHz run writes
       it. With the Makefile mended (8fb4450), ``make own-checks ECO=eco1``
       ran again in S42's clone on S42's layout (S42b) and every own script
       passed. Idle standard-cell power is 3.738 mW, 10.2% of 36.600 mW,
       within 15% but over the specification's 3.654 mW for the 120 MHz
       grade (``signoff/pending``).

After release 1.6 the latency run gained the replay ring fill
(``runs/mutants.rst``, commit ed2eb69), with no change to the RTL, the
constraints or the flow. ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of ed2eb69, at 8 threads, made the 120 MHz grade (S43) and then ECO 1
on its layout (S44) in about 110 minutes, from synthesis on:

.. code-block:: text

   S43  PASS  bench        17 of 17 items passed
        PASS  gatesim      24 of 24 items passed
        PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20)
        SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   S44  PASS  mutants      2 of 2 items passed (27 of 30, 18 of 20)
        SIGNOFF PASS dunmore_rpt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every own script passed in both, ECO 1's port traces against the grades'
RTL of the same commit included. The figures written to ``runs/signoff.csv``
and to the four result documents equal S37's and S42's, so the layouts came
out the same; the result documents now name commit ed2eb69. ECO 1's idle
power is again 3.738 mW.

Figures against release 1.5.1 (S33 for the 120 MHz grade, S22 and S23 for the
others, whose layouts release 1.5.1 kept):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 120 MHz, S33 / S37
     - 135 MHz, S22 / S39
     - Compact, S23 / S41
   * - Setup ``func``, slow
     - +0.655 / +0.668 ns
     - +0.160 / +0.134 ns
     - +0.519 / +0.688 ns
   * - Setup ``shift``, slow
     - +3.825 / +2.159 ns
     - +1.850 / +2.353 ns
     - +2.290 / +3.803 ns
   * - Hold, fast
     - +0.094 / +0.081 ns
     - +0.098 / +0.099 ns
     - +0.100 / +0.101 ns
   * - ``tx_clk`` insertion and skew, slow
     - 2.279, 0.181 / 2.414, 0.226 ns
     - 2.242, 0.481 / 2.242, 0.563 ns
     - 2.207, 0.192 / 2.356, 0.220 ns
   * - Idle / full standard-cell power
     - 3.478 / 36.000 -> 3.618 / 36.500 mW
     - 3.814 / 39.547 -> 3.858 / 40.700 mW
     - 3.596 / 35.663 -> 3.508 / 36.000 mW
   * - Cells as placed
     - 35,467 / 34,327
     - 35,604 / 34,387
     - 35,328 / 33,968

Not run: the release runs with ``--release``, and the strict antenna deck.
