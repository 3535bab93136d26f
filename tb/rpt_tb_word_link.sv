`timescale 1ns / 1ps

module rpt_tb_word_link (
  input  logic        clk,
  input  logic [65:0] word_in,
  output logic [65:0] word_out
);
  import rpt_tb_pkg::*;

  // SETTINGS
  int delay = 20;
  int seed = 1;
  int bit_error_ppm = 0;
  int word_loss_ppm = 0;
  int kind_error_ppm = 0;
  bit length_errors = 0;        // let random bit errors reach the length field
  int drop_seq[256];            // whole packets to lose, by sequence number
  int corrupt_seq[256];         // packets to send with a payload bit flipped
  int kind_to_sync_seq[256];    // packets whose last payload word turns into a sync-kind word
  int drop_sync = 0;            // sync words to lose
  int corrupt_sync = 0;         // sync words to send with a pattern bit flipped
  int hold_seq[256];            // packets held back and sent after the next packet
  int hold_gap = 0;             // idle words between that packet and the held one
  int late_seq[256];            // packets kept back until late_release
  bit late_release = 0;         // set to send the kept packets back to back in idle slots
  logic [65:0] inject[$];       // words sent in place of the next idle words

  // STATISTICS
  int injected = 0;
  int packets_lost = 0;

  logic [31:0] random_state = 32'h1;
  logic [65:0] line[$];
  bit dropping = 0;
  bit corrupting = 0;
  int kind_flip_at = -1;
  int word_index = 0;
  logic [65:0] held[$];
  int hold_state = 0;           // 0 none, 1 taking, 2 before the next packet, 3 in it, 4 after it
  int hold_count = 0;
  logic [65:0] late[$];
  bit late_taking = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      drop_seq[i] = 0;
      corrupt_seq[i] = 0;
      kind_to_sync_seq[i] = 0;
      hold_seq[i] = 0;
      late_seq[i] = 0;
    end
    random_state = random_seed(seed, 7);
    word_out = '0;
  end

  function automatic logic [65:0] scripted(logic [65:0] value);
    logic [7:0] seq;
    if (value[65:64] == KIND_HEADER) begin
      seq = value[7:0];
      dropping = drop_seq[seq] > 0;
      corrupting = corrupt_seq[seq] > 0;
      kind_flip_at = -1;
      word_index = 0;
      if (dropping) begin
        drop_seq[seq]--;
        packets_lost++;
      end
      if (corrupting) begin
        corrupt_seq[seq]--;
      end
      if (kind_to_sync_seq[seq] > 0) begin
        kind_to_sync_seq[seq]--;
        kind_flip_at = header_length(value[63:0]);
      end
    end else if (value[65:64] != KIND_BODY) begin
      dropping = 0;
      corrupting = 0;
      kind_flip_at = -1;
    end else begin
      word_index++;
    end
    if (value[65:64] == KIND_SYNC && drop_sync > 0) begin
      drop_sync--;
      injected++;
      return '0;
    end
    if (value[65:64] == KIND_SYNC && corrupt_sync > 0) begin
      corrupt_sync--;
      injected++;
      return value ^ (66'h1 << 40);
    end
    if (dropping) begin
      return '0;
    end
    if (corrupting && word_index == 1) begin
      injected++;
      return value ^ 66'h1;
    end
    if (kind_flip_at >= 0 && word_index == kind_flip_at) begin
      injected++;
      return value ^ {2'b01, 64'h0};
    end
    return value;
  endfunction

  // The held packet goes out in idle slots only, so the sender must stay idle after the next packet.
  function automatic logic [65:0] reordered(logic [65:0] value);
    logic [65:0] head;
    if (hold_state == 0 && value[65:64] == KIND_HEADER && hold_seq[value[7:0]] > 0) begin
      hold_seq[value[7:0]]--;
      held.delete();
      held.push_back(value);
      hold_state = 1;
      return '0;
    end
    if (hold_state == 1) begin
      if (value[65:64] == KIND_BODY) begin
        held.push_back(value);
        return '0;
      end
      hold_state = 2;
    end
    if (hold_state == 2 && value[65:64] == KIND_HEADER) begin
      hold_state = 3;
      return value;
    end
    if (hold_state == 3 && value[65:64] != KIND_BODY) begin
      hold_state = 4;
      hold_count = 0;
    end
    if (hold_state == 4 && value == '0) begin
      if (hold_count < hold_gap) begin
        hold_count++;
        return value;
      end
      head = held.pop_front();
      if (held.size() == 0) begin
        hold_state = 0;
      end
      return head;
    end
    return value;
  endfunction

  // Kept packets leave in their order, so the sender must stay idle while they go.
  function automatic logic [65:0] kept(logic [65:0] value);
    logic [65:0] head;
    if (value[65:64] == KIND_HEADER) begin
      late_taking = late_seq[value[7:0]] > 0;
      if (late_taking) begin
        late_seq[value[7:0]]--;
      end
    end else if (value[65:64] != KIND_BODY) begin
      late_taking = 0;
    end
    if (late_taking) begin
      late.push_back(value);
      return '0;
    end
    if (late_release && value == '0 && late.size() > 0) begin
      head = late.pop_front();
      if (late.size() == 0) begin
        late_release = 0;
      end
      return head;
    end
    return value;
  endfunction

  function automatic logic [65:0] injected_word(logic [65:0] value);
    if (inject.size() > 0 && value == '0) begin
      injected++;
      return inject.pop_front();
    end
    return value;
  endfunction

  function automatic logic [65:0] random_fault(logic [65:0] value);
    int position;
    if (random_chance(random_state, word_loss_ppm)) begin
      injected++;
      return '0;
    end
    if ((value[65:64] == KIND_HEADER || value[65:64] == KIND_BODY) && random_chance(random_state, kind_error_ppm)) begin
      injected++;
      return value ^ {random_below(random_state, 2) == 0 ? 2'b01 : 2'b10, 64'h0};
    end
    if (random_chance(random_state, bit_error_ppm)) begin
      position = random_below(random_state, 64);
      if (!length_errors && value[65:64] == KIND_HEADER && position >= 8 && position <= 13) begin
        position = 40;
      end
      injected++;
      return value ^ (66'h1 << position);
    end
    return value;
  endfunction

  always @(negedge clk) begin
    logic [65:0] head;
    line.push_back(random_fault(injected_word(kept(reordered(scripted(word_in))))));
    while (line.size() > delay) begin
      head = line.pop_front();
      word_out <= head;
    end
  end

endmodule
