// Drain marks of table writes and invalidations
module tbu_port_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            alloc,
  input  logic            alloc_update,
  output logic [2:0]      alloc_index,
  input  logic            record_a,
  input  logic [2:0]      record_a_index,
  input  logic            record_b,
  input  logic [2:0]      record_b_index,
  input  logic [8:0]      inflight_valid,
  input  logic [8:0][2:0] inflight_epoch,
  output logic [2:0]      open_epoch,
  output logic            dn_ready,
  output logic            update_done,
  output logic            invalidate_done,
  output logic            empty
);

  localparam int MARKS = 6;

  // A mark is taken in dn order when its message is accepted, and recorded
  // when the operation takes effect. Lookups carry the open epoch; recording
  // closes it, so a mark waits only for lookups of its own or older epochs.
  logic [MARKS-1:0]      update;
  logic [MARKS-1:0]      recorded;
  logic [MARKS-1:0]      drained;
  logic [MARKS-1:0][2:0] epoch;
  logic [2:0]            read_index;
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic [2:0]            oldest_epoch;
  logic                  oldest_busy;
  logic                  advance;
  logic                  head_done;

  // Retire the oldest epoch once no lookup in flight carries it
  always_comb begin
    oldest_busy = 1'b0;
    for (int i = 0; i < 9; i++) begin
      oldest_busy = oldest_busy | (inflight_valid[i] & (inflight_epoch[i] == oldest_epoch));
    end
  end

  assign advance = (oldest_epoch != open_epoch) & ~oldest_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_epoch <= 3'd0;
      oldest_epoch <= 3'd0;
    end else begin
      open_epoch <= open_epoch + 3'(record_a | record_b);
      oldest_epoch <= oldest_epoch + 3'(advance);
    end
  end

  // Record and drain marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recorded <= '0;
      drained <= '0;
    end else begin
      for (int m = 0; m < MARKS; m++) begin
        if (alloc && (alloc_index == 3'(m))) begin
          recorded[m] <= 1'b0;
          drained[m] <= 1'b0;
        end else begin
          if ((record_a && (record_a_index == 3'(m))) || (record_b && (record_b_index == 3'(m)))) begin
            recorded[m] <= 1'b1;
          end
          if (advance && recorded[m] && (epoch[m] == oldest_epoch)) begin
            drained[m] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MARKS; m++) begin
      if (alloc && (alloc_index == 3'(m))) begin
        update[m] <= alloc_update;
      end
      if ((record_a && (record_a_index == 3'(m))) || (record_b && (record_b_index == 3'(m)))) begin
        epoch[m] <= open_epoch;
      end
    end
  end

  // Pulse the head mark once drained, at most one a cycle
  assign head_done = (count != 3'd0) & recorded[read_index] & drained[read_index];
  assign count_next = count + 3'(alloc) - 3'(head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= 3'd0;
      read_index <= 3'd0;
      count <= 3'd0;
      dn_ready <= 1'b0;
      update_done <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      if (alloc) begin
        alloc_index <= (alloc_index == 3'(MARKS - 1)) ? 3'd0 : alloc_index + 3'd1;
      end
      if (head_done) begin
        read_index <= (read_index == 3'(MARKS - 1)) ? 3'd0 : read_index + 3'd1;
      end
      count <= count_next;
      dn_ready <= count_next != 3'(MARKS);
      update_done <= head_done & update[read_index];
      invalidate_done <= head_done & ~update[read_index];
    end
  end

  assign empty = count == 3'd0;

endmodule
