// March C- memory BIST
module tbu_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [4:0]   fail,
  output logic         bist_active,
  output logic         bist_read,
  output logic         bist_write,
  output logic [5:0]   bist_addr,
  output logic         bist_wbit,
  input  logic [255:0] tag_rdata,
  input  logic [255:0] data_rdata,
  input  logic [63:0]  s1_rdata,
  input  logic [63:0]  key_rdata,
  input  logic [63:0]  s2_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic       pair_element;
  logic       descending;
  logic       last_row;
  logic       row_complete;
  logic       element_complete;
  logic [2:0] next_element;
  logic       next_descending;
  logic       finishing;
  logic       check;
  logic       expected;
  logic [4:0] mismatch;

  // Decode the March element
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0).
  assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_row = descending ? (bist_addr == 6'd0) : (bist_addr == 6'd63);
  assign row_complete = bist_write || !pair_element;
  assign element_complete = row_complete && last_row;
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // Step through operations, one each cycle
  // The data bit is the written value on a write and the expected value on
  // a read. It only toggles inside a read-write element, because every
  // element reads back the value that the previous one wrote last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= 3'd0;
      bist_addr <= 6'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_wbit <= 1'b0;
    end else if (start) begin
      element <= 3'd0;
      bist_addr <= 6'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b1;
      bist_wbit <= 1'b0;
    end else if (bist_read || bist_write) begin
      if (element_complete) begin
        if (element == LAST_ELEMENT) begin
          bist_read <= 1'b0;
          bist_write <= 1'b0;
        end else begin
          element <= next_element;
          bist_addr <= next_descending ? 6'd63 : 6'd0;
          bist_read <= 1'b1;
          bist_write <= 1'b0;
        end
      end else begin
        if (row_complete) begin
          bist_addr <= descending ? bist_addr - 6'd1 : bist_addr + 6'd1;
        end
        if (pair_element) begin
          bist_read <= !bist_read;
          bist_write <= !bist_write;
          bist_wbit <= !bist_wbit;
        end
      end
    end
  end

  // Compare read data one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      check <= bist_read;
      expected <= bist_wbit;
    end
  end

  assign mismatch[0] = |(tag_rdata ^ {256{expected}});
  assign mismatch[1] = |(data_rdata ^ {256{expected}});
  assign mismatch[2] = |(s1_rdata ^ {64{expected}});
  assign mismatch[3] = |(key_rdata ^ {64{expected}});
  assign mismatch[4] = |(s2_rdata ^ {64{expected}});

  // Collect failures per macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 5'd0;
    end else if (start) begin
      fail <= 5'd0;
    end else if (check) begin
      fail <= fail | mismatch;
    end
  end

  // Finish one cycle after the last read, once its compare is in
  assign finishing = busy && !bist_read && !bist_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finishing;
      if (start) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
    end
  end

  assign bist_active = busy;

endmodule
