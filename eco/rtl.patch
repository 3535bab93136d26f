diff -ru a/rtl/dunmore_rpt.sv b/rtl/dunmore_rpt.sv
--- a/rtl/dunmore_rpt.sv	2026-12-25 08:22:37.054486797 +0000
+++ b/rtl/dunmore_rpt.sv	2026-12-25 08:22:37.062668536 +0000
@@ -75,6 +75,10 @@
   logic         rx_snap_ack;
   logic [130:0] rx_snap_values;
   logic [130:0] rx_snapshot;
+  logic         rx_clear_req;
+  logic         rx_clear_ack;
+  logic         rx_clear_gate_req;
+  logic         rx_counter_clear;
   logic [7:0]   rx_cfg_window;
   logic [8:0]   rx_cfg_pause_words;
   logic [7:0]   rx_cfg_pause_packets;
@@ -100,6 +104,10 @@
   logic         tx_snap_ack;
   logic [130:0] tx_snap_values;
   logic [130:0] tx_snapshot;
+  logic         tx_clear_req;
+  logic         tx_clear_ack;
+  logic         tx_clear_gate_req;
+  logic         tx_counter_clear;
   logic [7:0]   tx_cfg_hop;
   logic [7:0]   tx_cfg_window;
   logic [15:0]  tx_cfg_timeout;
@@ -219,7 +227,7 @@
   rpt_root_gate u_rx_gate (
     .clk    (rx_aon_clk),
     .rst_n  (rx_rst_sync_n),
-    .req    (rx_clk_req),
+    .req    (rx_clk_req || rx_clear_gate_req),
     .scan_en(scan_en),
     .gclk   (rx_gclk)
   );
@@ -227,7 +235,7 @@
   rpt_root_gate u_fwd_gate (
     .clk    (tx_aon_clk),
     .rst_n  (tx_rst_sync_n),
-    .req    (reorder_fwd_clk_req || extract_fwd_clk_req || tx_fwd_clk_req),
+    .req    (reorder_fwd_clk_req || extract_fwd_clk_req || tx_fwd_clk_req || tx_clear_gate_req),
     .scan_en(scan_en),
     .gclk   (fwd_gclk)
   );
@@ -235,7 +243,7 @@
   rpt_root_gate u_replay_gate (
     .clk    (tx_aon_clk),
     .rst_n  (tx_rst_sync_n),
-    .req    (replay_clk_req),
+    .req    (replay_clk_req || tx_clear_gate_req),
     .scan_en(scan_en),
     .gclk   (replay_gclk)
   );
@@ -243,7 +251,7 @@
   rpt_root_gate u_local_gate (
     .clk    (tx_aon_clk),
     .rst_n  (tx_rst_sync_n),
-    .req    (local_clk_req),
+    .req    (local_clk_req || tx_clear_gate_req),
     .scan_en(scan_en),
     .gclk   (local_gclk)
   );
@@ -259,6 +267,7 @@
     .up_word          (up_word),
     .up_bc            (up_bc),
     .rx_clk_req       (rx_clk_req),
+    .counter_clear    (rx_counter_clear),
     .cfg_valid        (rx_cfg_valid),
     .cfg_window       (rx_cfg_window),
     .cfg_pause_words  (rx_cfg_pause_words),
@@ -292,6 +301,7 @@
     .rx_gclk        (rx_gclk),
     .rx_rst_n       (rx_rst_sync_n),
     .cnt_flushed    (cnt_flushed),
+    .counter_clear  (rx_counter_clear),
     .rx_word_wr_en  (rx_word_wr_en),
     .rx_word_wr_addr(rx_word_wr_addr),
     .rx_word_wr_data(rx_word_wr_data),
@@ -343,6 +353,7 @@
     .fwd_ready    (fwd_ready),
     .fwd_clk_req  (extract_fwd_clk_req),
     .local_clk_req(local_clk_req),
+    .counter_clear(tx_counter_clear),
     .cnt_local    (cnt_local)
   );
 
@@ -358,6 +369,7 @@
     .fwd_ready     (fwd_ready),
     .dn_word       (dn_word),
     .fwd_clk_req   (tx_fwd_clk_req),
+    .counter_clear (tx_counter_clear),
     .cnt_tx_packets(cnt_tx_packets),
     .tx_busy       (tx_busy),
     .tx_quiet      (tx_quiet),
@@ -391,6 +403,7 @@
     .cfg_holdoff        (tx_cfg_holdoff),
     .dn_bc              (dn_bc),
     .replay_clk_req     (replay_clk_req),
