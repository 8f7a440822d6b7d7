VERSION 5.8 ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - clknet_leaf_1_clk ( u_flop CLK ) ( u_clock_buffer Y )
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 1500 ) ;
    - data ( u_flop D ) ( u_gate Y )
      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) ;
    - patch ( u_gate A ) ( u_new Y )
      + ROUTED M2 ( 3000 1200 ) ( 5000 * ) ;
END NETS
END DESIGN
