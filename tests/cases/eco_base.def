VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 574560 241920 ) ;
COMPONENTS 2 ;
    - u_result BUFx4_ASAP7_75t_R + PLACED ( 520000 101250 ) N ;
    - u_query BUFx4_ASAP7_75t_R + PLACED ( 11000 101250 ) N ;
END COMPONENTS
PINS 2 ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 539628 150 ) N ;
    - query_valid + NET query_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + PLACED ( 150 99420 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - result_valid ( PIN result_valid ) ( u_result Y ) + USE SIGNAL
      + ROUTED M5 ( 539628 150 ) ( * 101300 ) ;
    - query_valid ( PIN query_valid ) ( u_query A ) + USE SIGNAL
      + ROUTED M4 ( 150 99420 ) ( 11200 * ) ;
END NETS
END DESIGN
