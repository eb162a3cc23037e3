// Tree PLRU of the 64 sets
module tbu_port_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] read_set,
  output logic [3:0] victim,
  input  logic       update,
  input  logic [5:0] update_set,
  input  logic [3:0] update_way,
  input  logic       clear_all
);

  // Bit 0 points at the older half (1: ways 2 and 3), bit 1 at the older of
  // ways 0 and 1 (1: way 1), bit 2 at the older of ways 2 and 3 (1: way 3).
  logic [2:0] tree [64];
  logic [2:0] node;
  logic       unused_way;

  // Follow the tree to the victim
  assign node = tree[read_set];
  assign victim[0] = ~node[0] & ~node[1];
  assign victim[1] = ~node[0] & node[1];
  assign victim[2] = node[0] & ~node[2];
  assign victim[3] = node[0] & node[2];

  // Way 3 is implied by the other three bits
  assign unused_way = update_way[3];

  // Point away from the way just used
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      for (int s = 0; s < 64; s++) begin
        tree[s] <= 3'd0;
      end
    end else if (update) begin
      if (update_way[0] || update_way[1]) begin
        tree[update_set][0] <= 1'b1;
        tree[update_set][1] <= update_way[0];
      end else begin
        tree[update_set][0] <= 1'b0;
        tree[update_set][2] <= update_way[2];
      end
    end
  end

endmodule
