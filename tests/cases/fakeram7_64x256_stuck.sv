// 64x256 SRAM model with one stuck cell

// The instance whose path contains +stuck_macro=TEXT holds row 37, bit 200 at
// 1 whatever is written; every other instance behaves as the project's model.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int STUCK_ROW = 37;
  localparam int STUCK_BIT = 200;

  logic [255:0] mem [64];
  logic [255:0] stuck_mask [64];
  string path;
  string target;

  // Pick the stuck instance by its path
  initial begin
    path = $sformatf("%m");
    for (int row = 0; row < 64; row++) stuck_mask[row] = '0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          stuck_mask[STUCK_ROW][STUCK_BIT] = 1'b1;
          $display("fakeram7_64x256: %s holds row %0d bit %0d at 1", path, STUCK_ROW, STUCK_BIT);
        end
      end
    end
  end

  // Write the row and read the old contents
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | stuck_mask[addr_in];
      end
      rd_out <= mem[addr_in] | stuck_mask[addr_in];
    end
  end

endmodule
