// Reset-crossing monitor, bound into the design by the make targets' bench builds.
module rpt_tb_reset_monitor (
  input logic rx_clk,
  input logic tx_clk,
  input logic rx_rst_n,
  input logic tx_rst_n,
  input logic hresetn,
  input logic test_mode,
  input logic rx_link_rst_n,
  input logic tx_link_rst_n,
  input logic rx_handshake_rst_n,
  input logic tx_handshake_rst_n,
  input logic epoch_rst_n
);

  import rpt_tb_pkg::*;

  // A far-side reset or hresetn reaches the flops of a running domain only through a synchronizer, so
  // each net below may change only in the time step of a rising edge of its own clock. The domain's own
  // reset port may clear it at any moment, and in test mode the resets come straight from the ports.
  localparam int NETS = 5;
  localparam int EPOCH_NET = 4;

  string net_name[NETS] = '{"u_reorder.rx_link_rst_n", "u_reorder.tx_link_rst_n",
                            "u_rx_cfg.handshake_rst_n", "u_tx_cfg.handshake_rst_n",
                            "u_replay.epoch_rst_n"};
  bit net_on_rx[NETS] = '{1, 0, 1, 0, 0};
  int changes[NETS];
  int exposed[NETS];   // far-side assertions between the clock edges of a running domain
  bit needed[NETS];
  bit enabled = 0;
  realtime rx_rise_ns = -1.0;
  realtime tx_rise_ns = -1.0;
  string test_name;

  // RUNS THAT MUST EXERCISE A NET
  initial begin
    for (int i = 0; i < NETS; i++) begin
      changes[i] = 0;
      exposed[i] = 0;
      needed[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "tx_reset": needed[0] = 1;
      "rx_reset": needed[1] = 1;
      "sync", "h_reset": begin
        needed[2] = 1;
        needed[3] = 1;
        needed[EPOCH_NET] = 1;
      end
      default: ;
    endcase
  end

  // The bench lowers every reset at 1 ns, and the check starts there.
  initial begin
    @(negedge rx_rst_n);
    enabled = 1;
  end

  always @(posedge rx_clk) rx_rise_ns = $realtime;
  always @(posedge tx_clk) tx_rise_ns = $realtime;

  function automatic bit between_edges(int index);
    if (net_on_rx[index]) begin
      return rx_rst_n === 1'b1 && $realtime != rx_rise_ns;
    end
    return tx_rst_n === 1'b1 && $realtime != tx_rise_ns;
  endfunction

  function automatic void check_change(int index, logic value);
    string domain;
    realtime since;
    if (!enabled || test_mode !== 1'b0) begin
      return;
    end
    changes[index]++;
    domain = net_on_rx[index] ? "rx" : "tx";
    since = $realtime - (net_on_rx[index] ? rx_rise_ns : tx_rise_ns);
    if (index == EPOCH_NET && value === 1'b0 && tx_rst_n !== 1'b0) begin
      fail($sformatf("%s fell at %.3f ns with tx_rst_n released", net_name[index], $realtime));
    end
    if (between_edges(index)) begin
      fail($sformatf("%s changed to %b at %.3f ns, %.3f ns after a rising edge of %s_clk, with %s_rst_n released",
                     net_name[index], value, $realtime, since, domain, domain));
    end
  endfunction

  function automatic void count_exposure(int index);
    if (enabled && test_mode === 1'b0 && between_edges(index)) begin
      exposed[index]++;
    end
  endfunction

  always @(rx_link_rst_n) check_change(0, rx_link_rst_n);
  always @(tx_link_rst_n) check_change(1, tx_link_rst_n);
  always @(rx_handshake_rst_n) check_change(2, rx_handshake_rst_n);
  always @(tx_handshake_rst_n) check_change(3, tx_handshake_rst_n);
  always @(epoch_rst_n) check_change(EPOCH_NET, epoch_rst_n);

  always @(negedge tx_rst_n) count_exposure(0);
  always @(negedge rx_rst_n) count_exposure(1);
  always @(negedge hresetn) begin
    count_exposure(2);
    count_exposure(3);
    count_exposure(EPOCH_NET);
  end

  // A run that needs a net exercised fails when no far-side reset fell between that net's clock edges.
  final begin
    for (int i = 0; i < NETS; i++) begin
      $display("reset net %s: %0d changes, %0d far-side assertions between its clock edges", net_name[i],
               changes[i], exposed[i]);
      if (needed[i] && exposed[i] == 0) begin
        fail($sformatf("no far-side reset fell between the clock edges of %s while its domain ran", net_name[i]));
      end
    end
  end

endmodule

bind dunmore_rpt rpt_tb_reset_monitor u_reset_monitor (
  .rx_clk            (rx_clk),
  .tx_clk            (tx_clk),
  .rx_rst_n          (rx_rst_n),
  .tx_rst_n          (tx_rst_n),
  .hresetn           (hresetn),
  .test_mode         (test_mode),
  .rx_link_rst_n     (u_reorder.rx_link_rst_n),
  .tx_link_rst_n     (u_reorder.tx_link_rst_n),
  .rx_handshake_rst_n(u_rx_cfg.handshake_rst_n),
  .tx_handshake_rst_n(u_tx_cfg.handshake_rst_n),
  .epoch_rst_n       (u_replay.epoch_rst_n)
);
