Sign-off runs S2 and S3: clock trees, port buffers and supply feed points
=========================================================================

Run R2 took commit f09b4c4 (RTL of commit 9a182bb, constraints and
sign-off configuration after S1) from a clean clone to GDS with ``make gds
handoff``. Sign-off run S2 read it with ``signoff run
signoff/dunmore_rpt.toml -j 8`` in 22 minutes, most of it in DRC. Every
item that S1 had failed on slack, structure, crossings and the netlist match
now passed. S2 failed two checks:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n
   PASS  slack        57 of 57 items passed
   FAIL  record       no runs/signoff.csv yet

The lock check was not applicable in S2, because the clone was made in a
folder with no locked copy beside it. The project's clock check on R2 still
missed tx_clk at the slow corner:

.. code-block:: text

   clock      sinks  flops macros   min ns   max ns  mean ns  skew ns  verdict
   rx_clk      2163   2160      3    1.697    2.195    2.156    0.497  PASS
   tx_clk      4090   4080     10    2.448    3.012    2.946    0.564  FAIL
   clock: tx_clk farthest sink u_replay.table_stamp[58][5]$_DFFE_PP_/CLK, 2.41 mm from the port, 2.982 ns

Causes
------

- The tree builder built one tree over each controller's output, which
  drives the root gates and every always-on load of the domain, and balanced
  the gates against always-on loads up to 1.7 mm away. The replay gate, 46 um
  from its controller, was reached through 14 inverters (0.77 ns), and the
  replay table below it, 2.41 mm from the pin, through 17 more levels. Every
  tx_clk sink arrived within 0.06 ns of 3.0 ns.
- Repair after the tree had rebuffered the tx_rst_n net and left the port
  driving five flops of the tx_clk controller directly.

Fixes
-----

- The always-on loads of each link clock hang behind a buffer of their own
  beside the controller, so the builder balances that branch as a whole
  against the gated branches. The controllers, muxes and root gates are fixed
  once legalized.
- The builder's skew limit is 0.15 ns. At 0.6 ns it spent the skew, and
  routing took tx_clk over the specification's 0.6 ns.
- After repair at the tree, an input that drives more than one buffer gets a
  buffer for all of its loads, which later repair leaves alone (tx_rst_n and
  test_mode).
- The IR check is fed 1 um inside both ends of every TopMetal2 strap,
  36 points a rail (``make feed-points``), where a chip grid that routes
  around the block reaches it, in place of the default feed over every strap.

Runs C1 and C2 rebuilt the tree from R2's placement. The slow-corner clock
check after routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - rx_clk insertion / skew (ns)
     - tx_clk insertion / skew (ns)
   * - R2
     - one tree a controller, skew limit 0.6
     - 2.195 / 0.497
     - 3.012 / 0.564
   * - C1
     - always-on buffer, fixed clock cells, skew limit 0.6
     - 2.176 / 0.533
     - 2.598 / 0.605
   * - C2
     - as C1, skew limit 0.15
     - 2.167 / 0.168
     - 2.493 / 0.233

Run R3 and sign-off run S3
--------------------------

Run R3 is commit a81f8bb, built and judged by ``make signoff`` in a clean
clone in 27 minutes: GDS and hand-off views, the sign-off command, then the
project's own scripts. S3 passed every check but the record, since
``runs/signoff.csv`` did not exist yet:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 36 points of power.sources
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL dunmore_rpt (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (S3)
     - Slow corner
     - Fast corner
   * - Setup slack, func and capture
     - +0.641 ns
     - +2.766 ns
   * - Hold slack, func and capture
     - +0.121 ns
     - +0.015 ns
   * - Setup / hold slack, shift
     - +1.366 / +0.196 ns
     - +5.527 / +0.063 ns

Cells as placed 43,034 (55.4% utilization), wire 2.67 m on Metal2 to
Metal5, no router or DRC violation, workload power 68.1 mW at the typical
corner, IR drop 0.474% (5.7 mV).

The project's own scripts on R3 all passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock controller
     - 13 captures, two pulses each, shortest high 4,167 ps
   * - Four-state reset (RTL and final netlist)
     - 9 outputs known after reset
   * - Scan shift, final netlist
     - 8 chains, 6,687 flops (718, 718, 719, 1,018, 1,019, 1,019, 1,019, 457)
   * - Gating
     - 94.0% of flops behind clock gates
   * - Power, final netlist with its SPEF, typical corner
     - idle 3.768 mW, workload 54.400 mW of standard-cell power, 6.9%
   * - Clock, slow corner, func
     - rx_clk 2.167 / 0.172, tx_clk 2.509 / 0.247, hclk 1.468 / 0.075 ns
   * - Clock, typical corner, func
     - rx_clk 1.391 / 0.158, tx_clk 1.626 / 0.224, hclk 0.950 / 0.079 ns
   * - Clock, fast corner, func
     - rx_clk 0.947 / 0.123, tx_clk 1.131 / 0.189, hclk 0.655 / 0.069 ns

Capture mode gives the same link-clock figures as func at each corner.
Hold at the fast corner (+0.015 ns) is the smallest margin of the run.

.. image:: routed_r3.png
   :width: 480
   :alt: Routed layout, run R3

Sign-off run S5
---------------

Commit 5b9683f added the bench cases for three control-logic mutants
(``mutants.rst``) and changed no flow input, so ``make gds handoff`` in a
clean clone rebuilt the layout of R3. Sign-off run S5 read it with
``signoff run signoff/dunmore_rpt.toml --record -j 8``, which wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1260 s
   SIGNOFF PASS dunmore_rpt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of S3, and the mutant draw caught 26 of 30 over all
modules and 19 of 20 in control logic. ``make -k own-checks`` then passed on
the same layout with the figures of the table above, and ``make
power-ratio-fault`` on its netlist and SPEF saw the power check fail on both
of its bad activity files, as it must.
