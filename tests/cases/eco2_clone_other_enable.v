// ============================================================================
// eco2_clone_other_enable.v : clock gate clone that reads another enable
// ============================================================================
module nts (clk,
    enable,
    other,
    scan_en,
    d,
    q);
 input clk;
 input enable;
 input other;
 input scan_en;
 input d;
 output q;

 wire enable_buffered;
 wire gated;
 wire gated_clone_1;

 BUFx2_ASAP7_75t_R enable_buffer (.A(enable),
    .Y(enable_buffered));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(enable_buffered),
    .GCLK(gated),
    .SE(scan_en),
    .CLK(clk));
 ICGx1_ASAP7_75t_R \u_gate.u_icg_clone_1  (.ENA(other),
    .GCLK(gated_clone_1),
    .SE(scan_en),
    .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \u_register.q$_DFF_P_  (.CLK(gated_clone_1),
    .D(d),
    .QN(q));
endmodule