+    .counter_clear      (tx_counter_clear),
     .cnt_nak_resends    (cnt_nak_resends),
     .cnt_timeout_resends(cnt_timeout_resends),
     .cnt_bc_errors      (cnt_bc_errors),
@@ -448,7 +461,11 @@
     .tx_cfg_need(tx_cfg_need),
     .tx_snap_req(tx_snap_req),
     .tx_snap_ack(tx_snap_ack),
-    .tx_snapshot(tx_snapshot)
+    .tx_snapshot(tx_snapshot),
+    .rx_clear_req(rx_clear_req),
+    .rx_clear_ack(rx_clear_ack),
+    .tx_clear_req(tx_clear_req),
+    .tx_clear_ack(tx_clear_ack)
   );
 
   // RECEIVE CONFIGURATION AND COUNTER COPY
@@ -479,7 +496,11 @@
     .snap_req   (rx_snap_req),
     .snap_values(rx_snap_values),
     .snap_ack   (rx_snap_ack),
-    .snapshot   (rx_snapshot)
+    .snapshot   (rx_snapshot),
+    .clear_req     (rx_clear_req),
+    .clear_ack     (rx_clear_ack),
+    .clear_gate_req(rx_clear_gate_req),
+    .clear_now     (rx_counter_clear)
   );
 
   // TRANSMIT CONFIGURATION AND COUNTER COPY
@@ -511,7 +532,11 @@
     .snap_req   (tx_snap_req),
     .snap_values(tx_snap_values),
     .snap_ack   (tx_snap_ack),
-    .snapshot   (tx_snapshot)
+    .snapshot   (tx_snapshot),
+    .clear_req     (tx_clear_req),
+    .clear_ack     (tx_clear_ack),
+    .clear_gate_req(tx_clear_gate_req),
+    .clear_now     (tx_counter_clear)
   );
 
   // SCAN
diff -ru a/rtl/rpt_extract.sv b/rtl/rpt_extract.sv
--- a/rtl/rpt_extract.sv	2026-12-25 08:22:37.054603069 +0000
+++ b/rtl/rpt_extract.sv	2026-12-25 08:22:37.062994540 +0000
@@ -32,6 +32,7 @@
 
   output logic        fwd_clk_req,
   output logic        local_clk_req,
+  input  logic        counter_clear,
   output logic [15:0] cnt_local
 );
 
@@ -362,6 +363,8 @@
   always_ff @(posedge local_gclk or negedge rst_n) begin
     if (!rst_n) begin
       cnt_local <= '0;
+    end else if (counter_clear) begin
+      cnt_local <= '0;
     end else if (last_taken && (cnt_local != 16'hFFFF)) begin
       cnt_local <= cnt_local + 16'd1;
     end
diff -ru a/rtl/rpt_link_cfg.sv b/rtl/rpt_link_cfg.sv
--- a/rtl/rpt_link_cfg.sv	2026-12-25 08:22:37.054640665 +0000
+++ b/rtl/rpt_link_cfg.sv	2026-12-25 08:22:37.063212944 +0000
@@ -22,7 +22,13 @@
   input  logic                      snap_req,
   input  logic [SNAPSHOT_WIDTH-1:0] snap_values,
   output logic                      snap_ack,
-  output logic [SNAPSHOT_WIDTH-1:0] snapshot
+  output logic [SNAPSHOT_WIDTH-1:0] snapshot,
+
+  // COUNTER CLEAR
+  input  logic                      clear_req,
+  output logic                      clear_ack,
+  output logic                      clear_gate_req,
+  output logic                      clear_now
 );
 
   logic host_rst_n;
@@ -34,6 +40,8 @@
   logic snap_req_sync;
   logic snap_load;
   logic snap_clk;
+  logic clear_req_sync;
+  logic clear_host_live;
 
   // HANDSHAKE RESET
   // hresetn clears both handshakes here too, so that an acknowledge of a copy that hresetn cut
@@ -136,4 +144,37 @@
     snapshot <= snap_values;
   end
 
+  // CLEAR HANDSHAKE
+  // The clear flops are reset by the link reset alone, and link_hresetn reaches them through a
+  // synchronizer instead. An asynchronous reset could cut the clear pulse while it is on its way to
+  // the counters and clear some of them and not others.
+  rpt_sync #(
+    .WIDTH(2)
+  ) u_clear_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    ({link_hresetn, clear_req}),
+    .q    ({clear_host_live, clear_req_sync})
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_ack <= 1'b0;
+    end else begin
+      clear_ack <= clear_req_sync && clear_host_live;
+    end
+  end
+
+  // The counters sit behind root gates, so the clear opens them one cycle ahead of the clearing
+  // edge, as any other request does.
+  assign clear_gate_req = clear_req_sync && !clear_ack && clear_host_live;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_now <= 1'b0;
+    end else begin
+      clear_now <= clear_gate_req;
+    end
+  end
+
 endmodule
