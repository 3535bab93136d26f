// Hop match, local buffer and AXI4-Stream output of the released packets.
module rpt_extract
  import rpt_pkg::*;
(
  input  logic        clk,
  input  logic        fwd_gclk,
  input  logic        local_gclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_hop,

  // RELEASE STREAM
  input  logic        rel_valid,
  input  logic [63:0] rel_data,
  input  logic        rel_first,
  input  logic        rel_last,
  output logic        rel_ready,

  // AXI4-STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // FORWARD STREAM
  output logic        fwd_valid,
  output logic [63:0] fwd_data,
  output logic        fwd_first,
  output logic        fwd_last,
  input  logic        fwd_ready,

  output logic        fwd_clk_req,
  output logic        local_clk_req,
  output logic [15:0] cnt_local
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [8:0] LOCAL_WORDS = 9'd256;

  // INPUT QUEUE (forward gate)
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0] queue_gclk;
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_local;
  logic [1:0]  queue_wr_ptr;
  logic [1:0]  queue_rd_ptr;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;

  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        head_local;

  logic        route_local;      // packet in progress goes to the local buffer
  logic        local_room;
  logic        take_local;
  logic        take_fwd;

  logic        fwd_spare_valid;
  logic [63:0] fwd_spare_data;
  logic        fwd_spare_first;
  logic        fwd_spare_last;
  logic        fwd_push;

  // LOCAL BUFFER (local gate)
  logic [8:0]  local_free;       // words neither stored nor reserved
  logic        write_valid;
  logic [63:0] write_data;
  logic [8:0]  write_ptr;
  logic [8:0]  read_ptr;
  logic        read_issue;
  logic        read_stage1;
  logic        read_stage2;
  logic [63:0] read_data;

  logic        expect_header;
  logic [5:0]  beats_left;
  logic        read_word_last;

  logic [QUEUE_DEPTH-1:0][63:0] out_data;
  logic [QUEUE_DEPTH-1:0] out_gclk;
  logic [QUEUE_DEPTH-1:0] out_last;
  logic [1:0]  out_wr_ptr;
  logic [1:0]  out_rd_ptr;
  logic [2:0]  out_count;
  logic        out_pop;

  logic        axis_spare_valid;
  logic        last_taken;
  logic [63:0] axis_spare_data;
  logic        axis_spare_last;

  // HOP MATCH AND INPUT QUEUE
  assign queue_push = rel_valid && rel_ready;
  assign queue_empty = (queue_count == 3'd0);
  assign queue_count_next = queue_count + {2'b0, queue_push} - {2'b0, queue_pop};

  // Each entry's data has a clock gate of its own that opens only in a cycle that writes the entry.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    rpt_clock_gate u_entry_gate (
      .clk        (fwd_gclk),
      .enable     (queue_push && (queue_wr_ptr == 2'(entry))),
      .test_enable(scan_en),
      .gclk       (queue_gclk[entry])
    );

    always_ff @(posedge queue_gclk[entry]) begin
      queue_data[entry] <= rel_data;
    end
  end

  always_ff @(posedge fwd_gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_first <= '0;
      queue_last <= '0;
      queue_local <= '0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
      rel_ready <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_first[queue_wr_ptr] <= rel_first;
        queue_last[queue_wr_ptr] <= rel_last;
        queue_local[queue_wr_ptr] <= rel_first && (header_hop(rel_data) == cfg_hop);
        queue_wr_ptr <= queue_wr_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 2'd1;
      end
      queue_count <= queue_count_next;
      // ready is registered, so keep room for the word that may arrive meanwhile
      rel_ready <= cfg_valid && (queue_count_next <= 3'd2);
    end
  end

  // ROUTE
  assign head_data = queue_data[queue_rd_ptr];
  assign head_first = queue_first[queue_rd_ptr];
  assign head_last = queue_last[queue_rd_ptr];
  assign head_local = queue_local[queue_rd_ptr];

  assign local_room = (local_free > {3'b0, header_length(head_data)});

  always_comb begin
    if (head_first) begin
      take_local = head_local && local_room;
      take_fwd = !head_local && !fwd_spare_valid;
    end else begin
      take_local = route_local;
      take_fwd = !route_local && !fwd_spare_valid;
    end
  end

  assign queue_pop = !queue_empty && (take_local || take_fwd);
  assign fwd_push = queue_pop && take_fwd;

  always_ff @(posedge fwd_gclk or negedge rst_n) begin
    if (!rst_n) begin
      route_local <= 1'b0;
    end else if (queue_pop && head_first) begin
      route_local <= head_local;
    end
  end

  // FORWARD SKID BUFFER
  always_ff @(posedge fwd_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
      fwd_spare_valid <= 1'b0;
    end else if (!fwd_valid || fwd_ready) begin
      fwd_valid <= fwd_spare_valid || fwd_push;
      fwd_spare_valid <= 1'b0;
    end else if (fwd_push) begin
      fwd_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge fwd_gclk) begin
    if (!fwd_valid || fwd_ready) begin
      if (fwd_spare_valid) begin
        fwd_data <= fwd_spare_data;
        fwd_first <= fwd_spare_first;
        fwd_last <= fwd_spare_last;
      end else begin
        fwd_data <= head_data;
        fwd_first <= head_first;
        fwd_last <= head_last;
      end
    end
    if (fwd_push) begin
      fwd_spare_data <= head_data;
      fwd_spare_first <= head_first;
      fwd_spare_last <= head_last;
    end
  end

  // LOCAL BUFFER WRITE
  // These flops load from the forward-gated queue. Both gates tick together
  // here because the local request covers every cycle that the queue is busy.
  always_ff @(posedge local_gclk) begin
    if (queue_pop && take_local) begin
      write_data <= head_data;
    end
  end

  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_ptr <= '0;
      local_free <= LOCAL_WORDS;
    end else begin
      write_valid <= queue_pop && take_local;
      if (write_valid) begin
        write_ptr <= write_ptr + 9'd1;
      end
      local_free <= local_free
                    - ((queue_pop && head_first && head_local) ? {3'b0, header_length(head_data)} + 9'd1 : 9'd0)
                    + {8'b0, read_issue};
    end
  end

  rpt_sram_2p_256x32 u_local0 (
    .wr_clk  (local_gclk),
    .wr_en   (write_valid),
    .wr_addr (write_ptr[7:0]),
    .wr_data (write_data[31:0]),
    .rd_clk  (local_gclk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr[7:0]),
    .rd_data (read_data[31:0]),
    .scan_en (scan_en)
  );

  rpt_sram_2p_256x32 u_local1 (
    .wr_clk  (local_gclk),
    .wr_en   (write_valid),
    .wr_addr (write_ptr[7:0]),
    .wr_data (write_data[63:32]),
    .rd_clk  (local_gclk),
    .rd_en   (read_issue),
    .rd_addr (read_ptr[7:0]),
    .rd_data (read_data[63:32]),
    .scan_en (scan_en)
  );

  // LOCAL BUFFER READ
  // Reads are issued against the output queue's free entries, so that
  // m_axis_tready never reaches the macro pins.
  assign read_issue = (write_ptr != read_ptr)
                      && (out_count + {2'b0, read_stage1} + {2'b0, read_stage2} < 3'd4);

  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      expect_header <= 1'b1;
      beats_left <= '0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
      if (read_stage2) begin
        if (expect_header) begin
          expect_header <= 1'b0;
          beats_left <= header_length(read_data);
        end else begin
          expect_header <= read_word_last;
          beats_left <= beats_left - 6'd1;
        end
      end
    end
  end

  assign read_word_last = !expect_header && (beats_left == 6'd1);

  // OUTPUT QUEUE
  assign out_pop = (out_count != 3'd0) && !axis_spare_valid;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_out
    rpt_clock_gate u_entry_gate (
      .clk        (local_gclk),
      .enable     (read_stage2 && (out_wr_ptr == 2'(entry))),
      .test_enable(scan_en),
      .gclk       (out_gclk[entry])
    );

    always_ff @(posedge out_gclk[entry]) begin
      out_data[entry] <= read_data;
    end
  end

  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= '0;
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
      out_count <= '0;
    end else begin
      if (read_stage2) begin
        out_last[out_wr_ptr] <= read_word_last;
        out_wr_ptr <= out_wr_ptr + 2'd1;
      end
      if (out_pop) begin
        out_rd_ptr <= out_rd_ptr + 2'd1;
      end
      out_count <= out_count + {2'b0, read_stage2} - {2'b0, out_pop};
    end
  end

  // AXI4-STREAM SKID BUFFER
  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      axis_spare_valid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= axis_spare_valid || out_pop;
      axis_spare_valid <= 1'b0;
    end else if (out_pop) begin
      axis_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tlast <= axis_spare_valid ? axis_spare_last : out_last[out_rd_ptr];
    end
  end

  always_ff @(posedge local_gclk) begin
    if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tdata <= axis_spare_valid ? axis_spare_data : out_data[out_rd_ptr];
    end
    if (out_pop) begin
      axis_spare_data <= out_data[out_rd_ptr];
      axis_spare_last <= out_last[out_rd_ptr];
    end
  end

  // COUNTER
  // The last beat is registered before it is counted, so that m_axis_tready reaches only the skid
  // buffer's load enables and not the counter's adder.
  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  always_ff @(posedge local_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_local <= '0;
    end else if (last_taken && (cnt_local != 16'hFFFF)) begin
      cnt_local <= cnt_local + 16'd1;
    end
  end

  // GATE REQUESTS
  assign fwd_clk_req = rel_valid || !queue_empty || fwd_valid || fwd_spare_valid;

  assign local_clk_req = last_taken || rel_valid || !queue_empty || write_valid
                         || (local_free != LOCAL_WORDS) || read_stage1 || read_stage2
                         || (out_count != 3'd0) || m_axis_tvalid || axis_spare_valid;

endmodule
