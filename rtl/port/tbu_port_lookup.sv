// Lookup pipeline, P2 to P4
module tbu_port_lookup (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,
  input  logic            p1_valid,
  input  logic [1:0]      p1_kind,
  input  logic [65:0]     p1_req,
  input  logic            p1_malformed,
  input  logic [40:0]     p1_trans,
  input  logic [3:0]      p1_match,
  input  logic [3:0]      p1_victim,
  input  logic            p1_ctx_enable,
  input  logic [2:0]      p1_epoch,
  input  logic [255:0]    tag_rdata,
  input  logic [255:0]    data_rdata,
  input  logic [63:0]     s1_rdata,
  input  logic [63:0]     key_rdata,
  input  logic [63:0]     s2_rdata,
  output logic            write_pending,
  output logic [5:0]      write_set,
  output logic [3:0]      write_way,
  output logic [5:0]      write_ctx,
  output logic [255:0]    tag_wdata,
  output logic [255:0]    data_wdata,
  output logic            page_clear,
  output logic [5:0]      page_set,
  output logic [3:0]      page_way,
  output logic            plru_update,
  output logic [5:0]      plru_set,
  output logic [3:0]      plru_way,
  output logic [41:0]     p3_key,
  output logic            p4_response,
  output logic            p4_miss,
  output logic            p4_page,
  output logic [65:0]     p4_req,
  output logic [55:0]     p4_rsp,
  output logic [68:0]     p4_fault_entry,
  output logic            p4_fault_record,
  output logic [2:0]      p4_epoch,
  output logic [2:0]      inflight_valid,
  output logic [2:0][2:0] inflight_epoch,
  output logic            busy,
  output logic            page_busy
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_PAGE = 2'd3;

  // P2 state
  logic        p2_valid;
  logic [1:0]  p2_kind;
  logic [65:0] p2_req;
  logic        p2_malformed;
  logic [40:0] p2_trans;
  logic [3:0]  p2_match;
  logic [3:0]  p2_victim;
  logic        p2_ctx_enable;
  logic [2:0]  p2_epoch;
  logic [29:0] p2_fill_tag;
  logic [3:0]  p2_fill_match;

  // P2 results
  logic [3:0]       tag_equal;
  logic [3:0]       hit_way;
  logic             hit;
  logic [38:0]      entry;
  logic [3:0]       fill_equal;
  logic [3:0]       fill_way;
  logic [3:0]       way_select;
  logic             p2_replay;
  logic [15:0][2:0] s1_rights;
  logic [7:0][2:0]  key_rights;

  // P3 state
  logic             p3_valid;
  logic [1:0]       p3_kind;
  logic [65:0]      p3_req;
  logic             p3_malformed;
  logic             p3_hit;
  logic [3:0]       p3_way;
  logic [38:0]      p3_entry;
  logic [1:0]       p3_walk_fault;
  logic             p3_ctx_enable;
  logic [2:0]       p3_epoch;
  logic [15:0][2:0] p3_s1;
  logic [7:0][2:0]  p3_key_rights;
  logic [15:0][2:0] p3_s2;

  // P3 results
  logic       p3_lookup;
  logic [2:0] rights;
  logic [2:0] needed;
  logic       permitted;
  logic [1:0] walk_fault;
  logic       miss;
  logic [3:0] fault;
  logic [2:0] rights_out;

  // P4 state
  logic        p4_valid;
  logic [1:0]  p4_kind;
  logic        p4_is_miss;
  logic [3:0]  p4_fault;
  logic [2:0]  p4_rights;
  logic [27:0] p4_ppn;
  logic        p4_lookup;
  logic        p4_clean;
  logic        rows_clk;
  logic        unused_rows;

  // Load P2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  // Load the P2 payload
  // A replay carries its own translation and a malformed request looks
  // nothing up, so neither may match a way.
  always_ff @(posedge clk) begin
    p2_kind <= p1_kind;
    p2_req <= p1_req;
    p2_malformed <= p1_malformed;
    p2_trans <= p1_trans;
    p2_match <= (p1_kind == KIND_REPLAY || p1_malformed) ? 4'd0 : p1_match;
    p2_victim <= p1_victim;
    p2_ctx_enable <= p1_ctx_enable;
    p2_epoch <= p1_epoch;
  end

  // Give the fill merge its own copy of the tag and match, loaded by fills
  // alone, so that the merge and install loads stay off the lookup compare.
  always_ff @(posedge clk) begin
    if (p1_kind == KIND_FILL) begin
      p2_fill_tag <= p1_req[47:18];
      p2_fill_match <= p1_match;
    end
  end

  // Compare the four tags on the SRAM output
  // This is the critical path: nothing but the registered valid and context
  // match joins the compare before the way select.
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_equal[w] = tag_rdata[30*w +: 30] == p2_req[47:18];
  end

  assign hit_way = tag_equal & p2_match;
  assign hit = |hit_way;
  assign p2_replay = p2_kind == KIND_REPLAY;

  // Select the data entry, or the replay's own translation
  assign entry = ({39{hit_way[0]}} & data_rdata[38:0])
               | ({39{hit_way[1]}} & data_rdata[77:39])
               | ({39{hit_way[2]}} & data_rdata[116:78])
               | ({39{hit_way[3]}} & data_rdata[155:117])
               | ({39{p2_replay}} & p2_trans[38:0]);

  // Merge the fill into the set for the write slot
  // A way that already holds the page and context is overwritten, so a set
  // never holds two copies.
  for (genvar w = 0; w < 4; w++) begin : g_fill_way
    assign fill_equal[w] = tag_rdata[30*w +: 30] == p2_fill_tag;
  end

  assign fill_way = fill_equal & p2_fill_match;
  assign way_select = (|fill_way) ? fill_way : p2_victim;
  assign write_pending = p2_valid & (p2_kind == KIND_FILL);
  assign write_set = p2_req[17:12];
  assign write_way = way_select;
  assign write_ctx = p2_req[53:48];

  for (genvar w = 0; w < 4; w++) begin : g_merge
    assign tag_wdata[30*w +: 30] = way_select[w] ? p2_fill_tag : tag_rdata[30*w +: 30];
    assign data_wdata[39*w +: 39] = way_select[w] ? p2_trans[38:0] : data_rdata[39*w +: 39];
  end

  assign tag_wdata[255:120] = '0;
  assign data_wdata[255:156] = '0;

  // Reduce the table rows to the request's privilege
  for (genvar i = 0; i < 16; i++) begin : g_s1
    assign s1_rights[i] = s1_rdata[4*i +: 3] & {3{p2_req[64] | s1_rdata[4*i+3]}};
  end

  for (genvar k = 0; k < 8; k++) begin : g_key
    assign key_rights[k] = p2_req[64] ? key_rdata[6*k +: 3] : key_rdata[6*k+3 +: 3];
  end

  // Load P3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_kind <= p2_kind;
    p3_req <= p2_req;
    p3_malformed <= p2_malformed;
    p3_hit <= hit;
    p3_way <= (p2_kind == KIND_FILL) ? way_select : hit_way;
    p3_entry <= entry;
    p3_walk_fault <= p2_trans[40:39];
    p3_ctx_enable <= p2_ctx_enable;
    p3_epoch <= p2_epoch;
  end

  // Register the table rows only for lookups
  tbu_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (p2_valid & ~p2_kind[1]),
    .scan_enable (scan_enable),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    p3_s1 <= s1_rights;
    p3_key_rights <= key_rights;
    p3_s2 <= s2_rdata[47:0];
  end

  // Intersect the three rights
  assign rights = p3_s1[p3_entry[10:7]] & p3_key_rights[p3_entry[2:0]] & p3_s2[p3_entry[6:3]];

  // Decode the rights that the access needs
  always_comb begin
    case (p3_req[63:62])
      2'd0: needed = 3'b001;
      2'd1: needed = 3'b010;
      2'd2: needed = 3'b100;
      default: needed = 3'b011;
    endcase
  end

  assign permitted = (needed & ~rights) == 3'd0;

  // Rank the faults
  assign p3_lookup = p3_valid & ~p3_kind[1];
  assign walk_fault = (p3_kind == KIND_REPLAY) ? p3_walk_fault : 2'd0;
  assign miss = (p3_kind == KIND_REQUEST) & ~p3_malformed & p3_ctx_enable & ~p3_hit;

  always_comb begin
    rights_out = rights;
    if (p3_malformed) begin
      fault = 4'd4;
      rights_out = 3'd0;
    end else if (!p3_ctx_enable) begin
      fault = 4'd3;
      rights_out = 3'd0;
    end else if (walk_fault == 2'd1) begin
      fault = 4'd1;
      rights_out = 3'd0;
    end else if (walk_fault[1]) begin
      fault = 4'd5;
      rights_out = 3'd0;
    end else if (!permitted) begin
      fault = 4'd2;
    end else begin
      fault = 4'd0;
    end
  end

  // Update replacement on hits and installs, clear ways on a page invalidation
  assign plru_update = p3_valid & (((p3_kind == KIND_REQUEST) & p3_hit) | (p3_kind == KIND_FILL));
  assign plru_set = p3_req[17:12];
  assign plru_way = p3_way;
  assign page_clear = p3_valid & (p3_kind == KIND_PAGE);
  assign page_set = p3_req[17:12];
  assign page_way = p3_way;
  assign p3_key = p3_req[53:12];

  // Load P4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_kind <= p3_kind;
    p4_is_miss <= miss;
    p4_req <= p3_req;
    p4_fault <= fault;
    p4_rights <= rights_out;
    p4_ppn <= (fault == 4'd0) ? p3_entry[38:11] : 28'd0;
    p4_epoch <= p3_epoch;
  end

  // Form the response, the miss and the fault record
  assign p4_lookup = p4_valid & ~p4_kind[1];
  assign p4_response = p4_lookup & ~p4_is_miss;
  assign p4_miss = p4_lookup & p4_is_miss;
  assign p4_page = p4_valid & (p4_kind == KIND_PAGE);
  assign p4_clean = p4_fault == 4'd0;
  assign p4_rsp = {p4_kind == KIND_REPLAY, p4_rights, p4_fault, p4_req[61:54], p4_ppn,
                   p4_req[11:0] & {12{p4_clean}}};
  assign p4_fault_entry = {p4_fault, p4_req[64:0]};
  assign p4_fault_record = p4_response & ~p4_clean & ~p4_req[65];

  // Report lookups in flight for the drain marks
  assign inflight_valid = {p4_lookup, p3_lookup, p2_valid & ~p2_kind[1]};
  assign inflight_epoch = {p4_epoch, p3_epoch, p2_epoch};
  assign busy = p2_valid | p3_valid | p4_valid;
  assign page_busy = (p2_valid & (p2_kind == KIND_PAGE)) | page_clear | p4_page;

  assign unused_rows = ^{tag_rdata[255:120], data_rdata[255:156], key_rdata[63:48], s2_rdata[63:48]};

endmodule
