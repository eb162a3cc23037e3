// Small stitched top for scan_shift, on the small partition

module khamsin_tbu (clk, ring_clk, rst_n, ring_rst_n, scan_in, scan_out, scan_enable, test_mode);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input [35:0] scan_in;
  output [35:0] scan_out;
  input scan_enable;
  input test_mode;
  wire [1:0] c32;
  wire c34;
  wire c34_inverted;

  // Partitions carry chains 0 to 31
  tbu_port u_port0 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port1 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port2 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port3 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port4 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[19:16]), .scan_out(scan_out[19:16]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port5 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[23:20]), .scan_out(scan_out[23:20]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port6 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[27:24]), .scan_out(scan_out[27:24]), .scan_enable(scan_enable), .test_mode(test_mode));
  tbu_port u_port7 (.clk(clk), .rst_n(rst_n), .scan_in(scan_in[31:28]), .scan_out(scan_out[31:28]), .scan_enable(scan_enable), .test_mode(test_mode));

  // Chains 32 to 34 on clk
  SDFHx1_ASAP7_75t_L chain32_flop0 (.CLK(clk), .D(rst_n), .SE(scan_enable), .SI(scan_in[32]), .QN(c32[0]));
  SDFHx1_ASAP7_75t_L chain32_flop1 (.CLK(clk), .D(c32[0]), .SE(scan_enable), .SI(c32[0]), .QN(c32[1]));
  BUFx2_ASAP7_75t_R chain32_out (.A(c32[1]), .Y(scan_out[32]));
  SDFHx1_ASAP7_75t_R chain33_flop0 (.CLK(clk), .D(rst_n), .SE(scan_enable), .SI(scan_in[33]), .QN(scan_out[33]));
  SDFHx1_ASAP7_75t_R chain34_flop0 (.CLK(clk), .D(rst_n), .SE(scan_enable), .SI(scan_in[34]), .QN(c34));
  INVx1_ASAP7_75t_R chain34_invert (.A(c34), .Y(c34_inverted));
  BUFx2_ASAP7_75t_R chain34_out (.A(c34_inverted), .Y(scan_out[34]));

  // Chain 35 on ring_clk
  SDFHx1_ASAP7_75t_SL chain35_flop0 (.CLK(ring_clk), .D(ring_rst_n), .SE(scan_enable), .SI(scan_in[35]), .QN(scan_out[35]));
endmodule
