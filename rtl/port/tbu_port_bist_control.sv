// BIST sequencing
module tbu_port_bist_control (
  input  logic clk,
  input  logic rst_n,
  input  logic start_request,
  input  logic idle,
  input  logic engine_done,
  output logic engine_start,
  output logic hold,
  output logic running,
  output logic clear,
  output logic bist_done
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_RUN
  } state_t;

  state_t state;

  // Stop requests, wait for idle, run the March test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      engine_start <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      bist_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_request) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (idle) begin
            state <= STATE_RUN;
            engine_start <= 1'b1;
          end
        end
        default: begin
          if (engine_done) begin
            state <= STATE_IDLE;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign hold = state != STATE_IDLE;
  assign running = state == STATE_RUN;
  assign clear = running & engine_done;

endmodule
