// ============================================================================
// gate_enable_bad.v : SRAM clock gate enabled from an input port
// ============================================================================

module sctp_demux (clk,
    scan_en,
    s_axil_arvalid,
    map_data);
 input clk;
 input scan_en;
 input s_axil_arvalid;
 output [31:0] map_data;

 wire read_held;
 wire map_enable;
 wire gated_clock;
 wire map_clock;

 DFFHQNx1_ASAP7_75t_R read_held_reg (.CLK(clk),
    .D(s_axil_arvalid),
    .QN(read_held));
 AND2x2_ASAP7_75t_R map_enable_and (.A(read_held),
    .B(s_axil_arvalid),
    .Y(map_enable));
 ICGx8DC_ASAP7_75t_R map_gate (.CLK(clk),
    .ENA(map_enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 BUFx4_ASAP7_75t_R map_clock_buffer (.A(gated_clock),
    .Y(map_clock));
 fakeram7_256x32 map_macro (.clk(map_clock),
    .ce_in(map_enable),
    .rd_out(map_data));
endmodule
