// Slot arbiter and output-buffer credits
module tbu_port_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_pending,
  input  logic        fill_waiting,
  input  logic        page_waiting,
  input  logic [44:0] page_entry,
  input  logic        replay_waiting,
  input  logic [65:0] queue_req,
  input  logic [40:0] queue_trans,
  input  logic        request_waiting,
  input  logic [66:0] request_entry,
  input  logic        miss_return,
  input  logic        response_taken,
  output logic        grant_write,
  output logic        grant_fill,
  output logic        grant_page,
  output logic        grant_replay,
  output logic        grant_request,
  output logic        p1_valid,
  output logic [1:0]  p1_kind,
  output logic [65:0] p1_req,
  output logic        p1_malformed,
  output logic [40:0] p1_trans
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_PAGE = 2'd3;

  logic [2:0]  credit_count;
  logic [2:0]  credit_next;
  logic        has_credit;
  logic        credit_return;
  logic        credit_take;
  logic [65:0] page_req;

  // Grant in priority order
  assign grant_write = write_pending;
  assign grant_fill = ~write_pending & fill_waiting;
  assign grant_page = ~write_pending & ~grant_fill & page_waiting;
  assign grant_replay = ~write_pending & ~grant_fill & ~page_waiting & replay_waiting & has_credit;
  assign grant_request = ~write_pending & ~grant_fill & ~page_waiting & ~replay_waiting & request_waiting
                         & has_credit;

  // Place page fields in the request layout
  // A page invalidation carries its drain mark index in the unused id field.
  assign page_req = {9'd0, page_entry[44:42], page_entry[41:0], 12'd0};

  // Select the operation that enters P1
  assign p1_valid = grant_fill | grant_page | grant_replay | grant_request;

  always_comb begin
    p1_kind = KIND_REQUEST;
    p1_req = request_entry[65:0];
    p1_malformed = request_entry[66];
    p1_trans = queue_trans;
    if (grant_fill) begin
      p1_kind = KIND_FILL;
      p1_req = queue_req;
      p1_malformed = 1'b0;
    end else if (grant_page) begin
      p1_kind = KIND_PAGE;
      p1_req = page_req;
      p1_malformed = 1'b0;
    end else if (grant_replay) begin
      p1_kind = KIND_REPLAY;
      p1_req = queue_req;
      p1_malformed = 1'b0;
    end
  end

  // Count output-buffer places not yet promised to a lookup
  // A response transfer returns its place one cycle later through
  // credit_return; a miss returns its place as it leaves P4.
  assign credit_take = grant_replay | grant_request;
  assign credit_next = credit_count - {2'd0, credit_take} + {2'd0, credit_return} + {2'd0, miss_return};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'd6;
      has_credit <= 1'b1;
      credit_return <= 1'b0;
    end else begin
      credit_count <= credit_next;
      has_credit <= credit_next != 3'd0;
      credit_return <= response_taken;
    end
  end

endmodule
