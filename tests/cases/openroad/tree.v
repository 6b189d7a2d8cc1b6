// Netlist of the OpenROAD-side port buffer test: scan enable through a placed buffer tree
module tree (clk, en, din, dout, scan_in, scan_out, scan_en, test_mode);
  input clk, en, scan_en, test_mode;
  input [3:0] din;
  output [3:0] dout;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire se_in, se_west, se_east, icg_se, si_low, gclk;
  wire qw0, qw1, qw2, qw3, qe0, qe1, qe2, qe3, qg0, qg1, qg2, qg3;

  // the flow's input buffer and a buffer for each half of the flops
  BUFx2_ASAP7_75t_R u_se_in (.A(scan_en), .Y(se_in));
  BUFx2_ASAP7_75t_R u_se_west (.A(se_in), .Y(se_west));
  BUFx2_ASAP7_75t_R u_se_east (.A(se_in), .Y(se_east));

  TIELOx1_ASAP7_75t_R tie_icg (.L(icg_se));
  TIELOx1_ASAP7_75t_R tie_si (.L(si_low));
  TIELOx1_ASAP7_75t_R tie_so1 (.L(scan_out[1]));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(icg_se), .GCLK(gclk));

  // scan_in[0] on the SI of the first flop and scan_out[0] on a flop's output already
  SDFHx1_ASAP7_75t_R rw0 (.CLK(clk), .D(din[0]), .SE(se_west), .SI(scan_in[0]), .QN(qw0));
  SDFHx1_ASAP7_75t_R rw1 (.CLK(clk), .D(qw0), .SE(se_west), .SI(si_low), .QN(qw1));
  SDFHx1_ASAP7_75t_R rw2 (.CLK(clk), .D(qw1), .SE(se_west), .SI(si_low), .QN(qw2));
  SDFHx1_ASAP7_75t_R rw3 (.CLK(clk), .D(qw2), .SE(se_west), .SI(si_low), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R re0 (.CLK(clk), .D(din[1]), .SE(se_east), .SI(si_low), .QN(qe0));
  SDFHx1_ASAP7_75t_R re1 (.CLK(clk), .D(qe0), .SE(se_east), .SI(si_low), .QN(qe1));
  SDFHx1_ASAP7_75t_R re2 (.CLK(clk), .D(qe1), .SE(se_east), .SI(si_low), .QN(qe2));
  SDFHx1_ASAP7_75t_R re3 (.CLK(clk), .D(qe2), .SE(se_east), .SI(si_low), .QN(qe3));
  SDFHx1_ASAP7_75t_R rg0 (.CLK(gclk), .D(din[2]), .SE(se_east), .SI(si_low), .QN(qg0));
  SDFHx1_ASAP7_75t_R rg1 (.CLK(gclk), .D(qg0), .SE(se_east), .SI(si_low), .QN(qg1));
  SDFHx1_ASAP7_75t_R rg2 (.CLK(gclk), .D(din[3]), .SE(se_west), .SI(si_low), .QN(qg2));
  SDFHx1_ASAP7_75t_R rg3 (.CLK(gclk), .D(qg2), .SE(se_west), .SI(si_low), .QN(qg3));

  INVx1_ASAP7_75t_R g_o0 (.A(scan_out[0]), .Y(dout[0]));
  INVx1_ASAP7_75t_R g_o1 (.A(qe3), .Y(dout[1]));
  INVx1_ASAP7_75t_R g_o2 (.A(qg1), .Y(dout[2]));
  INVx1_ASAP7_75t_R g_o3 (.A(qg3), .Y(dout[3]));
endmodule
