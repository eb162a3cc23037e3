// Small shift FIFO
module tbu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic                        push;
  logic                        pop;
  logic [DEPTH-1:0]            filled;
  logic [DEPTH-1:0]            filled_next;
  logic [DEPTH-1:0]            filled_above;
  logic [DEPTH-1:0]            filled_below;
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            take_input;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;

  assign push = in_valid & in_ready;
  assign pop = filled[0] & out_ready;

  // Find the neighbours of each entry
  assign filled_above = {1'b0, filled[DEPTH-1:1]};
  assign filled_below = {filled[DEPTH-2:0], 1'b1};

  // Write behind the last entry that stays
  assign write_slot = pop ? (filled & ~filled_above) : (filled_below & ~filled);
  assign take_input = write_slot & {DEPTH{push}};
  assign load = take_input | (filled_above & {DEPTH{pop}});

  // Shift towards the head on a pop
  // The select reads only the registered occupancy: an entry that loads
  // with nothing filled above it always loads the input. This keeps the
  // late in_valid and out_ready off the wide data multiplexer.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!filled_above[i] || i == DEPTH - 1) begin
        entry_next[i] = in_data;
      end else begin
        entry_next[i] = entry[i + 1];
      end
    end
  end

  // Track occupancy as a thermometer
  always_comb begin
    filled_next = filled;
    if (push && !pop) begin
      filled_next = {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled_next = filled_above;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      in_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      in_ready <= ~filled_next[DEPTH-1];
    end
  end

  // Store entries, gated when wide
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tbu_hold_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (load[i]),
      .d           (entry_next[i]),
      .q           (entry[i])
    );
  end

  assign out_valid = filled[0];
  assign out_data = entry[0];

endmodule
