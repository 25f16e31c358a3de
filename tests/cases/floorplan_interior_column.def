# ============================================================================
# floorplan_interior_column.def : lane floorplan that the floorplan check refuses
# ============================================================================
# Written by hand from the lane floorplan. Banks 2 and 3 are stacked at one x
# inside the core, so together they span its height and cut every east-west
# route. Only the macros and the clock pin are given.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130464 88560 ) ;
COMPONENTS 5 ;
    - g_latent\[0\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2160 2256 ) FN ;
    - g_latent\[1\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2160 44256 ) FN ;
    - g_latent\[2\].u_bank.u_ram fakeram7_256x32 + FIXED ( 36720 2160 ) N ;
    - g_latent\[3\].u_bank.u_ram fakeram7_256x32 + FIXED ( 36720 44400 ) N ;
    - u_weight.u_ram fakeram_256x128 + FIXED ( 111456 2256 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 65292 150 ) N ;
END PINS
END DESIGN
