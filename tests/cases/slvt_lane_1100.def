# ============================================================================
# slvt_lane_1100.def : lane cells with SLVT under the limit
# ============================================================================
# Written by hand. One of the eight standard cells is SLVT (12.5%), and the
# tap cell does not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130464 88560 ) ;
COMPONENTS 10 ;
    - u_weight.u_ram fakeram_256x128 + FIXED ( 111456 2256 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 11556 2160 ) N ;
    - _00001_ INVx1_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
    - _00002_ NAND2xp5_ASAP7_75t_R + PLACED ( 21000 2160 ) N ;
    - _00003_ BUFx2_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
    - _00004_ INVx1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - _00005_ INVx1_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - _00006_ AND2x2_ASAP7_75t_L + PLACED ( 25000 2160 ) N ;
    - _00007_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - _00008_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
END COMPONENTS
END DESIGN
