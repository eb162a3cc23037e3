// Small stitched partition for scan_shift

module tbu_port (clk, rst_n, scan_in, scan_out, scan_enable, test_mode);
  input clk;
  input rst_n;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input scan_enable;
  input test_mode;
  wire clk_root;
  wire clk_gated;
  wire gate_enable;
  wire [2:0] c0;
  wire [3:0] c1;
  wire c1_buffered;
  wire [2:0] c2;
  wire [1:0] c3;
  wire c3_inverted;
  wire [3:0] data;

  // Clock tree and clock gate
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));
  ICGx2_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(gate_enable), .SE(scan_enable), .GCLK(clk_gated));

  // Functional logic between the flops
  NAND2x1_ASAP7_75t_R data_gate0 (.A(c0[0]), .B(rst_n), .Y(data[0]));
  NOR2x1_ASAP7_75t_SL data_gate1 (.A(c1[1]), .B(c2[2]), .Y(data[1]));
  AND2x2_ASAP7_75t_L data_gate2 (.A(c3[0]), .B(rst_n), .Y(data[2]));
  INVx1_ASAP7_75t_R data_gate3 (.A(c0[2]), .Y(data[3]));
  AND2x2_ASAP7_75t_R enable_gate (.A(c1[0]), .B(rst_n), .Y(gate_enable));

  // Chain 0: three flops on the root clock
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_root), .D(data[0]), .SE(scan_enable), .SI(scan_in[0]), .QN(c0[0]));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk_root), .D(data[1]), .SE(scan_enable), .SI(c0[0]), .QN(c0[1]));
  SDFHx2_ASAP7_75t_SL chain0_flop2 (.CLK(clk_root), .D(data[2]), .SE(scan_enable), .SI(c0[1]), .QN(c0[2]));
  BUFx2_ASAP7_75t_R chain0_out (.A(c0[2]), .Y(scan_out[0]));

  // Chain 1: four flops with a hold buffer inside
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk_root), .D(data[3]), .SE(scan_enable), .SI(scan_in[1]), .QN(c1[0]));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk_root), .D(data[0]), .SE(scan_enable), .SI(c1[0]), .QN(c1[1]));
  BUFx2_ASAP7_75t_SL chain1_hold (.A(c1[1]), .Y(c1_buffered));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_root), .D(data[1]), .SE(scan_enable), .SI(c1_buffered), .QN(c1[2]));
  SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk_root), .D(data[2]), .SE(scan_enable), .SI(c1[2]), .QN(c1[3]));
  BUFx2_ASAP7_75t_R chain1_out (.A(c1[3]), .Y(scan_out[1]));

  // Chain 2: three flops behind the clock gate
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk_gated), .D(data[3]), .SE(scan_enable), .SI(scan_in[2]), .QN(c2[0]));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk_gated), .D(data[2]), .SE(scan_enable), .SI(c2[0]), .QN(c2[1]));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk_gated), .D(data[1]), .SE(scan_enable), .SI(c2[1]), .QN(c2[2]));
  BUFx2_ASAP7_75t_R chain2_out (.A(c2[2]), .Y(scan_out[2]));

  // Chain 3: two flops and an inverter
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk_root), .D(data[0]), .SE(scan_enable), .SI(scan_in[3]), .QN(c3[0]));
  INVx1_ASAP7_75t_R chain3_invert (.A(c3[0]), .Y(c3_inverted));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk_root), .D(data[3]), .SE(scan_enable), .SI(c3_inverted), .QN(c3[1]));
  BUFx2_ASAP7_75t_R chain3_out (.A(c3[1]), .Y(scan_out[3]));
endmodule
