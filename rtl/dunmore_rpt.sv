// Dunmore-RPT link-layer hop repeater.
module dunmore_rpt #(
  parameter int WINDOW = 64  // outstanding packets, 64 to 128; set by the trial synthesis
) (
  // WEST: UPSTREAM PHY
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [65:0] up_word,
  output logic [15:0] up_bc,

  // EAST: DOWNSTREAM PHY
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [65:0] dn_word,
  input  logic [15:0] dn_bc,

  // NORTH: AXI4-STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // SOUTH: AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // SOUTH: TEST
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic rx_aon_clk;
  logic tx_aon_clk;
  logic hclk_root;
  logic rx_gclk;
  logic fwd_gclk;
  logic replay_gclk;
  logic local_gclk;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic link_hresetn;
  logic all_rst_n;
  logic epoch_rst_n;

  // GATE REQUESTS
  logic rx_clk_req;
  logic reorder_fwd_clk_req;
  logic extract_fwd_clk_req;
  logic tx_fwd_clk_req;
  logic replay_clk_req;
  logic local_clk_req;

  // RECEIVE CONFIGURATION AND COUNTERS
  logic         rx_cfg_req;
  logic [24:0]  rx_cfg_hold;
  logic         rx_cfg_ack;
  logic         rx_cfg_need;
  logic [24:0]  rx_cfg_shadow;
  logic         rx_cfg_valid;
  logic         rx_snap_req;
  logic         rx_snap_ack;
  logic [130:0] rx_snap_values;
  logic [130:0] rx_snapshot;
  logic [7:0]   rx_cfg_window;
  logic [8:0]   rx_cfg_pause_words;
  logic [7:0]   rx_cfg_pause_packets;
  logic [15:0]  cnt_packets;
  logic [15:0]  cnt_crc_errors;
  logic [15:0]  cnt_format_errors;
  logic [15:0]  cnt_duplicates;
  logic [15:0]  cnt_out_of_window;
  logic [15:0]  cnt_no_space;
  logic [15:0]  cnt_syncs;
  logic [15:0]  cnt_flushed;
  logic         st_synced;
  logic         st_pause_sent;

  // TRANSMIT CONFIGURATION AND COUNTERS
  logic         tx_cfg_req;
  logic [47:0]  tx_cfg_hold;
  logic         tx_cfg_ack;
  logic         tx_cfg_need;
  logic [47:0]  tx_cfg_shadow;
  logic         tx_cfg_valid;
  logic         tx_snap_req;
  logic         tx_snap_ack;
  logic [130:0] tx_snap_values;
  logic [130:0] tx_snapshot;
  logic [7:0]   tx_cfg_hop;
  logic [7:0]   tx_cfg_window;
  logic [15:0]  tx_cfg_timeout;
  logic [15:0]  tx_cfg_holdoff;
  logic [15:0]  cnt_tx_packets;
  logic [15:0]  cnt_local;
  logic [15:0]  cnt_nak_resends;
  logic [15:0]  cnt_timeout_resends;
  logic [15:0]  cnt_bc_errors;
  logic [15:0]  cnt_bc_range;
  logic [15:0]  cnt_sync_drops;
  logic [15:0]  cnt_sync_episodes;
  logic         st_sync_running;
  logic         st_pause_received;

  // RELEASE AND FORWARD STREAMS
  logic        rel_valid;
  logic [63:0] rel_data;
  logic        rel_first;
  logic        rel_last;
  logic        rel_ready;
  logic        fwd_valid;
  logic [63:0] fwd_data;
  logic        fwd_first;
  logic        fwd_last;
  logic        fwd_ready;

  // RECEIVER TO REORDER BUFFER
  logic        rx_word_wr_en;
  logic [8:0]  rx_word_wr_addr;
  logic [63:0] rx_word_wr_data;
  logic        rx_desc_wr_en;
  logic [7:0]  rx_desc_wr_addr;
  logic [31:0] rx_desc_wr_data;
  logic [8:0]  rx_commit_slot;
  logic [9:0]  rx_flush_count;
  logic [8:0]  rx_release_slot;
  logic        rx_ring_run;
  logic        rx_ring_flush;
  logic        rx_wake;

  // TRANSMITTER TO REPLAY
  logic        tx_busy;
  logic        tx_quiet;
  logic        new_start;
  logic [5:0]  new_length;
  logic        ring_wr_en;
  logic [63:0] ring_wr_data;
  logic        sync_sent;
  logic        replay_busy;
  logic        new_allowed;
  logic [9:0]  ring_space;
  logic [7:0]  next_seq;
  logic        resend_valid;
  logic        resend_first;
  logic [63:0] resend_data;
  logic        sync_send;
  logic [6:0]  sync_epoch;

  logic unused_scan_in;

  // CLOCK CONTROLLERS
  rpt_occ u_rx_occ (
    .clk      (rx_clk),
    .scan_clk (scan_clk),
    .rst_n    (rx_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (rx_aon_clk)
  );

  rpt_occ u_tx_occ (
    .clk      (tx_clk),
    .scan_clk (scan_clk),
    .rst_n    (tx_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .clk_out  (tx_aon_clk)
  );

  rpt_clock_mux u_hclk_mux (
    .clk0   (hclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(hclk_root)
  );

  // RESET SYNCHRONIZERS
  rpt_reset_sync u_rx_rst_sync (
    .clk       (rx_aon_clk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rx_rst_sync_n)
  );

  rpt_reset_sync u_tx_rst_sync (
    .clk       (tx_aon_clk),
    .rst_n     (tx_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(tx_rst_sync_n)
  );

  // SYNC EPOCH RESET
  // The epoch clears only while all three resets are asserted, as at power-up. A reset of one or
  // two domains keeps it, so that no episode reuses an epoch whose confirmations may still be on
  // the backchannel. tx_rst_n is among them, so the replay unit is in reset whenever it clears.
  assign all_rst_n = link_hresetn || rx_rst_n || tx_rst_n;

  rpt_reset_sync u_epoch_rst_sync (
    .clk       (tx_aon_clk),
    .rst_n     (all_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(epoch_rst_n)
  );

  // ROOT GATES
  rpt_root_gate u_rx_gate (
    .clk    (rx_aon_clk),
    .rst_n  (rx_rst_sync_n),
    .req    (rx_clk_req),
    .scan_en(scan_en),
    .gclk   (rx_gclk)
  );

  rpt_root_gate u_fwd_gate (
    .clk    (tx_aon_clk),
    .rst_n  (tx_rst_sync_n),
    .req    (reorder_fwd_clk_req || extract_fwd_clk_req || tx_fwd_clk_req),
    .scan_en(scan_en),
    .gclk   (fwd_gclk)
  );

  rpt_root_gate u_replay_gate (
    .clk    (tx_aon_clk),
    .rst_n  (tx_rst_sync_n),
    .req    (replay_clk_req),
    .scan_en(scan_en),
    .gclk   (replay_gclk)
  );

  rpt_root_gate u_local_gate (
    .clk    (tx_aon_clk),
    .rst_n  (tx_rst_sync_n),
    .req    (local_clk_req),
    .scan_en(scan_en),
    .gclk   (local_gclk)
  );

  // RECEIVE SIDE
  rpt_rx #(
    .WINDOW(WINDOW)
  ) u_rx (
    .clk              (rx_aon_clk),
    .gclk             (rx_gclk),
    .rst_n            (rx_rst_sync_n),
    .scan_en          (scan_en),
    .up_word          (up_word),
    .up_bc            (up_bc),
    .rx_clk_req       (rx_clk_req),
    .cfg_valid        (rx_cfg_valid),
    .cfg_window       (rx_cfg_window),
    .cfg_pause_words  (rx_cfg_pause_words),
    .cfg_pause_packets(rx_cfg_pause_packets),
    .cfg_ack          (rx_cfg_ack),
    .cnt_packets      (cnt_packets),
    .cnt_crc_errors   (cnt_crc_errors),
    .cnt_format_errors(cnt_format_errors),
    .cnt_duplicates   (cnt_duplicates),
    .cnt_out_of_window(cnt_out_of_window),
    .cnt_no_space     (cnt_no_space),
    .cnt_syncs        (cnt_syncs),
    .st_synced        (st_synced),
    .st_pause_sent    (st_pause_sent),
    .rx_word_wr_en    (rx_word_wr_en),
    .rx_word_wr_addr  (rx_word_wr_addr),
    .rx_word_wr_data  (rx_word_wr_data),
    .rx_desc_wr_en    (rx_desc_wr_en),
    .rx_desc_wr_addr  (rx_desc_wr_addr),
    .rx_desc_wr_data  (rx_desc_wr_data),
    .rx_commit_slot   (rx_commit_slot),
    .rx_flush_count   (rx_flush_count),
    .rx_release_slot  (rx_release_slot),
    .rx_ring_run      (rx_ring_run),
    .rx_ring_flush    (rx_ring_flush),
    .rx_wake          (rx_wake)
  );

  rpt_reorder u_reorder (
    .rx_clk         (rx_aon_clk),
    .rx_gclk        (rx_gclk),
    .rx_rst_n       (rx_rst_sync_n),
    .cnt_flushed    (cnt_flushed),
    .rx_word_wr_en  (rx_word_wr_en),
    .rx_word_wr_addr(rx_word_wr_addr),
    .rx_word_wr_data(rx_word_wr_data),
    .rx_desc_wr_en  (rx_desc_wr_en),
    .rx_desc_wr_addr(rx_desc_wr_addr),
    .rx_desc_wr_data(rx_desc_wr_data),
    .rx_commit_slot (rx_commit_slot),
    .rx_flush_count (rx_flush_count),
    .rx_release_slot(rx_release_slot),
    .rx_ring_run    (rx_ring_run),
    .rx_ring_flush  (rx_ring_flush),
    .rx_wake        (rx_wake),
    .tx_clk         (tx_aon_clk),
    .tx_gclk        (fwd_gclk),
    .tx_rst_n       (tx_rst_sync_n),
    .tx_enable      (tx_cfg_valid),
    .fwd_clk_req    (reorder_fwd_clk_req),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_first      (rel_first),
    .rel_last       (rel_last),
    .rel_ready      (rel_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // TRANSMIT SIDE
  rpt_extract u_extract (
    .clk          (tx_aon_clk),
    .fwd_gclk     (fwd_gclk),
    .local_gclk   (local_gclk),
    .rst_n        (tx_rst_sync_n),
    .scan_en      (scan_en),
    .cfg_valid    (tx_cfg_valid),
    .cfg_hop      (tx_cfg_hop),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_first    (rel_first),
    .rel_last     (rel_last),
    .rel_ready    (rel_ready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .fwd_valid    (fwd_valid),
    .fwd_data     (fwd_data),
    .fwd_first    (fwd_first),
    .fwd_last     (fwd_last),
    .fwd_ready    (fwd_ready),
    .fwd_clk_req  (extract_fwd_clk_req),
    .local_clk_req(local_clk_req),
    .cnt_local    (cnt_local)
  );

  rpt_tx u_tx (
    .clk           (tx_aon_clk),
    .fwd_gclk      (fwd_gclk),
    .rst_n         (tx_rst_sync_n),
    .cfg_valid     (tx_cfg_valid),
    .fwd_valid     (fwd_valid),
    .fwd_data      (fwd_data),
    .fwd_first     (fwd_first),
    .fwd_last      (fwd_last),
    .fwd_ready     (fwd_ready),
    .dn_word       (dn_word),
    .fwd_clk_req   (tx_fwd_clk_req),
    .cnt_tx_packets(cnt_tx_packets),
    .tx_busy       (tx_busy),
    .tx_quiet      (tx_quiet),
    .new_start     (new_start),
    .new_length    (new_length),
    .ring_wr_en    (ring_wr_en),
    .ring_wr_data  (ring_wr_data),
    .sync_sent     (sync_sent),
    .replay_busy   (replay_busy),
    .new_allowed   (new_allowed),
    .ring_space    (ring_space),
    .next_seq      (next_seq),
    .resend_valid  (resend_valid),
    .resend_first  (resend_first),
    .resend_data   (resend_data),
    .sync_send     (sync_send),
    .sync_epoch    (sync_epoch)
  );

  rpt_replay #(
    .WINDOW(WINDOW)
  ) u_replay (
    .clk                (tx_aon_clk),
    .replay_gclk        (replay_gclk),
    .rst_n              (tx_rst_sync_n),
    .epoch_rst_n        (epoch_rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (tx_cfg_valid),
    .cfg_window         (tx_cfg_window),
    .cfg_timeout        (tx_cfg_timeout),
    .cfg_holdoff        (tx_cfg_holdoff),
    .dn_bc              (dn_bc),
    .replay_clk_req     (replay_clk_req),
    .cnt_nak_resends    (cnt_nak_resends),
    .cnt_timeout_resends(cnt_timeout_resends),
    .cnt_bc_errors      (cnt_bc_errors),
    .cnt_bc_range       (cnt_bc_range),
    .cnt_sync_drops     (cnt_sync_drops),
    .cnt_sync_episodes  (cnt_sync_episodes),
    .st_sync_running    (st_sync_running),
    .st_pause_received  (st_pause_received),
    .tx_busy            (tx_busy),
    .tx_quiet           (tx_quiet),
    .new_start          (new_start),
    .new_length         (new_length),
    .ring_wr_en         (ring_wr_en),
    .ring_wr_data       (ring_wr_data),
    .sync_sent          (sync_sent),
    .replay_busy        (replay_busy),
    .new_allowed        (new_allowed),
    .ring_space         (ring_space),
    .next_seq           (next_seq),
    .resend_valid       (resend_valid),
    .resend_first       (resend_first),
    .resend_data        (resend_data),
    .sync_send          (sync_send),
    .sync_epoch         (sync_epoch)
  );

  // REGISTER PORT
  rpt_regs #(
    .WINDOW(WINDOW)
  ) u_regs (
    .hclk       (hclk_root),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .link_hresetn(link_hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .rx_cfg_req (rx_cfg_req),
    .rx_cfg_hold(rx_cfg_hold),
    .rx_cfg_ack (rx_cfg_ack),
    .rx_cfg_need(rx_cfg_need),
    .rx_snap_req(rx_snap_req),
    .rx_snap_ack(rx_snap_ack),
    .rx_snapshot(rx_snapshot),
    .tx_cfg_req (tx_cfg_req),
    .tx_cfg_hold(tx_cfg_hold),
    .tx_cfg_ack (tx_cfg_ack),
    .tx_cfg_need(tx_cfg_need),
    .tx_snap_req(tx_snap_req),
    .tx_snap_ack(tx_snap_ack),
    .tx_snapshot(tx_snapshot)
  );

  // RECEIVE CONFIGURATION AND COUNTER COPY
  assign rx_cfg_window = rx_cfg_shadow[7:0];
  assign rx_cfg_pause_words = rx_cfg_shadow[16:8];
  assign rx_cfg_pause_packets = rx_cfg_shadow[24:17];

  assign rx_snap_values = {st_pause_sent, st_synced, rx_cfg_valid,
                           cnt_flushed, cnt_syncs, cnt_no_space, cnt_out_of_window,
                           cnt_duplicates, cnt_format_errors, cnt_crc_errors, cnt_packets};

  rpt_link_cfg #(
    .CFG_WIDTH     (25),
    .SNAPSHOT_WIDTH(131)
  ) u_rx_cfg (
    .clk        (rx_aon_clk),
    .rst_n      (rx_rst_sync_n),
    .hresetn    (hresetn),
    .link_hresetn(link_hresetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .cfg_req    (rx_cfg_req),
    .cfg_hold   (rx_cfg_hold),
    .cfg_ack    (rx_cfg_ack),
    .cfg_need   (rx_cfg_need),
    .cfg_shadow (rx_cfg_shadow),
    .cfg_valid  (rx_cfg_valid),
    .snap_req   (rx_snap_req),
    .snap_values(rx_snap_values),
    .snap_ack   (rx_snap_ack),
    .snapshot   (rx_snapshot)
  );

  // TRANSMIT CONFIGURATION AND COUNTER COPY
  assign tx_cfg_hop = tx_cfg_shadow[7:0];
  assign tx_cfg_window = tx_cfg_shadow[15:8];
  assign tx_cfg_timeout = tx_cfg_shadow[31:16];
  assign tx_cfg_holdoff = tx_cfg_shadow[47:32];

  assign tx_snap_values = {st_pause_received, st_sync_running, tx_cfg_valid,
                           cnt_sync_episodes, cnt_sync_drops, cnt_bc_range, cnt_bc_errors,
                           cnt_timeout_resends, cnt_nak_resends, cnt_local, cnt_tx_packets};

  rpt_link_cfg #(
    .CFG_WIDTH     (48),
    .SNAPSHOT_WIDTH(131)
  ) u_tx_cfg (
    .clk        (tx_aon_clk),
    .rst_n      (tx_rst_sync_n),
    .hresetn    (hresetn),
    .link_hresetn(link_hresetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .cfg_req    (tx_cfg_req),
    .cfg_hold   (tx_cfg_hold),
    .cfg_ack    (tx_cfg_ack),
    .cfg_need   (tx_cfg_need),
    .cfg_shadow (tx_cfg_shadow),
    .cfg_valid  (tx_cfg_valid),
    .snap_req   (tx_snap_req),
    .snap_values(tx_snap_values),
    .snap_ack   (tx_snap_ack),
    .snapshot   (tx_snapshot)
  );

  // SCAN
  // The chains are stitched after placement, so the ports are only placeholders here.
  assign scan_out = 8'd0;
  assign unused_scan_in = ^scan_in;

endmodule
