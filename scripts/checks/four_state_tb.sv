// Four-state bench: no control output of the top is unknown once reset has acted.
module four_state_tb;
  import riu_pkg::*;

  localparam int FIRST_SAMPLE_EDGE = 12;       // rising edges after rst_n rises
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;
  localparam int PARTNER_DELAY = 8;            // first credit from a partner, edges after rst_n rises

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #500 clk = ~clk;

  // PORTS
  logic                                      fab_in_valid;
  logic [FLIT_W-1:0]                         fab_in_flit;
  logic                                      fab_in_ready;
  logic                                      fab_in_credit;
  logic                                      fab_out_valid;
  logic [FLIT_W-1:0]                         fab_out_flit;
  logic                                      fab_out_ready;
  logic                                      fab_out_credit;
  logic [BANKS-1:0]                          cache_req_valid;
  logic [BANKS-1:0][1:0]                     cache_req_op;
  logic [BANKS-1:0][ADDR_W-1:0]              cache_req_addr;
  logic [BANKS-1:0][WID_W-1:0]               cache_req_id;
  logic [BANKS-1:0][1:0]                     cache_req_beat;
  logic [BANKS-1:0][CACHE_DATA_W-1:0]        cache_req_data;
  logic [BANKS-1:0]                          cache_req_credit;
  logic [BANKS-1:0]                          cache_rsp_valid;
  logic [BANKS-1:0][1:0]                     cache_rsp_op;
  logic [BANKS-1:0][WID_W-1:0]               cache_rsp_id;
  logic [BANKS-1:0][1:0]                     cache_rsp_beat;
  logic [BANKS-1:0][CACHE_DATA_W-1:0]        cache_rsp_data;
  logic [BANKS*BANK_SCAN_CHAINS+FABRIC_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out;
  logic                                      bist_done;
  logic                                      bist_fail;

  riu_top dut (
    .clk, .rst_n,
    .fab_in_valid, .fab_in_flit, .fab_in_ready, .fab_in_credit,
    .fab_out_valid, .fab_out_flit, .fab_out_ready, .fab_out_credit,
    .cache0_req_valid(cache_req_valid[0]), .cache0_req_op(cache_req_op[0]), .cache0_req_addr(cache_req_addr[0]),
    .cache0_req_id(cache_req_id[0]), .cache0_req_beat(cache_req_beat[0]), .cache0_req_data(cache_req_data[0]),
    .cache0_req_credit(cache_req_credit[0]), .cache0_rsp_valid(cache_rsp_valid[0]), .cache0_rsp_op(cache_rsp_op[0]),
    .cache0_rsp_id(cache_rsp_id[0]), .cache0_rsp_beat(cache_rsp_beat[0]), .cache0_rsp_data(cache_rsp_data[0]),
    .cache1_req_valid(cache_req_valid[1]), .cache1_req_op(cache_req_op[1]), .cache1_req_addr(cache_req_addr[1]),
    .cache1_req_id(cache_req_id[1]), .cache1_req_beat(cache_req_beat[1]), .cache1_req_data(cache_req_data[1]),
    .cache1_req_credit(cache_req_credit[1]), .cache1_rsp_valid(cache_rsp_valid[1]), .cache1_rsp_op(cache_rsp_op[1]),
    .cache1_rsp_id(cache_rsp_id[1]), .cache1_rsp_beat(cache_rsp_beat[1]), .cache1_rsp_data(cache_rsp_data[1]),
    .cache2_req_valid(cache_req_valid[2]), .cache2_req_op(cache_req_op[2]), .cache2_req_addr(cache_req_addr[2]),
    .cache2_req_id(cache_req_id[2]), .cache2_req_beat(cache_req_beat[2]), .cache2_req_data(cache_req_data[2]),
    .cache2_req_credit(cache_req_credit[2]), .cache2_rsp_valid(cache_rsp_valid[2]), .cache2_rsp_op(cache_rsp_op[2]),
    .cache2_rsp_id(cache_rsp_id[2]), .cache2_rsp_beat(cache_rsp_beat[2]), .cache2_rsp_data(cache_rsp_data[2]),
    .cache3_req_valid(cache_req_valid[3]), .cache3_req_op(cache_req_op[3]), .cache3_req_addr(cache_req_addr[3]),
    .cache3_req_id(cache_req_id[3]), .cache3_req_beat(cache_req_beat[3]), .cache3_req_data(cache_req_data[3]),
    .cache3_req_credit(cache_req_credit[3]), .cache3_rsp_valid(cache_rsp_valid[3]), .cache3_rsp_op(cache_rsp_op[3]),
    .cache3_rsp_id(cache_rsp_id[3]), .cache3_rsp_beat(cache_rsp_beat[3]), .cache3_rsp_data(cache_rsp_data[3]),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out,
    .bist_start(1'b0), .bist_done, .bist_fail
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 9;
  wire [CONTROLS-1:0] controls = {fab_in_ready, fab_in_credit, fab_out_valid, cache_req_valid, bist_done, bist_fail};
  localparam string CONTROL_NAMES [CONTROLS] = '{"bist_fail", "bist_done", "cache0_req_valid", "cache1_req_valid",
    "cache2_req_valid", "cache3_req_valid", "fab_out_valid", "fab_in_credit", "fab_in_ready"};

  // RESET
  // The minimum reset is 8 cycles low, and +reset_cycles=N sets another length.
  int reset_cycles = 8;
  int edges_since_reset = -1;
  always @(posedge clk) begin
    if (rst_n) edges_since_reset <= edges_since_reset + 1;
  end

  // LINK PARTNER
  int link_credits = 0;
  int egress_credits_owed = 16;
  bit traffic = 1'b0;
  int flits_sent = 0;
  int flits_received = 0;
  int cache_requests = 0;
  logic [TAG_W-1:0] tag = '0;

  function automatic logic [SLOT_W-1:0] request(logic [OP_W-1:0] op, logic [TAG_W-1:0] slot_tag, logic [ADDR_W-1:0] address);
    logic [SLOT_W-1:0] slot = '0;
    slot[SLOT_OP_LSB +: OP_W] = op;
    slot[SLOT_TAG_LSB +: TAG_W] = slot_tag;
    slot[SLOT_ADDR_LSB +: ADDR_W] = address;
    slot[SLOT_DATA_LSB +: DATA_W] = 64'd1 + slot_tag;
    return slot;
  endfunction

  // A mix of opcodes over a few lines of every bank, with a configuration read of ID in every third flit.
  function automatic logic [OP_W-1:0] pick_op(int count);
    case (count % 6)
      0: return OP_INC;
      1: return OP_INC_RET;
      2: return OP_POLL;
      3: return OP_PAGE_WRITE;
      4: return OP_INC;
      default: return OP_CFG_READ;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      link_credits <= 0;
      egress_credits_owed <= 16;
      fab_in_valid <= 1'b0;
      fab_in_flit <= '0;
      fab_out_credit <= 1'b0;
      fab_out_ready <= 1'b0;
    end else begin
      automatic int credits = link_credits + int'(fab_in_credit === 1'b1);
      automatic int owed = egress_credits_owed;
      automatic bit taken = fab_in_valid && fab_in_ready === 1'b1;

      if (taken) begin
        credits--;
        flits_sent++;
      end
      if (!fab_in_valid || taken) begin
        fab_in_valid <= 1'b0;
        if (traffic && credits > 0 && $urandom_range(1) == 0) begin
          automatic logic [OP_W-1:0] op0 = pick_op(flits_sent * 2);
          automatic logic [OP_W-1:0] op1 = pick_op(flits_sent * 2 + 1);
          automatic logic [ADDR_W-1:0] address0 = (op0 == OP_CFG_READ) ? '0 : ADDR_W'($urandom_range(63)) << A_ARRAY_LSB;
          automatic logic [ADDR_W-1:0] address1 = (op1 == OP_CFG_READ) ? '0 : ADDR_W'($urandom_range(63)) << A_ARRAY_LSB;
          fab_in_valid <= 1'b1;
          fab_in_flit <= {request(op1, tag + 1'b1, address1), request(op0, tag, address0)};
          tag <= tag + 2'd2;
        end
      end
      link_credits <= credits;

      // Egress: sixteen credits, then one back for every flit taken.
      if (fab_out_valid === 1'b1 && fab_out_ready) begin
        flits_received++;
        owed++;
      end
      fab_out_ready <= ($urandom_range(3) != 0);
      fab_out_credit <= 1'b0;
      if (edges_since_reset >= PARTNER_DELAY && owed > 0) begin
        fab_out_credit <= 1'b1;
        owed--;
      end
      egress_credits_owed <= owed;
    end
  end

  // CACHE SLICES
  // Each slice returns four request credits, then one a request, answers fills with four
  // beats and page writes with an acknowledge, one response a cycle.
  typedef struct packed {
    logic [1:0]       op;
    logic [WID_W-1:0] id;
    logic [1:0]       beat;
  } cache_response_t;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slice
    cache_response_t queue [$];
    int credits_owed;
    always @(posedge clk) begin
      if (!rst_n) begin
        queue.delete();
        credits_owed <= 4;
        cache_req_credit[bank] <= 1'b0;
        cache_rsp_valid[bank] <= 1'b0;
        cache_rsp_op[bank] <= '0;
        cache_rsp_id[bank] <= '0;
        cache_rsp_beat[bank] <= '0;
        cache_rsp_data[bank] <= '0;
      end else begin
        automatic int owed = credits_owed;
        if (cache_req_valid[bank] === 1'b1) begin
          cache_requests++;
          owed++;
          if (cache_req_op[bank] == CACHE_REQ_FILL) begin
            for (int beat = 0; beat < 4; beat++) queue.push_back('{CACHE_RSP_FILL, FILL_ID, 2'(beat)});
          end else if (cache_req_op[bank] == CACHE_REQ_PAGE_WRITE) begin
            queue.push_back('{CACHE_RSP_ACK, cache_req_id[bank], 2'd0});
          end
        end
        cache_req_credit[bank] <= 1'b0;
        if (edges_since_reset >= PARTNER_DELAY && owed > 0) begin
          cache_req_credit[bank] <= 1'b1;
          owed--;
        end
        credits_owed <= owed;
        cache_rsp_valid[bank] <= 1'b0;
        if (queue.size() > 0 && $urandom_range(1) == 0) begin
          automatic cache_response_t response = queue.pop_front();
          cache_rsp_valid[bank] <= 1'b1;
          cache_rsp_op[bank] <= response.op;
          cache_rsp_id[bank] <= response.id;
          cache_rsp_beat[bank] <= response.beat;
          cache_rsp_data[bank] <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  // SAMPLING
  // Outputs are registered, so the falling edge sees them settled.
  int sampled = 0;
  int unknown = 0;
  always @(negedge clk) begin
    if (rst_n && edges_since_reset + 1 >= FIRST_SAMPLE_EDGE) begin
      sampled++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown < 10) $display("unknown %s = %b at cycle %0d after reset", CONTROL_NAMES[i], controls[i], edges_since_reset + 1);
          unknown++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    fab_in_valid = 1'b0;
    fab_in_flit = '0;
    fab_out_ready = 1'b0;
    fab_out_credit = 1'b0;
    cache_req_credit = '0;
    cache_rsp_valid = '0;
    repeat (reset_cycles) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (FIRST_SAMPLE_EDGE + IDLE_CYCLES) @(posedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    traffic = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (unknown == 0 && sampled > 0 && flits_sent > 0) begin
      $display("PASS four-state: %0d control outputs known in all %0d sampled cycles, %0d flits in, %0d out, %0d cache requests, reset %0d cycles",
               CONTROLS, sampled, flits_sent, flits_received, cache_requests, reset_cycles);
    end else begin
      $display("FAIL four-state: %0d unknown control values in %0d sampled cycles, %0d flits in and %0d out, reset %0d cycles",
               unknown, sampled, flits_sent, flits_received, reset_cycles);
      $error("four-state check failed");
    end
    $finish;
  end
endmodule
