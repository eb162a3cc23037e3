// TLB valid and context flops
module tbu_port_valid_array (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic [5:0] read_set,
  input  logic [5:0] read_ctx,
  output logic [3:0] read_match,
  output logic [3:0] read_valid,
  input  logic       install,
  input  logic [5:0] install_set,
  input  logic [3:0] install_way,
  input  logic [5:0] install_ctx,
  input  logic       page_clear,
  input  logic [5:0] page_set,
  input  logic [3:0] page_way,
  input  logic       scope_clear,
  input  logic       scope_all,
  input  logic [5:0] scope_ctx,
  input  logic       clear_all
);

  logic [3:0]  valid [64];
  logic [23:0] ctx [64];
  logic [3:0]  set_valid;
  logic [23:0] set_ctx;
  logic                  install_kept;
  logic                  ctx_clk;

  // Compare the set with the lookup's context
  assign set_valid = valid[read_set];
  assign set_ctx = ctx[read_set];
  assign read_valid = set_valid;

  for (genvar w = 0; w < 4; w++) begin : g_read
    assign read_match[w] = set_valid[w] & (set_ctx[6*w +: 6] == read_ctx);
  end

  // Drop an install that a clear of the same cycle covers, so the clear wins
  assign install_kept = install & ~(scope_clear & (scope_all | (install_ctx == scope_ctx)));

  // Update valid bits. The written way follows the install alone, because a
  // scope clear in the write slot compares the way's old context, not the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (clear_all) begin
            valid[s][w] <= 1'b0;
          end else if (install && (install_set == 6'(s)) && install_way[w]) begin
            valid[s][w] <= install_kept;
          end else if ((scope_clear && (scope_all || (ctx[s][6*w +: 6] == scope_ctx)))
                       || (page_clear && (page_set == 6'(s)) && page_way[w])) begin
            valid[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  // Write the context of an installed way
  tbu_clock_gate u_ctx_gate (
    .clk         (clk),
    .enable      (install),
    .scan_enable (scan_enable),
    .gated_clk   (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (install && (install_set == 6'(s)) && install_way[w]) begin
          ctx[s][6*w +: 6] <= install_ctx;
        end
      end
    end
  end

endmodule
