# lpi_part outline whose clk pin stands on the north edge, where the
# partition's clock, reset, scan and status pins must face the south band.
# scripts/check_floorplan.py must report FAIL lpi_part:pin_sides for clk.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpi_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 320 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_west BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
- u_east BUFx2_ASAP7_75t_R + PLACED ( 15120 2430 ) N ;
END COMPONENTS

PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 10800 21500 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 11280 100 ) N ;
- pass_in_data[0] + NET pass_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 10812 ) N ;
- pass_out_data[0] + NET pass_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 21500 10812 ) N ;
- bc_in_valid + NET bc_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -100 -16 ) ( 100 16 ) + PLACED ( 100 12816 ) N ;
- bc_out_valid + NET bc_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -100 -16 ) ( 100 16 ) + PLACED ( 21500 12816 ) N ;
- core_wvalid[0] + NET core_wvalid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 4332 21500 ) N ;
- core_wvalid[15] + NET core_wvalid[15] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 17292 100 ) N ;
END PINS

NETS 4 ;
- pass_in_data[0] ( PIN pass_in_data[0] ) ( u_west A ) ;
- pass_out_data[0] ( PIN pass_out_data[0] ) ( u_east Y ) ;
- bc_in_valid ( PIN bc_in_valid ) ( u_east A ) ;
- bc_out_valid ( PIN bc_out_valid ) ( u_west Y ) ;
END NETS

END DESIGN
