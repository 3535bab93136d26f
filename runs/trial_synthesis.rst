Trial synthesis and the choice of WINDOW
========================================

The plan sized the block at about 31,000 cells as placed with ``WINDOW`` at
96, and asked for ``WINDOW`` to be set within 64 to 128 after the first
synthesis, to come nearest that count.

The complete RTL was synthesized at the slow corner with the project's
synthesis script, once with the top parameter ``WINDOW`` set to 96 (run S96,
RTL of commit cf6d383) and once at 64 (run S64, commit dfa40a3, where 64 is
the default). Area includes the eight macros (799,029 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - WINDOW
     - Cells
     - Registers
     - Area (um2)
     - Slack estimate (ns)
   * - S96
     - 96
     - 45,979
     - 7,983
     - 1,542,050
     - -3.84
   * - S64
     - 64
     - 35,451
     - 6,628
     - 1,393,524
     - -0.92

The registers that scale with ``WINDOW`` are the replay table (a 17-bit
start stamp and a 6-bit length per packet), the receive storage-order list
and the receive scoreboard. Each step of 32 in ``WINDOW`` costs about
5,000 cells. At 64 the synthesized count is already 4,500 above the plan,
and placement adds tie cells and buffers (run P1: 43,542 instances), so
``WINDOW`` is set to 64, the lowest legal value and the nearest to 31,000.

At 96 the receive scoreboard is 128 bits wide, and the count of the stored
run ahead of ``expected`` (used when a sync word arrives) misses the clock by
3.8 ns in the estimate. At 64 that path meets the clock. A larger ``WINDOW``
would need that count pipelined first.

What was not checked: the S96 estimate is synthesis's own layout estimate,
not a placed timing; no run at 128 was made.
