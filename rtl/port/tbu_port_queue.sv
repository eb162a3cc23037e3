// Shift queue, head in entry 0
module tbu_port_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  input  logic                        flush,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0]            valid_next,
  output logic [DEPTH-1:0][WIDTH-1:0] data
);

  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0]            push_here;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_data;
  logic [DEPTH-1:0][WIDTH-1:0] data_next;
  logic                        data_clk;

  // Move every entry down on a pop, then append the push
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == DEPTH - 1) begin : g_last
      assign shifted_valid[i] = ~pop & valid[i];
      assign shifted_data[i] = data[i];
    end else begin : g_inner
      assign shifted_valid[i] = pop ? valid[i+1] : valid[i];
      assign shifted_data[i] = pop ? data[i+1] : data[i];
    end
    if (i == 0) begin : g_head
      assign push_here[i] = push & ~shifted_valid[i];
    end else begin : g_tail
      assign push_here[i] = push & ~shifted_valid[i] & shifted_valid[i-1];
    end
    assign valid_next[i] = ~flush & (shifted_valid[i] | push_here[i]);
    assign data_next[i] = push_here[i] ? push_data : shifted_data[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Clock the payload only when it moves
  tbu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (push | pop),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_next;
  end

endmodule
