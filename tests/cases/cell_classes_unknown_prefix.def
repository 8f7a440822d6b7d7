# ============================================================================
# cell_classes_unknown_prefix.def : layout with a cell of unknown name prefix
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 0 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 0 ) N ;
    - _101_ NAND2x1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - y_q$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 2160 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 0 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7560 0 ) N ;
    - spare4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8640 0 ) N ;
END COMPONENTS
END DESIGN
