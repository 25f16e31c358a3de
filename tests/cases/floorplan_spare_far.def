# ============================================================================
# floorplan_spare_far.def : lane spares that the floorplan check refuses
# ============================================================================
# Written by hand from the lane floorplan. One spare cluster stands at the
# south-west of the core with its XOR2 left movable, and an inverter stands
# at the north-east, far from any cluster. Nets are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130464 88560 ) ;
COMPONENTS 22 ;
    - g_latent\[0\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2160 2160 ) FN ;
    - g_latent\[1\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2160 44400 ) FN ;
    - g_latent\[2\].u_bank.u_ram fakeram7_256x32 + FIXED ( 36720 2160 ) N ;
    - g_latent\[3\].u_bank.u_ram fakeram7_256x32 + FIXED ( 57456 44400 ) N ;
    - u_weight.u_ram fakeram_256x128 + FIXED ( 111456 2256 ) N ;
    - spare_00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 21708 12420 ) N ;
    - spare_00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 21870 12420 ) N ;
    - spare_00_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 22032 12420 ) N ;
    - spare_00_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 22356 12420 ) N ;
    - spare_00_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 22680 12420 ) N ;
    - spare_00_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 23004 12420 ) N ;
    - spare_00_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 23328 12420 ) N ;
    - spare_00_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 23490 12420 ) N ;
    - spare_00_bufx2_0 BUFx2_ASAP7_75t_R + FIXED ( 23706 12420 ) N ;
    - spare_00_bufx4_0 BUFx4_ASAP7_75t_R + FIXED ( 23976 12420 ) N ;
    - spare_00_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 24354 12420 ) N ;
    - spare_00_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 24894 12420 ) N ;
    - spare_00_xor2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 25434 12420 ) N ;
    - spare_00_xnor2x1_0 XNOR2x1_ASAP7_75t_R + FIXED ( 26082 12420 ) N ;
    - spare_00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 26730 12420 ) N ;
    - spare_00_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 28080 12420 ) N ;
    - far_inv INVx1_ASAP7_75t_R + PLACED ( 100008 80190 ) N ;
END COMPONENTS
END DESIGN
