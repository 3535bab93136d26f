VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunmore_rpt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 10 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 20160 15120 ) N ;
    - _11_ sg13g2_nand2_99 + PLACED ( 22080 15120 ) N ;
    - u_rx.expected\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 30240 18900 ) FS ;
    - u_rx.expected\[0\]$_DFFE_PN0P__1 sg13g2_tielo + SOURCE TIMING + PLACED ( 28800 18900 ) FS ;
    - u_reorder.u_word0.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100000 10080 ) FS ;
    - hold7 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 40320 15120 ) N ;
    - mystery3 sg13g2_buf_1 + PLACED ( 44160 15120 ) N ;
    - broken4 sg13g2_inv_1 + PLACED ( 46080 15120 ) N + BOGUS 5 ;
    - FILLER_1_1 sg13g2_fill_2
      + SOURCE DIST + PLACED ( 48000 15120 ) N ;
    - ANTENNA_1 sg13g2_antennanp + SOURCE TIMING + PLACED ( 49920 15120 ) N ;
END COMPONENTS
END DESIGN
