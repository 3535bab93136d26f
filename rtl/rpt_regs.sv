// AHB-Lite register port and the hclk side of the link copies.
module rpt_regs #(
  parameter int WINDOW = 96
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  output logic         link_hresetn,   // hresetn for the link domains' synchronizers

  // AHB-LITE
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // RECEIVE DOMAIN
  output logic         rx_cfg_req,
  output logic [24:0]  rx_cfg_hold,    // pause_packets, pause_words, window
  input  logic         rx_cfg_ack,
  input  logic         rx_cfg_need,
  output logic         rx_snap_req,
  input  logic         rx_snap_ack,
  input  logic [130:0] rx_snapshot,    // status[2:0], eight counters

  // TRANSMIT DOMAIN
  output logic         tx_cfg_req,
  output logic [47:0]  tx_cfg_hold,    // holdoff, timeout, window, hop
  input  logic         tx_cfg_ack,
  input  logic         tx_cfg_need,
  output logic         tx_snap_req,
  input  logic         tx_snap_ack,
  input  logic [130:0] tx_snapshot     // status[2:0], eight counters
);

  localparam logic [31:0] ID_VALUE = 32'h5250_5401;
  localparam logic [7:0] WINDOW_MAX = 8'(WINDOW);
  localparam logic [7:0] PAUSE_PACKETS_RESET = 8'(WINDOW - 24);
  localparam logic [15:0] TIMEOUT_MIN = 16'd64;

  // word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_HOP = 6'h01;
  localparam logic [5:0] ADDR_WINDOW = 6'h02;
  localparam logic [5:0] ADDR_TIMEOUT = 6'h03;
  localparam logic [5:0] ADDR_HOLDOFF = 6'h04;
  localparam logic [5:0] ADDR_PAUSE_WORDS = 6'h05;
  localparam logic [5:0] ADDR_PAUSE_PACKETS = 6'h06;
  localparam logic [5:0] ADDR_STATUS = 6'h08;

  logic        access;
  logic        write_phase;
  logic [5:0]  write_addr;
  logic        write_hop;
  logic        write_window;
  logic        write_timeout;
  logic        write_holdoff;
  logic        write_pause_words;
  logic        write_pause_packets;
  logic        write_config;
  logic [7:0]  window_value;
  logic [15:0] timeout_value;

  logic [7:0]  hop;
  logic [7:0]  window;
  logic [15:0] timeout;
  logic [15:0] holdoff;
  logic [8:0]  pause_words;
  logic [7:0]  pause_packets;
  logic [7:0]  hop_next;
  logic [7:0]  window_next;
  logic [15:0] timeout_next;
  logic [15:0] holdoff_next;
  logic [8:0]  pause_words_next;
  logic [7:0]  pause_packets_next;

  logic        rx_cfg_ack_sync;
  logic        rx_cfg_need_sync;
  logic        rx_cfg_pending;
  logic        rx_cfg_start;
  logic        rx_snap_ack_sync;
  logic [130:0] rx_copy;
  logic        rx_copy_load;
  logic        rx_copy_gate_open;
  logic        rx_copy_clk;
  logic        rx_hold_clk;
  logic        tx_cfg_ack_sync;
  logic        tx_cfg_need_sync;
  logic        tx_cfg_pending;
  logic        tx_cfg_start;
  logic        tx_snap_ack_sync;
  logic [130:0] tx_copy;
  logic        tx_copy_load;
  logic        tx_copy_gate_open;
  logic        tx_copy_clk;
  logic        tx_hold_clk;

  logic [5:0]  status;
  logic [31:0] read_value;
  logic        unused_bus_bits;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // HRESETN FOR THE LINK DOMAINS
  // The link domains sample this flop instead of the port, so that every path from hresetn ends
  // in the hclk domain within the AHB-Lite input budget.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_hresetn <= 1'b0;
    end else begin
      link_hresetn <= 1'b1;
    end
  end

  // ADDRESS PHASE
  assign access = hsel && htrans[1] && hready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      write_addr <= '0;
    end else begin
      write_phase <= access && hwrite;
      if (access && hwrite) begin
        write_addr <= haddr[7:2];
      end
    end
  end

  // WRITE DATA PHASE
  assign write_hop = write_phase && (write_addr == ADDR_HOP);
  assign write_window = write_phase && (write_addr == ADDR_WINDOW);
  assign write_timeout = write_phase && (write_addr == ADDR_TIMEOUT);
  assign write_holdoff = write_phase && (write_addr == ADDR_HOLDOFF);
  assign write_pause_words = write_phase && (write_addr == ADDR_PAUSE_WORDS);
  assign write_pause_packets = write_phase && (write_addr == ADDR_PAUSE_PACKETS);
  assign write_config = write_hop || write_window || write_timeout || write_holdoff
                        || write_pause_words || write_pause_packets;

  // write clamps
  always_comb begin
    window_value = hwdata[7:0];
    if (hwdata[7:0] == 8'd0) begin
      window_value = 8'd1;
    end else if (hwdata[7:0] > WINDOW_MAX) begin
      window_value = WINDOW_MAX;
    end
  end

  assign timeout_value = (hwdata[15:0] < TIMEOUT_MIN) ? TIMEOUT_MIN : hwdata[15:0];

  assign hop_next = write_hop ? hwdata[7:0] : hop;
  assign window_next = write_window ? window_value : window;
  assign timeout_next = write_timeout ? timeout_value : timeout;
  assign holdoff_next = write_holdoff ? hwdata[15:0] : holdoff;
  assign pause_words_next = write_pause_words ? hwdata[8:0] : pause_words;
  assign pause_packets_next = write_pause_packets ? hwdata[7:0] : pause_packets;

  // RW REGISTERS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hop <= 8'h00;
      window <= WINDOW_MAX;
      timeout <= 16'h0400;
      holdoff <= 16'h0080;
      pause_words <= 9'h190;
      pause_packets <= PAUSE_PACKETS_RESET;
    end else begin
      hop <= hop_next;
      window <= window_next;
      timeout <= timeout_next;
      holdoff <= holdoff_next;
      pause_words <= pause_words_next;
      pause_packets <= pause_packets_next;
    end
  end

  // READ DATA
  // A read is decoded in its address phase, which is the data phase of any write before it, so the
  // RW registers are read as they will be after that write.
  assign status = {rx_copy[130], tx_copy[130], tx_copy[129], rx_copy[129], tx_copy[128], rx_copy[128]};

  always_comb begin
    read_value = 32'd0;
    if (haddr[7:6] == 2'b01) begin
      if (haddr[5]) begin
        read_value[15:0] = tx_copy[16 * haddr[4:2] +: 16];
      end else begin
        read_value[15:0] = rx_copy[16 * haddr[4:2] +: 16];
      end
    end else begin
      case (haddr[7:2])
        ADDR_ID: read_value = ID_VALUE;
        ADDR_HOP: read_value[7:0] = hop_next;
        ADDR_WINDOW: read_value[7:0] = window_next;
        ADDR_TIMEOUT: read_value[15:0] = timeout_next;
        ADDR_HOLDOFF: read_value[15:0] = holdoff_next;
        ADDR_PAUSE_WORDS: read_value[8:0] = pause_words_next;
        ADDR_PAUSE_PACKETS: read_value[7:0] = pause_packets_next;
        ADDR_STATUS: read_value[5:0] = status;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (access && !hwrite) begin
      hrdata <= read_value;
    end
  end

  // RECEIVE CONFIGURATION COPY
  rpt_sync #(
    .WIDTH(2)
  ) u_rx_cfg_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    ({rx_cfg_need, rx_cfg_ack}),
    .q    ({rx_cfg_need_sync, rx_cfg_ack_sync})
  );

  assign rx_cfg_start = !rx_cfg_req && !rx_cfg_ack_sync && (rx_cfg_pending || rx_cfg_need_sync);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rx_cfg_req <= 1'b0;
      rx_cfg_pending <= 1'b0;
    end else begin
      if (rx_cfg_start) begin
        rx_cfg_req <= 1'b1;
      end else if (rx_cfg_ack_sync) begin
        rx_cfg_req <= 1'b0;
      end
      rx_cfg_pending <= (rx_cfg_pending && !rx_cfg_start) || write_config;
    end
  end

  // The holding register has no reset, so hresetn cannot change it under a copy in progress.
  rpt_clock_gate u_rx_hold_gate (
    .clk        (hclk),
    .enable     (rx_cfg_start),
    .test_enable(scan_en),
    .gclk       (rx_hold_clk)
  );

  always_ff @(posedge rx_hold_clk) begin
    rx_cfg_hold <= {pause_packets, pause_words, window};
  end

  // TRANSMIT CONFIGURATION COPY
  rpt_sync #(
    .WIDTH(2)
  ) u_tx_cfg_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    ({tx_cfg_need, tx_cfg_ack}),
    .q    ({tx_cfg_need_sync, tx_cfg_ack_sync})
  );

  assign tx_cfg_start = !tx_cfg_req && !tx_cfg_ack_sync && (tx_cfg_pending || tx_cfg_need_sync);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      tx_cfg_req <= 1'b0;
      tx_cfg_pending <= 1'b0;
    end else begin
      if (tx_cfg_start) begin
        tx_cfg_req <= 1'b1;
      end else if (tx_cfg_ack_sync) begin
        tx_cfg_req <= 1'b0;
      end
      tx_cfg_pending <= (tx_cfg_pending && !tx_cfg_start) || write_config;
    end
  end

  rpt_clock_gate u_tx_hold_gate (
    .clk        (hclk),
    .enable     (tx_cfg_start),
    .test_enable(scan_en),
    .gclk       (tx_hold_clk)
  );

  always_ff @(posedge tx_hold_clk) begin
    tx_cfg_hold <= {holdoff, timeout, window, hop};
  end

  // RECEIVE COUNTER COPY
  rpt_sync #(
    .WIDTH(1)
  ) u_rx_snap_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (rx_snap_ack),
    .q    (rx_snap_ack_sync)
  );

  assign rx_copy_load = rx_snap_req && rx_snap_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rx_snap_req <= 1'b0;
    end else begin
      if (!rx_snap_req && !rx_snap_ack_sync) begin
        rx_snap_req <= 1'b1;
      end else if (rx_copy_load) begin
        rx_snap_req <= 1'b0;
      end
    end
  end

  // Open during reset too, so that the copy clears on a clock edge after power-up.
  assign rx_copy_gate_open = rx_copy_load || !hresetn;

  rpt_clock_gate u_rx_copy_gate (
    .clk        (hclk),
    .enable     (rx_copy_gate_open),
    .test_enable(scan_en),
    .gclk       (rx_copy_clk)
  );

  always_ff @(posedge rx_copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      rx_copy <= '0;
    end else begin
      rx_copy <= rx_snapshot;
    end
  end

  // TRANSMIT COUNTER COPY
  rpt_sync #(
    .WIDTH(1)
  ) u_tx_snap_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (tx_snap_ack),
    .q    (tx_snap_ack_sync)
  );

  assign tx_copy_load = tx_snap_req && tx_snap_ack_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      tx_snap_req <= 1'b0;
    end else begin
      if (!tx_snap_req && !tx_snap_ack_sync) begin
        tx_snap_req <= 1'b1;
      end else if (tx_copy_load) begin
        tx_snap_req <= 1'b0;
      end
    end
  end

  // Open during reset too, so that the copy clears on a clock edge after power-up.
  assign tx_copy_gate_open = tx_copy_load || !hresetn;

  rpt_clock_gate u_tx_copy_gate (
    .clk        (hclk),
    .enable     (tx_copy_gate_open),
    .test_enable(scan_en),
    .gclk       (tx_copy_clk)
  );

  always_ff @(posedge tx_copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      tx_copy <= '0;
    end else begin
      tx_copy <= tx_snapshot;
    end
  end

  // only word transfers of up to 16 data bits are decoded
  assign unused_bus_bits = ^{hsize, htrans[0], haddr[1:0], hwdata[31:16]};

endmodule
