// BIST done equivalence
module bist_done_check #(
  parameter bit FREE_ENGINE_DONE = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         start_request,
  input logic         idle,
  input logic         free_done,
  input logic [255:0] tag_rdata,
  input logic [255:0] data_rdata,
  input logic [63:0]  s1_rdata,
  input logic [63:0]  key_rdata,
  input logic [63:0]  s2_rdata
);

  // Pair the shipped controller with its engine
  // With FREE_ENGINE_DONE both controllers take their done pulse from a free
  // input instead of their engines, as a check that cuts instances sees them.
  logic       design_start;
  logic       design_hold;
  logic       design_running;
  logic       design_clear;
  logic       design_bist_done;
  logic       design_busy;
  logic       design_engine_done;
  logic [4:0] design_fail;
  logic       design_active;
  logic       design_read;
  logic       design_write;
  logic [5:0] design_addr;
  logic       design_wbit;

  tbu_port_bist_control u_design_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_request (start_request),
    .idle          (idle),
    .engine_done   (FREE_ENGINE_DONE ? free_done : design_engine_done),
    .engine_start  (design_start),
    .hold          (design_hold),
    .running       (design_running),
    .clear         (design_clear),
    .bist_done     (design_bist_done)
  );

  tbu_bist u_design_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (design_start),
    .busy        (design_busy),
    .done        (design_engine_done),
    .fail        (design_fail),
    .bist_active (design_active),
    .bist_read   (design_read),
    .bist_write  (design_write),
    .bist_addr   (design_addr),
    .bist_wbit   (design_wbit),
    .tag_rdata   (tag_rdata),
    .data_rdata  (data_rdata),
    .s1_rdata    (s1_rdata),
    .key_rdata   (key_rdata),
    .s2_rdata    (s2_rdata)
  );

  // Pair the mutated controller with its own engine
  logic       mutant_start;
  logic       mutant_hold;
  logic       mutant_running;
  logic       mutant_clear;
  logic       mutant_bist_done;
  logic       mutant_busy;
  logic       mutant_engine_done;
  logic [4:0] mutant_fail;
  logic       mutant_active;
  logic       mutant_read;
  logic       mutant_write;
  logic [5:0] mutant_addr;
  logic       mutant_wbit;

  tbu_port_bist_control_mutant u_mutant_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_request (start_request),
    .idle          (idle),
    .engine_done   (FREE_ENGINE_DONE ? free_done : mutant_engine_done),
    .engine_start  (mutant_start),
    .hold          (mutant_hold),
    .running       (mutant_running),
    .clear         (mutant_clear),
    .bist_done     (mutant_bist_done)
  );

  tbu_bist u_mutant_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (mutant_start),
    .busy        (mutant_busy),
    .done        (mutant_engine_done),
    .fail        (mutant_fail),
    .bist_active (mutant_active),
    .bist_read   (mutant_read),
    .bist_write  (mutant_write),
    .bist_addr   (mutant_addr),
    .bist_wbit   (mutant_wbit),
    .tag_rdata   (tag_rdata),
    .data_rdata  (data_rdata),
    .s1_rdata    (s1_rdata),
    .key_rdata   (key_rdata),
    .s2_rdata    (s2_rdata)
  );

  // Start in reset
  // In the partition both modules share its registered reset, so the check
  // begins at the first edge with rst_n low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Check that the engine starts, runs and ends only in the run state
  always_comb begin
    if (reset_seen) begin
      assert (!design_engine_done || design_running);
      assert (!design_busy || design_running);
      assert (!design_start || design_running);
      assert (32'(design_start) + 32'(design_busy) + 32'(design_engine_done) <= 32'd1);
    end
  end

  // Compare the state and outputs of both pairs
  always_comb begin
    if (reset_seen) begin
      assert (u_design_control.state == u_mutant_control.state);
      assert (u_design_engine.element == u_mutant_engine.element);
      assert (u_design_engine.check == u_mutant_engine.check);
      assert (u_design_engine.expected == u_mutant_engine.expected);
      assert (design_start == mutant_start);
      assert (design_hold == mutant_hold);
      assert (design_running == mutant_running);
      assert (design_clear == mutant_clear);
      assert (design_bist_done == mutant_bist_done);
      assert (design_busy == mutant_busy);
      assert (design_engine_done == mutant_engine_done);
      assert (design_fail == mutant_fail);
      assert (design_active == mutant_active);
      assert (design_read == mutant_read);
      assert (design_write == mutant_write);
      assert (design_addr == mutant_addr);
      assert (design_wbit == mutant_wbit);
    end
  end

endmodule
