# lpi_part outline at 54.0% utilization: five cells (0.3937 um2) on one row
# of 50 sites (0.729 um2). scripts/check_floorplan.py must report FAIL
# lpi_part:utilization, since the target is 56% within one point.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpi_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7020 4590 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 50 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_first BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
- u_second BUFx2_ASAP7_75t_R + PLACED ( 2484 2160 ) FS ;
- u_third BUFx2_ASAP7_75t_R + PLACED ( 2808 2160 ) FS ;
- u_fourth BUFx2_ASAP7_75t_R + PLACED ( 3132 2160 ) FS ;
- u_fifth BUFx4_ASAP7_75t_R + PLACED ( 3456 2160 ) FS ;
END COMPONENTS

END DESIGN
