// Storage-order list of the packets held in the receive ring.
module rpt_rx_list #(
  parameter int ENTRIES = 96
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
  input  logic       push,
  input  logic [8:0] push_slot,
  input  logic [5:0] push_words,
  input  logic       drop_uncommitted,
  input  logic [8:0] commit_slot,
  input  logic [8:0] release_slot,
  output logic [7:0] count,
  output logic       reclaim,
  output logic [5:0] reclaim_words
);

  localparam int IW = $clog2(ENTRIES);
  localparam logic [IW-1:0] LAST_INDEX = IW'(ENTRIES - 1);

  function automatic logic distance_msb(input logic [8:0] slot, input logic [8:0] reference);
    logic [8:0] distance;
    distance = slot - reference;
    return distance[8];
  endfunction

  // ENTRIES
  logic [ENTRIES-1:0][8:0] entry_slot;
  logic [ENTRIES-1:0][5:0] entry_words;
  logic [ENTRIES-1:0] entry_dropped;

  logic [IW-1:0] head;
  logic [IW-1:0] tail;

  // RECLAIM
  // The head entry is judged in one cycle and freed in the next, so a
  // reclaim is issued at most every second cycle and never twice for one
  // head.
  logic [8:0] head_slot;
  logic [8:0] head_age;
  logic head_released;
  logic head_free;
  logic issue;

  assign head_slot = entry_slot[head];
  assign head_age = head_slot - release_slot;
  assign head_released = head_age[8];
  assign head_free = entry_dropped[head] || head_released;
  assign issue = (count != 8'd0) && head_free && !reclaim && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reclaim <= 1'b0;
      reclaim_words <= '0;
    end else begin
      reclaim <= issue;
      reclaim_words <= entry_words[head];
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (reclaim) begin
        head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      end
      count <= count + {7'd0, push} - {7'd0, reclaim};
    end
  end

  // ENTRY STORE
  // Each entry has a clock gate of its own that opens only in a cycle that writes the entry.
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_gclk;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign entry_write[entry] = push && (tail == IW'(entry));

    rpt_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[entry]),
      .test_enable(scan_en),
      .gclk       (entry_gclk[entry])
    );

    always_ff @(posedge entry_gclk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_slot[entry] <= '0;
        entry_words[entry] <= '0;
      end else begin
        entry_slot[entry] <= push_slot;
        entry_words[entry] <= push_words;
      end
    end
  end

  // DROP MARKS
  // A sync drops every entry at or above the commit slot. Live slots lie
  // within 256 of the release slot, so bit 8 of the difference decides.
  logic [ENTRIES-1:0] uncommitted;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      uncommitted[i] = !distance_msb(entry_slot[i], commit_slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_dropped <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_write[i]) begin
          entry_dropped[i] <= 1'b0;
        end else if (drop_uncommitted && uncommitted[i]) begin
          entry_dropped[i] <= 1'b1;
        end
      end
    end
  end

endmodule
