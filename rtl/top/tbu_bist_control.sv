// BIST control
module tbu_bist_control (
  input  logic           clk,
  input  logic           rst_n,

  // Command bridge
  input  logic           start,
  output logic           start_done,
  output logic           running,
  output logic [63:0]    result,

  // Message stream
  output logic           bist_request,
  input  logic           bist_accept,

  // Partitions
  input  logic [7:0]     start_pulse,
  input  logic [7:0]     done_pulse,
  input  logic [7:0][4:0] fail_held
);

  logic        answer_pending;
  logic        finished;
  logic [7:0]  taken;
  logic [7:0]  taken_next;
  logic [7:0]  done_seen;
  logic [7:0]  done_seen_next;

  assign taken_next = taken | start_pulse;
  assign done_seen_next = done_seen | done_pulse;

  // Broadcast the start, answer once all eight have taken it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      answer_pending <= 1'b0;
      taken <= '0;
      start_done <= 1'b0;
    end else begin
      start_done <= 1'b0;
      if (start) begin
        bist_request <= 1'b1;
        answer_pending <= 1'b1;
        taken <= '0;
      end else begin
        if (bist_accept) begin
          bist_request <= 1'b0;
        end
        taken <= taken_next;
        if (answer_pending && (&taken_next)) begin
          answer_pending <= 1'b0;
          start_done <= 1'b1;
        end
      end
    end
  end

  // Gather the done pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      done_seen <= '0;
    end else if (start) begin
      running <= 1'b1;
      finished <= 1'b0;
      done_seen <= '0;
    end else begin
      done_seen <= done_seen_next;
      if (running && (&done_seen_next)) begin
        running <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // The partitions hold their fail flags until the next start
  assign result = {finished, running, 22'd0, fail_held};

endmodule
