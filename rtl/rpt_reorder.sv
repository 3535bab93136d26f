// Reorder buffer between the receive and transmit clocks.
module rpt_reorder (
  input  logic        rx_clk,
  input  logic        rx_gclk,
  input  logic        rx_rst_n,
  output logic [15:0] cnt_flushed,
  input  logic        rx_word_wr_en,
  input  logic [8:0]  rx_word_wr_addr,
  input  logic [63:0] rx_word_wr_data,
  input  logic        rx_desc_wr_en,
  input  logic [7:0]  rx_desc_wr_addr,
  input  logic [31:0] rx_desc_wr_data,
  input  logic [8:0]  rx_commit_slot,
  input  logic [9:0]  rx_flush_count,
  output logic [8:0]  rx_release_slot,
  output logic        rx_ring_run,
  output logic        rx_ring_flush,
  output logic        rx_wake,
  input  logic        tx_clk,
  input  logic        tx_gclk,
  input  logic        tx_rst_n,
  input  logic        tx_enable,
  output logic        fwd_clk_req,
  output logic        rel_valid,
  output logic [63:0] rel_data,
  output logic        rel_first,
  output logic        rel_last,
  input  logic        rel_ready,
  input  logic        scan_en,
  input  logic        test_mode
);

  typedef enum logic [1:0] {
    LINK_FLUSH,
    LINK_SETTLE,
    LINK_WAIT,
    LINK_RUN
  } link_state_t;

  localparam int FIFO_DEPTH = 4;
  localparam int DESC_DEPTH = 3;
  localparam logic [2:0] HOLD_CYCLES = 3'd3;

  function automatic logic [8:0] bin2gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] gray2bin(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // The ready flags and the far copies of both slot pointers are cleared by
  // either link reset, so a pointer cleared by one reset is never taken by the
  // other side. The far reset is synchronized on both edges, so that no flop of
  // a running domain sees it other than on its own clock. A far pointer that
  // jumps at its reset can be sampled mid-jump before the reset arrives, so
  // each pointer copy has a third stage, which the reset clears before the
  // local side can take the jump.
  logic tx_rst_rx_n;
  logic rx_rst_tx_n;
  logic rx_link_rst_n;
  logic tx_link_rst_n;

  rpt_far_reset_sync u_tx_rst_rx_sync (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .far_rst_n (tx_rst_n),
    .test_mode (test_mode),
    .test_rst_n(tx_rst_n),
    .rst_sync_n(tx_rst_rx_n)
  );

  rpt_far_reset_sync u_rx_rst_tx_sync (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .far_rst_n (rx_rst_n),
    .test_mode (test_mode),
    .test_rst_n(rx_rst_n),
    .rst_sync_n(rx_rst_tx_n)
  );

  assign rx_link_rst_n = rx_rst_n & tx_rst_rx_n;
  assign tx_link_rst_n = tx_rst_n & rx_rst_tx_n;

  // CROSSINGS
  logic [8:0] commit_gray;
  logic [8:0] commit_gray_sync;
  logic [8:0] commit_gray_tx;
  logic [8:0] release_gray;
  logic [8:0] release_gray_sync;
  logic [8:0] release_gray_rx;
  logic rx_ready;
  logic rx_ready_tx;
  logic tx_ready;
  logic tx_ready_rx;

  rpt_sync #(
    .WIDTH(9)
  ) u_release_sync (
    .clk(rx_clk),
    .rst_n(rx_link_rst_n),
    .d(release_gray),
    .q(release_gray_sync)
  );

  always_ff @(posedge rx_clk or negedge rx_link_rst_n) begin
    if (!rx_link_rst_n) begin
      release_gray_rx <= '0;
    end else begin
      release_gray_rx <= release_gray_sync;
    end
  end

  rpt_sync #(
    .WIDTH(1)
  ) u_tx_ready_sync (
    .clk(rx_clk),
    .rst_n(rx_link_rst_n),
    .d(tx_ready),
    .q(tx_ready_rx)
  );

  rpt_sync #(
    .WIDTH(9)
  ) u_commit_sync (
    .clk(tx_clk),
    .rst_n(tx_link_rst_n),
    .d(commit_gray),
    .q(commit_gray_sync)
  );

  always_ff @(posedge tx_clk or negedge tx_link_rst_n) begin
    if (!tx_link_rst_n) begin
      commit_gray_tx <= '0;
    end else begin
      commit_gray_tx <= commit_gray_sync;
    end
  end

  rpt_sync #(
    .WIDTH(1)
  ) u_rx_ready_sync (
    .clk(tx_clk),
    .rst_n(tx_link_rst_n),
    .d(rx_ready),
    .q(rx_ready_tx)
  );

  // MEMORIES
  logic word_rd_en;
  logic [8:0] word_rd_addr;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic desc_rd_en;
  logic [7:0] desc_rd_addr;
  logic [31:0] desc_data;

  rpt_sram_2p_512x32 u_word0 (
    .wr_clk(rx_gclk),
    .wr_en(rx_word_wr_en),
    .wr_addr(rx_word_wr_addr),
    .wr_data(rx_word_wr_data[31:0]),
    .rd_clk(tx_gclk),
    .rd_en(word_rd_en),
    .rd_addr(word_rd_addr),
    .rd_data(word_low),
    .scan_en(scan_en)
  );

  rpt_sram_2p_512x32 u_word1 (
    .wr_clk(rx_gclk),
    .wr_en(rx_word_wr_en),
    .wr_addr(rx_word_wr_addr),
    .wr_data(rx_word_wr_data[63:32]),
    .rd_clk(tx_gclk),
    .rd_en(word_rd_en),
    .rd_addr(word_rd_addr),
    .rd_data(word_high),
    .scan_en(scan_en)
  );

  rpt_sram_2p_256x32 u_desc (
    .wr_clk(rx_gclk),
    .wr_en(rx_desc_wr_en),
    .wr_addr(rx_desc_wr_addr),
    .wr_data(rx_desc_wr_data),
    .rd_clk(tx_gclk),
    .rd_en(desc_rd_en),
    .rd_addr(desc_rd_addr),
    .rd_data(desc_data),
    .scan_en(scan_en)
  );

  // RX SIDE HANDSHAKE
  link_state_t rx_state;
  logic rx_both_ready;

  assign rx_both_ready = rx_ready && tx_ready_rx;

  always_ff @(posedge rx_gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_state <= LINK_FLUSH;
    end else begin
      case (rx_state)
        LINK_FLUSH: rx_state <= LINK_SETTLE;
        LINK_SETTLE: rx_state <= LINK_WAIT;
        LINK_WAIT: begin
          if (!rx_ready) begin
            rx_state <= LINK_FLUSH;
          end else if (tx_ready_rx) begin
            rx_state <= LINK_RUN;
          end
        end
        default: begin
          if (!rx_both_ready) begin
            rx_state <= LINK_FLUSH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rx_gclk or negedge rx_link_rst_n) begin
    if (!rx_link_rst_n) begin
      rx_ready <= 1'b0;
    end else if (rx_state == LINK_SETTLE) begin
      rx_ready <= 1'b1;
    end
  end

  assign rx_ring_flush = rx_state == LINK_FLUSH;
  assign rx_ring_run = (rx_state == LINK_RUN) && rx_both_ready;

  // RX SIDE POINTERS
  // The commit slot is published two cycles after it moves, once the
  // descriptor written with it has been stored. A sync can move it by a whole
  // run at once, so the published slot follows one step a cycle to keep its
  // gray code changing in one bit.
  logic [8:0] commit_delay;
  logic [8:0] release_seen_gray;

  always_ff @(posedge rx_gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      commit_delay <= '0;
      commit_gray <= '0;
      release_seen_gray <= '0;
      rx_release_slot <= '0;
    end else if (rx_ring_flush) begin
      commit_delay <= '0;
      commit_gray <= '0;
      release_seen_gray <= '0;
      rx_release_slot <= '0;
    end else begin
      if (commit_delay != rx_commit_slot) begin
        commit_delay <= commit_delay + 9'd1;
      end
      commit_gray <= bin2gray(commit_delay);
      if (rx_ring_run) begin
        release_seen_gray <= release_gray_rx;
        rx_release_slot <= gray2bin(release_gray_rx);
      end
    end
  end

  assign rx_wake = !rx_ring_run || (release_gray_rx != release_seen_gray) || (commit_delay != rx_commit_slot);

  // FLUSH COUNTER
  logic [16:0] flushed_sum;

  assign flushed_sum = {1'b0, cnt_flushed} + {7'd0, rx_flush_count};

  always_ff @(posedge rx_gclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      cnt_flushed <= '0;
    end else begin
      cnt_flushed <= flushed_sum[16] ? 16'hFFFF : flushed_sum[15:0];
    end
  end

  // TX SIDE HANDSHAKE
  link_state_t tx_state;
  logic tx_both_ready;
  logic tx_run;
  logic fetch_enable;
  logic reader_busy;
  logic drain_done;

  assign tx_both_ready = tx_ready && rx_ready_tx;
  assign tx_run = (tx_state == LINK_RUN) && tx_both_ready;
  assign fetch_enable = tx_run && tx_enable;
  assign drain_done = (tx_state == LINK_FLUSH) && !reader_busy;

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_state <= LINK_FLUSH;
    end else begin
      case (tx_state)
        LINK_FLUSH: begin
          if (!reader_busy) begin
            tx_state <= LINK_SETTLE;
          end
        end
        LINK_SETTLE: tx_state <= LINK_WAIT;
        LINK_WAIT: begin
          if (!tx_ready) begin
            tx_state <= LINK_FLUSH;
          end else if (rx_ready_tx) begin
            tx_state <= LINK_RUN;
          end
        end
        default: begin
          if (!tx_both_ready) begin
            tx_state <= LINK_FLUSH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge tx_gclk or negedge tx_link_rst_n) begin
    if (!tx_link_rst_n) begin
      tx_ready <= 1'b0;
    end else if (tx_state == LINK_SETTLE) begin
      tx_ready <= 1'b1;
    end
  end

  // COMMITTED SLOTS
  logic [8:0] commit_seen_gray;
  logic [8:0] commit_avail;

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      commit_seen_gray <= '0;
      commit_avail <= '0;
    end else if (drain_done) begin
      commit_seen_gray <= '0;
      commit_avail <= '0;
    end else if (tx_run) begin
      commit_seen_gray <= commit_gray_tx;
      commit_avail <= gray2bin(commit_gray_tx);
    end
  end

  // DESCRIPTOR PREFETCH
  logic [8:0] fetch_slot;
  logic desc_stage2;
  logic desc_stage3;
  logic [8:0] desc_start [DESC_DEPTH];
  logic [5:0] desc_length [DESC_DEPTH];
  logic [1:0] desc_count;
  logic [2:0] desc_total;
  logic desc_issue;
  logic desc_pop;

  assign desc_total = {1'b0, desc_count} + {2'd0, desc_rd_en} + {2'd0, desc_stage2} + {2'd0, desc_stage3};
  assign desc_issue = fetch_enable && (fetch_slot != commit_avail) && (desc_total < 3'(DESC_DEPTH));

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      fetch_slot <= '0;
      desc_rd_en <= 1'b0;
      desc_rd_addr <= '0;
      desc_stage2 <= 1'b0;
      desc_stage3 <= 1'b0;
    end else begin
      if (drain_done) begin
        fetch_slot <= '0;
      end else if (desc_issue) begin
        fetch_slot <= fetch_slot + 9'd1;
      end
      desc_rd_en <= desc_issue;
      desc_rd_addr <= fetch_slot[7:0];
      desc_stage2 <= desc_rd_en;
      desc_stage3 <= desc_stage2;
    end
  end

  // descriptor queue, oldest at entry 0
  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      desc_count <= '0;
      for (int i = 0; i < DESC_DEPTH; i++) begin
        desc_start[i] <= '0;
        desc_length[i] <= '0;
      end
    end else if (drain_done) begin
      desc_count <= '0;
    end else begin
      for (int i = 0; i < DESC_DEPTH; i++) begin
        if (desc_pop) begin
          if (desc_stage3 && (i == int'(desc_count) - 1)) begin
            desc_start[i] <= desc_data[8:0];
            desc_length[i] <= desc_data[14:9];
          end else if (i < DESC_DEPTH - 1) begin
            desc_start[i] <= desc_start[i + 1];
            desc_length[i] <= desc_length[i + 1];
          end
        end else if (desc_stage3 && (i == int'(desc_count))) begin
          desc_start[i] <= desc_data[8:0];
          desc_length[i] <= desc_data[14:9];
        end
      end
      desc_count <= desc_count + {1'b0, desc_stage3} - {1'b0, desc_pop};
    end
  end

  // WORD READER
  logic active;
  logic at_first;
  logic [8:0] word_addr;
  logic [5:0] words_left;
  logic word_rd_first;
  logic word_rd_last;
  logic word_stage2;
  logic word_stage2_first;
  logic word_stage2_last;
  logic word_stage3;
  logic word_stage3_first;
  logic word_stage3_last;
  logic [2:0] fifo_count;
  logic [3:0] fifo_total;
  logic fifo_pop;
  logic word_issue;
  logic issue_last;

  assign fifo_pop = rel_valid && rel_ready;
  assign fifo_total = {1'b0, fifo_count} + {3'd0, word_rd_en} + {3'd0, word_stage2} + {3'd0, word_stage3} - {3'd0, fifo_pop};
  assign word_issue = active && (fifo_total < 4'(FIFO_DEPTH));
  assign issue_last = word_issue && (words_left == 6'd1);
  assign desc_pop = (!active || issue_last) && (desc_count != 2'd0) && fetch_enable;
  assign reader_busy = active || word_rd_en || word_stage2 || word_stage3 || desc_rd_en || desc_stage2 || desc_stage3;

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      active <= 1'b0;
      at_first <= 1'b0;
      word_addr <= '0;
      words_left <= '0;
    end else if (desc_pop) begin
      active <= 1'b1;
      at_first <= 1'b1;
      word_addr <= desc_start[0];
      words_left <= desc_length[0] + 6'd1;
    end else if (issue_last) begin
      active <= 1'b0;
    end else if (word_issue) begin
      at_first <= 1'b0;
      word_addr <= word_addr + 9'd1;
      words_left <= words_left - 6'd1;
    end
  end

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      word_rd_en <= 1'b0;
      word_rd_addr <= '0;
      word_rd_first <= 1'b0;
      word_rd_last <= 1'b0;
      word_stage2 <= 1'b0;
      word_stage2_first <= 1'b0;
      word_stage2_last <= 1'b0;
      word_stage3 <= 1'b0;
      word_stage3_first <= 1'b0;
      word_stage3_last <= 1'b0;
    end else begin
      word_rd_en <= word_issue;
      word_rd_addr <= word_addr;
      word_rd_first <= at_first;
      word_rd_last <= words_left == 6'd1;
      word_stage2 <= word_rd_en;
      word_stage2_first <= word_rd_first;
      word_stage2_last <= word_rd_last;
      word_stage3 <= word_stage2;
      word_stage3_first <= word_stage2_first;
      word_stage3_last <= word_stage2_last;
    end
  end

  // RELEASE
  // A slot is released once the read of its last word has been captured,
  // so the receive side may then overwrite the words.
  logic [8:0] release_slot;
  logic [8:0] release_next;

  assign release_next = release_slot + 9'd1;

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      release_slot <= '0;
      release_gray <= '0;
    end else if (drain_done) begin
      release_slot <= '0;
      release_gray <= '0;
    end else if (word_stage3 && word_stage3_last && tx_run) begin
      release_slot <= release_next;
      release_gray <= bin2gray(release_next);
    end
  end

  // RELEASE STREAM
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0] fifo_first;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [1:0] fifo_wr_ptr;
  logic [1:0] fifo_rd_ptr;

  logic [FIFO_DEPTH-1:0] fifo_gclk;

  // Each entry's data has a clock gate of its own that opens only in a cycle that writes the entry.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    rpt_clock_gate u_entry_gate (
      .clk        (tx_gclk),
      .enable     (word_stage3 && (fifo_wr_ptr == 2'(entry))),
      .test_enable(scan_en),
      .gclk       (fifo_gclk[entry])
    );

    always_ff @(posedge fifo_gclk[entry] or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        fifo_data[entry] <= '0;
      end else begin
        fifo_data[entry] <= {word_high, word_low};
      end
    end
  end

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count <= '0;
      fifo_first <= '0;
      fifo_last <= '0;
    end else begin
      if (word_stage3) begin
        fifo_first[fifo_wr_ptr] <= word_stage3_first;
        fifo_last[fifo_wr_ptr] <= word_stage3_last;
        fifo_wr_ptr <= fifo_wr_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, word_stage3} - {2'd0, fifo_pop};
    end
  end

  assign rel_valid = fifo_count != 3'd0;
  assign rel_data = fifo_data[fifo_rd_ptr];
  assign rel_first = fifo_first[fifo_rd_ptr];
  assign rel_last = fifo_last[fifo_rd_ptr];

  // GATE REQUEST
  logic tx_wake;
  logic tx_busy;
  logic [2:0] hold;

  assign tx_wake = !tx_run || (tx_enable && (commit_gray_tx != commit_seen_gray));
  assign tx_busy = reader_busy || rel_valid || (desc_count != 2'd0) || (tx_enable && (fetch_slot != commit_avail));

  always_ff @(posedge tx_gclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      hold <= '0;
    end else if (tx_wake || tx_busy) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign fwd_clk_req = tx_wake || tx_busy || (hold != 3'd0);

endmodule
