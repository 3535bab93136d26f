VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunmore_rpt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 5 ;
    - _10_ sg13g2_nand2_1 ;
    - _11_ sg13g2_nand2_99 ;
    - u_rx.expected\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 ;
    - u_rx.expected\[0\]$_DFFE_PN0P__1 sg13g2_tielo + SOURCE TIMING ;
    - u_reorder.u_word0.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100000 10080 ) FS ;
END COMPONENTS
END DESIGN
