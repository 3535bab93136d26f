Power recovery: runs W1 to W10
==============================

Release 1.4 adds a clock gate to each entry of the replay table, the receive
list and the three word queues (specification, section Entry clock gates).
The power reports of release 1.3 (sign-off run S15) gave the reason: those
3,200 flops held their value through an enable multiplexer on every clock
edge and drew 16.4 mW of the 52.802 mW of standard-cell power at full load.
This record covers the layouts built while the clock tree was fitted to the
new gates. Each was built with ``make gds`` at eight threads and judged by
``make clock-check`` and ``make power-ratio``. The last three were judged by
sign-off's slack, clocks, electrical and IR checks too.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Run
     - Grade
     - Change
     - Result
   * - W1
     - 120
     - Entry gates in the RTL (commit efc2ae3), release 1.3's flow
     - Standard cells 35.800 mW at full load, idle 3.308 mW (9.2%). The tree
       builder balanced each domain with the gated leaves, so the whole
       domain moved. Latest sinks: ``rx_clk`` 2.059 ns (1.401 ns in S15),
       ``tx_clk`` 2.163 ns (2.048), ``scan_clk`` in ``shift`` 2.568 ns
       (2.329). Every clock check passed. The worst entry-gate enable had
       1.668 ns.
   * - W2
     - 120
     - The entry gates of each root gate behind a buffer of their own at the
       clock port
     - ``rx_clk`` 1.863 ns, but ``tx_clk`` 2.544 ns and ``shift`` 2.839 ns,
       over the limit of 2.7 ns. The replay root gate was reached through
       three more buffers.
   * - W3
     - 120
     - The same buffers at the centre of their gates
     - ``tx_clk`` 2.231 ns, ``shift`` 2.574 ns, no better than W1. The tree
       is built as in W1.
   * - W4
     - 135
     - As W1
     - ``shift`` 2.740 ns, over the limit. The latest sinks were the transmit
       configuration copy's, on the always-on branch.
   * - W5
     - 135
     - Tree built without the time behind the design's own gates, so that
       the entry gates could be hung nearer to the root afterwards
     - The clock controllers' own flops came at 0.037 ns and every domain's
       skew exceeded 1 ns. Rejected.
   * - W6
     - 120
     - W5's tree, with each entry gate moved up the tree by a script
     - Taps far up the tree stand far from the gates, and the gated flops
       came up to 0.8 ns late. The new cells' names also broke the
       extracted parasitics. Stopped and rejected.
   * - W7
     - 120
     - W1's tree, with the constraints read into an empty set, two ECO
       rounds and hold repaired to 0.1 ns in every configuration
     - ``shift`` 2.617 ns, ``tx_clk`` 2.282 ns, skew at most 0.191 ns.
       35.979 mW at full load, idle 3.478 mW (9.7%), 35,462 standard cells.
       Sign-off (``--only slack,clocks,electrical,ir``): setup +0.655 ns,
       hold +0.094 ns, all passed.
   * - W8
     - 135
     - As W7
     - Insertion passed (``shift`` 2.493 ns), but ``tx_clk`` skew was
       0.613 ns. The SRAM clock lead had hung one replay read clock a tap
       higher than needed, for a lead of 0.466 ns against 0.35 ns.
   * - W9
     - 135
     - SRAM clock lead keeps the nearer of the last two taps
     - That clock leads by 0.312 ns, ``tx_clk`` skew 0.481 ns, ``shift``
       2.492 ns. Every clock check passed. 39.6 mW at full load, idle
       3.818 mW (9.6%). Sign-off: setup +0.160 ns, hold +0.098 ns, all
       passed.
   * - W10
     - compact
     - As W7
     - ``shift`` 2.572 ns, skew at most 0.202 ns. Every clock check passed.

Cause and fix
-------------

An entry gate and the pair of inverters below it take about 0.4 ns at the
slow corner. The tree builder hangs each gate on a leaf as it would a flop
and then balances the rest of the domain with the gated flops, instead of
driving the gates from higher up the tree. A buffer of their own for the
gates (W2, W3) did not change that, and a tree built without the gates' time
(W5) left the clock controllers' flops unbalanced. So the tree is built as in
W1, and the insertion budget of the specification carries an entry-gate row.
The margin to 2.7 ns in ``shift`` is 0.08 ns at 120 MHz (W7), 0.21 ns at
135 MHz (W9) and 0.13 ns on the compact derivative (W10).

The 135 MHz grade's skew also carries the SRAM read clock lead. W8 showed that
the lead step could overshoot by a whole tree stage, so it now keeps the
nearer of the two taps (commit 12e9539, ``flow/sram_clock_lead.tcl``).

.. list-table:: 120 MHz grade, S15 (release 1.3) against W7
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - S15
     - W7
   * - Standard cells at full load (mW)
     - 52.802
     - 35.979
   * - Idle standard cells (mW)
     - 3.654
     - 3.478
   * - Clock network (mW)
     - 12.995
     - 9.840
   * - Flop clock pins (mW)
     - 28.755
     - 13.481
   * - Standard cells
     - 39,878
     - 35,462
   * - Latest ``scan_clk`` sink in ``shift`` (ns)
     - 2.329
     - 2.617
   * - Setup, ``func``, slow (ns)
     - +0.626
     - +0.655
   * - Hold, fast (ns)
     - +0.061
     - +0.094

Not run on W1 to W10: DRC, LVS and the function checks on the netlists. The
sign-off runs of release 1.4 (``runs/release.rst``) run them.
