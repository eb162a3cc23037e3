// Fault log
module tbu_fault_log (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,

  // Column queues, one source per partition
  input  logic [7:0]      record_valid,
  input  logic [7:0][79:0] record_data,
  output logic [7:0]      record_pop,

  // Register access
  input  logic            pop,
  input  logic            overflow_clear,
  output logic [63:0]     head_low,
  output logic [63:0]     head_high,
  output logic [15:0]     overflow,
  output logic [3:0]      count
);

  logic [7:0]       offer_valid;
  logic [7:0][79:0] offer;
  logic [7:0]       grant;
  logic [7:0]       granted;
  logic [7:0]       eligible;
  logic [7:0]       choice;
  logic [2:0]       last_source;
  logic [79:0]      selected;
  logic             taken;
  logic             is_record;
  logic             not_empty;
  logic             room;
  logic             remove;
  logic             write;
  logic             drop;
  logic [16:0]      overflow_sum;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [7:0]       write_entry;
  logic [7:0][71:0] entry;
  logic [71:0]      head;

  // Register the column offers as they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
    end else begin
      offer_valid <= record_valid;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_offer
    tbu_hold_register #(
      .WIDTH (80)
    ) u_offer (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (record_valid[s]),
      .d           (record_data[s]),
      .q           (offer[s])
    );
  end

  // Grant in rotation. A column pops in the cycle of its grant, and the
  // registered offer shows the pop two cycles later, so a source granted in
  // either of the last two cycles is not eligible.
  assign eligible = offer_valid & ~grant & ~granted;

  always_comb begin
    choice = '0;
    for (int k = 1; k <= 8; k++) begin
      logic [2:0] index;
      index = last_source + 3'(k);
      if (choice == '0 && eligible[index]) begin
        choice[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      granted <= '0;
      last_source <= '0;
    end else begin
      grant <= choice;
      granted <= grant;
      for (int s = 0; s < 8; s++) begin
        if (choice[s]) begin
          last_source <= 3'(s);
        end
      end
    end
  end

  assign record_pop = grant;

  // Take the granted record from the registered offer
  always_comb begin
    selected = '0;
    for (int s = 0; s < 8; s++) begin
      if (grant[s]) begin
        selected = selected | offer[s];
      end
    end
  end

  assign taken = |grant;
  assign is_record = taken & (selected[68:65] != 4'd0);
  assign not_empty = count != 4'd0;
  assign remove = pop & not_empty;
  assign room = (count != 4'd8) | remove;
  assign write = is_record & room;
  assign drop = is_record & ~room;

  // Enter records in order, drop them when full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + 4'(write) - 4'(remove);
      write_pointer <= write_pointer + 3'(write);
      read_pointer <= read_pointer + 3'(remove);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign write_entry[i] = write & (write_pointer == 3'(i));

    tbu_hold_register #(
      .WIDTH (72)
    ) u_entry (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (write_entry[i]),
      .d           (selected[71:0]),
      .q           (entry[i])
    );
  end

  // Add every lost field and every own drop; a clear keeps the losses of its own cycle
  assign overflow_sum = {1'b0, overflow_clear ? 16'd0 : overflow} + 17'(selected[79:72]) + 17'(drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else if (overflow_sum[16]) begin
      overflow <= 16'hffff;
    end else begin
      overflow <= overflow_sum[15:0];
    end
  end

  // Present the oldest entry
  assign head = entry[read_pointer];
  assign head_low = not_empty ? head[63:0] : 64'd0;
  assign head_high = {not_empty, 55'd0, not_empty ? head[71:64] : 8'd0};

endmodule
