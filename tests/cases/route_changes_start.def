VERSION 5.8 ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clknet_leaf_1_clk ( u_flop CLK ) ( u_clock_buffer Y )
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) ;
    - data ( u_flop D ) ( u_gate Y )
      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) ;
END NETS
END DESIGN
