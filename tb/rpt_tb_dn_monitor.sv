`timescale 1ns / 1ps

module rpt_tb_dn_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        all_rst_n,   // low while all three resets are asserted
  input  logic        armed,
  input  logic [65:0] word,
  input  logic [15:0] bc
);
  import rpt_tb_pkg::*;

  // SETTINGS
  int window = 64;              // WINDOW as loaded in the transmit domain
  int timeout = 1024;
  int holdoff = 128;
  int pause_grace = 24;         // cycles after pause during which a new packet may still start
  int request_grace = 120;      // cycles from a sync request to the first sync word
  bit episode_allowed = 0;      // a sync episode may start without a request
  int nak_start_limit = 9;      // cycles from a nak at dn_bc to its resend without contention

  // STATISTICS
  longint cycle = 0;
  int new_packets = 0;
  int resends = 0;
  int nak_resends_possible = 0;
  int timeout_resends_certain = 0;
  int episodes = 0;
  int sync_drops_min = 0;
  int sync_drops_max = 0;
  int bc_errors = 0;
  int bc_range_possible = 0;
  int non_idle_words = 0;
  int idle_words = 0;
  int resend_latency = -1;      // from the nak of the last nak-driven resend
  longint last_header_cycle = 0;

  // PORT VIEW OF THE SENDER
  logic [7:0] base = 8'd0;
  logic [7:0] next = 8'd0;
  bit in_episode = 0;
  bit request_pending = 0;
  longint request_cycle = 0;
  logic [6:0] epoch = 7'd0;     // kept across tx_rst_n
  bit epoch_cleared = 1;        // by all three resets at once, so that the next episode carries 1
  bit epoch_known = 0;          // a sync word seen since tx_rst_n
  bit sync_owed = 0;            // no packet before the first sync word after tx_rst_n
  longint last_sync_cycle = 0;
  int pause_run = 0;
  logic [65:0] sent_words[256][$];
  int sent_id[256];
  longint sent_cycle[256];
  longint freed_cycle[256];
  longint nak_cycle[256];
  int nak_state[256];           // 0 none, 1 nak may resend, 2 nak must resend
  rpt_assembler assembler = new();
  logic [65:0] current[$];
  bit current_resend = 0;
  logic [7:0] current_seq = 8'd0;
  bit reset_seen = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      sent_id[i] = 0;
      sent_cycle[i] = 0;
      freed_cycle[i] = -1000000;
      nak_cycle[i] = 0;
      nak_state[i] = 0;
    end
  end

  function automatic bit outstanding(logic [7:0] seq);
    return seq_offset(seq, base) < seq_offset(next, base);
  endfunction

  function automatic int words_outstanding();
    int total;
    total = 0;
    for (int offset = 0; offset < seq_offset(next, base); offset++) begin
      total += sent_words[base + offset[7:0]].size();
    end
    return total;
  endfunction

  function automatic void free_below(logic [7:0] limit);
    while (base != limit) begin
      freed_cycle[base] = cycle;
      base = base + 8'd1;
    end
  endfunction

  function automatic void take_bc(logic [15:0] value);
    logic [1:0] kind;
    logic [7:0] seq;
    if (!bc_good(value)) begin
      bc_errors++;
      return;
    end
    pause_run = value[15] ? pause_run + 1 : 0;
    kind = value[14:13];
    seq = value[12:5];
    if (kind == BC_SYNC) begin
      if (seq[7] && in_episode && epoch_known && seq[6:0] == epoch) begin
        in_episode = 0;
        base = 8'd0;
        next = 8'd0;
      end else if (!seq[7] && !in_episode && !request_pending) begin
        request_pending = 1;
        request_cycle = cycle;
      end
      return;
    end
    if (kind == BC_NONE) begin
      return;
    end
    if (in_episode || request_pending) begin
      bc_range_possible++;
      return;
    end
    if (kind == BC_ACK) begin
      if (seq_offset(seq, base) <= seq_offset(next, base)) begin
        free_below(seq);
      end else begin
        bc_range_possible++;
      end
    end
    if (kind == BC_NAK) begin
      if (outstanding(seq)) begin
        free_below(seq);
        if (cycle - sent_cycle[seq] >= holdoff + 8) begin
          if (nak_state[seq] != 2) begin
            nak_cycle[seq] = cycle;
          end
          nak_state[seq] = 2;
        end else if (cycle - sent_cycle[seq] >= holdoff - 8 && nak_state[seq] == 0) begin
          nak_cycle[seq] = cycle;
          nak_state[seq] = 1;
        end
      end else begin
        bc_range_possible++;
      end
    end
  endfunction

  // A resend goes ahead of new packets, so no new packet may start once a nak'd resend could have.
  function automatic void check_resends_first(logic [7:0] seq);
    logic [7:0] waiting;
    for (int offset = 0; offset < seq_offset(next, base); offset++) begin
      waiting = base + offset[7:0];
      if (nak_state[waiting] == 2 && cycle - nak_cycle[waiting] > nak_start_limit) begin
        fail($sformatf("dn_word started new packet %0d %0d cycles after a nak of packet %0d that was not resent",
                       seq, cycle - nak_cycle[waiting], waiting));
        nak_state[waiting] = 1;
      end
    end
  endfunction

  function automatic void packet_started(logic [65:0] header);
    logic [7:0] seq;
    seq = header[7:0];
    last_header_cycle = cycle;
    if (sync_owed) begin
      fail($sformatf("dn_word started packet %0d after tx_rst_n before a sync word", seq));
    end
    if (in_episode) begin
      fail($sformatf("dn_word started packet %0d during a sync episode", seq));
    end
    if (outstanding(seq) || cycle - freed_cycle[seq] < 64) begin
      current_resend = 1;
      resends++;
      if (nak_state[seq] != 0) begin
        nak_resends_possible++;
        resend_latency = int'(cycle - nak_cycle[seq]);
      end else if (cycle - sent_cycle[seq] >= timeout - 4) begin
        timeout_resends_certain++;
      end else begin
        fail($sformatf("dn_word resent packet %0d after %0d cycles without a nak (base %0d next %0d freed %0d)", seq, cycle - sent_cycle[seq], base, next, cycle - freed_cycle[seq]));
      end
    end else if (seq == next) begin
      current_resend = 0;
      check_resends_first(seq);
      if (pause_run > pause_grace) begin
        fail($sformatf("dn_word started new packet %0d while paused for %0d cycles", seq, pause_run));
      end
      if (seq_offset(next, base) >= window) begin
        fail($sformatf("dn_word exceeded the window of %0d with packet %0d", window, seq));
      end
      if (words_outstanding() + header_length(header[63:0]) + 2 > REPLAY_WORDS) begin
        fail($sformatf("dn_word exceeded the replay buffer with packet %0d", seq));
      end
      sent_words[seq].delete();
      next = next + 8'd1;
      new_packets++;
    end else begin
      fail($sformatf("dn_word sent sequence %0d, expected new %0d or outstanding from %0d", seq, next, base));
      current_resend = 0;
    end
    current_seq = seq;
    current.delete();
    sent_cycle[seq] = cycle;
    nak_state[seq] = 0;
  endfunction

  function automatic void packet_ended();
    if (current_resend) begin
      if (current.size() != sent_words[current_seq].size()) begin
        fail($sformatf("resend of packet %0d has a different length", current_seq));
        return;
      end
      foreach (current[i]) begin
        if (current[i] !== sent_words[current_seq][i]) begin
          fail($sformatf("resend of packet %0d differs in word %0d", current_seq, i));
          return;
        end
      end
    end else begin
      sent_words[current_seq] = current;
    end
  endfunction

  function automatic void take_word(logic [65:0] value);
    rx_event_t event_kind;
    if ($isunknown(value)) begin
      fail("dn_word is unknown");
      return;
    end
    if (value[65:64] == KIND_IDLE) begin
      idle_words++;
      if (value[63:0] != 0) begin
        fail("dn_word sent an idle word with non-zero data");
      end
    end else begin
      non_idle_words++;
    end
    if (value[65:64] == KIND_HEADER) begin
      packet_started(value);
    end
    if (value[65:64] == KIND_HEADER || value[65:64] == KIND_BODY) begin
      current.push_back(value);
      if (current.size() == 2) begin
        sent_id[current_seq] = packet_id(value[63:0]);
      end
    end
    assembler.push(value);
    while (assembler.events.size() > 0) begin
      event_kind = assembler.events.pop_front();
      case (event_kind)
        EVENT_GOOD: begin
          void'(assembler.good_packets.pop_front());
          packet_ended();
        end
        EVENT_SYNC: begin
          sync_seen(assembler.sync_epochs.pop_front());
        end
        EVENT_TRUNCATED: begin
          if (value[65:64] != KIND_SYNC || !(in_episode || request_pending || episode_allowed)) begin
            fail("dn_word truncated a packet");
          end
        end
        default: begin
          fail($sformatf("dn_word sent a malformed word or packet (event %0d)", event_kind));
        end
      endcase
    end
  endfunction

  function automatic void sync_seen(logic [6:0] value);
    int dropped;
    logic [6:0] epoch_next;
    string reason;
    if (in_episode && epoch_known && value == epoch) begin
      if (cycle - last_sync_cycle != SYNC_REPEAT) begin
        fail($sformatf("sync words %0d cycles apart", cycle - last_sync_cycle));
      end
      last_sync_cycle = cycle;
      return;
    end
    if (epoch_known && !request_pending && !episode_allowed) begin
      fail($sformatf("sync episode %0d started without a sync request", value));
    end
    // The epoch goes on counting through any one or two resets and clears only with all three.
    if (epoch_cleared) begin
      epoch_next = 7'd1;
      reason = "after all three resets";
    end else begin
      epoch_next = epoch + 7'd1;
      reason = $sformatf("after epoch %0d", epoch);
    end
    if (value != epoch_next) begin
      fail($sformatf("sync episode with epoch %0d, expected %0d %s", value, epoch_next, reason));
    end
    dropped = seq_offset(next, base);
    sync_drops_min += dropped > 0 ? dropped - 1 : 0;
    sync_drops_max += dropped;
    for (int offset = 0; offset < dropped; offset++) begin
      rpt_tb_ref::downstream_dropped(sent_id[base + offset[7:0]]);
    end
    epoch = value;
    epoch_cleared = 0;
    episode_allowed = 0;
    epoch_known = 1;
    sync_owed = 0;
    in_episode = 1;
    request_pending = 0;
    last_sync_cycle = cycle;
    episodes++;
  endfunction

  function automatic void clear();
    base = 8'd0;
    next = 8'd0;
    in_episode = 0;
    request_pending = 0;
    epoch_known = 0;
    sync_owed = 1;
    new_packets = 0;
    resends = 0;
    nak_resends_possible = 0;
    timeout_resends_certain = 0;
    episodes = 0;
    sync_drops_min = 0;
    sync_drops_max = 0;
    bc_errors = 0;
    bc_range_possible = 0;
    pause_run = 0;
    assembler.clear();
    for (int i = 0; i < 256; i++) begin
      nak_state[i] = 0;
      freed_cycle[i] = -1000000;
    end
  endfunction

  // MAIN LOOP
  always @(negedge clk) begin
    cycle++;
    if (!all_rst_n) begin
      epoch_cleared = 1;
    end
    if (!rst_n) begin
      reset_seen = 1;
      if (armed && word !== '0) begin
        fail("dn_word is not idle during tx_rst_n");
      end
      clear();
    end else if (armed && reset_seen) begin
      take_word(word);
      take_bc(bc);
      if (request_pending && epoch_known && cycle - request_cycle > request_grace) begin
        fail("no sync episode followed a sync request");
        request_pending = 0;
      end
    end
  end

endmodule
