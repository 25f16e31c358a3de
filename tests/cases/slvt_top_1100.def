# ============================================================================
# slvt_top_1100.def : top-level cells with too many SLVT cells
# ============================================================================
# Written by hand. Eight lane copies, and two of the six standard cells are
# SLVT (33.3%). With slvt_lane_1100.def the whole block stays at 14.3%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 574560 239760 ) ;
COMPONENTS 14 ;
    - u_lane_0 nts_lane + FIXED ( 10800 140400 ) N ;
    - u_lane_1 nts_lane + FIXED ( 151632 140400 ) N ;
    - u_lane_2 nts_lane + FIXED ( 292464 140400 ) N ;
    - u_lane_3 nts_lane + FIXED ( 433296 140400 ) N ;
    - u_lane_4 nts_lane + FIXED ( 10800 10800 ) FS ;
    - u_lane_5 nts_lane + FIXED ( 151632 10800 ) FS ;
    - u_lane_6 nts_lane + FIXED ( 292464 10800 ) FS ;
    - u_lane_7 nts_lane + FIXED ( 433296 10800 ) FS ;
    - _00001_ INVx1_ASAP7_75t_SL + PLACED ( 20000 110000 ) N ;
    - _00002_ BUFx2_ASAP7_75t_SL + PLACED ( 21000 110000 ) N ;
    - _00003_ BUFx2_ASAP7_75t_R + PLACED ( 21000 110000 ) N ;
    - _00004_ INVx1_ASAP7_75t_L + PLACED ( 21000 110000 ) N ;
    - _00005_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 110000 ) N ;
    - _00006_ SDFHx1_ASAP7_75t_L + PLACED ( 26000 110000 ) N ;
END COMPONENTS
END DESIGN
