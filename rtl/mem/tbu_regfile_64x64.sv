// Permission table register file wrapper
module tbu_regfile_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_wbit
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Select BIST or functional controls
  assign macro_ren = bist_active ? bist_read : ren;
  assign macro_raddr = bist_active ? bist_addr : raddr;
  assign macro_wen = bist_active ? bist_write : wen;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? {64{bist_wbit}} : wdata;

  // Write whole rows, both ports on clk
  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rclk      (clk),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_wen),
    .wclk      (clk)
  );

endmodule
