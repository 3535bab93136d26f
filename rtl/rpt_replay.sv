// Replay ring, packet table, backchannel decode and sync episodes of the sender.
module rpt_replay
  import rpt_pkg::*;
#(
  parameter int WINDOW = 96
) (
  input  logic        clk,
  input  logic        replay_gclk,
  input  logic        rst_n,
  input  logic        epoch_rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_window,
  input  logic [15:0] cfg_timeout,
  input  logic [15:0] cfg_holdoff,

  input  logic [15:0] dn_bc,
  output logic        replay_clk_req,

  output logic [15:0] cnt_nak_resends,
  output logic [15:0] cnt_timeout_resends,
  output logic [15:0] cnt_bc_errors,
  output logic [15:0] cnt_bc_range,
  output logic [15:0] cnt_sync_drops,
  output logic [15:0] cnt_sync_episodes,
  output logic        st_sync_running,
  output logic        st_pause_received,

  // FROM THE TRANSMITTER
  input  logic        tx_busy,
  input  logic        tx_quiet,
  input  logic        new_start,
  input  logic [5:0]  new_length,
  input  logic        ring_wr_en,
  input  logic [63:0] ring_wr_data,
  input  logic        sync_sent,

  // TO THE TRANSMITTER
  output logic        replay_busy,
  output logic        new_allowed,
  output logic [9:0]  ring_space,
  output logic [7:0]  next_seq,
  output logic        resend_valid,
  output logic        resend_first,
  output logic [63:0] resend_data,
  output logic        sync_send,
  output logic [6:0]  sync_epoch
);

  localparam int SW = $clog2(WINDOW);                     // slot index width
  localparam logic [SW-1:0] LAST_SLOT = SW'(WINDOW - 1);
  localparam logic [7:0] WINDOW_8 = 8'(WINDOW);
  localparam logic [15:0] BC_QUIET = bc_word(1'b0, BC_NONE, 8'd0);
  localparam logic [5:0] SYNC_GAP = 6'd62;                // 64 cycles from sync word to sync word
  localparam logic [16:0] TIME_NEW = 17'd2;               // accept to header at dn_word
  localparam logic [16:0] TIME_RESEND = 17'd3;            // first read to header at dn_word
  localparam logic [16:0] TIME_NAK = 17'd2;               // nak at dn_bc to decode stage

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_DESC,
    ENGINE_START,
    ENGINE_READ
  } engine_state_t;

  function automatic logic [15:0] count_add(input logic [15:0] value, input logic [7:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {9'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [SW-1:0] slot_inc(input logic [SW-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + SW'(1);
  endfunction

  function automatic logic bc_wakes(input logic [15:0] word, input logic pause_now);
    return !bc_valid(word) || (word[14:13] != BC_NONE) || (word[15] != pause_now);
  endfunction

  // Stamps are set up to three cycles ahead of the timer, so a difference
  // in the top 64 values counts as not yet started.
  function automatic logic time_reached(input logic [16:0] elapsed, input logic [15:0] limit);
    return (elapsed >= {1'b0, limit}) && (elapsed[16:6] != '1);
  endfunction

  // BACKCHANNEL INPUT (always on)
  logic [15:0] bc_in;
  logic [15:0] bc_hold;

  // DECODE STAGE
  logic        decode_live;
  logic        decode_check_ok;
  logic        decode_pause;
  logic [1:0]  decode_kind;
  logic [7:0]  decode_seq;
  logic [16:0] decode_arrival;

  // SEQUENCE STATE
  logic [7:0]  base;
  logic [7:0]  next;
  logic [7:0]  outstanding;
  logic [7:0]  acked;               // acknowledged, space not yet freed
  logic [SW-1:0] base_slot;
  logic [SW-1:0] next_slot;
  logic [SW-1:0] tail_slot;
  logic [7:0]  slot_bias;           // base_slot - base
  logic [7:0]  slot_bias_wrap;      // base_slot - WINDOW - base
  logic        pause_received;
  logic [16:0] timer;

  // PACKET TABLE
  logic [WINDOW-1:0][16:0] table_stamp;
  logic [WINDOW-1:0][5:0] table_length;
  logic [WINDOW-1:0] nak_pending;
  logic [WINDOW-1:0] slot_new;
  logic [WINDOW-1:0] slot_resend;
  logic [WINDOW-1:0] slot_gclk;

  // RING
  logic [8:0]  alloc_ptr;
  logic [8:0]  write_ptr;
  logic        desc_write_valid;
  logic [7:0]  desc_write_seq;
  logic [31:0] desc_write_data;

  // SYNC
  logic        sync_owed;
  logic        sync_running;
  logic [6:0]  epoch;
  logic [5:0]  sync_timer;
  logic [7:0]  drops_left;

  // NAK PIPELINE
  logic        nak_slot_valid;
  logic [SW-1:0] nak_slot;
  logic [7:0]  nak_seq;
  logic [16:0] nak_arrival;
  logic        nak_slot_desc;
  logic        nak_check_valid;
  logic [SW-1:0] nak_check_slot;
  logic [7:0]  nak_check_seq;
  logic [16:0] nak_elapsed;
  logic        nak_check_desc;
  logic        nak_check_reread;    // descriptor arrives one cycle after the check

  // PARKED NAK
  logic        parked_valid;
  logic [7:0]  parked_seq;
  logic [SW-1:0] parked_slot;
  logic        parked_ready;        // descriptor held in parked_desc
  logic        parked_arrives;      // descriptor at desc_rd_data in this cycle
  logic [14:0] parked_desc;

  // TIMEOUT SCAN
  logic [7:0]  scan_seq;
  logic [SW-1:0] scan_slot;
  logic        scan_look_valid;
  logic [7:0]  scan_look_seq;
  logic [SW-1:0] scan_look_slot;
  logic [16:0] scan_look_stamp;
  logic        scan_look_nak;
  logic        scan_pick_valid;
  logic [7:0]  scan_pick_seq;
  logic [SW-1:0] scan_pick_slot;
  logic        scan_pick_nak;

  // RESEND ENGINE
  engine_state_t engine_state;
  logic [SW-1:0] engine_slot;
  logic        engine_nak;
  logic [8:0]  read_addr;
  logic [5:0]  reads_left;
  logic        read_stage1;
  logic        read_stage1_first;
  logic        read_stage2;
  logic        read_stage2_first;

  // MACRO PORTS
  logic        desc_en;
  logic [7:0]  desc_addr;
  logic [31:0] desc_rd_data;
  logic        word_en;
  logic [8:0]  word_addr;
  logic        read_issue;
  logic [8:0]  read_issue_addr;

  // DECODE
  logic        word_ok;
  logic        word_ack;
  logic        word_nak;
  logic        word_sync_request;
  logic        word_sync_confirm;
  logic [7:0]  decode_offset;
  logic        ack_in_range;
  logic        nak_in_range;
  logic        advance;
  logic        range_error;
  logic [7:0]  slot_sum;
  logic [SW-1:0] slot_sum_wrap;
  logic        slot_wraps;
  logic [SW-1:0] decode_slot;
  logic        sync_start;
  logic        sync_end;
  logic        nak_in_flight;

  // ALLOCATION AND RETIRE
  logic [7:0]  next_after;
  logic [SW-1:0] next_slot_after;
  logic [7:0]  outstanding_after;
  logic        retire;
  logic [9:0]  retire_words;
  logic [7:0]  acked_add;

  // RESEND START
  logic        engine_idle;
  logic        engine_cancel;
  logic        fast_desc_read;
  logic        nak_reread;
  logic        fast_go;
  logic        nak_queue;
  logic        parked_owed;
  logic        parked_go;
  logic        parked_load;
  logic [14:0] start_desc;
  logic        scan_pick_in_range;
  logic        scan_go;
  logic        scan_drop;
  logic        scan_look_due;
  logic        start_read;
  logic [SW-1:0] start_slot;
  logic        start_nak;
  logic        any_nak_pending;
  logic [7:0]  scan_offset;
  logic        scan_in_range;

  // BACKCHANNEL INPUT STAGES
  // Two always-on stages hold a word for the two cycles that the replay
  // gate needs to open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_in <= BC_QUIET;
      bc_hold <= BC_QUIET;
    end else begin
      bc_in <= dn_bc;
      bc_hold <= bc_in;
    end
  end

  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      decode_live <= 1'b0;
      decode_check_ok <= 1'b1;
      decode_pause <= 1'b0;
      decode_kind <= BC_NONE;
      decode_seq <= '0;
      decode_arrival <= '0;
    end else begin
      decode_live <= bc_wakes(bc_hold, pause_received);
      decode_check_ok <= bc_valid(bc_hold);
      decode_pause <= bc_hold[15];
      decode_kind <= bc_hold[14:13];
      decode_seq <= bc_hold[12:5];
      decode_arrival <= timer - TIME_NAK;
    end
  end

  // DECODE
  assign word_ok = decode_check_ok;
  assign word_ack = word_ok && (decode_kind == BC_ACK) && !sync_running && !sync_owed;
  assign word_nak = word_ok && (decode_kind == BC_NAK) && !sync_running && !sync_owed;
  assign word_sync_request = word_ok && (decode_kind == BC_SYNC) && !decode_seq[7];
  assign word_sync_confirm = word_ok && (decode_kind == BC_SYNC) && decode_seq[7]
                             && (decode_seq[6:0] == epoch) && sync_running;

  assign decode_offset = decode_seq - base;
  assign ack_in_range = (decode_offset <= outstanding);
  assign nak_in_range = (decode_offset < outstanding);
  assign advance = (word_ack && ack_in_range) || (word_nak && nak_in_range);
  assign range_error = (word_ack && !ack_in_range) || (word_nak && !nak_in_range);

  // Slot of an in-range sequence without a modulo: both candidates are one
  // add away from the sequence, and the first one is below 2 * WINDOW.
  assign slot_sum = decode_seq + slot_bias;
  assign slot_sum_wrap = SW'(decode_seq + slot_bias_wrap);
  assign slot_wraps = (slot_sum >= WINDOW_8);
  assign decode_slot = slot_wraps ? slot_sum_wrap : slot_sum[SW-1:0];

  assign sync_start = cfg_valid && !sync_running && (sync_owed || word_sync_request);
  assign sync_end = word_sync_confirm;

  // ALLOCATION AND RETIRE
  assign next_after = next + {7'b0, new_start};
  assign next_slot_after = new_start ? slot_inc(next_slot) : next_slot;
  assign outstanding_after = outstanding + {7'b0, new_start};

  assign retire = (acked != 8'd0) && !(!engine_idle && (engine_slot == tail_slot));
  assign retire_words = {4'b0, table_length[tail_slot]} + 10'd2;

  always_comb begin
    if (sync_start) begin
      acked_add = outstanding_after;
    end else if (advance) begin
      acked_add = decode_offset;
    end else begin
      acked_add = 8'd0;
    end
  end

  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      next <= '0;
      outstanding <= '0;
      acked <= '0;
      base_slot <= '0;
      next_slot <= '0;
      tail_slot <= '0;
      slot_bias <= '0;
      slot_bias_wrap <= -WINDOW_8;
      pause_received <= 1'b0;
      timer <= '0;
      alloc_ptr <= '0;
      write_ptr <= '0;
      ring_space <= 10'd512;
    end else begin
      timer <= timer + 17'd1;

      if (word_ok) begin
        pause_received <= decode_pause;
      end

      if (ring_wr_en) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (new_start) begin
        alloc_ptr <= alloc_ptr + {3'b0, new_length} + 9'd2;
      end
      ring_space <= ring_space
                    - (new_start ? {4'b0, new_length} + 10'd2 : 10'd0)
                    + (retire ? retire_words : 10'd0);

      if (retire) begin
        tail_slot <= slot_inc(tail_slot);
      end
      acked <= acked + acked_add - {7'b0, retire};

      next_slot <= next_slot_after;
      if (sync_start) begin
        next <= next_after;
        base <= next_after;
        base_slot <= next_slot_after;
        slot_bias <= 8'(next_slot_after) - next_after;
        slot_bias_wrap <= 8'(next_slot_after) - WINDOW_8 - next_after;
        outstanding <= '0;
      end else if (sync_end) begin
        next <= '0;
        base <= '0;
        base_slot <= next_slot;
        slot_bias <= 8'(next_slot);
        slot_bias_wrap <= 8'(next_slot) - WINDOW_8;
        outstanding <= '0;
      end else if (advance) begin
        next <= next_after;
        base <= decode_seq;
        base_slot <= decode_slot;
        if (slot_wraps) begin
          slot_bias <= slot_bias_wrap;
          slot_bias_wrap <= slot_bias_wrap - WINDOW_8;
        end
        outstanding <= next_after - decode_seq;
      end else begin
        next <= next_after;
        outstanding <= outstanding_after;
      end
    end
  end

  assign next_seq = next;

  // DESCRIPTOR WRITE
  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write_valid <= 1'b0;
    end else begin
      desc_write_valid <= new_start;
    end
  end

  always_ff @(posedge replay_gclk) begin
    if (new_start) begin
      desc_write_seq <= next;
      desc_write_data <= {17'b0, new_length, alloc_ptr};
    end
  end

  // SYNC EPISODES
  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sync_owed <= 1'b1;
      sync_running <= 1'b0;
      sync_send <= 1'b0;
      sync_timer <= '0;
      drops_left <= '0;
    end else begin
      if (sync_start) begin
        sync_owed <= 1'b0;
        sync_running <= 1'b1;
        sync_send <= 1'b1;
      end else if (sync_end) begin
        sync_running <= 1'b0;
        sync_send <= 1'b0;
      end else if (sync_sent) begin
        sync_send <= 1'b0;
        sync_timer <= SYNC_GAP;
      end else if (sync_running && !sync_send) begin
        if (sync_timer == 6'd0) begin
          sync_send <= 1'b1;
        end else begin
          sync_timer <= sync_timer - 6'd1;
        end
      end

      // dropped packets are counted one per cycle
      if (sync_start) begin
        drops_left <= drops_left + outstanding_after;
      end else if (drops_left != 8'd0) begin
        drops_left <= drops_left - 8'd1;
      end
    end
  end

  // EPOCH
  // Cleared only while all three resets are asserted, so that a confirmation
  // of an earlier episode never ends a later one. A simulator that starts the
  // reset synchronizer at 0 shows no falling edge at power-up, and the reset
  // is then taken on the edges that the replay gate passes while tx_rst_n is low.
  always_ff @(posedge replay_gclk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      epoch <= '0;
    end else if (sync_start) begin
      epoch <= epoch + 7'd1;
    end
  end

  assign sync_epoch = epoch;
  assign st_sync_running = sync_running;
  assign st_pause_received = pause_received;

  // NAK PIPELINE
  // The descriptor is read as soon as a nak is decoded, before its range and
  // hold-off are known, so that the first resent word leaves 8 cycles after
  // the nak. A read lost to a descriptor write is repeated one stage later,
  // ahead of the next nak's read, so that every nak has its descriptor by
  // the cycle after its check. The write cannot recur there, because the
  // packet it started is still in progress and a nak holds back new ones.
  assign nak_reread = nak_slot_valid && !nak_slot_desc && !desc_write_valid;
  assign fast_desc_read = word_nak && !desc_write_valid && !nak_reread;

  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      nak_slot_valid <= 1'b0;
      nak_slot <= '0;
      nak_seq <= '0;
      nak_arrival <= '0;
      nak_slot_desc <= 1'b0;
      nak_check_valid <= 1'b0;
      nak_check_slot <= '0;
      nak_check_seq <= '0;
      nak_elapsed <= '0;
      nak_check_desc <= 1'b0;
      nak_check_reread <= 1'b0;
    end else begin
      nak_slot_valid <= word_nak && nak_in_range && !sync_start;
      nak_slot <= decode_slot;
      nak_seq <= decode_seq;
      nak_arrival <= decode_arrival;
      nak_slot_desc <= fast_desc_read;

      nak_check_valid <= nak_slot_valid && !sync_running && !sync_start;
      nak_check_slot <= nak_slot;
      nak_check_seq <= nak_seq;
      // Take the new stamp when a resend of this slot starts now, because the
      // table write lands at this edge and the resend answers the nak.
      if (start_read && (start_slot == nak_slot)) begin
        nak_elapsed <= nak_arrival - timer - TIME_RESEND;
      end else begin
        nak_elapsed <= nak_arrival - table_stamp[nak_slot];
      end
      nak_check_desc <= nak_slot_desc;
      nak_check_reread <= nak_reread;
    end
  end

  assign engine_idle = (engine_state == ENGINE_IDLE);
  assign nak_in_flight = word_nak || nak_slot_valid || nak_check_valid;

  assign fast_go = nak_check_valid && time_reached(nak_elapsed, cfg_holdoff) && nak_check_desc
                   && engine_idle && tx_quiet && !sync_running && !sync_start;
  assign nak_queue = nak_check_valid && time_reached(nak_elapsed, cfg_holdoff) && !fast_go
                     && !sync_running && !sync_start;

  // PARKED NAK
  // A nak that passes its hold-off while a new packet or a resend is still
  // going out waits here with its descriptor, and starts in the first cycle
  // in which no new word is left to write. A nak moves base to its own
  // sequence and base only moves forward until a sync, so the parked nak is
  // owed exactly while base equals its sequence. A later nak that parks
  // therefore names the same packet or has acknowledged the one it replaces,
  // and a nak that starts from the check stage in the same cycle as the
  // parked one names the same packet. A nak without a descriptor read stays
  // with the timeout scan.
  assign parked_owed = (parked_seq == base);
  assign parked_go = parked_valid && (parked_ready || parked_arrives) && parked_owed
                     && engine_idle && tx_quiet && !sync_running && !sync_start;
  assign parked_load = nak_queue && (nak_check_desc || nak_check_reread)
                       && !(start_read && (start_slot == nak_check_slot));

  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      parked_valid <= 1'b0;
      parked_ready <= 1'b0;
      parked_arrives <= 1'b0;
    end else if (sync_start || sync_running) begin
      parked_valid <= 1'b0;
      parked_ready <= 1'b0;
      parked_arrives <= 1'b0;
    end else if (parked_load) begin
      parked_valid <= 1'b1;
      parked_ready <= nak_check_desc;
      parked_arrives <= nak_check_reread;
    end else begin
      if (!parked_owed || (start_read && (start_slot == parked_slot))) begin
        parked_valid <= 1'b0;
      end
      if (parked_arrives) begin
        parked_ready <= 1'b1;
      end
      parked_arrives <= 1'b0;
    end
  end

  always_ff @(posedge replay_gclk) begin
    if (parked_load) begin
      parked_seq <= nak_check_seq;
      parked_slot <= nak_check_slot;
    end
    if (parked_load ? nak_check_desc : parked_arrives) begin
      parked_desc <= desc_rd_data[14:0];
    end
  end

  // TIMEOUT SCAN
  assign scan_offset = scan_seq - base;
  assign scan_in_range = (scan_offset < outstanding);
  assign any_nak_pending = |nak_pending;

  assign scan_pick_in_range = ((scan_pick_seq - base) < outstanding);
  assign scan_go = scan_pick_valid && scan_pick_in_range && (scan_pick_nak || !any_nak_pending)
                   && engine_idle && tx_quiet && !nak_in_flight && !desc_write_valid && !parked_valid
                   && !sync_running && !sync_start;
  // A pick of the slot being resent was looked up before its stamp moved.
  assign scan_drop = scan_pick_valid && !scan_go
                     && (!scan_pick_in_range || sync_running || (!scan_pick_nak && any_nak_pending)
                         || (!engine_idle && (scan_pick_slot == engine_slot)));
  assign scan_look_due = scan_look_valid
                         && (scan_look_nak || time_reached(timer - scan_look_stamp, cfg_timeout));

  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_seq <= '0;
      scan_slot <= '0;
      scan_look_valid <= 1'b0;
      scan_look_seq <= '0;
      scan_look_slot <= '0;
      scan_look_nak <= 1'b0;
      scan_pick_valid <= 1'b0;
      scan_pick_seq <= '0;
      scan_pick_slot <= '0;
      scan_pick_nak <= 1'b0;
    end else begin
      if (scan_in_range && (scan_seq + 8'd1 != next)) begin
        scan_seq <= scan_seq + 8'd1;
        scan_slot <= slot_inc(scan_slot);
      end else begin
        scan_seq <= base;
        scan_slot <= base_slot;
      end

      scan_look_valid <= scan_in_range;
      scan_look_seq <= scan_seq;
      scan_look_slot <= scan_slot;
      scan_look_nak <= nak_pending[scan_slot];

      if (!scan_pick_valid || scan_go || scan_drop) begin
        scan_pick_valid <= scan_look_due;
        scan_pick_seq <= scan_look_seq;
        scan_pick_slot <= scan_look_slot;
        scan_pick_nak <= scan_look_nak;
      end
    end
  end

  always_ff @(posedge replay_gclk) begin
    scan_look_stamp <= table_stamp[scan_slot];
  end

  // RESEND ENGINE
  // A scan pick reads its descriptor first, so its first word read comes two
  // cycles later. A nak's descriptor was read in the decode stage.
  // A sync start cancels a resend that has not issued its first read, because
  // its header would leave after the sync word. One already reading finishes,
  // as the transmit mux holds the sync word behind it.
  assign engine_cancel = sync_start && ((engine_state == ENGINE_DESC) || (engine_state == ENGINE_START));
  assign start_read = fast_go || parked_go || ((engine_state == ENGINE_START) && !engine_cancel);
  assign start_slot = fast_go ? nak_check_slot : (parked_go ? parked_slot : engine_slot);
  assign start_nak = fast_go || parked_go || engine_nak;
  assign start_desc = (parked_go && parked_ready) ? parked_desc : desc_rd_data[14:0];

  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_slot <= '0;
      engine_nak <= 1'b0;
      read_addr <= '0;
      reads_left <= '0;
      read_stage1 <= 1'b0;
      read_stage1_first <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage2_first <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (fast_go) begin
            engine_state <= ENGINE_READ;
            engine_slot <= nak_check_slot;
            engine_nak <= 1'b1;
          end else if (parked_go) begin
            engine_state <= ENGINE_READ;
            engine_slot <= parked_slot;
            engine_nak <= 1'b1;
          end else if (scan_go) begin
            engine_state <= ENGINE_DESC;
            engine_slot <= scan_pick_slot;
            engine_nak <= scan_pick_nak;
          end
        end
        ENGINE_DESC: begin
          engine_state <= ENGINE_START;
        end
        ENGINE_START: begin
          engine_state <= ENGINE_READ;
        end
        ENGINE_READ: begin
          if (reads_left == 6'd1) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
      if (engine_cancel) begin
        engine_state <= ENGINE_IDLE;
      end

      if (start_read) begin
        read_addr <= start_desc[8:0] + 9'd1;
        reads_left <= start_desc[14:9] + 6'd1;
      end else if (read_issue) begin
        read_addr <= read_addr + 9'd1;
        reads_left <= reads_left - 6'd1;
      end

      read_stage1 <= read_issue;
      read_stage1_first <= start_read;
      read_stage2 <= read_stage1;
      read_stage2_first <= read_stage1_first;
    end
  end

  assign read_issue = start_read || (engine_state == ENGINE_READ);
  assign read_issue_addr = start_read ? start_desc[8:0] : read_addr;

  assign resend_valid = read_stage2;
  assign resend_first = read_stage2_first;

  // PACKET TABLE
  // Each slot has a clock gate of its own that opens only in a cycle that writes the slot, so a
  // resend stamp is loaded whenever the gate opens without a new packet.
  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_table
    assign slot_new[slot] = new_start && (next_slot == SW'(slot));
    assign slot_resend[slot] = start_read && (start_slot == SW'(slot));

    rpt_clock_gate u_slot_gate (
      .clk        (replay_gclk),
      .enable     (slot_new[slot] || slot_resend[slot]),
      .test_enable(scan_en),
      .gclk       (slot_gclk[slot])
    );

    always_ff @(posedge slot_gclk[slot]) begin
      if (slot_new[slot]) begin
        table_stamp[slot] <= timer + TIME_NEW;
        table_length[slot] <= new_length;
      end else begin
        table_stamp[slot] <= timer + TIME_RESEND;
      end
    end

    always_ff @(posedge replay_gclk or negedge rst_n) begin
      if (!rst_n) begin
        nak_pending[slot] <= 1'b0;
      end else if (sync_start
                   || slot_new[slot]
                   || slot_resend[slot]
                   || (retire && (tail_slot == SW'(slot)))) begin
        nak_pending[slot] <= 1'b0;
      end else if (nak_queue && (nak_check_slot == SW'(slot))) begin
        nak_pending[slot] <= 1'b1;
      end
    end
  end

  // MACROS
  assign desc_en = desc_write_valid || nak_reread || fast_desc_read || scan_go;

  always_comb begin
    if (desc_write_valid) begin
      desc_addr = desc_write_seq;
    end else if (nak_reread) begin
      desc_addr = nak_seq;
    end else if (fast_desc_read) begin
      desc_addr = decode_seq;
    end else begin
      desc_addr = scan_pick_seq;
    end
  end

  rpt_sram_1p_256x32 u_desc (
    .clk     (replay_gclk),
    .en      (desc_en),
    .wr      (desc_write_valid),
    .addr    (desc_addr),
    .wr_data (desc_write_data),
    .rd_data (desc_rd_data),
    .scan_en (scan_en)
  );

  assign word_en = ring_wr_en || read_issue;
  assign word_addr = ring_wr_en ? write_ptr : read_issue_addr;

  rpt_sram_1p_512x32 u_word0 (
    .clk     (replay_gclk),
    .en      (word_en),
    .wr      (ring_wr_en),
    .addr    (word_addr),
    .wr_data (ring_wr_data[31:0]),
    .rd_data (resend_data[31:0]),
    .scan_en (scan_en)
  );

  rpt_sram_1p_512x32 u_word1 (
    .clk     (replay_gclk),
    .en      (word_en),
    .wr      (ring_wr_en),
    .addr    (word_addr),
    .wr_data (ring_wr_data[63:32]),
    .rd_data (resend_data[63:32]),
    .scan_en (scan_en)
  );

  // NEW PACKET ADMISSION
  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      new_allowed <= 1'b0;
    end else begin
      new_allowed <= cfg_valid && !sync_owed && !sync_running && !sync_start && !pause_received
                     && (outstanding < cfg_window)
                     && ({1'b0, acked} + {1'b0, outstanding} < 9'(WINDOW))
                     && engine_idle && !nak_in_flight && !scan_look_due && !scan_pick_valid && !any_nak_pending;
    end
  end

  // COUNTERS
  always_ff @(posedge replay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_nak_resends <= '0;
      cnt_timeout_resends <= '0;
      cnt_bc_errors <= '0;
      cnt_bc_range <= '0;
      cnt_sync_drops <= '0;
      cnt_sync_episodes <= '0;
    end else begin
      cnt_nak_resends <= count_add(cnt_nak_resends, {7'b0, start_read && start_nak});
      cnt_timeout_resends <= count_add(cnt_timeout_resends, {7'b0, start_read && !start_nak});
      cnt_bc_errors <= count_add(cnt_bc_errors, {7'b0, !word_ok});
      cnt_bc_range <= count_add(cnt_bc_range, {7'b0, range_error});
      cnt_sync_drops <= count_add(cnt_sync_drops, {7'b0, drops_left != 8'd0});
      cnt_sync_episodes <= count_add(cnt_sync_episodes, {7'b0, sync_start});
    end
  end

  // GATE REQUEST
  assign replay_busy = bc_wakes(bc_in, pause_received) || bc_wakes(bc_hold, pause_received)
                       || decode_live || nak_slot_valid || nak_check_valid
                       || !engine_idle || read_stage1 || read_stage2
                       || (outstanding != 8'd0) || (acked != 8'd0) || (drops_left != 8'd0)
                       || sync_running || (sync_owed && cfg_valid) || sync_send
                       || desc_write_valid || scan_pick_valid || any_nak_pending || parked_valid;
  assign replay_clk_req = replay_busy || tx_busy;

endmodule
