// Partition whose response valid has no reset

module tbu_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [71:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [55:0] rsp_data,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [49:0] miss_data,
  output logic        fault_valid,
  input  logic        fault_ready,
  output logic [72:0] fault_data,
  input  logic        dn_valid,
  output logic        dn_ready,
  input  logic [95:0] dn_data,
  output logic        update_done,
  output logic        invalidate_done,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_enable,
  input  logic        test_mode
);

  // Handshakes with reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      dn_ready <= 1'b0;
    end else begin
      req_ready <= 1'b1;
      dn_ready <= 1'b1;
    end
  end

  // Response valid without reset: it holds X until a request arrives
  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready && rsp_valid) begin
      rsp_valid <= 1'b0;
    end
  end

  assign rsp_data = req_data[55:0];
  assign miss_valid = 1'b0;
  assign miss_data = '0;
  assign fault_valid = 1'b0;
  assign fault_data = '0;
  assign update_done = 1'b0;
  assign invalidate_done = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = '0;
  assign scan_out = scan_in;

endmodule
