VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpi_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - \u_mirror.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 2000 2000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - g_port\[0\].u_port.core_wdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - g_port\[0\].u_port.core_wdata\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_SL
      + PLACED ( 2430 270 ) N ;
    - _10001_ NAND2x1_ASAP7_75t_SL + PLACED ( 3780 270 ) N ;
    - _10002_ AO22x1_ASAP7_75t_SL + PLACED ( 4000 270 ) N ;
    - _10003_ INVx1_ASAP7_75t_R + PLACED ( 4500 270 ) N ;
    - _10004_ INVx1_ASAP7_75t_R + PLACED ( 4700 270 ) N ;
    - _10005_ BUFx2_ASAP7_75t_R + PLACED ( 4900 270 ) N ;
    - _10006_ AND2x2_ASAP7_75t_L + PLACED ( 5300 270 ) N ;
    - _10007_ OR2x2_ASAP7_75t_L + PLACED ( 5700 270 ) N ;
    - _10008_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6100 270 ) N ;
END COMPONENTS
END DESIGN
