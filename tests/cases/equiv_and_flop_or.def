# ============================================================================
# equiv_and_flop_or.def : layout of the registered AND with an OR gate
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN equiv_and_flop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - gate OR2x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - y$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - drive INVx1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( y$_DFF_P_ CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( gate A ) + USE SIGNAL ;
    - b ( PIN b ) ( gate B ) + USE SIGNAL ;
    - gate_out ( gate Y ) ( y$_DFF_P_ D ) + USE SIGNAL ;
    - held_qn ( y$_DFF_P_ QN ) ( drive A ) + USE SIGNAL ;
    - y ( PIN y ) ( drive Y ) + USE SIGNAL ;
END NETS
END DESIGN
