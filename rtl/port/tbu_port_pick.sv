// Lowest-index pick
module tbu_port_pick #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [4:0]       index,
  output logic             any
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] prefix [LEVELS+1];

  // Build the prefix OR in log depth
  assign prefix[0] = request;
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_merge
        assign prefix[l+1][i] = prefix[l][i] | prefix[l][i-(1<<l)];
      end else begin : g_keep
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  // Keep the lowest request
  assign grant[0] = request[0];
  for (genvar i = 1; i < WIDTH; i++) begin : g_grant
    assign grant[i] = request[i] & ~prefix[LEVELS][i-1];
  end

  assign any = prefix[LEVELS][WIDTH-1];

  // Encode the grant
  always_comb begin
    index = 5'd0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({5{grant[i]}} & 5'(i));
    end
  end

endmodule
