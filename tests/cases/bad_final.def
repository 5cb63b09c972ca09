VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbc_stale ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1350 1350 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5000 1350 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 1350 ) N ;
END COMPONENTS
NETS 1 ;
    - net_0 ( buffer_0 Y ) ( flop_0 D )
      + ROUTED M2 ( 5200 1500 ) ( 9200 * ) VIA12 ;
END NETS
END DESIGN
