# ============================================================================
# route.def : overlapping and stray SRAMs of a partition
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpi_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 138456 157680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2484 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2484 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 155250 FS DO 2484 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_mirror.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 2160 36720 ) FN ;
    - u_mirror.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 10000 40000 ) N ;
    - u_mirror.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 125000 36720 ) N ;
    - u_station.out_valid_reg BUFx2_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
END COMPONENTS
END DESIGN
