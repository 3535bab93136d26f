kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells as placed

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 8.333           # longest bound on a crossing or an asynchronous input: one link-clock period

# CLOCKS
[[timing.clock]]
name = "rx_clk"
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# WEST: UPSTREAM PHY (rx_clk)
[[timing.port]]
name = ["up_word*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["up_bc*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.3]

# EAST: DOWNSTREAM PHY (tx_clk)
[[timing.port]]
name = ["dn_word*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["dn_bc*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.3]

# NORTH: AXI4-STREAM (tx_clk)
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# SOUTH: AHB-LITE (hclk)
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# GOALS
[[goal]]
figure = "bench_forward_gbps"          # sustained run: 64 bits per tx_clk cycle
min = 7.68

[[goal]]
figure = "bench_ack_turnaround_cycles" # last word at up_word to its ack at up_bc, no contention
max = 6

[[goal]]
figure = "bench_resend_start_cycles"   # nak at dn_bc to first resent word at dn_word, no contention
max = 9

[[goal]]
figure = "die_area_um2"                # outline fixed at RTL freeze: 2,073.12 x 1,391.04 um die, core at 53% and 1.5:1
max = 2883800
