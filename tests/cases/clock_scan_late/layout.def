VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunmore_rpt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 400000 ) ;
COMPONENTS 15 ;
    - u_rx_occ.u_select.u_cell sg13g2_mux2_2 + PLACED ( 1440000 7560 ) N ;
    - u_tx_occ.u_select.u_cell sg13g2_mux2_2 + PLACED ( 1500000 7560 ) N ;
    - u_hclk_mux.u_cell sg13g2_mux2_2 + PLACED ( 1560000 7560 ) N ;
    - clkbuf_rx sg13g2_buf_4 + PLACED ( 1440000 15120 ) N ;
    - clkbuf_tx sg13g2_buf_4 + PLACED ( 1500000 15120 ) N ;
    - clkbuf_h sg13g2_buf_4 + PLACED ( 1560000 15120 ) N ;
    - rx_flop0 sg13g2_sdfrbpq_1 + PLACED ( 1400640 18900 ) FS ;
    - rx_flop1 sg13g2_sdfrbpq_1 + PLACED ( 1420800 18900 ) FS ;
    - tx_flop0 sg13g2_sdfrbpq_1 + PLACED ( 1480320 26460 ) FS ;
    - tx_flop1 sg13g2_sdfrbpq_1 + PLACED ( 1500480 26460 ) FS ;
    - h_flop0 sg13g2_sdfrbpq_1 + PLACED ( 1560480 18900 ) FS ;
    - h_flop1 sg13g2_sdfrbpq_1 + PLACED ( 1580640 18900 ) FS ;
    - fanout1 sg13g2_buf_2 + PLACED ( 1450080 3780 ) N ;
    - _10_ sg13g2_buf_1 + PLACED ( 1460160 22680 ) N ;
    - _11_ sg13g2_buf_1 + PLACED ( 1540320 22680 ) N ;
END COMPONENTS
PINS 7 ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1500000 0 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1400000 0 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1520000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1600000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1550000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1450000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1650000 0 ) N ;
END PINS
NETS 18 ;
    - scan_clk ( PIN scan_clk ) ( u_rx_occ.u_select.u_cell A1 ) ( u_tx_occ.u_select.u_cell A1 )
      ( u_hclk_mux.u_cell A1 ) + USE CLOCK ;
    - rx_clk ( PIN rx_clk ) ( u_rx_occ.u_select.u_cell A0 ) + USE CLOCK ;
    - tx_clk ( PIN tx_clk ) ( u_tx_occ.u_select.u_cell A0 ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_hclk_mux.u_cell A0 ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_rx_occ.u_select.u_cell S ) ( u_tx_occ.u_select.u_cell S )
      ( u_hclk_mux.u_cell S ) + USE SIGNAL ;
    - rx_tree_root ( u_rx_occ.u_select.u_cell X ) ( clkbuf_rx A ) + USE CLOCK ;
    - rx_tree_leaf ( clkbuf_rx X ) ( rx_flop0 CLK ) ( rx_flop1 CLK ) + USE CLOCK ;
    - tx_tree_root ( u_tx_occ.u_select.u_cell X ) ( clkbuf_tx A ) + USE CLOCK ;
    - tx_tree_leaf ( clkbuf_tx X ) ( tx_flop0 CLK ) ( tx_flop1 CLK ) + USE CLOCK ;
    - h_tree_root ( u_hclk_mux.u_cell X ) ( clkbuf_h A ) + USE CLOCK ;
    - h_tree_leaf ( clkbuf_h X ) ( h_flop0 CLK ) ( h_flop1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( fanout1 A ) + USE SIGNAL ;
    - scan_en_leaf ( fanout1 X ) ( rx_flop0 SCE ) ( rx_flop1 SCE ) ( tx_flop0 SCE ) ( tx_flop1 SCE )
      ( h_flop0 SCE ) ( h_flop1 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( h_flop0 SCD ) + USE SIGNAL ;
    - rx_data ( rx_flop0 Q ) ( _10_ A ) + USE SIGNAL ;
    - rx_data_buffered ( _10_ X ) ( tx_flop0 D ) + USE SIGNAL ;
    - h_data ( h_flop0 Q ) ( _11_ A ) + USE SIGNAL ;
    - h_data_buffered ( _11_ X ) ( h_flop1 D ) + USE SIGNAL ;
END NETS
END DESIGN
