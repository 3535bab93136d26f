module chain_list_bad (rx_clk,
    rst_n,
    scan_en,
    d,
    scan_in,
    scan_out);
 input rx_clk;
 input rst_n;
 input scan_en;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire scan_in_0_buffered;
 wire [6:0] stage;
 wire stage_1_delayed;
 wire stage_2_inverted;
 wire scan_out_0_net;

 sg13g2_buf_1 input0 (.A(scan_in[0]),
    .X(scan_in_0_buffered));
 sg13g2_sdfrbpq_1 \u_rx.in_word[0]$_DFF_PP0_  (.D(d),
    .SCD(scan_in_0_buffered),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[0]));
 sg13g2_dlygate4sd3_1 hold0 (.A(stage[0]),
    .X(stage_1_delayed));
 sg13g2_sdfrbpq_1 \u_rx.in_word[1]$_DFF_PP0_  (.D(stage[0]),
    .SCD(stage_1_delayed),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[1]));
 sg13g2_buf_2 scan_out_0_buffer (.A(stage[1]),
    .X(scan_out[0]));

 sg13g2_sdfrbpq_1 \u_rx.in_word[2]$_DFF_PP0_  (.D(stage[1]),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[2]));
 sg13g2_inv_1 _101_ (.A(stage[2]),
    .Y(stage_2_inverted));
 sg13g2_sdfrbpq_1 \u_rx.in_word[3]$_DFF_PP0_  (.D(stage[2]),
    .SCD(stage_2_inverted),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[3]));
 sg13g2_buf_2 scan_out_1_buffer (.A(stage[3]),
    .X(scan_out[1]));

 sg13g2_sdfrbpq_1 \u_rx.in_word[4]$_DFF_PP0_  (.D(stage[3]),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[4]));
 sg13g2_sdfrbpq_1 \u_rx.in_word[5]$_DFF_PP0_  (.D(stage[4]),
    .SCD(stage[4]),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[5]));
 sg13g2_buf_2 scan_out_2_buffer (.A(stage[5]),
    .X(scan_out[2]));

 sg13g2_sdfrbpq_1 \u_rx.in_word[6]$_DFF_PP0_  (.D(stage[5]),
    .SCD(stage[6]),
    .SCE(scan_en),
    .RESET_B(rst_n),
    .CLK(rx_clk),
    .Q(stage[6]));
endmodule