diff -ru a/rtl/rpt_regs.sv b/rtl/rpt_regs.sv
--- a/rtl/rpt_regs.sv	2026-12-25 08:22:37.054739391 +0000
+++ b/rtl/rpt_regs.sv	2026-12-25 08:22:37.063434753 +0000
@@ -35,10 +35,16 @@
   input  logic         tx_cfg_need,
   output logic         tx_snap_req,
   input  logic         tx_snap_ack,
-  input  logic [130:0] tx_snapshot     // status[2:0], eight counters
+  input  logic [130:0] tx_snapshot,    // status[2:0], eight counters
+
+  // COUNTER CLEAR
+  output logic         rx_clear_req,
+  input  logic         rx_clear_ack,
+  output logic         tx_clear_req,
+  input  logic         tx_clear_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5250_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5250_5402;
   localparam logic [7:0] WINDOW_MAX = 8'(WINDOW);
   localparam logic [7:0] PAUSE_PACKETS_RESET = 8'(WINDOW - 24);
   localparam logic [15:0] TIMEOUT_MIN = 16'd64;
@@ -52,6 +58,7 @@
   localparam logic [5:0] ADDR_PAUSE_WORDS = 6'h05;
   localparam logic [5:0] ADDR_PAUSE_PACKETS = 6'h06;
   localparam logic [5:0] ADDR_STATUS = 6'h08;
+  localparam logic [5:0] ADDR_COUNTER_CLEAR = 6'h09;
 
   logic        access;
   logic        write_phase;
@@ -63,6 +70,7 @@
   logic        write_pause_words;
   logic        write_pause_packets;
   logic        write_config;
+  logic        write_counter_clear;
   logic [7:0]  window_value;
   logic [15:0] timeout_value;
 
@@ -100,6 +108,13 @@
   logic        tx_copy_clk;
   logic        tx_hold_clk;
 
+  logic        rx_clear_ack_sync;
+  logic        rx_clear_pending;
+  logic        rx_clear_start;
+  logic        tx_clear_ack_sync;
+  logic        tx_clear_pending;
+  logic        tx_clear_start;
+
   logic [5:0]  status;
   logic [31:0] read_value;
   logic        unused_bus_bits;
@@ -142,6 +157,7 @@
   assign write_pause_packets = write_phase && (write_addr == ADDR_PAUSE_PACKETS);
   assign write_config = write_hop || write_window || write_timeout || write_holdoff
                         || write_pause_words || write_pause_packets;
+  assign write_counter_clear = write_phase && (write_addr == ADDR_COUNTER_CLEAR);
 
   // write clamps
   always_comb begin
@@ -376,6 +392,58 @@
     end
   end
 
+  // RECEIVE COUNTER CLEAR
+  rpt_sync #(
+    .WIDTH(1)
+  ) u_rx_clear_sync (
+    .clk  (hclk),
+    .rst_n(hresetn),
+    .d    (rx_clear_ack),
+    .q    (rx_clear_ack_sync)
+  );
+
+  assign rx_clear_start = !rx_clear_req && !rx_clear_ack_sync && rx_clear_pending;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      rx_clear_req <= 1'b0;
+      rx_clear_pending <= 1'b0;
+    end else begin
+      if (rx_clear_start) begin
+        rx_clear_req <= 1'b1;
+      end else if (rx_clear_ack_sync) begin
+        rx_clear_req <= 1'b0;
+      end
+      rx_clear_pending <= (rx_clear_pending && !rx_clear_start) || (write_counter_clear && hwdata[0]);
+    end
+  end
+
+  // TRANSMIT COUNTER CLEAR
+  rpt_sync #(
+    .WIDTH(1)
+  ) u_tx_clear_sync (
+    .clk  (hclk),
+    .rst_n(hresetn),
+    .d    (tx_clear_ack),
+    .q    (tx_clear_ack_sync)
+  );
+
+  assign tx_clear_start = !tx_clear_req && !tx_clear_ack_sync && tx_clear_pending;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      tx_clear_req <= 1'b0;
+      tx_clear_pending <= 1'b0;
+    end else begin
+      if (tx_clear_start) begin
+        tx_clear_req <= 1'b1;
+      end else if (tx_clear_ack_sync) begin
+        tx_clear_req <= 1'b0;
+      end
+      tx_clear_pending <= (tx_clear_pending && !tx_clear_start) || (write_counter_clear && hwdata[1]);
+    end
+  end
+
   // only word transfers of up to 16 data bits are decoded
   assign unused_bus_bits = ^{hsize, htrans[0], haddr[1:0], hwdata[31:16]};
 
