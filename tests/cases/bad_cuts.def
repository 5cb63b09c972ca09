VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cuts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 3000 ) ;
COMPONENTS 1 ;
 - gate ICGx8DC_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS
NETS 1 ;
 - clock ( gate CLK )
  + ROUTED M1 ( 3374 1266 ) VIA12
    NEW M2 ( 3374 1266 ) ( 4000 * ) ;
END NETS
END DESIGN
