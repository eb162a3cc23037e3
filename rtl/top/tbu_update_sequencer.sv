// Update sequencer
module tbu_update_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // Command bridge
  input  logic       start,
  output logic       busy,
  output logic       done,

  // Message stream
  output logic       table_request,
  input  logic       table_accept,

  // Partitions
  input  logic [7:0] update_pulse
);

  logic       waiting;
  logic [7:0] seen;
  logic [7:0] seen_next;

  assign seen_next = seen | update_pulse;
  assign busy = table_request | waiting;

  // Send the write once, then wait for update_done from all eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      waiting <= 1'b0;
      seen <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        table_request <= 1'b1;
        seen <= '0;
      end else if (table_accept) begin
        table_request <= 1'b0;
        waiting <= 1'b1;
      end else if (waiting) begin
        seen <= seen_next;
        if (&seen_next) begin
          waiting <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
