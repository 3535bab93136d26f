module dunmore_rpt (scan_clk, rx_clk, tx_clk, hclk, test_mode, scan_en, scan_in);
  input scan_clk;
  input rx_clk;
  input tx_clk;
  input hclk;
  input test_mode;
  input scan_en;
  input scan_in;
  wire rx_tree_root;
  wire tx_tree_root;
  wire h_tree_root;
  wire rx_data;
  wire rx_data_buffered;
  wire h_data;
  wire h_data_buffered;

  sg13g2_mux2_2 \u_rx_occ.u_select.u_cell  (.A0(rx_clk), .A1(scan_clk), .S(test_mode), .X(rx_tree_root));
  sg13g2_mux2_2 \u_tx_occ.u_select.u_cell  (.A0(tx_clk), .A1(scan_clk), .S(test_mode), .X(tx_tree_root));
  sg13g2_mux2_2 \u_hclk_mux.u_cell  (.A0(hclk), .A1(scan_clk), .S(test_mode), .X(h_tree_root));
  sg13g2_sdfrbpq_1 rx_flop0 (.CLK(rx_tree_root), .D(1'b0), .SCD(1'b0), .SCE(scan_en), .RESET_B(1'b1), .Q(rx_data));
  sg13g2_sdfrbpq_1 rx_flop1 (.CLK(rx_tree_root), .D(1'b0), .SCD(1'b0), .SCE(scan_en), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 tx_flop0 (.CLK(tx_tree_root), .D(rx_data_buffered), .SCD(1'b0), .SCE(scan_en), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 tx_flop1 (.CLK(tx_tree_root), .D(1'b0), .SCD(1'b0), .SCE(scan_en), .RESET_B(1'b1), .Q());
  sg13g2_sdfrbpq_1 h_flop0 (.CLK(h_tree_root), .D(1'b0), .SCD(scan_in), .SCE(scan_en), .RESET_B(1'b1), .Q(h_data));
  sg13g2_sdfrbpq_1 h_flop1 (.CLK(h_tree_root), .D(h_data_buffered), .SCD(1'b0), .SCE(scan_en), .RESET_B(1'b1), .Q());
  sg13g2_buf_1 _10_ (.A(rx_data), .X(rx_data_buffered));
  sg13g2_buf_1 _11_ (.A(h_data), .X(h_data_buffered));
endmodule
