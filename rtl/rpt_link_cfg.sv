// Link side of the configuration copy and the counter copy.
module rpt_link_cfg #(
  parameter int CFG_WIDTH = 25,
  parameter int SNAPSHOT_WIDTH = 131
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hresetn,
  input  logic                      link_hresetn,
  input  logic                      test_mode,
  input  logic                      scan_en,

  // CONFIGURATION COPY
  input  logic                      cfg_req,
  input  logic [CFG_WIDTH-1:0]      cfg_hold,
  output logic                      cfg_ack,
  output logic                      cfg_need,
  output logic [CFG_WIDTH-1:0]      cfg_shadow,
  output logic                      cfg_valid,

  // COUNTER COPY
  input  logic                      snap_req,
  input  logic [SNAPSHOT_WIDTH-1:0] snap_values,
  output logic                      snap_ack,
  output logic [SNAPSHOT_WIDTH-1:0] snapshot
);

  logic host_rst_n;
  logic handshake_rst_n;
  logic cfg_req_sync;
  logic cfg_load;
  logic cfg_gate_open;
  logic cfg_clk;
  logic snap_req_sync;
  logic snap_load;
  logic snap_clk;

  // HANDSHAKE RESET
  // hresetn clears both handshakes here too, so that an acknowledge of a copy that hresetn cut
  // short is never taken for the answer to the next request. It is synchronized on both edges, so
  // that the clear never meets a clock edge of this domain.
  rpt_far_reset_sync u_hresetn_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .far_rst_n (link_hresetn),
    .test_mode (test_mode),
    .test_rst_n(hresetn),
    .rst_sync_n(host_rst_n)
  );

  assign handshake_rst_n = rst_n && host_rst_n;

  // CONFIGURATION HANDSHAKE
  rpt_sync #(
    .WIDTH(1)
  ) u_cfg_req_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (cfg_req),
    .q    (cfg_req_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  assign cfg_load = cfg_req_sync && !cfg_ack;

  // CONFIGURATION SHADOW
  // Open during reset too, so that the shadow and cfg_valid take their reset values on a clock
  // edge even where the reset never falls after power-up.
  assign cfg_gate_open = cfg_load || !rst_n;

  rpt_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_gate_open),
    .test_enable(scan_en),
    .gclk       (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shadow <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_shadow <= cfg_hold;
      cfg_valid <= 1'b1;
    end
  end

  // The need flag rises one cycle after a link reset instead of resetting to 1, so that it needs
  // no flop with a set input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_need <= 1'b0;
    end else begin
      cfg_need <= !cfg_valid;
    end
  end

  // COUNTER HANDSHAKE
  rpt_sync #(
    .WIDTH(1)
  ) u_snap_req_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (snap_req),
    .q    (snap_req_sync)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  assign snap_load = snap_req_sync && !snap_ack;

  // COUNTER SNAPSHOT
  rpt_clock_gate u_snap_gate (
    .clk        (clk),
    .enable     (snap_load),
    .test_enable(scan_en),
    .gclk       (snap_clk)
  );

  // The snapshot has no reset. The register port may be sampling it when a link reset arrives,
  // and it is always loaded before the register port takes it.
  always_ff @(posedge snap_clk) begin
    snapshot <= snap_values;
  end

endmodule
