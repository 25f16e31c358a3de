# ============================================================================
# floorplan_spare_near_short.def : near spare cluster short of a flop
# ============================================================================
# Written by hand from revision B's top floorplan. Cluster 00 at the queue
# holds the mix with one added AOI22, one OAI22 and only one of the two added
# scan flops, and cluster 01 holds the mix alone. Nets and pins are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 574560 241920 ) ;
COMPONENTS 36 ;
    - spare_00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 28512 110430 ) N ;
    - spare_00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 29052 110430 ) N ;
    - spare_00_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 29592 110430 ) N ;
    - spare_00_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 30132 110430 ) N ;
    - spare_00_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 30672 110430 ) N ;
    - spare_00_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 31212 110430 ) N ;
    - spare_00_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 31752 110430 ) N ;
    - spare_00_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 32292 110430 ) N ;
    - spare_00_bufx2_0 BUFx2_ASAP7_75t_R + FIXED ( 32832 110430 ) N ;
    - spare_00_bufx4_0 BUFx4_ASAP7_75t_R + FIXED ( 33372 110430 ) N ;
    - spare_00_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 33912 110430 ) N ;
    - spare_00_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 34452 110430 ) N ;
    - spare_00_xor2x1_0 XOR2x1_ASAP7_75t_R + FIXED ( 34992 110430 ) N ;
    - spare_00_xnor2x1_0 XNOR2x1_ASAP7_75t_R + FIXED ( 35532 110430 ) N ;
    - spare_00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 36072 110430 ) N ;
    - spare_00_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 37422 110430 ) N ;
    - spare_00_sdfhx1_2 SDFHx1_ASAP7_75t_R + FIXED ( 38772 110430 ) N ;
    - spare_00_aoi22x1_1 AOI22x1_ASAP7_75t_R + FIXED ( 40122 110430 ) N ;
    - spare_00_oai22x1_1 OAI22x1_ASAP7_75t_R + FIXED ( 40662 110430 ) N ;
    - spare_01_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 68040 110430 ) N ;
    - spare_01_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 68580 110430 ) N ;
    - spare_01_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 69120 110430 ) N ;
    - spare_01_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 69660 110430 ) N ;
    - spare_01_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 70200 110430 ) N ;
    - spare_01_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 70740 110430 ) N ;
    - spare_01_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 71280 110430 ) N ;
    - spare_01_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 71820 110430 ) N ;
    - spare_01_bufx2_0 BUFx2_ASAP7_75t_R + FIXED ( 72360 110430 ) N ;
    - spare_01_bufx4_0 BUFx4_ASAP7_75t_R + FIXED ( 72900 110430 ) N ;
    - spare_01_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 73440 110430 ) N ;
    - spare_01_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 73980 110430 ) N ;
    - spare_01_xor2x1_0 XOR2x1_ASAP7_75t_R + FIXED ( 74520 110430 ) N ;
    - spare_01_xnor2x1_0 XNOR2x1_ASAP7_75t_R + FIXED ( 75060 110430 ) N ;
    - spare_01_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 75600 110430 ) N ;
    - spare_01_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 76950 110430 ) N ;
    - u_query_in.port_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 112590 ) N ;
END COMPONENTS
END DESIGN
