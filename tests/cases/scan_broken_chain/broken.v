// stitched.v with the scan input of third1 tied low, so chain 1 breaks after two flops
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
 wire tied_low;

 SDFHx1_ASAP7_75t_L first0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 AND2x2_ASAP7_75t_L mix (.A(q0), .B(rst_n), .Y(d1));
 SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_SL third0 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_L out0 (.A(q2), .Y(scan_out[0]));
 INVx1_ASAP7_75t_L data0 (.A(q2), .Y(data_out[0]));

 ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(data_in[1]), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L first1 (.CLK(gated_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L second1 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 BUFx2_ASAP7_75t_L hold (.A(q4), .Y(hold_net));
 XOR2x2_ASAP7_75t_L mix1 (.A(q4), .B(q0), .Y(d4));
 SDFHx1_ASAP7_75t_L third1 (.CLK(clk), .D(d4), .SE(scan_en), .SI(tied_low), .QN(q5));
 SDFHx1_ASAP7_75t_L fourth1 (.CLK(clk), .D(q5), .SE(scan_en), .SI(q5), .QN(q6));
 TIELOx1_ASAP7_75t_L tie (.L(tied_low));
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[1] = q6;
 assign data_out[1] = q6;
endmodule
