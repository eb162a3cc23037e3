// Ring command codes
package tbu_ring_pkg;

  // Operations carried from the ring node to the clk domain
  localparam logic [3:0] OpTableWrite = 4'd0;
  localparam logic [3:0] OpFaultHeadLow = 4'd1;
  localparam logic [3:0] OpFaultHeadHigh = 4'd2;
  localparam logic [3:0] OpFaultPop = 4'd3;
  localparam logic [3:0] OpOverflowRead = 4'd4;
  localparam logic [3:0] OpOverflowClear = 4'd5;
  localparam logic [3:0] OpFaultCount = 4'd6;
  localparam logic [3:0] OpBistStart = 4'd7;
  localparam logic [3:0] OpBistResult = 4'd8;

endpackage
