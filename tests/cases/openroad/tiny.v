// Small scan-ready netlist for the OpenROAD-side tests of alnasl-scan
module tiny (clk_a, clk_b, en, din, dout, async_in, sync_out, mux_out, scan_in, scan_out, scan_en, test_mode);
  input clk_a, clk_b, en, async_in, scan_en, test_mode;
  input [3:0] din;
  output [3:0] dout;
  output sync_out, mux_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gclk, si_low, qa0, qa1, qa2, qa3, qf0, qf1, qg0, qg1, qb0, qb1, qb2, qb3;
  wire qs0, qs1, na0, na1, xb0, xb1, ib3, ia3;
  wire clk_m, tm_n, qm0;

  TIELOx1_ASAP7_75t_R tie_si (.L(si_low));
  TIELOx1_ASAP7_75t_R tie_so0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R tie_so1 (.L(scan_out[1]));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(en), .SE(test_mode), .GCLK(gclk));

  SDFHx1_ASAP7_75t_R ra0 (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(si_low), .QN(qa0));
  SDFHx1_ASAP7_75t_R ra1 (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(si_low), .QN(qa1));
  SDFHx1_ASAP7_75t_R ra2 (.CLK(clk_a), .D(na0), .SE(scan_en), .SI(si_low), .QN(qa2));
  SDFHx1_ASAP7_75t_R ra3 (.CLK(clk_a), .D(na1), .SE(scan_en), .SI(si_low), .QN(qa3));
  SDFLx1_ASAP7_75t_R rf0 (.CLK(clk_a), .D(qa2), .SE(scan_en), .SI(si_low), .QN(qf0));
  SDFLx1_ASAP7_75t_R rf1 (.CLK(clk_a), .D(qa3), .SE(scan_en), .SI(si_low), .QN(qf1));
  SDFHx1_ASAP7_75t_R rg0 (.CLK(gclk), .D(qf0), .SE(scan_en), .SI(si_low), .QN(qg0));
  SDFHx1_ASAP7_75t_R rg1 (.CLK(gclk), .D(qf1), .SE(scan_en), .SI(si_low), .QN(qg1));
  SDFHx1_ASAP7_75t_R \rb[0] (.CLK(clk_b), .D(xb0), .SE(scan_en), .SI(si_low), .QN(qb0));
  SDFHx1_ASAP7_75t_R \rb[1] (.CLK(clk_b), .D(xb1), .SE(scan_en), .SI(si_low), .QN(qb1));
  SDFHx1_ASAP7_75t_R \rb[2] (.CLK(clk_b), .D(qb1), .SE(scan_en), .SI(si_low), .QN(qb2));
  SDFHx1_ASAP7_75t_R \rb[3] (.CLK(clk_b), .D(qb2), .SE(scan_en), .SI(si_low), .QN(qb3));
  // clock mux: clk_a in test mode, clk_b otherwise
  INVx1_ASAP7_75t_R g_tm (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R g_mux (.A1(clk_a), .A2(test_mode), .B1(clk_b), .B2(tm_n), .Y(clk_m));
  SDFHx1_ASAP7_75t_R rm0 (.CLK(clk_m), .D(qa0), .SE(scan_en), .SI(si_low), .QN(qm0));
  INVx1_ASAP7_75t_R g_om (.A(qm0), .Y(mux_out));

  SDFHx1_ASAP7_75t_R sync0 (.CLK(clk_b), .D(ia3), .SE(scan_en), .SI(si_low), .QN(qs0));
  SDFHx1_ASAP7_75t_R sync1 (.CLK(clk_b), .D(qs0), .SE(scan_en), .SI(si_low), .QN(qs1));

  NAND2xp5_ASAP7_75t_R g_na0 (.A(qa0), .B(qa1), .Y(na0));
  NAND2xp5_ASAP7_75t_R g_na1 (.A(qa1), .B(din[2]), .Y(na1));
  XOR2xp5_ASAP7_75t_R g_xb0 (.A(qg0), .B(qb3), .Y(xb0));
  XOR2xp5_ASAP7_75t_R g_xb1 (.A(qg1), .B(qb0), .Y(xb1));
  INVx1_ASAP7_75t_R g_ia3 (.A(async_in), .Y(ia3));
  INVx1_ASAP7_75t_R g_ib3 (.A(qb3), .Y(ib3));
  INVx1_ASAP7_75t_R g_o0 (.A(qa3), .Y(dout[0]));
  INVx1_ASAP7_75t_R g_o1 (.A(qf1), .Y(dout[1]));
  INVx1_ASAP7_75t_R g_o2 (.A(qg1), .Y(dout[2]));
  BUFx2_ASAP7_75t_R g_o3 (.A(ib3), .Y(dout[3]));
  INVx1_ASAP7_75t_R g_so (.A(qs1), .Y(sync_out));
endmodule
