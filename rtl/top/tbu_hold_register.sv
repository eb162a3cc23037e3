// Clock-gated holding register
module tbu_hold_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  tbu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
