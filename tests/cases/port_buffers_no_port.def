# Top level with one port buffer whose input net reaches no port:
# scripts/port_buffers.py must report FAIL for input7.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN socorro_lpi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;

COMPONENTS 2 ;
- input6 BUFx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- input7 BUFx4_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS

PINS 1 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 2 ;
- desc_valid ( PIN desc_valid ) ( input6 A ) ;
- floating ( input7 A ) ;
END NETS

END DESIGN
