# ============================================================================
# clock_gates_gate_far.def : an SRAM gate moved away from its pin
# ============================================================================
# Cut down from the routed lane of revision B: the five SRAMs, their gates
# and clock buffers where the clock step put them, the root and the two
# leaves of the register tree that clock the gates (the levels between
# them left out), and the scan_en input buffer. Other cells and every
# wire are left out.
# The weight SRAM's gate stands 30 um west of its place, about 35 um from
# the macro's clock pin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nts_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130464 88560 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 65868 150 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 64716 150 ) N ;
END PINS
COMPONENTS 19 ;
    - g_latent\[0\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2160 2160 ) FN ;
    - g_latent\[0\].u_bank.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 14958 43470 ) S ;
    - clkbuf_sram_0 BUFx12f_ASAP7_75t_L + PLACED ( 13014 43470 ) FS ;
    - g_latent\[1\].u_bank.u_ram fakeram7_256x32 + FIXED ( 2160 44400 ) FN ;
    - g_latent\[1\].u_bank.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 15498 85590 ) S ;
    - clkbuf_sram_1 BUFx12f_ASAP7_75t_L + PLACED ( 13014 85590 ) FS ;
    - g_latent\[2\].u_bank.u_ram fakeram7_256x32 + FIXED ( 36720 2160 ) N ;
    - g_latent\[2\].u_bank.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 31320 44010 ) S ;
    - clkbuf_sram_2 BUFx12f_ASAP7_75t_L + PLACED ( 33264 43470 ) FS ;
    - g_latent\[3\].u_bank.u_ram fakeram7_256x32 + FIXED ( 57456 44400 ) N ;
    - g_latent\[3\].u_bank.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 52002 85590 ) FS ;
    - clkbuf_sram_3 BUFx12f_ASAP7_75t_L + PLACED ( 54000 85590 ) FS ;
    - u_weight.u_ram fakeram_256x128 + FIXED ( 111456 2256 ) N ;
    - u_weight.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 75516 85590 ) FS ;
    - clkbuf_sram_4 BUFx12f_ASAP7_75t_L + PLACED ( 108000 85590 ) FS ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 68256 2160 ) N ;
    - clkbuf_leaf_5_clk BUFx8_ASAP7_75t_L + PLACED ( 27162 72630 ) FS ;
    - clkbuf_leaf_1_clk BUFx12f_ASAP7_75t_L + PLACED ( 35100 57780 ) N ;
    - scan_en_input2517 BUFx4_ASAP7_75t_R + PLACED ( 64692 2160 ) N ;
END COMPONENTS
NETS 16 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_5_clk A ) ( clkbuf_leaf_1_clk A ) + USE CLOCK ;
    - g_latent\[0\].u_bank.ram_clk ( g_latent\[0\].u_bank.u_gate.u_icg GCLK ) ( clkbuf_sram_0 A ) + USE CLOCK ;
    - clknet_sram_0 ( clkbuf_sram_0 Y ) ( g_latent\[0\].u_bank.u_ram clk ) + USE CLOCK ;
    - g_latent\[1\].u_bank.ram_clk ( g_latent\[1\].u_bank.u_gate.u_icg GCLK ) ( clkbuf_sram_1 A ) + USE CLOCK ;
    - clknet_sram_1 ( clkbuf_sram_1 Y ) ( g_latent\[1\].u_bank.u_ram clk ) + USE CLOCK ;
    - g_latent\[2\].u_bank.ram_clk ( g_latent\[2\].u_bank.u_gate.u_icg GCLK ) ( clkbuf_sram_2 A ) + USE CLOCK ;
    - clknet_sram_2 ( clkbuf_sram_2 Y ) ( g_latent\[2\].u_bank.u_ram clk ) + USE CLOCK ;
    - g_latent\[3\].u_bank.ram_clk ( g_latent\[3\].u_bank.u_gate.u_icg GCLK ) ( clkbuf_sram_3 A ) + USE CLOCK ;
    - clknet_sram_3 ( clkbuf_sram_3 Y ) ( g_latent\[3\].u_bank.u_ram clk ) + USE CLOCK ;
    - u_weight.ram_clk ( u_weight.u_gate.u_icg GCLK ) ( clkbuf_sram_4 A ) + USE CLOCK ;
    - clknet_sram_4 ( clkbuf_sram_4 Y ) ( u_weight.u_ram clk ) + USE CLOCK ;
    - clknet_leaf_5_clk ( clkbuf_leaf_5_clk Y ) ( g_latent\[0\].u_bank.u_gate.u_icg CLK ) ( g_latent\[1\].u_bank.u_gate.u_icg CLK ) ( g_latent\[2\].u_bank.u_gate.u_icg CLK ) ( g_latent\[3\].u_bank.u_gate.u_icg CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( u_weight.u_gate.u_icg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_en_input2517 A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_input2517 Y ) ( g_latent\[0\].u_bank.u_gate.u_icg SE ) ( g_latent\[1\].u_bank.u_gate.u_icg SE ) ( g_latent\[2\].u_bank.u_gate.u_icg SE ) ( g_latent\[3\].u_bank.u_gate.u_icg SE ) ( u_weight.u_gate.u_icg SE ) + USE SIGNAL ;
END NETS
END DESIGN
