// Clock controller whose scan_en synchronizer has a single stage.
module rpt_occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic       scan_en_sync;
  logic [1:0] pulses_left;
  logic       pulse_enable;
  logic       func_mode;
  logic       pulse_clk;
  logic       scan_select;

  // PULSE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_sync <= 1'b0;
    end else begin
      scan_en_sync <= scan_en;
    end
  end

  // The counter is reloaded while scan_en is high and counts down to an idle 0, which is also its
  // reset value, so a reset during capture stops the pulses instead of starting a new pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_left <= 2'd0;
      pulse_enable <= 1'b0;
    end else begin
      if (scan_en_sync) begin
        pulses_left <= 2'd2;
      end else if (pulses_left != 2'd0) begin
        pulses_left <= pulses_left - 2'd1;
      end
      pulse_enable <= !scan_en_sync && (pulses_left != 2'd0);
    end
  end

  // PULSE GATE
  assign func_mode = !test_mode;

  rpt_clock_gate u_pulse_gate (
    .clk        (clk),
    .enable     (pulse_enable),
    .test_enable(func_mode),
    .gclk       (pulse_clk)
  );

  // CLOCK SELECT
  // The select comes from the ports alone, so case analysis leaves one clock on each tree.
  assign scan_select = test_mode && scan_en;

  rpt_clock_mux u_select (
    .clk0   (pulse_clk),
    .clk1   (scan_clk),
    .select (scan_select),
    .clk_out(clk_out)
  );

endmodule
