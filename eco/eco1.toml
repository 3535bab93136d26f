# ECO 1
# The checks of COUNTER_CLEAR stand in the patched bench's run ahb.
# bench runs: main bench only

# Clear handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rx_clear_req", "u_regs.tx_clear_req", "u_rx_cfg.clear_ack", "u_tx_cfg.clear_ack"]
reason = "request and acknowledge levels of the four-phase counter clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_hresetn"]
to = ["u_rx_cfg.u_clear_sync.first_stage", "u_tx_cfg.u_clear_sync.first_stage"]
modes = ["func"]
reason = "the clear handshake's link-side flops see the register port's copy of hresetn through a synchronizer, so that a clear on its way to the counters is never cut by an asynchronous reset"

# The 120 MHz grade's routed layout, which the ECO edits. The new flops join leaf nets of the always-on
# trees, so the tree gains sinks but no cell.
[frozen]
start = "build/flow/results/ihp-sg13g2/dunmore_rpt/eco2/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["u_regs.rx_clear_*", "u_regs.tx_clear_*", "u_regs.u_rx_clear_sync.*", "u_regs.u_tx_clear_sync.*",
          "u_rx_cfg.u_clear_sync.*", "u_tx_cfg.u_clear_sync.*", "u_rx_cfg.clear_*", "u_tx_cfg.clear_*"]
reason = "ECO 1 is made on the 120 MHz grade's routed layout: new cells go into free sites, and the power grid above Metal5 is not touched. The excepted names are the twenty flops of the clear handshakes, which the clock tree gains as sinks at the depth of their reference flops, on leaves with room; no start tree cell is moved, resized or removed"

# GOALS OF THE ECO
# Derived in the specification, section ECO 1.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 2000
