# ============================================================================
# floorplan_spare_flop_chained.def : lane spare flop claimed into a chain
# ============================================================================
# Written by hand. Four flops in two chains beside one spare cluster. An ECO
# has taken the cluster's INVx1, which drives the D of spare_00_sdfhx1_0,
# and has joined that flop to chain 0 between u_head_0 and u_tail_0, with its
# SE on scan_en and its CLK on clk. The other spare flop stays tied.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12420 5130 ) ;
PINS 6 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 3000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 4000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 5000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 6000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 7000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 8000 0 ) N ;
END PINS
COMPONENTS 20 ;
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
    - u_head_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - u_tail_0 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2700 ) N ;
    - u_head_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - u_tail_1 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2700 ) N ;
END COMPONENTS
NETS 12 ;
    - clk ( PIN clk ) ( u_head_0 CLK ) ( u_tail_0 CLK ) ( u_head_1 CLK ) ( u_tail_1 CLK )
      ( spare_00_sdfhx1_0 CLK ) ( spare_00_sdfhx1_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_head_0 SE ) ( u_tail_0 SE ) ( u_head_1 SE ) ( u_tail_1 SE )
      ( spare_00_sdfhx1_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_head_0 SI ) + USE SIGNAL ;
    - head_0_qn ( u_head_0 QN ) ( spare_00_sdfhx1_0 SI ) + USE SIGNAL ;
    - peak_n ( spare_00_sdfhx1_0 QN ) ( u_tail_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( u_tail_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_head_1 SI ) + USE SIGNAL ;
    - head_1_qn ( u_head_1 QN ) ( u_tail_1 SI ) ( spare_00_invx1_0 A ) + USE SIGNAL ;
    - peak_next ( spare_00_invx1_0 Y ) ( spare_00_sdfhx1_0 D ) + USE SIGNAL ;
    - scan_out[1] ( u_tail_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_00_tielo_0_net ( spare_00_tielo_0 L ) ( spare_00_nand2x1_0 A )
      ( spare_00_nand2x1_1 A ) ( spare_00_nor2x1_0 A ) ( spare_00_nor2x1_1 A )
      ( spare_00_bufx2_0 A ) ( spare_00_aoi22x1_0 A1 ) ( spare_00_aoi22x1_0 B1 )
      ( spare_00_oai22x1_0 A1 ) ( spare_00_oai22x1_0 B1 ) ( spare_00_xor2x1_0 A )
      ( spare_00_xnor2x1_0 B ) ( spare_00_sdfhx1_1 SE ) + USE SIGNAL ;
    - spare_00_tielo_1_net ( spare_00_tielo_1 L ) ( spare_00_nand2x1_0 B )
      ( spare_00_nand2x1_1 B ) ( spare_00_nor2x1_0 B ) ( spare_00_nor2x1_1 B )
      ( spare_00_invx2_0 A ) ( spare_00_bufx4_0 A ) ( spare_00_aoi22x1_0 A2 )
      ( spare_00_aoi22x1_0 B2 ) ( spare_00_oai22x1_0 A2 ) ( spare_00_oai22x1_0 B2 )
      ( spare_00_xor2x1_0 B ) ( spare_00_xnor2x1_0 A ) ( spare_00_sdfhx1_1 D )
      ( spare_00_sdfhx1_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
