First routed layout (run R1) and first sign-off run (S1)
========================================================

Run R1 took the RTL of commit 0066162 through the flow that commit 6b8ac8b
holds: clock trees from the project's own placement of the clock
controllers, hclk mux and root gates beside their pins, repair of setup and
hold at both corners with the test pins free, global and detailed routing,
fill and GDS (``make gds``, about 2 minutes on 8 threads). Sign-off run S1
read it with ``signoff run signoff/dunmore_rpt.toml -D build=build/flow_gds``
in 19.6 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS setup (ns)
     - Worst hold (ns)
     - Overflow / DRC
     - Cells
   * - global placement
     - +0.74
     -
     -
     - 42,065
   * - clock tree
     - -1.04
     - +0.020
     -
     - 44,663
   * - global route
     - -1.06
     - +0.009
     - overflow 0
     - 45,252
   * - detailed route
     -
     -
     - DRC 0, antenna 0
     - 45,291

S1 passed routing, antenna, DRC, LVS, grid, IR (0.15% drop), placement,
macros, clocks (skew 0.25 ns, clock slew 56 ps), electrical, power
(69.5 mW on the workload), equivalence and gate-level simulation. It failed:

.. code-block:: text

   slack      recovery/func/slow_1p08V_125C  -0.706  hresetn -> u_rx_cfg.u_hresetn_sync.second_stage/RESET_B
   slack      setup/capture/slow_1p08V_125C  -1.105  scan_in[3] -> u_replay.u_word0.rd_data[5]/SCD
   rtl        registers, macros              the layout's netlist predates commits ca778a8 and 765233e
   structure  constant_output, unread_input  hreadyout, hresp; haddr[1:0], hsize and 20 more
   crossings  unlisted/func, unlisted/capture, reset/rx_rst_n, other/scan_in*
   record     run                            no runs/signoff.csv yet

Causes:

- The flow constraints timed hclk against scan_clk on the shared hclk tree,
  which no mode does, so hold repair padded the hresetn recovery path by
  about 1.5 ns and added most of the 3,524 hold buffers. The two clocks are
  physically exclusive behind the hclk mux.
- In capture mode the scan inputs reach SCD pins that scan_en low leaves
  unread, and their bound counted the reference pin's latency twice.
- The structure and crossing lists had not been written yet.

The project's clock check on R1 (``make clock-check``) passes rx_clk
(2.60 ns, skew 0.46 ns) and hclk (1.43 ns, 0.11 ns) at every corner, and
passes tx_clk at the typical and fast corners, but tx_clk misses at the slow
corner with 3.03 ns of insertion and 0.69 ns of skew. Its farthest sink, a
replay table flop, lies 2.40 mm from the tx_clk pin: the placer put the
replay table and the transmitter in the west half, far from the replay
macros and the east pins (``routed_r1.png``). The SRAM clock pins arrive
0.3 to 0.7 ns before the flops, more than the 0.3 ns the specification
allows. Both are the floorplan's and the tree's to fix in the next run.
