// Bank input register, request queue with wait sets, and request credits.
module bank_queue
  import riu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        bank_index,

  // REQUEST LANES
  input  logic                              req0_valid,
  input  logic [BANKS-1:0]                  req0_mask,
  input  logic [OP_W-1:0]                   req0_op,
  input  logic [TAG_W-1:0]                  req0_tag,
  input  logic [ADDR_W-1:0]                 req0_addr,
  input  logic [DATA_W-1:0]                 req0_data,
  input  logic [WID_W-1:0]                  req0_wid,
  input  logic                              req1_valid,
  input  logic [BANKS-1:0]                  req1_mask,
  input  logic [OP_W-1:0]                   req1_op,
  input  logic [TAG_W-1:0]                  req1_tag,
  input  logic [ADDR_W-1:0]                 req1_addr,
  input  logic [DATA_W-1:0]                 req1_data,
  input  logic [WID_W-1:0]                  req1_wid,
  output logic                              req_credit,

  // PENDING TABLE
  output logic [1:0]                        arrive_write,
  output logic [1:0][WID_W-1:0]             arrive_wid,
  output logic [1:0][PAGE_W-1:0]            arrive_page,
  input  logic [1:0][PENDING_ENTRIES-1:0]   arrive_wait,
  input  logic [PENDING_ENTRIES-1:0]        released,
  input  logic [PENDING_ENTRIES-1:0]        pending_valid,

  // POINTER CONTROL
  input  logic                              issue,
  input  logic                              retire,
  input  logic                              rewind,
  input  logic                              init_credit,

  // ISSUE PORT
  output logic                              issue_ready,
  output logic                              issue_ret,
  output logic                              issue_foreign,
  output logic [INDEX_W-1:0]                issue_index,
  output logic [1:0]                        issue_array,
  output logic                              issue_half,
  output logic [DATA_W-1:0]                 issue_operand,

  // HEAD PORT
  output logic                              head_inc,
  output logic                              head_ret,
  output logic                              head_foreign,
  output logic [TAG_W-1:0]                  head_tag,
  output logic [LINE_TAG_W-1:0]             head_line_tag,
  output logic [INDEX_W-1:0]                head_index,
  output logic [1:0]                        head_array,
  input  logic                              scan_en
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  typedef struct packed {
    logic                  inc;                  // increment, with or without return
    logic                  ret;                  // answered with a response
    logic                  foreign;              // page write owned by another bank
    logic [TAG_W-1:0]      tag;                  // request tag, or write id of a page write
    logic [LINE_TAG_W-1:0] line_tag;
    logic [INDEX_W-1:0]    index;
    logic [1:0]            array;
    logic                  half;
    logic [DATA_W-1:0]     operand;
  } entry_t;

  logic [1:0]                      pin_valid;
  logic [1:0][OP_W-1:0]            pin_op;
  logic [1:0][TAG_W-1:0]           pin_tag;
  logic [1:0][ADDR_W-1:0]          pin_addr;
  logic [1:0][DATA_W-1:0]          pin_data;
  logic [1:0][WID_W-1:0]           pin_wid;
  logic [1:0]                      lane_valid;
  logic [1:0]                      page_write;
  entry_t [1:0]                    lane_entry;
  entry_t                          entries [DEPTH];
  logic [PENDING_ENTRIES-1:0]      wait_set [DEPTH];
  logic [DEPTH-1:0]                entry_clk;
  logic [DEPTH-1:0]                write0;
  logic [DEPTH-1:0]                write1;
  logic [PTR_W:0]                  tail;
  logic [PTR_W:0]                  head;
  logic [PTR_W:0]                  issue_ptr;
  logic [PTR_W-1:0]                tail1;
  logic [PTR_W-1:0]                issue_slot;
  logic [PTR_W-1:0]                head_slot;

  // INPUT REGISTER
  assign pin_valid = {req1_valid & req1_mask[bank_index], req0_valid & req0_mask[bank_index]};
  assign pin_op = {req1_op, req0_op};
  assign pin_tag = {req1_tag, req0_tag};
  assign pin_addr = {req1_addr, req0_addr};
  assign pin_data = {req1_data, req0_data};
  assign pin_wid = {req1_wid, req0_wid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= pin_valid;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic              lane_clk;
    logic [OP_W-1:0]   op;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
    logic [WID_W-1:0]  wid;

    riu_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (pin_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      op <= pin_op[l];
      tag <= pin_tag[l];
      addr <= pin_addr[l];
      data <= pin_data[l];
      wid <= pin_wid[l];
    end

    // LANE DECODE
    // Any opcode other than an increment or a page write is kept as a poll.
    assign page_write[l] = op == OP_PAGE_WRITE;
    assign lane_entry[l].inc = (op == OP_INC) | (op == OP_INC_RET);
    assign lane_entry[l].ret = (op != OP_INC) & ~page_write[l];
    assign lane_entry[l].foreign = page_write[l] & (addr[A_BANK_LSB +: 2] != bank_index);
    assign lane_entry[l].tag = page_write[l] ? TAG_W'(wid) : tag;
    assign lane_entry[l].line_tag = addr[A_TAG_LSB +: LINE_TAG_W];
    assign lane_entry[l].index = addr[A_INDEX_LSB +: INDEX_W];
    assign lane_entry[l].array = addr[A_ARRAY_LSB +: 2];
    assign lane_entry[l].half = addr[A_HALF];
    assign lane_entry[l].operand = data;
    assign arrive_write[l] = lane_valid[l] & page_write[l];
    assign arrive_wid[l] = wid;
    assign arrive_page[l] = addr[A_PAGE_LSB +: PAGE_W];
  end

  // QUEUE WRITE
  // Lane 0 is older, so it takes the tail and lane 1 the entry after it.
  assign tail1 = tail[PTR_W-1:0] + PTR_W'(lane_valid[0]);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write0[i] = lane_valid[0] & (tail[PTR_W-1:0] == PTR_W'(i));
      write1[i] = lane_valid[1] & (tail1 == PTR_W'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    riu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write0[i] | write1[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write0[i] ? lane_entry[0] : lane_entry[1];
    end

    assign entries[i] = stored;

    // Releases of this cycle clear their bits in every waiting entry.
    always_ff @(posedge clk) begin
      if (write0[i]) begin
        wait_set[i] <= arrive_wait[0];
      end else if (write1[i]) begin
        wait_set[i] <= arrive_wait[1];
      end else begin
        wait_set[i] <= wait_set[i] & ~released;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      issue_ptr <= '0;
      req_credit <= 1'b0;
    end else begin
      tail <= tail + (PTR_W + 1)'(lane_valid[0]) + (PTR_W + 1)'(lane_valid[1]);
      head <= head + (PTR_W + 1)'(retire);
      issue_ptr <= rewind ? head : issue_ptr + (PTR_W + 1)'(issue);
      req_credit <= retire | init_credit;
    end
  end

  // ISSUE PORT
  // Only increments wait on the pending table.
  assign issue_slot = issue_ptr[PTR_W-1:0];
  assign issue_ready = (issue_ptr != tail) & ~(entries[issue_slot].inc & (|wait_set[issue_slot]));
  assign issue_ret = entries[issue_slot].ret;
  assign issue_foreign = entries[issue_slot].foreign;
  assign issue_index = entries[issue_slot].index;
  assign issue_array = entries[issue_slot].array;
  assign issue_half = entries[issue_slot].half;
  assign issue_operand = entries[issue_slot].operand;

  // HEAD PORT
  assign head_slot = head[PTR_W-1:0];
  assign head_inc = entries[head_slot].inc;
  assign head_ret = entries[head_slot].ret;
  assign head_foreign = entries[head_slot].foreign;
  assign head_tag = entries[head_slot].tag;
  assign head_line_tag = entries[head_slot].line_tag;
  assign head_index = entries[head_slot].index;
  assign head_array = entries[head_slot].array;

  // WAIT-SET CHECK
  // Wait sets have no reset, so only the entries between head and tail are checked.
  logic [PTR_W:0]   used;
  logic [DEPTH-1:0] occupied;

  assign used = tail - head;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i] = (PTR_W + 1)'(PTR_W'(i) - head_slot) < used;
    end
  end

  // The check arms at the first reset so that a random start state before reset is not judged.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (checks_armed && rst_n && occupied[i]) begin
        assert ((wait_set[i] & ~pending_valid) == '0)
          else $error("queue entry %0d waits on pending entries that are not valid: %h", i, wait_set[i] & ~pending_valid);
      end
    end
  end

endmodule
