# ============================================================================
# floorplan_wide_channel.def : block floorplan with one channel too wide
# ============================================================================
# Written by hand from the block floorplan. The east pair of the north row
# stands 10 um further east, so the channel between u_lane_1 and u_lane_2 is
# 20.368 um wide. Only the lanes are given.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 574560 239760 ) ;
COMPONENTS 8 ;
    - u_lane_0 nts_lane + FIXED ( 10800 140400 ) N ;
    - u_lane_1 nts_lane + FIXED ( 151632 140400 ) N ;
    - u_lane_2 nts_lane + FIXED ( 302464 140400 ) N ;
    - u_lane_3 nts_lane + FIXED ( 443296 140400 ) N ;
    - u_lane_4 nts_lane + FIXED ( 10800 10800 ) FS ;
    - u_lane_5 nts_lane + FIXED ( 151632 10800 ) FS ;
    - u_lane_6 nts_lane + FIXED ( 292464 10800 ) FS ;
    - u_lane_7 nts_lane + FIXED ( 433296 10800 ) FS ;
END COMPONENTS
END DESIGN
