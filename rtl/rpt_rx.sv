// Receive unit of the upstream hop.
module rpt_rx
  import rpt_pkg::*;
#(
  parameter int WINDOW = 96
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [65:0] up_word,
  output logic [15:0] up_bc,
  output logic        rx_clk_req,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_window,
  input  logic [8:0]  cfg_pause_words,
  input  logic [7:0]  cfg_pause_packets,
  input  logic        cfg_ack,
  output logic [15:0] cnt_packets,
  output logic [15:0] cnt_crc_errors,
  output logic [15:0] cnt_format_errors,
  output logic [15:0] cnt_duplicates,
  output logic [15:0] cnt_out_of_window,
  output logic [15:0] cnt_no_space,
  output logic [15:0] cnt_syncs,
  output logic        st_synced,
  output logic        st_pause_sent,
  output logic        rx_word_wr_en,
  output logic [8:0]  rx_word_wr_addr,
  output logic [63:0] rx_word_wr_data,
  output logic        rx_desc_wr_en,
  output logic [7:0]  rx_desc_wr_addr,
  output logic [31:0] rx_desc_wr_data,
  output logic [8:0]  rx_commit_slot,
  output logic [9:0]  rx_flush_count,
  input  logic [8:0]  rx_release_slot,
  input  logic        rx_ring_run,
  input  logic        rx_ring_flush,
  input  logic        rx_wake
);

  localparam int SBW = $clog2(WINDOW);
  localparam int SCORE_BITS = 1 << SBW;
  localparam int ENTRIES = WINDOW;
  localparam logic [15:0] BC_NONE_PAUSED = bc_word(1'b1, BC_NONE, 8'd0);
  localparam logic [2:0] HOLD_CYCLES = 3'd7;

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // INPUT STAGES (always-on)
  // The CRC data term of in2_word is taken beside it from in_word. It has to
  // be always-on too: the gated flops see their first edge only once the
  // first word of a packet is in in2_word. Idle and sync words load zero.
  logic [65:0] in_word;
  logic [65:0] in2_word;
  logic [31:0] in2_term;
  logic in_word_packet;

  assign in_word_packet = (in_word[65:64] == KIND_HEADER) || (in_word[65:64] == KIND_BODY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
      in2_word <= '0;
      in2_term <= '0;
    end else begin
      in_word <= up_word;
      in2_word <= in_word;
      in2_term <= in_word_packet ? crc32_data_term(in_word[63:0]) : 32'h0;
    end
  end

  // FRAMING
  logic [1:0] word_kind;
  logic [63:0] word_data;
  logic is_header;
  logic is_body;
  logic is_sync;
  logic sync_pattern_ok;
  logic header_length_ok;

  assign word_kind = in2_word[65:64];
  assign word_data = in2_word[63:0];
  assign is_header = word_kind == KIND_HEADER;
  assign is_body = word_kind == KIND_BODY;
  assign is_sync = word_kind == KIND_SYNC;
  assign sync_pattern_ok = sync_data_ok(word_data);
  assign header_length_ok = length_ok(header_length(word_data));

  logic in_packet;
  logic skip_packet;  // length field out of range, consume body words
  logic [5:0] remaining;
  logic [31:0] crc;

  logic trailer_now;
  logic payload_now;
  logic truncate_now;
  logic skip_end;
  logic stray_body;
  logic sync_bad;
  logic crc_match;

  assign trailer_now = in_packet && !skip_packet && is_body && (remaining == 6'd0);
  assign payload_now = in_packet && !skip_packet && is_body && (remaining != 6'd0);
  assign truncate_now = in_packet && !skip_packet && !is_body;
  assign skip_end = in_packet && skip_packet && !is_body;
  assign stray_body = !in_packet && is_body;
  assign sync_bad = is_sync && !sync_pattern_ok;
  assign crc_match = word_data == crc_trailer(crc);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      skip_packet <= 1'b0;
      remaining <= '0;
      crc <= CRC_INIT;
    end else if (is_header) begin
      in_packet <= 1'b1;
      skip_packet <= !header_length_ok;
      remaining <= header_length(word_data);
      crc <= CRC_INIT_STEP ^ in2_term;
    end else if (trailer_now || truncate_now || skip_end) begin
      in_packet <= 1'b0;
    end else if (payload_now) begin
      remaining <= remaining - 6'd1;
      crc <= crc32_state_step(crc) ^ in2_term;
    end
  end

  // FRAMING EVENTS
  logic f2_header;
  logic f2_length_ok;
  logic f2_payload;
  logic f2_end;
  logic f2_good;
  logic f2_malformed;
  logic f2_sync;
  logic [1:0] f2_format_errors;
  logic [63:0] f2_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      f2_header <= 1'b0;
      f2_length_ok <= 1'b0;
      f2_payload <= 1'b0;
      f2_end <= 1'b0;
      f2_good <= 1'b0;
      f2_malformed <= 1'b0;
      f2_sync <= 1'b0;
      f2_format_errors <= '0;
      f2_data <= '0;
    end else begin
      f2_header <= is_header;
      f2_length_ok <= header_length_ok;
      f2_payload <= payload_now;
      f2_end <= trailer_now || truncate_now || skip_end;
      f2_good <= trailer_now && crc_match;
      f2_malformed <= (trailer_now && !crc_match) || skip_end;
      f2_sync <= is_sync && sync_pattern_ok;
      f2_format_errors <= {1'b0, truncate_now} + {1'b0, stray_body} + {1'b0, sync_bad};
      f2_data <= word_data;
    end
  end

  // RECEIVER STATE
  logic synced;
  logic [7:0] expected;
  logic [8:0] commit_slot;
  logic [7:0] top;       // one past the highest stored sequence
  logic [7:0] missing;   // sequences missing below top
  logic [7:0] out_of_order;
  logic [SCORE_BITS-1:0] stored;
  logic [9:0] used;
  logic [9:0] reserve;   // used + 33 * missing

  // RING POINTERS
  logic [9:0] write_ptr;
  logic [9:0] reclaim_ptr;

  // CURRENT PACKET
  logic [7:0] pkt_seq;
  logic [5:0] pkt_length;
  logic [7:0] pkt_type;
  logic [7:0] pkt_hop;
  logic [9:0] pkt_start;
  logic pkt_write;
  logic pkt_abort;

  // STORAGE-ORDER LIST
  logic list_push;
  logic list_drop;
  logic [7:0] list_count;
  logic list_reclaim;
  logic [5:0] list_reclaim_words;
  logic [8:0] store_slot;

  rpt_rx_list #(
    .ENTRIES(ENTRIES)
  ) u_list (
    .clk(gclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(rx_ring_flush),
    .push(list_push),
    .push_slot(store_slot),
    .push_words(pkt_length + 6'd1),
    .drop_uncommitted(list_drop),
    .commit_slot(commit_slot),
    .release_slot(rx_release_slot),
    .count(list_count),
    .reclaim(list_reclaim),
    .reclaim_words(list_reclaim_words)
  );

  // HEADER PLACEMENT
  // A header that truncates a packet takes the place of the dropped packet.
  logic [9:0] header_base;
  logic [6:0] f2_words;
  logic [9:0] base_used;
  logic [9:0] header_room;
  logic header_fits;
  logic header_write;

  assign header_base = (f2_end && !pkt_abort) ? pkt_start : write_ptr;
  assign f2_words = {1'b0, header_length(f2_data)} + 7'd1;
  assign base_used = header_base - reclaim_ptr;
  assign header_room = 10'd512 - {3'd0, f2_words};
  assign header_fits = base_used <= header_room;
  assign header_write = f2_header && f2_length_ok && header_fits && cfg_valid && rx_ring_run && !rx_ring_flush;

  // ACCEPTANCE PRECOMPUTE
  // The checks run from the header while the payload arrives. Only a packet
  // end, a sync word or a flush moves expected, top and missing, and none of
  // them falls inside a packet that is still stored. Reclaim only frees
  // space, so the results stay valid.
  logic [7:0] p0_offset;
  logic [7:0] p0_gap;
  logic p0_stored;
  logic [8:0] p0_slot;
  logic signed [14:0] p0_base_limit;
  logic [5:0] p0_words;
  logic [7:0] f2_seq;

  assign f2_seq = header_seq(f2_data);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p0_offset <= '0;
      p0_gap <= '0;
      p0_stored <= 1'b0;
      p0_slot <= '0;
      p0_base_limit <= '0;
      p0_words <= '0;
    end else if (f2_header) begin
      p0_offset <= f2_seq - expected;
      p0_gap <= f2_seq - top;
      p0_stored <= stored[f2_seq[SBW-1:0]];
      p0_slot <= commit_slot + {1'b0, f2_seq - expected};
      p0_base_limit <= 15'sd512 - $signed({8'd0, f2_words});
      p0_words <= f2_words[5:0];
    end
  end

  logic gap_negative;
  logic [14:0] gap_times_33;
  logic [7:0] offset_below;

  assign gap_negative = p0_gap[7];
  assign gap_times_33 = {2'd0, p0_gap, 5'd0} + {7'd0, p0_gap};
  assign offset_below = 8'd0 - p0_offset;

  logic p1_in_window;
  logic p1_duplicate;
  logic p1_stored;
  logic p1_slot_ok;
  logic [8:0] p1_slot;
  logic [7:0] p1_missing;
  logic [7:0] p1_top;
  logic signed [14:0] p1_words_limit;
  logic [9:0] p1_cost;       // modulo 1024, may be negative
  logic signed [9:0] p1_entries_limit;
  logic [8:0] slot_ahead;

  assign slot_ahead = p0_slot - rx_release_slot;

  // A packet stays stored at its offset when the WINDOW register is lowered
  // later, so a second copy is matched against the scoreboard up to the
  // WINDOW parameter. Above it the scoreboard index wraps onto other offsets.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p1_in_window <= 1'b0;
      p1_duplicate <= 1'b0;
      p1_stored <= 1'b0;
      p1_slot_ok <= 1'b0;
      p1_slot <= '0;
      p1_missing <= '0;
      p1_top <= '0;
      p1_words_limit <= '0;
      p1_cost <= '0;
      p1_entries_limit <= '0;
    end else begin
      p1_in_window <= p0_offset < cfg_window;
      p1_duplicate <= (p0_offset != 8'd0) && (offset_below <= cfg_window);
      p1_stored <= p0_stored && (p0_offset < 8'(WINDOW));
      p1_slot_ok <= !slot_ahead[8];
      p1_slot <= p0_slot;
      if (gap_negative) begin
        p1_missing <= missing - 8'd1;
        p1_top <= top;
        p1_words_limit <= p0_base_limit + 15'sd33;
        p1_cost <= {4'd0, p0_words} - 10'd33;
        p1_entries_limit <= 10'(ENTRIES) - $signed({2'd0, missing});
      end else begin
        p1_missing <= missing + p0_gap;
        p1_top <= p0_gap + top + 8'd1;
        p1_words_limit <= p0_base_limit - $signed(gap_times_33);
        p1_cost <= {4'd0, p0_words} + gap_times_33[9:0];
        p1_entries_limit <= 10'(ENTRIES - 1) - $signed({2'd0, missing}) - $signed({2'd0, p0_gap});
      end
    end
  end

  // DECISION AT THE PACKET END
  logic in_order;
  logic words_ok;
  logic entries_ok;
  logic space_ok;
  logic checked;
  logic good_end;
  logic store;
  logic duplicate;
  logic no_space;
  logic out_of_window;
  logic crc_error;
  logic drop;
  logic sync_now;
  logic fill;

  assign in_order = pkt_seq == expected;
  assign words_ok = $signed({5'd0, reserve}) <= p1_words_limit;
  assign entries_ok = $signed({2'd0, list_count}) <= p1_entries_limit;
  assign space_ok = words_ok && entries_ok && p1_slot_ok && pkt_write && !pkt_abort && rx_ring_run;
  assign good_end = f2_end && f2_good && cfg_valid;
  assign checked = good_end && synced;
  assign store = checked && p1_in_window && !p1_stored && space_ok;
  assign duplicate = checked && (p1_duplicate || p1_stored);
  assign no_space = checked && p1_in_window && !p1_stored && !space_ok;
  assign out_of_window = good_end && (!synced || (!p1_in_window && !p1_duplicate && !p1_stored));
  assign crc_error = f2_end && f2_malformed && cfg_valid;
  assign drop = f2_end && !store;
  assign sync_now = f2_sync && cfg_valid;
  assign fill = store && in_order;

  assign store_slot = p1_slot;
  assign list_push = store && !rx_ring_flush;
  assign list_drop = sync_now;

  // STORED RUN
  // The run of stored packets behind expected is found in two register
  // stages after every change of the scoreboard, to keep the search off the
  // ack path. Good packet ends come at least three cycles apart, and at
  // least three cycles after a sync word or a flush, so both stages are
  // current whenever a trailer is judged. The search takes positions as
  // they stand, so the scoreboard is never rotated by expected.
  logic [SCORE_BITS-1:0] open_any;    // not stored, expected included
  logic [SCORE_BITS-1:0] open_above;  // not stored and above expected
  logic [SBW-1:0] expected_low;
  logic [SBW-1:0] run_end;            // first open position after expected
  logic run_wraps;                    // run_end lies at or below expected
  logic [SBW-1:0] run_count;
  logic [SCORE_BITS-1:0] run_mask;
  logic [SBW-1:0] run_length;
  logic [7:0] run_expected;
  logic [8:0] run_slot;

  // The lowest set bit is found by a tree of SBW levels.
  function automatic logic [SBW-1:0] lowest_set(input logic [SCORE_BITS-1:0] bits);
    logic [SCORE_BITS-1:0] found;
    logic [SCORE_BITS-1:0][SBW-1:0] index;
    found = bits;
    for (int i = 0; i < SCORE_BITS; i++) begin
      index[i] = SBW'(i);
    end
    for (int level = 1; level <= SBW; level++) begin
      for (int k = 0; k < (SCORE_BITS >> level); k++) begin
        index[k] = found[2 * k] ? index[2 * k] : index[2 * k + 1];
        found[k] = found[2 * k] || found[2 * k + 1];
      end
    end
    return index[0];
  endfunction

  assign expected_low = expected[SBW-1:0];

  always_comb begin
    for (int j = 0; j < SCORE_BITS; j++) begin
      open_any[j] = !stored[j];
      open_above[j] = !stored[j] && (SBW'(j) > expected_low);
    end
  end

  // Expected itself is never stored, so the search always ends.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_end <= SBW'(1);
      run_wraps <= 1'b0;
    end else if (open_above != '0) begin
      run_end <= lowest_set(open_above);
      run_wraps <= 1'b0;
    end else begin
      run_end <= lowest_set(open_any);
      run_wraps <= 1'b1;
    end
  end

  // The run's scoreboard bits, its length and the state after it commits.
  assign run_count = run_end - expected_low - SBW'(1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_mask <= '0;
      run_length <= '0;
      run_expected <= 8'd1;
      run_slot <= 9'd1;
    end else begin
      for (int j = 0; j < SCORE_BITS; j++) begin
        if (run_wraps) begin
          run_mask[j] <= (SBW'(j) > expected_low) || (SBW'(j) < run_end);
        end else begin
          run_mask[j] <= (SBW'(j) > expected_low) && (SBW'(j) < run_end);
        end
      end
      run_length <= run_count;
      run_expected <= expected + 8'(run_count) + 8'd1;
      run_slot <= commit_slot + 9'(run_count) + 9'd1;
    end
  end

  // SEQUENCE AND SCOREBOARD
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      expected <= '0;
      commit_slot <= '0;
      top <= '0;
      missing <= '0;
      out_of_order <= '0;
      stored <= '0;
    end else begin
      if (sync_now) begin
        synced <= 1'b1;
        expected <= '0;
        top <= '0;
        missing <= '0;
        out_of_order <= '0;
        stored <= '0;
      end else if (rx_ring_flush) begin
        top <= expected;
        missing <= '0;
        out_of_order <= '0;
        stored <= '0;
      end else if (fill) begin
        expected <= run_expected;
        top <= p1_top;
        missing <= p1_missing;
        out_of_order <= out_of_order - 8'(run_length);
        stored <= stored & ~run_mask;
      end else if (store) begin
        top <= p1_top;
        missing <= p1_missing;
        out_of_order <= out_of_order + 8'd1;
        stored[pkt_seq[SBW-1:0]] <= 1'b1;
      end

      if (rx_ring_flush) begin
        commit_slot <= '0;
      end else if (fill && !sync_now) begin
        commit_slot <= run_slot;
      end
    end
  end

  assign rx_commit_slot = commit_slot;

  // RING SPACE
  logic [9:0] reclaimed;
  logic [9:0] stored_words;

  assign reclaimed = list_reclaim ? {4'd0, list_reclaim_words} : 10'd0;
  assign stored_words = store ? {4'd0, pkt_length} + 10'd1 : 10'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      reserve <= '0;
      reclaim_ptr <= '0;
    end else if (rx_ring_flush) begin
      used <= '0;
      reserve <= '0;
      reclaim_ptr <= '0;
    end else begin
      used <= used + stored_words - reclaimed;
      reclaim_ptr <= reclaim_ptr + reclaimed;
      if (sync_now) begin
        reserve <= used - reclaimed;
      end else if (store) begin
        reserve <= reserve + p1_cost - reclaimed;
      end else begin
        reserve <= reserve - reclaimed;
      end
    end
  end

  // PACKET WRITE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      pkt_seq <= '0;
      pkt_length <= '0;
      pkt_type <= '0;
      pkt_hop <= '0;
      pkt_start <= '0;
      pkt_write <= 1'b0;
      pkt_abort <= 1'b0;
    end else begin
      if (rx_ring_flush) begin
        write_ptr <= '0;
      end else if (f2_header) begin
        write_ptr <= header_write ? header_base + 10'd1 : header_base;
      end else if (f2_payload && pkt_write) begin
        write_ptr <= write_ptr + 10'd1;
      end else if (drop && !pkt_abort) begin
        write_ptr <= pkt_start;
      end

      if (f2_header) begin
        pkt_seq <= header_seq(f2_data);
        pkt_length <= header_length(f2_data);
        pkt_type <= header_type(f2_data);
        pkt_hop <= header_hop(f2_data);
        pkt_start <= header_base;
        pkt_write <= header_write;
        pkt_abort <= rx_ring_flush;
      end else if (rx_ring_flush) begin
        pkt_write <= 1'b0;
        pkt_abort <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word_wr_en <= 1'b0;
      rx_word_wr_addr <= '0;
      rx_word_wr_data <= '0;
    end else begin
      rx_word_wr_en <= header_write || (f2_payload && pkt_write && !rx_ring_flush);
      rx_word_wr_addr <= f2_header ? header_base[8:0] : write_ptr[8:0];
      rx_word_wr_data <= f2_data;
    end
  end

  // DESCRIPTOR WRITE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_desc_wr_en <= 1'b0;
      rx_desc_wr_addr <= '0;
      rx_desc_wr_data <= '0;
    end else begin
      rx_desc_wr_en <= list_push;
      rx_desc_wr_addr <= p1_slot[7:0];
      rx_desc_wr_data <= {pkt_hop, pkt_type, 1'b0, pkt_length, pkt_start[8:0]};
    end
  end

  // FLUSHED PACKETS
  // A transmit-side reset drops the committed packets that were not yet
  // released as well as the stored out-of-order ones.
  logic [8:0] unreleased;

  assign unreleased = commit_slot - rx_release_slot;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_flush_count <= '0;
    end else if (rx_ring_flush) begin
      rx_flush_count <= {1'b0, unreleased} + {2'd0, out_of_order};
    end else if (sync_now) begin
      rx_flush_count <= {2'd0, out_of_order};
    end else begin
      rx_flush_count <= '0;
    end
  end

  // BACKCHANNEL
  localparam int TIMER_BITS = $clog2(SYNC_REPEAT);

  logic [TIMER_BITS-1:0] request_timer;
  logic request_owed;
  logic confirm_owed;
  logic [6:0] confirm_epoch;
  logic nak_owed;
  logic ack_owed;
  logic pause;
  logic owed_any;
  logic held_waits;
  logic nak_ready;
  logic send_confirm;
  logic send_request;
  logic send_nak;
  logic send_ack;

  // A nak goes only while a stored packet waits behind the gap at expected.
  assign held_waits = out_of_order != 8'd0;
  assign nak_ready = nak_owed && held_waits;

  assign owed_any = request_owed || confirm_owed || nak_owed || ack_owed;
  assign send_confirm = cfg_valid && confirm_owed;
  assign send_request = cfg_valid && !confirm_owed && request_owed;
  assign send_nak = cfg_valid && !confirm_owed && !request_owed && nak_ready;
  assign send_ack = cfg_valid && !confirm_owed && !request_owed && !nak_ready && ack_owed;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_timer <= '0;
      request_owed <= 1'b0;
      confirm_owed <= 1'b0;
      confirm_epoch <= '0;
      nak_owed <= 1'b0;
      ack_owed <= 1'b0;
    end else begin
      if (cfg_valid && !synced && !sync_now) begin
        request_timer <= request_timer + 1'b1;
      end

      if (cfg_valid && !synced && !sync_now && (request_timer == '0)) begin
        request_owed <= 1'b1;
      end else if (send_request || sync_now) begin
        request_owed <= 1'b0;
      end

      if (sync_now) begin
        confirm_owed <= 1'b1;
        confirm_epoch <= f2_data[6:0];
      end else if (send_confirm) begin
        confirm_owed <= 1'b0;
      end

      // A nak whose gap has filled with nothing left behind it is dropped for
      // the ack, and the clock gate may close.
      if (store && !in_order) begin
        nak_owed <= 1'b1;
      end else if (send_nak || (out_of_order == 8'd0)) begin
        nak_owed <= 1'b0;
      end

      if (store || duplicate) begin
        ack_owed <= 1'b1;
      end else if (send_ack) begin
        ack_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 1'b1;
    end else begin
      pause <= !cfg_valid || (used > {1'b0, cfg_pause_words}) || (list_count > cfg_pause_packets);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      up_bc <= BC_NONE_PAUSED;
    end else if (send_confirm) begin
      up_bc <= bc_word(pause, BC_SYNC, {1'b1, confirm_epoch});
    end else if (send_request) begin
      up_bc <= bc_word(pause, BC_SYNC, 8'd0);
    end else if (send_nak) begin
      up_bc <= bc_word(pause, BC_NAK, expected);
    end else if (send_ack) begin
      up_bc <= bc_word(pause, BC_ACK, expected);
    end else begin
      up_bc <= bc_word(pause || !cfg_valid, BC_NONE, 8'd0);
    end
  end

  assign st_synced = synced;
  assign st_pause_sent = up_bc[15];

  // COUNTERS
  logic ev_packet;
  logic ev_crc_error;
  logic [1:0] ev_format_errors;
  logic ev_duplicate;
  logic ev_out_of_window;
  logic ev_no_space;
  logic ev_sync;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_format_errors <= '0;
      ev_duplicate <= 1'b0;
      ev_out_of_window <= 1'b0;
      ev_no_space <= 1'b0;
      ev_sync <= 1'b0;
    end else begin
      ev_packet <= list_push;
      ev_crc_error <= crc_error;
      ev_format_errors <= cfg_valid ? f2_format_errors : 2'd0;
      ev_duplicate <= duplicate;
      ev_out_of_window <= out_of_window;
      ev_no_space <= no_space;
      ev_sync <= sync_now;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_packets <= '0;
      cnt_crc_errors <= '0;
      cnt_format_errors <= '0;
      cnt_duplicates <= '0;
      cnt_out_of_window <= '0;
      cnt_no_space <= '0;
      cnt_syncs <= '0;
    end else begin
      cnt_packets <= saturate_add(cnt_packets, {1'b0, ev_packet});
      cnt_crc_errors <= saturate_add(cnt_crc_errors, {1'b0, ev_crc_error});
      cnt_format_errors <= saturate_add(cnt_format_errors, ev_format_errors);
      cnt_duplicates <= saturate_add(cnt_duplicates, {1'b0, ev_duplicate});
      cnt_out_of_window <= saturate_add(cnt_out_of_window, {1'b0, ev_out_of_window});
      cnt_no_space <= saturate_add(cnt_no_space, {1'b0, ev_no_space});
      cnt_syncs <= saturate_add(cnt_syncs, {1'b0, ev_sync});
    end
  end

  // GATE REQUEST
  // Gated flops see their first edge two cycles after a request, so the
  // hold count keeps the gate open across the one-cycle gaps that follow
  // each step, and the gate closes only after up_bc carries a word of kind
  // none with the current pause. The copy acknowledge rises as new levels
  // load and stays high for some cycles, so pause is taken again from them
  // while the link is idle.
  logic [2:0] hold;
  logic activity;

  assign activity = (word_kind != KIND_IDLE) || f2_end || owed_any || list_reclaim || rx_wake;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (activity) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  assign rx_clk_req = (in_word[65:64] != KIND_IDLE)
                   || (in2_word[65:64] != KIND_IDLE)
                   || (hold != 3'd0)
                   || in_packet
                   || owed_any
                   || (up_bc[14:13] != BC_NONE)
                   || (cfg_valid && pause)
                   || (cfg_valid && !synced)
                   || cfg_ack
                   || rx_wake;

endmodule
