VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 3 ;
    - short_end + USE SIGNAL
      + ROUTED M2 ( 1000 500 ) VIA23 ( * 800 ) VIA23 ( 751 * ) ( 748 * 0 ) ;
    - short_begin + USE SIGNAL
      + ROUTED M2 ( 748 1200 0 ) ( 751 * ) ( 1000 * ) VIA23 ( * 1400 ) ;
    - long_end + USE SIGNAL
      + ROUTED M2 ( 500 1700 ) ( 1200 * ) ( 1300 * 0 )
      NEW M2 ( 500 1700 ) RECT ( -23 -9 0 9 ) ;
END NETS
END DESIGN
