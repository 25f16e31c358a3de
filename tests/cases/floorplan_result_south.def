VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 574560 241920 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 539628 150 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
