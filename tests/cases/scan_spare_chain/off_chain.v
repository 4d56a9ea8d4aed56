// spare_chain.v with the used spare flop taken off chain 0: third0 takes
// its scan input from second0 again, and the multiplexer's scan data is
// on the island's tie-low. The flop still drives its next state.
module scan_case (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire d1;
 wire d4;
 wire gated_clk;
 wire hold_net;
 wire alarm;
 wire alarm_d;
 wire alarm_next;
 wire scan_en_tap;
 wire scan_en_n;
 wire spare_i01_lo;
 wire spare_i02_lo;

 SDFHx1_ASAP7_75t_L first0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 AND2x2_ASAP7_75t_L mix (.A(q0), .B(rst_n), .Y(d1));
 SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_SL third0 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_L out0 (.A(q2), .Y(scan_out[0]));
 INVx1_ASAP7_75t_L data0 (.A(q2), .Y(data_out[0]));

 TIELOx1_ASAP7_75t_L spare_i01_tielo_1 (.L(spare_i01_lo));
 BUFx2_ASAP7_75t_L spare_i01_buf_1 (.A(scan_en), .Y(scan_en_tap));
 INVx1_ASAP7_75t_L spare_i01_inv_1 (.A(scan_en_tap), .Y(scan_en_n));
 NAND2x1_ASAP7_75t_L spare_i01_nand2_1 (.A(q1), .B(alarm), .Y(alarm_next));
 AOI22x1_ASAP7_75t_L spare_i01_aoi22_1 (.A1(scan_en_tap), .A2(spare_i01_lo), .B1(scan_en_n), .B2(alarm_next), .Y(alarm_d));
 DFFHQNx1_ASAP7_75t_L spare_i01_dff_1 (.CLK(clk), .D(alarm_d), .QN(alarm));
 NOR2x1_ASAP7_75t_L spare_i01_nor2_1 (.A(spare_i01_lo), .B(spare_i01_lo));

 TIELOx1_ASAP7_75t_L spare_i02_tielo_1 (.L(spare_i02_lo));
 DFFHQNx1_ASAP7_75t_L spare_i02_dff_1 (.CLK(clk), .D(spare_i02_lo));
 AOI22x1_ASAP7_75t_L spare_i02_aoi22_1 (.A1(spare_i02_lo), .A2(spare_i02_lo), .B1(spare_i02_lo), .B2(spare_i02_lo));

 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(data_in[1]), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L first1 (.CLK(gated_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L second1 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 BUFx2_ASAP7_75t_L hold (.A(q4), .Y(hold_net));
 XOR2x2_ASAP7_75t_L mix1 (.A(q4), .B(q0), .Y(d4));
 SDFHx1_ASAP7_75t_L third1 (.CLK(clk), .D(d4), .SE(scan_en), .SI(hold_net), .QN(q5));
 SDFHx1_ASAP7_75t_L fourth1 (.CLK(clk), .D(q5), .SE(scan_en), .SI(q5), .QN(q6));
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[1] = q6;
 assign data_out[1] = q6;
endmodule
