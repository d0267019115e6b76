VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN v1_stand_in ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 348000 225000 ) ( 353000 227000 ) ;
COMPONENTS 1 ;
    - gate ICGx8DC_ASAP7_75t_SL + PLACED ( 349056 225990 ) FS ;
END COMPONENTS
NETS 1 ;
    - clock ( gate CLK ) + USE CLOCK
      + ROUTED M2 ( 351441 226071 ) ( 351513 * )
      NEW M1 ( 351441 226071 ) VIA12
      NEW M2 ( 351513 226071 ) VIA23 ;
END NETS
END DESIGN
