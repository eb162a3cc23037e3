// BIST engine unit testbench
`timescale 1ns / 1ps

module tbu_bist_tb;

  localparam int RUN_CYCLES = 641;
  localparam int MARCH_READS = 320;
  localparam int MARCH_WRITES = 320;

  logic clk;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  logic       busy;
  logic       done;
  logic [4:0] fail;
  logic       bist_active;
  logic       bist_read;
  logic       bist_write;
  logic [5:0] bist_addr;
  logic       bist_wbit;

  // Functional side of the wrappers
  logic         sram_ce = 1'b0;
  logic         sram_we = 1'b0;
  logic [5:0]   sram_addr = 6'd0;
  logic [255:0] tag_wdata = '0;
  logic [255:0] data_wdata = '0;
  logic         table_ren = 1'b0;
  logic [5:0]   table_raddr = 6'd0;
  logic         table_wen = 1'b0;
  logic [5:0]   table_waddr = 6'd0;
  logic [63:0]  s1_wdata = '0;
  logic [63:0]  key_wdata = '0;
  logic [63:0]  s2_wdata = '0;

  logic [255:0] tag_rdata;
  logic [255:0] data_rdata;
  logic [63:0]  s1_rdata;
  logic [63:0]  key_rdata;
  logic [63:0]  s2_rdata;

  // Fault injection on the read data given to the engine
  logic         fault_on = 1'b0;
  int           fault_macro = 0;
  int           fault_bit = 0;
  logic         fault_value = 1'b0;
  logic         fault_all_rows = 1'b1;
  logic [5:0]   fault_row = 6'd0;
  logic [5:0]   read_row;
  logic [255:0] fault_mask;
  logic [4:0]   fault_hit;

  logic [255:0] tag_checked;
  logic [255:0] data_checked;
  logic [63:0]  s1_checked;
  logic [63:0]  key_checked;
  logic [63:0]  s2_checked;

  logic [8:0] march [$];
  int errors = 0;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  tbu_sram_64x256 u_tag (
    .clk         (clk),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_sram_64x256 u_data (
    .clk         (clk),
    .ce          (sram_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (data_wdata),
    .rdata       (data_rdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_regfile_64x64 u_s1 (
    .clk         (clk),
    .ren         (table_ren),
    .raddr       (table_raddr),
    .rdata       (s1_rdata),
    .wen         (table_wen),
    .waddr       (table_waddr),
    .wdata       (s1_wdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_regfile_64x64 u_key (
    .clk         (clk),
    .ren         (table_ren),
    .raddr       (table_raddr),
    .rdata       (key_rdata),
    .wen         (table_wen),
    .waddr       (table_waddr),
    .wdata       (key_wdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_regfile_64x64 u_s2 (
    .clk         (clk),
    .ren         (table_ren),
    .raddr       (table_raddr),
    .rdata       (s2_rdata),
    .wen         (table_wen),
    .waddr       (table_waddr),
    .wdata       (s2_wdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  // Track the row behind the macro outputs
  always_ff @(posedge clk) begin
    if (bist_read) begin
      read_row <= bist_addr;
    end
  end

  // Force one bit of one macro's read data
  assign fault_mask = 256'd1 << fault_bit;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      fault_hit[m] = fault_on && (fault_macro == m) && (fault_all_rows || (read_row == fault_row));
    end
  end

  assign tag_checked = !fault_hit[0] ? tag_rdata : fault_value ? (tag_rdata | fault_mask) : (tag_rdata & ~fault_mask);
  assign data_checked = !fault_hit[1] ? data_rdata : fault_value ? (data_rdata | fault_mask) : (data_rdata & ~fault_mask);
  assign s1_checked = !fault_hit[2] ? s1_rdata : fault_value ? (s1_rdata | fault_mask[63:0]) : (s1_rdata & ~fault_mask[63:0]);
  assign key_checked = !fault_hit[3] ? key_rdata : fault_value ? (key_rdata | fault_mask[63:0]) : (key_rdata & ~fault_mask[63:0]);
  assign s2_checked = !fault_hit[4] ? s2_rdata : fault_value ? (s2_rdata | fault_mask[63:0]) : (s2_rdata & ~fault_mask[63:0]);

  tbu_bist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .tag_rdata   (tag_checked),
    .data_rdata  (data_checked),
    .s1_rdata    (s1_checked),
    .key_rdata   (key_checked),
    .s2_rdata    (s2_checked)
  );

  task automatic report_error(input string message);
    errors++;
    $display("ERROR at %0d ns: %s", $time, message);
  endtask

  // Write one row of every macro through the functional ports
  task automatic write_rows(input logic [5:0] row, input logic [255:0] pattern);
    sram_ce = 1'b1;
    sram_we = 1'b1;
    sram_addr = row;
    tag_wdata = pattern;
    data_wdata = ~pattern;
    table_wen = 1'b1;
    table_waddr = row;
    s1_wdata = pattern[63:0];
    key_wdata = pattern[127:64];
    s2_wdata = ~pattern[63:0];
    @(negedge clk);
    sram_ce = 1'b0;
    sram_we = 1'b0;
    table_wen = 1'b0;
  endtask

  // Read one row of every macro and compare
  task automatic check_rows(input string label, input logic [5:0] row, input logic [255:0] pattern);
    sram_ce = 1'b1;
    sram_addr = row;
    table_ren = 1'b1;
    table_raddr = row;
    @(negedge clk);
    sram_ce = 1'b0;
    table_ren = 1'b0;
    if (tag_rdata !== pattern) report_error($sformatf("%s: tag row %0d read %h", label, row, tag_rdata));
    if (data_rdata !== ~pattern) report_error($sformatf("%s: data row %0d read %h", label, row, data_rdata));
    if (s1_rdata !== pattern[63:0]) report_error($sformatf("%s: S1 row %0d read %h", label, row, s1_rdata));
    if (key_rdata !== pattern[127:64]) report_error($sformatf("%s: key row %0d read %h", label, row, key_rdata));
    if (s2_rdata !== ~pattern[63:0]) report_error($sformatf("%s: S2 row %0d read %h", label, row, s2_rdata));
  endtask

  // Check that a row of every macro holds zeros
  task automatic check_cleared(input logic [5:0] row);
    sram_ce = 1'b1;
    sram_addr = row;
    table_ren = 1'b1;
    table_raddr = row;
    @(negedge clk);
    sram_ce = 1'b0;
    table_ren = 1'b0;
    if (tag_rdata !== '0 || data_rdata !== '0) report_error($sformatf("SRAM row %0d not cleared by BIST", row));
    if (s1_rdata !== '0 || key_rdata !== '0 || s2_rdata !== '0) report_error($sformatf("table row %0d not cleared by BIST", row));
  endtask

  // List the March C- operations as {write, read, data, row}
  task automatic list_march();
    logic [5:0] row;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 64; step++) begin
        row = (element == 3 || element == 4) ? 6'(63 - step) : 6'(step);
        if (element == 0) march.push_back({1'b1, 1'b0, 1'b0, row});
        if (element >= 1) march.push_back({1'b0, 1'b1, element % 2 == 0, row});
        if (element >= 1 && element <= 4) march.push_back({1'b1, 1'b0, element % 2 == 1, row});
      end
    end
  endtask

  // Run BIST once and check its control sequence and result
  task automatic run_bist(input string label, input logic [4:0] expected_fail);
    int cycles;
    int reads;
    int writes;
    int mismatches;
    logic [8:0] operation;

    $display("Run %s: start, expecting fail = %05b", label, expected_fail);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (fail !== 5'd0) report_error($sformatf("%s: fail %05b not cleared by start", label, fail));

    cycles = 0;
    reads = 0;
    writes = 0;
    mismatches = 0;
    while (done !== 1'b1 && cycles < 4 * RUN_CYCLES) begin
      // Compare the operation, and the data bit of a write
      if (cycles < march.size()) begin
        operation = march[cycles];
        if ({bist_write, bist_read, bist_addr} !== {operation[8:7], operation[5:0]} || (bist_write === 1'b1 && bist_wbit !== operation[6])) begin
          if (mismatches < 4) report_error($sformatf("%s: operation %0d is w%b r%b d%b row %0d, expected %b", label, cycles, bist_write, bist_read, bist_wbit, bist_addr, operation));
          mismatches++;
        end
      end else if (bist_read !== 1'b0 || bist_write !== 1'b0) begin
        report_error($sformatf("%s: operation after the last March step", label));
      end
      if (busy !== 1'b1) report_error($sformatf("%s: busy low in cycle %0d", label, cycles));
      if (bist_active !== busy) report_error($sformatf("%s: bist_active differs from busy", label));
      if (bist_read === 1'b1 && bist_write === 1'b1) report_error($sformatf("%s: read and write together", label));
      if (bist_read === 1'b1) reads++;
      if (bist_write === 1'b1) writes++;
      @(negedge clk);
      cycles++;
    end

    $display("Run %s: done after %0d cycles, %0d reads, %0d writes, fail = %05b", label, cycles, reads, writes, fail);
    if (cycles != RUN_CYCLES) report_error($sformatf("%s: run took %0d cycles, expected %0d", label, cycles, RUN_CYCLES));
    if (mismatches != 0) report_error($sformatf("%s: %0d operations out of the March C- order", label, mismatches));
    if (reads != MARCH_READS) report_error($sformatf("%s: %0d reads, expected %0d", label, reads, MARCH_READS));
    if (writes != MARCH_WRITES) report_error($sformatf("%s: %0d writes, expected %0d", label, writes, MARCH_WRITES));
    if (busy !== 1'b0) report_error($sformatf("%s: busy still high with done", label));
    if (fail !== expected_fail) report_error($sformatf("%s: fail %05b, expected %05b", label, fail, expected_fail));

    // Check that done is a pulse and the result holds
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      if (done !== 1'b0) report_error($sformatf("%s: done high %0d cycles after the end", label, i + 1));
      if (busy !== 1'b0 || bist_active !== 1'b0) report_error($sformatf("%s: engine active after the end", label));
      if (fail !== expected_fail) report_error($sformatf("%s: fail changed to %05b after the end", label, fail));
    end
  endtask

  // Set up a stuck-at fault on one read data bit
  task automatic inject(input int macro, input int bit_index, input logic value, input logic all_rows, input logic [5:0] row);
    fault_on = 1'b1;
    fault_macro = macro;
    fault_bit = bit_index;
    fault_value = value;
    fault_all_rows = all_rows;
    fault_row = row;
  endtask

  initial begin
    list_march();
    $display("Reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || fail !== 5'd0 || bist_active !== 1'b0) report_error("engine not idle after reset");

    $display("Functional access through the wrappers");
    write_rows(6'd42, {8{32'hC0FFEE42}});
    write_rows(6'd7, {8{32'h5A5A0707}});
    check_rows("functional", 6'd42, {8{32'hC0FFEE42}});
    check_rows("functional", 6'd7, {8{32'h5A5A0707}});

    // Read and write one row in the same cycle, which returns the old row
    sram_ce = 1'b1;
    sram_we = 1'b1;
    sram_addr = 6'd7;
    tag_wdata = {8{32'h11112222}};
    data_wdata = ~{8{32'h11112222}};
    table_ren = 1'b1;
    table_raddr = 6'd7;
    table_wen = 1'b1;
    table_waddr = 6'd7;
    s1_wdata = {2{32'h11112222}};
    key_wdata = {2{32'h11112222}};
    s2_wdata = ~{2{32'h11112222}};
    @(negedge clk);
    sram_ce = 1'b0;
    sram_we = 1'b0;
    table_ren = 1'b0;
    table_wen = 1'b0;
    if (tag_rdata !== {8{32'h5A5A0707}}) report_error("tag read during write did not return the old row");
    if (s1_rdata !== {2{32'h5A5A0707}}) report_error("S1 read during write did not return the old row");
    check_rows("write-through", 6'd7, {8{32'h11112222}});

    run_bist("clean", 5'b00000);

    $display("Macro contents after the clean run");
    check_cleared(6'd0);
    check_cleared(6'd7);
    check_cleared(6'd42);
    check_cleared(6'd63);

    inject(0, 200, 1'b1, 1'b1, 6'd0);
    run_bist("tag bit 200 stuck at 1", 5'b00001);

    inject(1, 0, 1'b0, 1'b1, 6'd0);
    run_bist("data bit 0 stuck at 0", 5'b00010);

    inject(2, 63, 1'b1, 1'b0, 6'd0);
    run_bist("S1 bit 63 stuck at 1 in row 0", 5'b00100);

    inject(3, 5, 1'b0, 1'b0, 6'd42);
    run_bist("key bit 5 stuck at 0 in row 42", 5'b01000);

    inject(4, 31, 1'b0, 1'b0, 6'd63);
    run_bist("S2 bit 31 stuck at 0 in row 63", 5'b10000);

    fault_on = 1'b0;
    run_bist("clean again", 5'b00000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("Watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