diff -ru a/rtl/rpt_reorder.sv b/rtl/rpt_reorder.sv
--- a/rtl/rpt_reorder.sv	2026-12-25 08:22:37.054777588 +0000
+++ b/rtl/rpt_reorder.sv	2026-12-25 08:22:37.063703381 +0000
@@ -4,6 +4,7 @@
   input  logic        rx_gclk,
   input  logic        rx_rst_n,
   output logic [15:0] cnt_flushed,
+  input  logic        counter_clear,
   input  logic        rx_word_wr_en,
   input  logic [8:0]  rx_word_wr_addr,
   input  logic [63:0] rx_word_wr_data,
@@ -277,6 +278,8 @@
   always_ff @(posedge rx_gclk or negedge rx_rst_n) begin
     if (!rx_rst_n) begin
       cnt_flushed <= '0;
+    end else if (counter_clear) begin
+      cnt_flushed <= '0;
     end else begin
       cnt_flushed <= flushed_sum[16] ? 16'hFFFF : flushed_sum[15:0];
     end
diff -ru a/rtl/rpt_replay.sv b/rtl/rpt_replay.sv
--- a/rtl/rpt_replay.sv	2026-12-25 08:22:37.054819390 +0000
+++ b/rtl/rpt_replay.sv	2026-12-25 08:22:37.063963457 +0000
@@ -17,6 +17,7 @@
   input  logic [15:0] dn_bc,
   output logic        replay_clk_req,
 
+  input  logic        counter_clear,
   output logic [15:0] cnt_nak_resends,
   output logic [15:0] cnt_timeout_resends,
   output logic [15:0] cnt_bc_errors,
@@ -787,6 +788,13 @@
       cnt_nak_resends <= '0;
       cnt_timeout_resends <= '0;
       cnt_bc_errors <= '0;
+      cnt_bc_range <= '0;
+      cnt_sync_drops <= '0;
+      cnt_sync_episodes <= '0;
+    end else if (counter_clear) begin
+      cnt_nak_resends <= '0;
+      cnt_timeout_resends <= '0;
+      cnt_bc_errors <= '0;
       cnt_bc_range <= '0;
       cnt_sync_drops <= '0;
       cnt_sync_episodes <= '0;
diff -ru a/rtl/rpt_rx.sv b/rtl/rpt_rx.sv
--- a/rtl/rpt_rx.sv	2026-12-25 08:22:37.054924766 +0000
+++ b/rtl/rpt_rx.sv	2026-12-25 08:22:37.064240938 +0000
@@ -11,6 +11,7 @@
   input  logic [65:0] up_word,
   output logic [15:0] up_bc,
   output logic        rx_clk_req,
+  input  logic        counter_clear,
   input  logic        cfg_valid,
   input  logic [7:0]  cfg_window,
   input  logic [8:0]  cfg_pause_words,
@@ -727,6 +728,14 @@
       cnt_packets <= '0;
       cnt_crc_errors <= '0;
       cnt_format_errors <= '0;
+      cnt_duplicates <= '0;
+      cnt_out_of_window <= '0;
+      cnt_no_space <= '0;
+      cnt_syncs <= '0;
+    end else if (counter_clear) begin
+      cnt_packets <= '0;
+      cnt_crc_errors <= '0;
+      cnt_format_errors <= '0;
       cnt_duplicates <= '0;
       cnt_out_of_window <= '0;
       cnt_no_space <= '0;
diff -ru a/rtl/rpt_tx.sv b/rtl/rpt_tx.sv
--- a/rtl/rpt_tx.sv	2026-12-25 08:22:37.055197360 +0000
+++ b/rtl/rpt_tx.sv	2026-12-25 08:22:37.064492331 +0000
@@ -16,6 +16,7 @@
 
   output logic [65:0] dn_word,
   output logic        fwd_clk_req,
+  input  logic        counter_clear,
   output logic [15:0] cnt_tx_packets,
 
   // TO THE REPLAY UNIT
@@ -168,6 +169,8 @@
   always_ff @(posedge fwd_gclk or negedge rst_n) begin
     if (!rst_n) begin
       cnt_tx_packets <= '0;
+    end else if (counter_clear) begin
+      cnt_tx_packets <= '0;
     end else if (new_start && (cnt_tx_packets != 16'hFFFF)) begin
       cnt_tx_packets <= cnt_tx_packets + 16'd1;
     end
