// Reset synchronizer
module tbu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert at once and release on clk. These are the only flops with an
  // asynchronous reset, because the reset must act without a running clock.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Bypass in test mode so that scan controls the reset directly
  assign rst_n_sync = test_mode ? rst_n_async : reset_stage2;

endmodule
