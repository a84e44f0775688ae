// Deliberately unbalanced scan chains for make scan-shift-fails: chain 0 holds
// three registers and every other chain one, so the check must reject it.
module hornero_rans (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire data;
  wire link0;
  wire link1;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
  SDFHx1_ASAP7_75t_R chain0_second (.CLK(clk), .D(data), .SE(scan_en), .SI(link0), .QN(link1));
  SDFHx1_ASAP7_75t_R chain0_third (.CLK(clk), .D(data), .SE(scan_en), .SI(link1), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R chain8 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R chain9 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R chain10 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R chain11 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R chain12 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R chain13 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R chain14 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R chain15 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
