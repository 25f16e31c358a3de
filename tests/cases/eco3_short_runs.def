# ============================================================================
# eco3_short_runs.def : M4 runs beside via pads, short and long enough
# ============================================================================
# Cut down from the final layouts of release 1.4 in window 6,13: at 1100 MHz,
# field_n_3 starts on a via pad beside the via pad that ends _03657_ on the
# next track (22 nm); at 1000 MHz, the patch that the router put on
# spare_15_tielo_1_net reaches 1 nm past the patched pad of net10824. The
# pair run_a and run_b faces over exactly 44 nm and must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 574560 241920 ) ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 6 ;
    - _03657_
      + ROUTED M4 ( 67000 131052 ) ( 68892 * )
      NEW M4 ( 68892 131052 ) VIA45 ;
    - field_n_3
      + ROUTED M4 ( 68913 131100 ) ( 71469 * )
      NEW M3 ( 68913 131100 ) VIA34 ;
    - net10824
      + ROUTED M4 ( 68805 131388 ) RECT ( 8 -12 52 12 )
      NEW M4 ( 68796 131388 ) ( 68805 * )
      NEW M4 ( 68796 131388 ) VIA45
      NEW M3 ( 68805 131388 ) VIA34 ;
    - spare_15_tielo_1_net
      + ROUTED M4 ( 68913 131340 ) RECT ( -57 -12 -8 12 )
      NEW M4 ( 68913 131340 ) ( 70425 * )
      NEW M3 ( 68913 131340 ) VIA34 ;
    - run_a
      + ROUTED M4 ( 60000 120012 ) ( 61000 * ) ;
    - run_b
      + ROUTED M4 ( 60980 120060 ) ( 62000 * ) ;
END NETS
END DESIGN
