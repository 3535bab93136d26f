`timescale 1ns / 1ps

package rpt_tb_ref;
  import rpt_tb_pkg::*;

  // OFFERED PACKETS
  typedef enum int {FATE_MAY, FATE_MUST, FATE_FORBIDDEN, FATE_DELIVERED} fate_t;

  rpt_packet offered[int];
  fate_t fate[int];
  int next_id = 1;
  int offer_queue[$];       // ids waiting for the upstream sender
  int local_queue[$];       // ids expected on m_axis, in order
  int forward_queue[$];     // ids expected downstream, in order
  int delivered_local = 0;
  int delivered_forward = 0;
  int link_hop = 0;         // HOP as loaded in the transmit domain

  // Acks reach the upstream sender after the backchannel delay. An ack is trusted as proof of a commit
  // only when it left the port after promote_after, because a reset flushes committed packets.
  realtime promote_after = 0;
  realtime ack_path_ns = 0;

  logic [31:0] packet_random = 32'h0;

  function automatic void seed(int value);
    packet_random = random_seed(value, 1);
  endfunction

  function automatic int offer(logic [7:0] hop, int length);
    rpt_packet packet;
    logic [31:0] high;
    packet = new(next_id);
    high = random_next(packet_random);
    packet.header = header_make(high, hop, random_next(packet_random) & 8'hFF,
                                random_next(packet_random) & 2'h3, length, 8'h00);
    for (int i = 0; i < length; i++) begin
      if (i == 0) begin
        packet.payload.push_back({next_id[31:0], random_next(packet_random)});
      end else begin
        packet.payload.push_back({random_next(packet_random), random_next(packet_random)});
      end
    end
    packet.is_local = (hop == link_hop[7:0]);
    offered[next_id] = packet;
    fate[next_id] = FATE_MAY;
    offer_queue.push_back(next_id);
    if (packet.is_local) begin
      local_queue.push_back(next_id);
    end else begin
      forward_queue.push_back(next_id);
    end
    next_id++;
    return next_id - 1;
  endfunction

  function automatic void promote(int id);
    if (fate.exists(id) && fate[id] == FATE_MAY) begin
      fate[id] = FATE_MUST;
    end
  endfunction

  function automatic void sender_acked(int id);
    if ($realtime - ack_path_ns > promote_after) begin
      promote(id);
    end
  endfunction

  // A reset of either link domain may lose every committed packet that has not left yet.
  function automatic void link_reset_started();
    foreach (fate[id]) begin
      if (fate[id] == FATE_MUST) begin
        fate[id] = FATE_MAY;
      end
    end
    promote_after = 1.0e12;
  endfunction

  function automatic void link_reset_settled();
    promote_after = $realtime;
  endfunction

  // The transmitter dropped an unacknowledged packet at the start of a sync episode.
  function automatic void downstream_dropped(int id);
    if (fate.exists(id) && fate[id] == FATE_MUST) begin
      fate[id] = FATE_MAY;
    end
  endfunction

  function automatic int must_pending();
    int count;
    count = 0;
    foreach (fate[id]) begin
      if (fate[id] == FATE_MUST) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int queued_total();
    return local_queue.size() + forward_queue.size();
  endfunction

  // DELIVERY CHECK
  function automatic void deliver(rpt_packet got, bit on_local);
    int id;
    int position;
    string route;
    id = got.id;
    route = on_local ? "m_axis" : "downstream";
    if (!offered.exists(id)) begin
      fail($sformatf("%s delivered a packet with unknown id %0d (header %h, %0d words)", route, id, got.header,
                     got.payload.size()));
      return;
    end
    if (!offered[id].same_content(got)) begin
      fail($sformatf("%s delivered packet %0d with changed content", route, id));
      return;
    end
    if (fate[id] == FATE_DELIVERED) begin
      fail($sformatf("%s delivered packet %0d a second time", route, id));
      return;
    end
    if (fate[id] == FATE_FORBIDDEN) begin
      fail($sformatf("%s delivered stale packet %0d", route, id));
      return;
    end
    if (offered[id].is_local != on_local) begin
      fail($sformatf("packet %0d for hop %0d went to %s", id, header_hop(got.header), route));
      return;
    end
    position = -1;
    if (on_local) begin
      foreach (local_queue[i]) begin
        if (local_queue[i] == id && position < 0) begin
          position = i;
        end
      end
    end else begin
      foreach (forward_queue[i]) begin
        if (forward_queue[i] == id && position < 0) begin
          position = i;
        end
      end
    end
    if (position < 0) begin
      fail($sformatf("%s delivered packet %0d out of order", route, id));
      return;
    end
    for (int i = 0; i < position; i++) begin
      int skipped;
      skipped = on_local ? local_queue[0] : forward_queue[0];
      if (fate[skipped] == FATE_MUST) begin
        fail($sformatf("%s skipped committed packet %0d before packet %0d", route, skipped, id));
      end
      if (fate[skipped] != FATE_DELIVERED) begin
        fate[skipped] = FATE_FORBIDDEN;
      end
      if (on_local) begin
        void'(local_queue.pop_front());
      end else begin
        void'(forward_queue.pop_front());
      end
      ring_forget(skipped);
    end
    if (on_local) begin
      void'(local_queue.pop_front());
      delivered_local++;
    end else begin
      void'(forward_queue.pop_front());
      delivered_forward++;
    end
    fate[id] = FATE_DELIVERED;
    ring_forget(id);
  endfunction

  function automatic void check_drained();
    foreach (fate[id]) begin
      if (fate[id] == FATE_MUST) begin
        fail($sformatf("committed packet %0d never left", id));
      end
    end
  endfunction

  // COUNTER EXPECTATIONS
  int count_min[COUNTER_COUNT];
  int count_max[COUNTER_COUNT];

  function automatic void count_event(counter_t index, bit certain);
    if (certain) begin
      count_min[index]++;
    end
    count_max[index]++;
  endfunction

  function automatic void count_clear(bit receive_side);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if ((i < TX_PACKETS) == receive_side) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
    end
  endfunction

  function automatic void count_widen(counter_t index, int extra);
    count_max[index] += extra;
  endfunction

  // RECEIVE MIRROR
  // Follows the receiver at the up_word port. It is exact while the ring is known to have room, and it
  // falls back to a loose mode, which only bounds the counters, when the release timing would decide.
  typedef enum int {MIRROR_UNSYNCED, MIRROR_STRICT, MIRROR_LOOSE} mirror_mode_t;

  mirror_mode_t mirror_mode = MIRROR_UNSYNCED;
  bit rx_loaded = 0;
  bit counts_loose = 0;
  int rx_window = 64;
  logic [7:0] expected = 8'h00;
  int stored_id[int];       // out-of-order packets by sequence offset from expected, keyed by sequence
  int stored_words[int];
  int ring_words[int];      // packets that can still hold ring space, by id
  int dropped[int];         // ids dropped by an upstream sync episode
  int loose_events = 0;
  int stored_duplicates = 0;  // second copies of stored out-of-order packets
  rpt_assembler mirror_assembler = new();

  function automatic void ring_forget(int id);
    if (ring_words.exists(id)) begin
      ring_words.delete(id);
    end
  endfunction

  function automatic int ring_upper();
    int total;
    total = 0;
    foreach (ring_words[id]) begin
      total += ring_words[id];
    end
    return total;
  endfunction

  function automatic int stored_lower();
    int total;
    total = 0;
    foreach (stored_words[seq]) begin
      total += stored_words[seq];
    end
    return total;
  endfunction

  function automatic void mirror_reset();
    mirror_mode = MIRROR_UNSYNCED;
    rx_loaded = 0;
    stored_id.delete();
    stored_words.delete();
    ring_words.delete();
    mirror_assembler.clear();
    count_clear(1);
    // The receiver may miss a header while its reset is being released and then count the rest of that
    // packet as stray body words.
    count_widen(RX_FORMAT_ERRORS, MAX_LENGTH + 2);
  endfunction

  function automatic void mirror_loosen();
    if (mirror_mode == MIRROR_STRICT) begin
      loose_events++;
    end
    mirror_mode = MIRROR_LOOSE;
    foreach (stored_id[seq]) begin
      ring_words[stored_id[seq]] = stored_words[seq];
    end
    stored_id.delete();
    stored_words.delete();
  endfunction

  // After a full drain the receiver holds nothing, so its expected sequence is the sender's next one.
  function automatic void mirror_requiet(logic [7:0] sender_next);
    if (mirror_mode == MIRROR_LOOSE) begin
      mirror_mode = MIRROR_STRICT;
      expected = sender_next;
      stored_id.delete();
      stored_words.delete();
      ring_words.delete();
    end
  endfunction

  function automatic void mirror_commit(int id);
    if ($realtime > promote_after) begin
      promote(id);
    end
  endfunction

  function automatic void mirror_store(rpt_packet packet, int offset);
    logic [7:0] seq;
    seq = packet.header[7:0];
    count_event(RX_PACKETS, 1);
    ring_words[packet.id] = packet.length() + 1;
    if (offset != 0) begin
      stored_id[int'(seq)] = packet.id;
      stored_words[int'(seq)] = packet.length() + 1;
      return;
    end
    mirror_commit(packet.id);
    expected = expected + 8'd1;
    while (stored_id.exists(int'(expected))) begin
      mirror_commit(stored_id[int'(expected)]);
      stored_id.delete(int'(expected));
      stored_words.delete(int'(expected));
      expected = expected + 8'd1;
    end
  endfunction

  function automatic void mirror_good(rpt_packet packet);
    int offset;
    int highest;
    int missing;
    logic [7:0] missing_seq;
    int needed;
    bit certain;
    certain = rx_loaded;
    if (mirror_mode == MIRROR_UNSYNCED) begin
      count_event(RX_OUT_OF_WINDOW, 0);
      return;
    end
    if (mirror_mode == MIRROR_LOOSE) begin
      count_event(RX_PACKETS, 0);
      count_event(RX_DUPLICATES, 0);
      count_event(RX_OUT_OF_WINDOW, 0);
      count_event(RX_NO_SPACE, 0);
      ring_words[packet.id] = packet.length() + 1;
      return;
    end
    // A stored packet is kept when the window is lowered later, so its second copy is a duplicate
    // wherever it now falls.
    offset = seq_offset(packet.header[7:0], expected);
    if (stored_id.exists(int'(packet.header[7:0]))) begin
      count_event(RX_DUPLICATES, certain);
      stored_duplicates++;
      return;
    end
    if (offset >= 256 - rx_window) begin
      count_event(RX_DUPLICATES, certain);
      return;
    end
    if (offset >= rx_window) begin
      count_event(RX_OUT_OF_WINDOW, certain);
      return;
    end
    highest = offset;
    foreach (stored_id[seq]) begin
      if (seq_offset(seq[7:0], expected) > highest) begin
        highest = seq_offset(seq[7:0], expected);
      end
    end
    // the sum wraps in eight bits before it becomes a key
    missing = 0;
    for (int d = 0; d < highest; d++) begin
      missing_seq = expected + d[7:0];
      if (d != offset && !stored_id.exists(int'(missing_seq))) begin
        missing++;
      end
    end
    needed = packet.length() + 1 + 33 * missing;
    if (ring_upper() + needed <= RING_WORDS && ring_words.size() + 1 + missing <= 64) begin
      mirror_store(packet, offset);
    end else if (stored_lower() + needed > RING_WORDS) begin
      count_event(RX_NO_SPACE, certain);
    end else begin
      mirror_loosen();
      count_event(RX_PACKETS, 0);
      count_event(RX_NO_SPACE, 0);
      ring_words[packet.id] = packet.length() + 1;
    end
  endfunction

  function automatic void mirror_sync();
    count_event(RX_SYNCS, rx_loaded);
    if (!rx_loaded) begin
      return;
    end
    if (mirror_mode == MIRROR_STRICT) begin
      foreach (stored_id[seq]) begin
        count_event(RX_FLUSHED, rx_loaded);
        fate[stored_id[seq]] = FATE_FORBIDDEN;
        ring_forget(stored_id[seq]);
      end
      foreach (dropped[id]) begin
        if (fate.exists(id) && fate[id] == FATE_MAY) begin
          fate[id] = FATE_FORBIDDEN;
          ring_forget(id);
        end
      end
    end else if (mirror_mode == MIRROR_LOOSE) begin
      count_widen(RX_FLUSHED, ring_words.size());
    end
    dropped.delete();
    stored_id.delete();
    stored_words.delete();
    expected = 8'h00;
    mirror_mode = MIRROR_STRICT;
  endfunction

  // The receiver confirmed a sync that arrived before its load was visible at up_bc.
  function automatic void mirror_confirmed();
    if (mirror_mode == MIRROR_UNSYNCED) begin
      expected = 8'h00;
      mirror_mode = MIRROR_STRICT;
      count_widen(RX_SYNCS, 1);
    end
  endfunction

  function automatic void sender_dropped(int id);
    dropped[id] = 1;
  endfunction

  function automatic void mirror_word(logic [65:0] word);
    rx_event_t event_kind;
    bit sync_cut;
    if (word[65:64] == KIND_SYNC && mirror_assembler.in_packet) begin
      sync_cut = 1;
    end else begin
      sync_cut = 0;
    end
    mirror_assembler.push(word);
    while (mirror_assembler.events.size() > 0) begin
      event_kind = mirror_assembler.events.pop_front();
      case (event_kind)
        EVENT_GOOD: begin
          mirror_good(mirror_assembler.good_packets.pop_front());
        end
        EVENT_CRC_ERROR: begin
          count_event(RX_CRC_ERRORS, rx_loaded && !counts_loose);
        end
        EVENT_TRUNCATED: begin
          count_event(RX_FORMAT_ERRORS, rx_loaded && !counts_loose && !sync_cut);
        end
        EVENT_STRAY_BODY: begin
          count_event(RX_FORMAT_ERRORS, rx_loaded && !counts_loose);
        end
        EVENT_BAD_SYNC: begin
          count_event(RX_FORMAT_ERRORS, rx_loaded && !counts_loose);
        end
        EVENT_SYNC: begin
          void'(mirror_assembler.sync_epochs.pop_front());
          mirror_sync();
        end
        EVENT_BAD_LENGTH: begin
          // where such a packet ends is not specified, so every receive count goes loose
          counts_loose = 1;
          for (int i = RX_CRC_ERRORS; i <= RX_FORMAT_ERRORS; i++) begin
            count_widen(counter_t'(i), 40);
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

endpackage
