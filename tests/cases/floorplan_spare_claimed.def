# ============================================================================
# floorplan_spare_claimed.def : lane spare cluster with two claimed gates
# ============================================================================
# Written by hand. The die is small, so that one cluster and two flops fill
# its core as the lane's utilization rule asks. An ECO has taken the
# cluster's INVx1 and one NAND2x1: the inverter turns the QN of u_fault into
# fault, and the NAND2 with its B input still tied drives the D of u_flag.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5130 ) ;
COMPONENTS 18 ;
    - spare_00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - spare_00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 2322 2160 ) N ;
    - spare_00_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 2484 2160 ) N ;
    - spare_00_nand2x1_1 NAND2x1_ASAP7_75t_R + FIXED ( 2808 2160 ) N ;
    - spare_00_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 3132 2160 ) N ;
    - spare_00_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 3456 2160 ) N ;
    - spare_00_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 3780 2160 ) N ;
    - spare_00_invx2_0 INVx2_ASAP7_75t_R + FIXED ( 3942 2160 ) N ;
    - spare_00_bufx2_0 BUFx2_ASAP7_75t_R + FIXED ( 4158 2160 ) N ;
    - spare_00_bufx4_0 BUFx4_ASAP7_75t_R + FIXED ( 4428 2160 ) N ;
    - spare_00_aoi22x1_0 AOI22x1_ASAP7_75t_R + FIXED ( 4806 2160 ) N ;
    - spare_00_oai22x1_0 OAI22x1_ASAP7_75t_R + FIXED ( 5346 2160 ) N ;
    - spare_00_xor2x1_0 XOR2x1_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - spare_00_xnor2x1_0 XNOR2x1_ASAP7_75t_R + FIXED ( 2808 2430 ) FS ;
    - spare_00_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIXED ( 3456 2430 ) FS ;
    - spare_00_sdfhx1_1 SDFHx1_ASAP7_75t_R + FIXED ( 4806 2430 ) FS ;
    - u_fault SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - u_flag SDFHx1_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
END COMPONENTS
NETS 6 ;
    - clk ( u_fault CLK ) ( u_flag CLK ) ( spare_00_sdfhx1_0 CLK ) ( spare_00_sdfhx1_1 CLK ) + USE CLOCK ;
    - spare_00_tielo_0_net ( spare_00_tielo_0 L ) ( spare_00_nand2x1_1 A ) ( spare_00_nor2x1_0 A )
      ( spare_00_nor2x1_1 A ) ( spare_00_bufx2_0 A ) ( spare_00_aoi22x1_0 A1 ) ( spare_00_aoi22x1_0 B1 )
      ( spare_00_oai22x1_0 A1 ) ( spare_00_oai22x1_0 B1 ) ( spare_00_xor2x1_0 A ) ( spare_00_xnor2x1_0 B )
      ( spare_00_sdfhx1_0 D ) ( spare_00_sdfhx1_0 SI ) ( spare_00_sdfhx1_1 SE ) + USE SIGNAL ;
    - spare_00_tielo_1_net ( spare_00_tielo_1 L ) ( spare_00_nand2x1_0 B ) ( spare_00_nand2x1_1 B )
      ( spare_00_nor2x1_0 B ) ( spare_00_nor2x1_1 B ) ( spare_00_invx2_0 A ) ( spare_00_bufx4_0 A )
      ( spare_00_aoi22x1_0 A2 ) ( spare_00_aoi22x1_0 B2 ) ( spare_00_oai22x1_0 A2 ) ( spare_00_oai22x1_0 B2 )
      ( spare_00_xor2x1_0 B ) ( spare_00_xnor2x1_0 A ) ( spare_00_sdfhx1_0 SE ) ( spare_00_sdfhx1_1 D )
      ( spare_00_sdfhx1_1 SI ) + USE SIGNAL ;
    - fault_n ( u_fault QN ) ( spare_00_invx1_0 A ) + USE SIGNAL ;
    - fault ( spare_00_invx1_0 Y ) ( spare_00_nand2x1_0 A ) + USE SIGNAL ;
    - flag_next_n ( spare_00_nand2x1_0 Y ) ( u_flag D ) + USE SIGNAL ;
END NETS
END DESIGN
