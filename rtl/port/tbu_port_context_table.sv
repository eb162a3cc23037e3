// Context table flops
module tbu_port_context_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic       write,
  input  logic [5:0] write_row,
  input  logic [6:0] write_data,
  input  logic [5:0] read_ctx,
  output logic       read_enable,
  output logic [5:0] read_vm
);

  logic [63:0]      enable;
  logic [63:0][5:0] vm;
  logic             table_clk;

  // Keep the clock running in reset so that every context is disabled
  tbu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (write) begin
      enable[write_row] <= write_data[6];
    end
  end

  always_ff @(posedge table_clk) begin
    if (write) begin
      vm[write_row] <= write_data[5:0];
    end
  end

  assign read_enable = enable[read_ctx];
  assign read_vm = vm[read_ctx];

endmodule
