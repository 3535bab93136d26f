// Synchronizer of another domain's reset, asserted and released on the local clock.
module rpt_far_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic far_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= far_rst_n;
      second_stage <= first_stage;
    end
  end

  // The port drives every reset pin directly during scan so that the tester controls it.
  assign rst_sync_n = test_mode ? test_rst_n : second_stage;

endmodule
