module riu_tb;
  import riu_pkg::*;
  import riu_ref_pkg::*;
  import riu_bench_pkg::*;

  // CLOCK
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // UNIT PORTS
  logic                    rst_n = 1'b0;
  logic                    fab_in_valid;
  logic [FLIT_W-1:0]       fab_in_flit;
  logic                    fab_in_ready;
  logic                    fab_in_credit;
  logic                    fab_out_valid;
  logic [FLIT_W-1:0]       fab_out_flit;
  logic                    fab_out_ready;
  logic                    fab_out_credit;
  logic [BANKS-1:0]        cache_req_valid;
  logic [1:0]              cache_req_op [BANKS];
  logic [ADDR_W-1:0]       cache_req_addr [BANKS];
  logic [WID_W-1:0]        cache_req_id [BANKS];
  logic [1:0]              cache_req_beat [BANKS];
  logic [CACHE_DATA_W-1:0] cache_req_data [BANKS];
  logic [BANKS-1:0]        cache_req_credit;
  logic [BANKS-1:0]        cache_rsp_valid;
  logic [1:0]              cache_rsp_op [BANKS];
  logic [WID_W-1:0]        cache_rsp_id [BANKS];
  logic [1:0]              cache_rsp_beat [BANKS];
  logic [CACHE_DATA_W-1:0] cache_rsp_data [BANKS];
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    bist_start = 1'b0;
  logic                    bist_done;
  logic                    bist_fail;

  riu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fab_in_valid      (fab_in_valid),
    .fab_in_flit       (fab_in_flit),
    .fab_in_ready      (fab_in_ready),
    .fab_in_credit     (fab_in_credit),
    .fab_out_valid     (fab_out_valid),
    .fab_out_flit      (fab_out_flit),
    .fab_out_ready     (fab_out_ready),
    .fab_out_credit    (fab_out_credit),
    .cache0_req_valid  (cache_req_valid[0]),
    .cache0_req_op     (cache_req_op[0]),
    .cache0_req_addr   (cache_req_addr[0]),
    .cache0_req_id     (cache_req_id[0]),
    .cache0_req_beat   (cache_req_beat[0]),
    .cache0_req_data   (cache_req_data[0]),
    .cache0_req_credit (cache_req_credit[0]),
    .cache0_rsp_valid  (cache_rsp_valid[0]),
    .cache0_rsp_op     (cache_rsp_op[0]),
    .cache0_rsp_id     (cache_rsp_id[0]),
    .cache0_rsp_beat   (cache_rsp_beat[0]),
    .cache0_rsp_data   (cache_rsp_data[0]),
    .cache1_req_valid  (cache_req_valid[1]),
    .cache1_req_op     (cache_req_op[1]),
    .cache1_req_addr   (cache_req_addr[1]),
    .cache1_req_id     (cache_req_id[1]),
    .cache1_req_beat   (cache_req_beat[1]),
    .cache1_req_data   (cache_req_data[1]),
    .cache1_req_credit (cache_req_credit[1]),
    .cache1_rsp_valid  (cache_rsp_valid[1]),
    .cache1_rsp_op     (cache_rsp_op[1]),
    .cache1_rsp_id     (cache_rsp_id[1]),
    .cache1_rsp_beat   (cache_rsp_beat[1]),
    .cache1_rsp_data   (cache_rsp_data[1]),
    .cache2_req_valid  (cache_req_valid[2]),
    .cache2_req_op     (cache_req_op[2]),
    .cache2_req_addr   (cache_req_addr[2]),
    .cache2_req_id     (cache_req_id[2]),
    .cache2_req_beat   (cache_req_beat[2]),
    .cache2_req_data   (cache_req_data[2]),
    .cache2_req_credit (cache_req_credit[2]),
    .cache2_rsp_valid  (cache_rsp_valid[2]),
    .cache2_rsp_op     (cache_rsp_op[2]),
    .cache2_rsp_id     (cache_rsp_id[2]),
    .cache2_rsp_beat   (cache_rsp_beat[2]),
    .cache2_rsp_data   (cache_rsp_data[2]),
    .cache3_req_valid  (cache_req_valid[3]),
    .cache3_req_op     (cache_req_op[3]),
    .cache3_req_addr   (cache_req_addr[3]),
    .cache3_req_id     (cache_req_id[3]),
    .cache3_req_beat   (cache_req_beat[3]),
    .cache3_req_data   (cache_req_data[3]),
    .cache3_req_credit (cache_req_credit[3]),
    .cache3_rsp_valid  (cache_rsp_valid[3]),
    .cache3_rsp_op     (cache_rsp_op[3]),
    .cache3_rsp_id     (cache_rsp_id[3]),
    .cache3_rsp_beat   (cache_rsp_beat[3]),
    .cache3_rsp_data   (cache_rsp_data[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // PARTNERS
  riu_router_model u_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_in_valid   (fab_in_valid),
    .fab_in_flit    (fab_in_flit),
    .fab_in_ready   (fab_in_ready),
    .fab_in_credit  (fab_in_credit),
    .fab_out_valid  (fab_out_valid),
    .fab_out_flit   (fab_out_flit),
    .fab_out_ready  (fab_out_ready),
    .fab_out_credit (fab_out_credit)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    riu_slice_model #(.BANK(b)) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (cache_req_valid[b]),
      .req_op     (cache_req_op[b]),
      .req_addr   (cache_req_addr[b]),
      .req_id     (cache_req_id[b]),
      .req_beat   (cache_req_beat[b]),
      .req_data   (cache_req_data[b]),
      .req_credit (cache_req_credit[b]),
      .rsp_valid  (cache_rsp_valid[b]),
      .rsp_op     (cache_rsp_op[b]),
      .rsp_id     (cache_rsp_id[b]),
      .rsp_beat   (cache_rsp_beat[b]),
      .rsp_data   (cache_rsp_data[b])
    );
  end

  // MBIST OUTPUTS AFTER RESET
  bit bist_requested = 1'b0;
  int edges_high = 0;
  bit unknown_reported = 1'b0;

  int edges_low = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_high <= 0;
      edges_low <= edges_low + 1;

      // Outputs settle to their reset values by the third edge with rst_n low.
      if (edges_low >= 3 && (fab_in_ready !== 1'b0 || fab_in_credit !== 1'b0 || fab_out_valid !== 1'b0 ||
                             cache_req_valid !== '0 || bist_done !== 1'b0 || bist_fail !== 1'b0))
        fail($sformatf("outputs not at their reset values %0d edges into reset: ready %b credit %b out_valid %b cache %b done %b fail %b",
                       edges_low + 1, fab_in_ready, fab_in_credit, fab_out_valid, cache_req_valid, bist_done, bist_fail));
    end else begin
      edges_low <= 0;
      edges_high <= edges_high + 1;
      if (edges_high >= 2) begin
        if (!unknown_reported && (bist_done === 1'bx || bist_fail === 1'bx)) begin
          fail("bist_done or bist_fail unknown after reset");
          unknown_reported <= 1'b1;
        end
        if (!bist_requested && (bist_done === 1'b1 || bist_fail === 1'b1)) fail("bist_done or bist_fail high with no MBIST run");
      end
    end
  end

  // CACHE PORT AND RESPONSE LOG
  typedef struct {
    longint                  at;
    logic [1:0]              op;
    address_t                address;
    int                      id;
    int                      beat;
    logic [CACHE_DATA_W-1:0] data;
  } port_event_t;

  bit logging = 1'b0;
  port_event_t port_log[BANKS][$];
  longint acked_at[BANKS][int];
  longint answered_at[int];
  word_t answered_data[int];
  longint taken_at[int];

  always @(posedge clk) begin
    if (logging && rst_n === 1'b1) begin
      for (int b = 0; b < BANKS; b++) begin
        if (cache_req_valid[b] === 1'b1)
          port_log[b].push_back('{at: cycle, op: cache_req_op[b], address: cache_req_addr[b], id: int'(cache_req_id[b]),
                                  beat: int'(cache_req_beat[b]), data: cache_req_data[b]});
        if (cache_rsp_valid[b] === 1'b1 && cache_rsp_op[b] == CACHE_RSP_ACK) acked_at[b][int'(cache_rsp_id[b])] = cycle;
      end
      if (fab_out_valid === 1'b1 && fab_out_ready === 1'b1) begin
        for (int s = 0; s < 2; s++) begin
          if (fab_out_flit[s*SLOT_W +: OP_W] != OP_EMPTY) begin
            answered_at[int'(fab_out_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = cycle;
            answered_data[int'(fab_out_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = fab_out_flit[s*SLOT_W + SLOT_DATA_LSB +: DATA_W];
          end
        end
      end
      if (fab_in_valid === 1'b1 && fab_in_ready === 1'b1) begin
        for (int s = 0; s < 2; s++) begin
          if (fab_in_flit[s*SLOT_W +: OP_W] != OP_EMPTY) taken_at[int'(fab_in_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = cycle;
        end
      end
    end
  end

  function automatic void clear_log();
    for (int b = 0; b < BANKS; b++) begin
      port_log[b].delete();
      acked_at[b].delete();
    end
    answered_at.delete();
    answered_data.delete();
    taken_at.delete();
  endfunction

  // Position of the first request of one kind for a line on a cache port, -1 when there is none.
  function automatic int find_request(int bank, logic [1:0] op, address_t address);
    foreach (port_log[bank][i]) begin
      if (port_log[bank][i].op == op && line_of(port_log[bank][i].address) == line_of(address) &&
          (op != CACHE_REQ_WRITEBACK || port_log[bank][i].beat == 0))
        return i;
    end
    return -1;
  endfunction

  function automatic int tag_of(slot_t slot);
    return int'(slot[SLOT_TAG_LSB +: TAG_W]);
  endfunction

  // RUN CONTROL
  string test = "workload";
  longint watchdog_cycles = 150000;
  longint reset_release = 0;                   // index of the edge that first samples rst_n high

  task automatic finish_run();
    $display("checked %0d responses from %0d flits with %0d increments; cache ports saw %0d fills, %0d write-backs and %0d page writes",
             responses_seen, flits_accepted, increments_accepted, fills_seen[0] + fills_seen[1] + fills_seen[2] + fills_seen[3],
             writebacks_seen[0] + writebacks_seen[1] + writebacks_seen[2] + writebacks_seen[3],
             page_writes_seen[0] + page_writes_seen[1] + page_writes_seen[2] + page_writes_seen[3]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", errors, test);
    $finish;
    forever @(posedge clk);
  endtask

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic assert_reset(bit bist);
    @(negedge clk);
    rst_n = 1'b0;
    bist_start = bist;
    bist_requested = bist;
    reset_model();
    send_queue.delete();
    mbist_result = '0;
    mbist_done = 1'b0;
  endtask

  task automatic release_reset(int length);
    step(length);
    rst_n = 1'b1;
    reset_release = cycle;
  endtask

  task automatic apply_reset(int length, bit bist);
    assert_reset(bist);
    release_reset(length);
  endtask

  task automatic wait_link(string what);
    int waited;
    waited = 0;
    while (link_credits < 64 && waited < 3000) begin
      step();
      waited++;
    end
    if (link_credits < 64) begin
      fail($sformatf("%s: %0d link credits within %0d cycles of reset", what, link_credits, waited));
      finish_run();
    end
    if (!bist_requested && first_credit_cycle > reset_release + 8 + 16)
      fail($sformatf("%s: first link credit at edge %0d after reset, later than 16 cycles after edge 8", what, first_credit_cycle - reset_release));
  endtask

  function automatic bit outstanding();
    return stimulus::outstanding();
  endfunction

  // Posted requests give no response, so a poll to every bank follows them: each bank answers in
  // order, and its poll returns only after every earlier request of that bank has been applied.
  task automatic drain(int limit = 4000, int tail = 20, bit stop = 1'b1);
    int waited;
    int first;
    waited = 0;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        if (posted_since_fence == 0) break;
        posted_since_fence = 0;
        for (int b = 0; b < BANKS; b += 2) send(poll(counter_address(32'hFFFF_FF00, 255, b, 7)), poll(counter_address(32'hFFFF_FF00, 255, b + 1, 7)));
      end
      while (outstanding() && waited < limit) begin
        step();
        waited++;
      end
    end
    if (outstanding()) begin
      first = -1;
      foreach (expected[t]) if (first < 0) first = t;
      if (first >= 0)
        fail($sformatf("timed out after %0d cycles: %0d responses outstanding, first tag %03h from %s sent at cycle %0d; %0d flits unsent",
                       waited, expected.size(), first, expected[first].origin, expected[first].sent, send_queue.size()));
      else
        fail($sformatf("timed out after %0d cycles: %0d flits unsent, slices busy %b%b%b%b",
                       waited, send_queue.size(), slice_busy[3], slice_busy[2], slice_busy[1], slice_busy[0]));
      if (stop) finish_run();
      expected.delete();
      send_queue.delete();
      return;
    end
    step(tail);
    settle();
  endtask

  task automatic wait_transfers(longint count, int limit);
    int waited;
    waited = 0;
    while (transfers < count && waited < limit) begin
      step();
      waited++;
    end
    if (transfers < count) begin
      fail($sformatf("link stalled: %0d of %0d flits sent after %0d cycles", transfers, count, waited));
      finish_run();
    end
  endtask

  // REQUESTS
  localparam slot_t EMPTY = '0;

  function automatic word_t random_word();
    return stimulus::random_word();
  endfunction

  function automatic slot_t inc(address_t address, word_t operand);
    return stimulus::inc(address, operand);
  endfunction

  function automatic slot_t inc_ret(address_t address, word_t operand);
    return stimulus::inc_ret(address, operand);
  endfunction

  function automatic slot_t poll(address_t address);
    return stimulus::poll(address);
  endfunction

  function automatic slot_t page_write(address_t address, word_t data);
    return stimulus::page_write(address, data);
  endfunction

  function automatic slot_t cfg_read(int number);
    return stimulus::cfg_read(number);
  endfunction

  function automatic slot_t cfg_write(int number, word_t data);
    return stimulus::cfg_write(number, data);
  endfunction

  function automatic slot_t unknown_op(int op);
    return stimulus::unknown_op(op);
  endfunction

  function automatic void send(slot_t slot0, slot_t slot1 = '0, int gap = 0, longint not_before = 0, bit forced = 1'b0);
    stimulus::send(slot0, slot1, gap, not_before, forced);
  endfunction

  task automatic warm(address_t address);
    send(poll(address));
    drain(2000, 2);
  endtask

  task automatic wait_bist_done(int limit, output longint done_edge, output bit seen);
    int waited;
    waited = 0;
    seen = 1'b0;
    while (waited < limit) begin
      step();
      waited++;
      if (bist_done === 1'b1) begin
        seen = 1'b1;
        break;
      end
    end
    done_edge = cycle;
  endtask

  // Link errors need a unit whose credits are all out, so that its count is certainly zero.
  task automatic overrun(int count, address_t address);
    int waited;
    send_t entry;
    withhold_credits = 1'b1;
    waited = 0;
    while (!(true_credits == 0 && quiet >= 32 && send_queue.size() > 0) && waited < 10000) begin
      if (send_queue.size() < 4) send(poll(address), poll(address + 45'd1));
      step();
      waited++;
    end
    if (waited >= 10000) begin
      fail("could not fill the unit to overrun the link");
      finish_run();
    end
    for (int i = 0; i < count; i++) begin
      entry.flit = {poll(address), poll(address)};
      entry.forced = 1'b1;
      entry.gap = 0;
      entry.not_before = 0;
      send_queue.push_front(entry);
    end
    while (send_queue.size() > 0 && send_queue[0].forced) step();
    step(4);
    withhold_credits = 1'b0;
  endtask

  task automatic check_error_registers();
    send(cfg_read(4), cfg_read(5));
    send(cfg_read(8), cfg_read(9));
    send(cfg_read(10), cfg_read(11));
    drain();
  endtask

  // RANDOM TRAFFIC
  function automatic address_t random_address();
    int unsigned line_tag;
    line_tag = ($urandom % 100 < 70) ? 32'h10 : 32'h11 + ($urandom % 2);
    return counter_address(line_tag, $urandom % 8, $urandom % 4, $urandom % 8);
  endfunction

  function automatic slot_t random_slot();
    int pick;
    int registers[6] = '{0, 1, 2, 3, 6, 8'h40};
    pick = $urandom % 100;
    if (pick < 30) return inc(random_address(), 64'($urandom % 4096));
    if (pick < 45) return inc_ret(random_address(), random_word());
    if (pick < 55) return page_write(random_address(), random_word());
    if (pick < 78) return poll(random_address());
    if (pick < 84) return cfg_read(registers[$urandom % 6]);
    if (pick < 87) return cfg_write(registers[$urandom % 6], random_word() & ~64'd1);
    if (pick < 93) return unknown_op(7 + $urandom % 9);
    return EMPTY;
  endfunction

  task automatic random_traffic(int flits);
    for (int f = 0; f < flits; f++) begin
      while (send_queue.size() >= 64) step();
      send(random_slot(), random_slot(), ($urandom % 100 < 10) ? int'($urandom % 6) : 0);
    end
  endtask

  task automatic poll_touched();
    address_t touched[$];
    foreach (counters[a]) touched.push_back(a);
    for (int i = 0; i < touched.size(); i += 2) begin
      while (send_queue.size() >= 64) step();
      send(poll(touched[i]), (i + 1 < touched.size()) ? poll(touched[i + 1]) : EMPTY);
    end
    drain(20000);
  endtask

  task automatic default_knobs();
    keep_credits = 1'b0;
    junk = 1'b0;
    ready_low_percent = 0;
    ready_stretch_max = 1;
    credit_delay_max = 0;
    withhold_credits = 1'b0;
    idle_percent = 0;
    beat_gap_percent = 0;
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = 2;
      ack_delay_max[b] = 6;
      fill_delay_min[b] = 2;
      fill_delay_max[b] = 6;
      hold_ack[b] = 1'b0;
      inject_fill[b] = 0;
      inject_ack[b] = 0;
      ack_spacing[b] = 0;
      ack_at_once[b].delete();
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int order[4];
    int bank;
    int swap;
    int number;
    slot_t slots[2];
    longint base;
    longint start_a;
    longint end_a;
    longint start_b;
    longint end_b;
    longint rate;
    address_t sample;

    case_name = "workload";
    apply_reset(10, 1'b0);
    wait_link(case_name);

    // random counters, each run of four requests spread over the four banks
    base = transfers;
    order = '{0, 1, 2, 3};
    for (int f = 0; f < 3000; f++) begin
      for (int k = 0; k < 2; k++) begin
        if ((2 * f + k) % 4 == 0) begin
          for (int i = 3; i > 0; i--) begin
            swap = $urandom % (i + 1);
            bank = order[i];
            order[i] = order[swap];
            order[swap] = bank;
          end
        end
        bank = order[(2 * f + k) % 4];
        slots[k] = inc(counter_address(32'h40, $urandom % 64, bank, $urandom % 8), 64'($urandom % 1000 + 1));
      end
      send(slots[0], slots[1]);
    end

    // consecutive counters, the first 1024 flits load the lines
    for (int f = 0; f < 3524; f++) begin
      for (int k = 0; k < 2; k++) begin
        number = 2 * f + k;
        slots[k] = inc(counter_address(32'h40, 64 + (number / 32) % 64, (number / 8) % 4, number % 8), 64'd1);
      end
      send(slots[0], slots[1]);
    end

    wait_transfers(base + 1000, 20000);
    start_a = cycle;
    wait_transfers(base + 3000, 20000);
    end_a = cycle;
    wait_transfers(base + 4524, 20000);
    start_b = cycle;
    wait_transfers(base + 6524, 20000);
    end_b = cycle;
    drain(20000);
    $display("workload: random counters %0d increments in %0d cycles, consecutive counters %0d in %0d cycles",
             4000, end_a - start_a, 4000, end_b - start_b);

    case_name = "workload final polls";
    for (int i = 0; i < 128; i++) begin
      sample = counter_address(32'h40, $urandom % 128, $urandom % 4, $urandom % 8);
      send(poll(sample), poll(sample ^ 45'd1));
    end
    drain(20000);

    case_name = "workload";
    rate = (8000 * 1000) / ((end_a - start_a) + (end_b - start_b));
    $display("FIGURE increments_per_kcycle %0d", rate);
    if (4000 * 1000 / (end_a - start_a) < 1900 || 4000 * 1000 / (end_b - start_b) < 1900)
      fail($sformatf("below two increments per cycle: %0d per 1000 cycles for random counters, %0d for consecutive counters",
                     4000 * 1000 / (end_a - start_a), 4000 * 1000 / (end_b - start_b)));
  endtask

  // LATENCY OF A POLL THAT HITS
  task automatic test_latency();
    address_t line_address;
    longint worst;
    longint when;
    int fills_before;
    bit parity_seen[2];
    int other;
    slot_t first_poll;
    slot_t second_poll;

    case_name = "latency";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    step(400);
    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      line_address = counter_address(32'h77, 5 + b, b, 3);
      warm(line_address);
      for (int slot = 0; slot < 2; slot++) begin
        parity_seen = '{1'b0, 1'b0};
        for (int attempt = 0; attempt < 6 && !(parity_seen[0] && parity_seen[1]); attempt++) begin
          case_name = $sformatf("latency bank %0d slot %0d", b, slot);
          step(30);
          when = cycle + 4 + attempt;
          fills_before = fills_seen[b];
          if (slot == 0) send(poll(line_address), EMPTY, 0, when);
          else send(EMPTY, poll(line_address), 0, when);
          drain(500, 2);
          parity_seen[when % 2] = 1'b1;
          if (fills_seen[b] != fills_before) fail("the poll missed a line that was just filled");
          $display("latency: bank %0d slot %0d sent at edge %0d: %0d cycles", b, slot, when, last_latency);
          if (last_latency < 11 || last_latency > 12)
            fail($sformatf("poll hit took %0d cycles on an idle unit, where 11, or 12 when the read slot is missed, is expected", last_latency));
          if (last_latency > worst) worst = last_latency;
        end
      end
    end

    // Two banks that answer in the same cycle share a response flit, one response on each lane.
    logging = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int distance = 1; distance < BANKS; distance++) begin
        other = (b + distance) % BANKS;
        case_name = $sformatf("latency banks %0d and %0d in one flit", b, other);
        clear_log();
        step(30);
        first_poll = poll(counter_address(32'h77, 5 + b, b, 3));
        second_poll = poll(counter_address(32'h77, 5 + other, other, 3));
        send(first_poll, second_poll, 0, cycle + 4);
        drain(500, 2);
        if (!answered_at.exists(tag_of(first_poll)) || !answered_at.exists(tag_of(second_poll)))
          fail("a poll of the pair was not answered");
        else if (answered_at[tag_of(first_poll)] != answered_at[tag_of(second_poll)])
          fail($sformatf("the polls to banks %0d and %0d left at cycles %0d and %0d, not in one flit",
                         b, other, answered_at[tag_of(first_poll)], answered_at[tag_of(second_poll)]));
        if (last_latency < 11 || last_latency > 12)
          fail($sformatf("poll pair took %0d cycles on an idle unit, where 11 or 12 is expected", last_latency));
      end
    end
    logging = 1'b0;

    case_name = "latency";
    $display("FIGURE poll_hit_cycles %0d", worst);
    if (worst > 14) fail($sformatf("worst poll hit takes %0d cycles, more than 14", worst));
  endtask

  // MBIST
  task automatic test_mbist();
    longint done_edge;
    bit seen;
    longint cycles;
    address_t address;
    int fills_before[BANKS];
    int writebacks_before[BANKS];
    int unsigned patterns[4] = '{32'h5555_5555, 32'hAAAA_AAAA, 32'h0, 32'hFFFF_FFFF};
    int indices[6] = '{0, 1, 2, 3, 8'h55, 8'hAA};

    case_name = "mbist";
    apply_reset(10, 1'b1);
    for (int b = 0; b < BANKS; b++) begin
      fills_before[b] = fills_seen[b] + writebacks_seen[b] + page_writes_seen[b];
    end
    wait_bist_done(21000, done_edge, seen);
    if (first_credit_cycle >= 0 && first_credit_cycle < done_edge - 1)
      fail($sformatf("link credit at edge %0d during the MBIST run, which ended at edge %0d", first_credit_cycle, done_edge));
    if (fab_in_ready !== 1'b0 && first_credit_cycle < 0) fail("fab_in_ready high during the MBIST run");
    for (int b = 0; b < BANKS; b++) begin
      if (fills_seen[b] + writebacks_seen[b] + page_writes_seen[b] != fills_before[b])
        fail($sformatf("cache port %0d sent requests during the MBIST run", b));
    end
    if (!seen) begin
      fail("bist_done not seen within 21000 cycles");
      finish_run();
    end
    cycles = done_edge - (reset_release + 8);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > 20000) fail($sformatf("MBIST took %0d cycles, more than 20000", cycles));
    if (bist_fail !== 1'b0) fail("bist_fail high on fault-free memories");
    mbist_done = 1'b1;
    mbist_result = '0;

    case_name = "mbist credits";
    wait_link(case_name);
    if (first_credit_cycle > done_edge + 16)
      fail($sformatf("first link credit %0d cycles after bist_done", first_credit_cycle - done_edge));
    step(100);
    if (link_credits != 64) fail($sformatf("%0d link credits after MBIST, expected exactly 64", link_credits));

    case_name = "mbist result";
    send(cfg_read(3), cfg_read(2));
    drain();

    // Tag words left with test patterns must not look valid.
    case_name = "mbist then poll";
    for (int b = 0; b < BANKS; b++) begin
      fills_before[b] = fills_seen[b];
      writebacks_before[b] = writebacks_seen[b];
    end
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 4; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          address = counter_address(patterns[p], indices[i], b, (i + p) % 8);
          send(poll(address));
        end
      end
    end
    drain(20000);
    for (int b = 0; b < BANKS; b++) begin
      if (fills_seen[b] - fills_before[b] != 24)
        fail($sformatf("bank %0d: %0d of 24 polls after MBIST missed", b, fills_seen[b] - fills_before[b]));
      if (writebacks_seen[b] != writebacks_before[b])
        fail($sformatf("bank %0d wrote back %0d lines left by MBIST", b, writebacks_seen[b] - writebacks_before[b]));
    end

    // A second set of request credits would overrun the bank queue and lose increments.
    case_name = "mbist request credits";
    for (int f = 0; f < 40; f++) begin
      send(inc(counter_address(32'h66, 7, 0, f % 8), 64'(f + 1)), inc(counter_address(32'h66, 7, 0, (f + 3) % 8), 64'd5));
    end
    for (int c = 0; c < 8; c += 2) send(poll(counter_address(32'h66, 7, 0, c)), poll(counter_address(32'h66, 7, 0, c + 1)));
    drain(6000);
  endtask

  // STUCK BITS, ONE MACRO AT A TIME
  task automatic test_stuck();
    string scope;
    string name;
    int words;
    int width;
    int word;
    int bit_index;
    bit level;
    int bank;
    int macro;
    longint done_edge;
    bit seen;

    for (macro = 0; macro < MACROS; macro++) begin
      if (macro < FABRIC_MACROS) begin
        scope = "u_fabric";
        name = (macro < 4) ? $sformatf("u_ingress_ram%0d", macro) : $sformatf("u_egress_ram%0d", macro - 4);
        words = 64;
        width = 64;
      end else begin
        bank = (macro - FABRIC_MACROS) / BANK_MACROS;
        scope = $sformatf("u_bank%0d", bank);
        if ((macro - FABRIC_MACROS) % BANK_MACROS == 4) begin
          name = "u_tag_ram";
          width = 34;
        end else begin
          name = $sformatf("u_data_ram%0d", (macro - FABRIC_MACROS) % BANK_MACROS);
          width = 128;
        end
        words = 256;
      end
      word = $urandom % words;
      bit_index = $urandom % width;
      level = 1'($urandom);
      case_name = $sformatf("stuck macro %0d (%s.%s word %0d bit %0d at %0d)", macro, scope, name, word, bit_index, level);
      riu_sram_fault_pkg::inject(scope, name, word, bit_index, level);
      apply_reset(10, 1'b1);
      wait_bist_done(20300, done_edge, seen);
      riu_sram_fault_pkg::clear();
      if (!seen) begin
        fail("bist_done not seen within 20300 cycles");
        continue;
      end
      if (bist_fail !== 1'b1) fail("bist_fail low");
      mbist_done = 1'b1;
      mbist_result = MACROS'(1) << macro;
      wait_link(case_name);
      send(cfg_read(3), cfg_read(2));
      drain(2000, 2, 1'b0);
      $display("stuck: macro %0d done at %0d cycles", macro, done_edge - reset_release);
    end
  endtask

  // ORDER OF REQUESTS TO ONE WORD, COUNTER AND LINE
  task automatic test_ordering();
    address_t line_address;
    address_t c[8];
    int fills;
    longint when;
    longint to_fill;

    case_name = "ordering";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    for (int b = 0; b < BANKS; b += 2) send(poll(counter_address(32'hFFFF_FF00, 255, b, 7)), poll(counter_address(32'hFFFF_FF00, 255, b + 1, 7)));
    drain();
    for (int b = 0; b < BANKS; b++) begin
      for (int resident = 0; resident < 2; resident++) begin
        for (int gap = 0; gap < 4; gap++) begin
          line_address = counter_address(32'h300 + resident, 8 + gap, b, 0);
          for (int k = 0; k < 8; k++) c[k] = line_address + 45'(k);
          if (resident == 1) warm(line_address);

          case_name = $sformatf("ordering R1 bank %0d resident %0d gap %0d", b, resident, gap);
          fills = fills_seen[b];
          send(inc(c[0], random_word()), inc(c[1], random_word()));
          send(poll(c[0]), poll(c[1]), gap);
          send(inc(c[2], 64'd3));
          send(inc(c[3], 64'd4), EMPTY, gap);
          send(poll(c[2]), poll(c[3]), gap);
          drain();
          if (fills_seen[b] - fills != 1 - resident)
            fail($sformatf("%0d fills for one line that was %sheld", fills_seen[b] - fills, resident ? "" : "not "));

          case_name = $sformatf("ordering R5 bank %0d resident %0d gap %0d", b, resident, gap);
          send(inc_ret(c[4], random_word()), poll(c[4]));
          send(poll(c[4]), EMPTY, gap);
          send(page_write(c[5], random_word()), poll(c[5]));
          send(page_write(c[6], random_word()));
          send(poll(c[6]), inc(c[7], 64'd9), gap);
          send(poll(c[7]), EMPTY, gap);
          drain();

          case_name = $sformatf("ordering one counter and one line bank %0d resident %0d gap %0d", b, resident, gap);
          send(inc(c[1], 64'd1), inc(c[1], 64'd2));
          send(inc_ret(c[1], 64'd3), EMPTY, gap);
          send(inc(c[0], 64'd10), inc(c[4], 64'd20), gap);
          send(inc_ret(c[2], 64'd1), inc_ret(c[2], 64'd1));
          send(inc_ret(c[3], 64'd1), EMPTY, gap);
          send(page_write(c[6], 64'd100), inc(c[7], 64'd7), gap);
          send(inc_ret(c[6], 64'd1), inc_ret(c[7], 64'd1), gap);
          send(poll(c[0]), poll(c[1]));
          send(poll(c[4]), poll(c[5]), gap);
          drain();
        end
      end
    end

    // Model R1. The second increment must meet the re-issued first one in the read slot after it,
    // so its dispatch is swept in single cycles from the first one's to past the fill.
    logging = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      fill_delay_min[b] = 4;
      fill_delay_max[b] = 4;
    end
    for (int b = 0; b < BANKS; b++) begin
      case_name = $sformatf("model R1 calibration bank %0d", b);
      clear_log();
      line_address = counter_address(32'h1000, 8'hFE, b, 0);
      when = cycle + 8;
      send(inc(line_address, 64'd1), EMPTY, 0, when);
      drain(2000, 2);
      fills = find_request(b, CACHE_REQ_FILL, line_address);
      if (fills < 0) begin
        fail("the increment on a line not held sent no fill");
        continue;
      end
      to_fill = port_log[b][fills].at - when;

      for (int offset = 1; offset <= to_fill + 24; offset++) begin
        case_name = $sformatf("model R1 word forwarding after re-issue bank %0d offset %0d", b, offset);
        line_address = counter_address(32'h1000, 64 + offset, b, 0);
        when = cycle + 8;
        send(inc(line_address, 64'd1), EMPTY, 0, when);
        send(inc(line_address + 45'd1, 64'd1), EMPTY, 0, when + offset);
        send(poll(line_address), poll(line_address + 45'd1));
        drain(2000, 2);
      end

      case_name = $sformatf("model R1 same flit on a held line bank %0d", b);
      line_address = counter_address(32'h1000, 8'hFE, b, 0);
      send(inc(line_address, 64'd1), inc(line_address + 45'd1, 64'd1));
      send(poll(line_address), poll(line_address + 45'd1));
      drain(2000, 2);
    end
    logging = 1'b0;
    default_knobs();
  endtask

  // EVICTION AND DIRTY VICTIMS
  task automatic test_eviction();
    address_t a;
    address_t b_address;
    address_t c_address;
    address_t d;
    int writebacks_before;
    longint when;
    longint to_fill;
    int fill;
    int writeback;
    word_t dirty_value;

    case_name = "eviction";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    for (int b = 0; b < BANKS; b++) begin
      writebacks_before = writebacks_seen[b];
      for (int gap = 0; gap < 4; gap++) begin
        a = counter_address(32'h500, 32 + gap, b, gap);
        b_address = a + 45'h2000;
        c_address = a + 45'h4000;

        case_name = $sformatf("eviction R2 bank %0d gap %0d", b, gap);
        send(inc(a, 64'd1), inc(b_address, 64'd2));
        send(poll(a), EMPTY, gap);
        send(poll(b_address), EMPTY, gap);
        drain();
        send(inc(a, 64'd1));
        send(inc(b_address, 64'd2), EMPTY, gap);
        send(poll(a), EMPTY, gap);
        drain();

        case_name = $sformatf("eviction same array bank %0d gap %0d", b, gap);
        send(inc(line_of(a) + 45'd2, 64'd5), inc(line_of(b_address) + 45'd3, 64'd6));
        send(poll(line_of(a) + 45'd2), poll(line_of(b_address) + 45'd3), gap);
        drain();

        case_name = $sformatf("eviction dirty chain bank %0d gap %0d", b, gap);
        send(inc(a, 64'd1), inc(b_address, 64'd1));
        send(inc(c_address, 64'd1), inc(a + 45'd1, 64'd1), gap);
        send(poll(b_address), poll(c_address), gap);
        send(poll(a), poll(a + 45'd1), gap);
        drain();

        case_name = $sformatf("eviction page write behind write-back bank %0d gap %0d", b, gap);
        d = counter_address(32'h600, 32 + gap, b, 4);
        send(inc(d, 64'd1));
        send(inc(d + 45'h2000, 64'd1), page_write(d + 45'd1, random_word()), gap);
        send(poll(d + 45'd1), poll(d), gap);
        send(page_write(d + 45'h4000, random_word()));
        send(poll(d + 45'h4000), EMPTY, gap);
        drain();
      end
      case_name = $sformatf("eviction bank %0d", b);
      if (writebacks_seen[b] - writebacks_before < 8)
        fail($sformatf("only %0d write-backs on cache port %0d", writebacks_seen[b] - writebacks_before, b));
    end

    // Model R2. The access to the other tag is swept in single cycles from the increment's dispatch
    // to past its fill, so that one of them issues in the read slot after the re-issue.
    logging = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      fill_delay_min[b] = 4;
      fill_delay_max[b] = 4;
    end
    for (int b = 0; b < BANKS; b++) begin
      case_name = $sformatf("model R2 calibration bank %0d", b);
      clear_log();
      a = counter_address(32'h1100, 8'hFE, b, 0);
      when = cycle + 8;
      send(inc(a, 64'd1), EMPTY, 0, when);
      drain(2000, 2);
      fill = find_request(b, CACHE_REQ_FILL, a);
      if (fill < 0) begin
        fail("the increment on a line not held sent no fill");
        continue;
      end
      to_fill = port_log[b][fill].at - when;

      for (int second = 0; second < 2; second++) begin
        for (int offset = 1; offset <= to_fill + 24; offset++) begin
          case_name = $sformatf("model R2 eviction after re-issue, %s of the other tag, bank %0d offset %0d",
                                second ? "increment" : "poll", b, offset);
          a = counter_address(32'h1100 + 2 * second, 64 + offset, b, 0);
          b_address = counter_address(32'h1101 + 2 * second, 64 + offset, b, 0);
          dirty_value = value(a) + 64'd1;
          clear_log();
          when = cycle + 8;
          send(inc(a, 64'd1), EMPTY, 0, when);
          send(second ? inc(b_address, 64'd1) : poll(b_address), EMPTY, 0, when + offset);
          send(poll(a));
          drain(2000, 2);
          writeback = find_request(b, CACHE_REQ_WRITEBACK, a);
          fill = find_request(b, CACHE_REQ_FILL, b_address);
          if (writeback < 0 || fill < 0)
            fail($sformatf("the miss of %012h gave write-back %0d and fill %0d of the dirty line", b_address, writeback, fill));
          else if (writeback > fill)
            fail($sformatf("the fill of %012h went out at cycle %0d, before the write-back of %012h", b_address, port_log[b][fill].at, a));
          else if (port_log[b][writeback].data[DATA_W-1:0] != dirty_value)
            fail($sformatf("write-back of %012h carried %016h for counter 0, expected %016h",
                           a, port_log[b][writeback].data[DATA_W-1:0], dirty_value));
          if (second && find_request(b, CACHE_REQ_WRITEBACK, b_address) < 0)
            fail($sformatf("the incremented line %012h was evicted without a write-back", b_address));
        end
      end
    end
    logging = 1'b0;
    default_knobs();
  endtask

  // INCREMENTS BEHIND PAGE WRITES
  // Page number j of a pass has its page write on line 0 of the page and its increments on line
  // 1 + j / 16, so that the 48 increment lines of a bank sit at different indices and stay held.
  function automatic address_t every_id_address(int pass, int number, int bank, int line);
    return counter_address(32'h6000 + 64 * pass + number / 16, (number % 16) * 16 + (line == 0 ? 0 : 1 + number / 16), bank, line == 0 ? number % 8 : 1);
  endfunction

  task automatic test_pending();
    address_t write_address;
    address_t increment_address;
    longint when;
    longint to_port;
    int page;
    int delay;
    address_t second_address;
    slot_t between;
    slot_t behind[BANKS];
    int first_bank;
    int second_bank;
    int first;
    int second;
    int id;
    longint first_ack;
    int held;
    int seen_before;
    longint most_after_ack;
    int lane;
    int write_bank;

    case_name = "pending";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    for (int b = 0; b < BANKS; b += 2) send(poll(counter_address(32'h7FF, 0, b, 0)), poll(counter_address(32'h7FF, 0, b + 1, 0)));
    drain();
    delay = 24;
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = delay;
      ack_delay_max[b] = delay;
    end

    // sweep the increment's dispatch across the release
    page = 0;
    for (int owner = 0; owner < BANKS; owner++) begin
      case_name = $sformatf("pending calibration bank %0d", owner);
      write_address = counter_address(32'h800 + owner, 8'h20, owner, 0);
      expect_miss_at[write_address] = 1'b1;
      when = cycle + 8;
      send(page_write(write_address, random_word()), EMPTY, 0, when);
      drain(2000, 2);
      to_port = page_write_cycle[owner] - when;
      $display("pending: a page write reaches cache port %0d %0d cycles after it is sent", owner, to_port);

      for (int other = 0; other < BANKS; other++) begin
        page++;
        increment_address = counter_address(32'h900 + page, 8'h2F, other, 1);
        warm(increment_address);
        for (int offset = -6; offset <= 6; offset++) begin
          case_name = $sformatf("pending sweep page write bank %0d increment bank %0d offset %0d", owner, other, offset);
          write_address = counter_address(32'h900 + page, 8'h20 + offset + 6, owner, 0);
          expect_miss_at[write_address] = 1'b1;
          when = cycle + 8;
          send(page_write(write_address, random_word()), EMPTY, 0, when);
          send(inc(increment_address, 64'd1), poll(increment_address), 0, when + to_port + delay + offset);
          drain(2000, 2);
        end
      end
    end

    // slow acknowledges: increments in every bank wait for the write
    delay = 150;
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = delay;
      ack_delay_max[b] = delay;
    end
    for (int owner = 0; owner < BANKS; owner++) begin
      case_name = $sformatf("pending slow acknowledge bank %0d", owner);
      write_address = counter_address(32'hA00 + owner, 8'h30, owner, 2);
      expect_miss_at[write_address] = 1'b1;
      send(page_write(write_address, random_word()), inc(counter_address(32'hA00 + owner, 8'h31, (owner + 1) % 4, 3), 64'd1));
      for (int other = 0; other < BANKS; other++) begin
        increment_address = counter_address(32'hA00 + owner, 8'h32 + other, other, 5);
        send(inc_ret(increment_address, 64'd2), poll(increment_address));
      end
      send(poll(counter_address(32'hA00 + owner, 8'h31, (owner + 1) % 4, 3)));
      drain(3000, 2);
    end

    // two writes to one page from two banks, and an older increment that need not wait
    delay = 40;
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = delay;
      ack_delay_max[b] = delay + 20;
    end
    for (int owner = 0; owner < BANKS; owner++) begin
      case_name = $sformatf("pending two writes bank %0d", owner);
      write_address = counter_address(32'hB00 + owner, 8'h40, owner, 0);
      expect_miss_at[write_address] = 1'b1;
      expect_miss_at[write_address + 45'h8] = 1'b1;
      increment_address = counter_address(32'hB00 + owner, 8'h41, (owner + 2) % 4, 6);
      send(inc(increment_address, 64'd4), page_write(write_address, random_word()));
      send(page_write(write_address + 45'h8, random_word()), inc(increment_address, 64'd8));
      send(poll(increment_address), inc_ret(increment_address, 64'd1));
      drain(3000, 2);
    end

    // Every write id in turn, owned by each bank in turn. Acknowledges come in dispatch order and
    // further apart than the release and response path, and the increments hit, so each increment is
    // held by its own page write alone. A release that a bank misses holds its increments for good,
    // and one that clears another entry lets an increment through before its acknowledge.
    for (int pass = 0; pass < 2 * BANKS; pass++) begin
      lane = pass % 2;
      write_bank = pass / 2;
      case_name = $sformatf("pending every write id, page writes in bank %0d, increments on lane %0d", write_bank, lane);
      default_knobs();
      for (int j = 0; j < PENDING_ENTRIES; j += 2) begin
        for (int b = 0; b < BANKS; b++) begin
          send(poll(every_id_address(pass, j, b, 1)), poll(every_id_address(pass, j + 1, b, 1)));
        end
      end
      drain(20000, 2);
      ack_delay_min[write_bank] = 150;
      ack_delay_max[write_bank] = 150;
      ack_spacing[write_bank] = 32;
      for (int j = 0; j < PENDING_ENTRIES + 8; j += 2) begin
        if (j == PENDING_ENTRIES) begin
          for (int k = 0; k < PENDING_ENTRIES; k++) begin
            for (int b = 0; b < BANKS; b++) begin
              if (lane == 0) send(inc_ret(every_id_address(pass, k, b, 1), 64'd1));
              else send(EMPTY, inc_ret(every_id_address(pass, k, b, 1), 64'd1));
            end
          end
        end
        expect_miss_at[every_id_address(pass, j, write_bank, 0)] = 1'b1;
        expect_miss_at[every_id_address(pass, j + 1, write_bank, 0)] = 1'b1;
        if (j < PENDING_ENTRIES) begin
          send(page_write(every_id_address(pass, j, write_bank, 0), random_word()), page_write(every_id_address(pass, j + 1, write_bank, 0), random_word()));
        end else begin
          send(page_write(every_id_address(pass, j, write_bank, 0), random_word()));
          send(EMPTY, page_write(every_id_address(pass, j + 1, write_bank, 0), random_word()));
        end
      end
      most_awaiting_ack = 0;
      drain(20000, 2);
      $display("pending: bank %0d lane %0d, at most %0d page writes awaited their acknowledge at once, with %0d write ids",
               write_bank, lane, most_awaiting_ack, PENDING_ENTRIES);
      if (most_awaiting_ack < PENDING_ENTRIES - 2) fail("the write ids never ran out, so this case tested nothing");
    end

    // single page writes while every write id is taken
    case_name = "pending write ids run out under single page writes";
    default_knobs();
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = 300;
      ack_delay_max[b] = 320;
    end
    for (int j = 0; j < PENDING_ENTRIES + 8; j += 2) begin
      write_address = counter_address(32'hD00 + j, 8'h60, j % 4, 0);
      expect_miss_at[write_address] = 1'b1;
      expect_miss_at[write_address + 45'h2000] = 1'b1;
      if (j < PENDING_ENTRIES) begin
        send(page_write(write_address, random_word()), page_write(write_address + 45'h2000, random_word()));
      end else begin
        send(page_write(write_address, random_word()));
        send(EMPTY, page_write(write_address + 45'h2000, random_word()));
      end
    end
    drain(20000, 2);
    default_knobs();

    // Model R3. An older increment misses on the line of the later one, and the later increment is
    // swept across the release of a page write to its page. The slow fill is still outstanding when
    // the release passes.
    delay = 24;
    page = 0;
    for (int slow = 0; slow < 2; slow++) begin
      for (int b = 0; b < BANKS; b++) begin
        ack_delay_min[b] = delay;
        ack_delay_max[b] = delay;
        fill_delay_min[b] = slow ? delay : 4;
        fill_delay_max[b] = slow ? delay : 4;
      end
      for (int owner = 0; owner < BANKS; owner++) begin
        for (int other = 0; other < BANKS; other++) begin
          case_name = $sformatf("model R3 calibration page write bank %0d increment bank %0d fill delay %0d", owner, other, fill_delay_min[other]);
          page++;
          write_address = counter_address(32'h2000 + 16 * page, 8'h51, owner, 0);
          increment_address = counter_address(32'h2000 + 16 * page, 8'h50, other, 0);
          expect_miss_at[write_address] = 1'b1;
          when = cycle + 8;
          send(inc(increment_address, 64'd1), page_write(write_address, random_word()), 0, when);
          drain(2000, 2);
          to_port = page_write_cycle[owner] - when;

          for (int offset = -6; offset <= 6; offset++) begin
            case_name = $sformatf("model R3 release meets an arrival, page write bank %0d increment bank %0d fill delay %0d offset %0d",
                                  owner, other, fill_delay_min[other], offset);
            write_address = counter_address(32'h2000 + 16 * page + offset + 7, 8'h51, owner, 0);
            increment_address = counter_address(32'h2000 + 16 * page + offset + 7, 8'h50, other, 0);
            expect_miss_at[write_address] = 1'b1;
            when = cycle + 8;
            send(inc(increment_address, 64'd1), page_write(write_address, random_word()), 0, when);
            send(inc(increment_address, 64'd1), poll(increment_address), 0, when + to_port + delay + offset);
            drain(2000, 2);
          end
        end
      end
    end
    default_knobs();

    // Model early free. Held page writes take every write id but one, so each page write below
    // reuses the id of the one before it at the earliest cycle that the dispatch allows. An
    // increment between two of them must wait for the first alone, one behind both for the second.
    case_name = "model early free, write ids taken";
    logging = 1'b1;
    clear_log();
    for (int b = 0; b < BANKS; b++) begin
      increment_address = counter_address(32'h1400, 8'h70 + b, b, 1);
      warm(increment_address);
      for (int round = 0; round < 12; round++) warm(counter_address(32'h1500 + round, 8'h70 + b, b, 1));
    end
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = 4000;
      ack_delay_max[b] = 4000;
    end
    // The slices take each acknowledge delay when the write reaches them, so all must be there first.
    seen_before = 0;
    for (int b = 0; b < BANKS; b++) seen_before += page_writes_seen[b];
    held = 0;
    for (int j = 0; j < PENDING_ENTRIES - 1; j++) begin
      write_address = counter_address(32'h1400 + j, 8'h60, j % BANKS, 0);
      expect_miss_at[write_address] = 1'b1;
      send(page_write(write_address, random_word()));
    end
    for (int waited = 0; waited < 2000 && held < PENDING_ENTRIES - 1; waited++) begin
      step();
      held = 0;
      for (int b = 0; b < BANKS; b++) held += page_writes_seen[b];
      held -= seen_before;
    end
    if (held < PENDING_ENTRIES - 1) fail($sformatf("only %0d of %0d held page writes reached the cache ports", held, PENDING_ENTRIES - 1));
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = 80;
      ack_delay_max[b] = 80;
    end
    most_after_ack = 0;

    for (int round = 0; round < 12; round++) begin
      clear_log();
      first_bank = round % BANKS;
      second_bank = (first_bank + 1 + round / BANKS) % BANKS;
      write_address = counter_address(32'h1500 + round, 8'h7C, first_bank, 0);
      second_address = counter_address(32'h1500 + round, 8'h7D, second_bank, 0);
      expect_miss_at[write_address] = 1'b1;
      expect_miss_at[second_address] = 1'b1;
      between = inc_ret(counter_address(32'h1500 + round, 8'h70 + (first_bank + 2) % BANKS, (first_bank + 2) % BANKS, 1), 64'd1);
      send(page_write(write_address, random_word()));
      send(between);
      send(page_write(second_address, random_word()));
      for (int b = 0; b < BANKS; b++) begin
        behind[b] = inc_ret(counter_address(32'h1500 + round, 8'h70 + b, b, 1), 64'd1);
        send(behind[b]);
      end
      for (int waited = 0; waited < 1000; waited++) begin
        held = 0;
        for (int b = 0; b < BANKS; b++) held += answered_at.exists(tag_of(behind[b]));
        if (held == BANKS) break;
        step();
      end

      case_name = $sformatf("model early free, page write bank %0d then bank %0d", first_bank, second_bank);
      first = find_request(first_bank, CACHE_REQ_PAGE_WRITE, write_address);
      second = find_request(second_bank, CACHE_REQ_PAGE_WRITE, second_address);
      if (first < 0 || second < 0 || !answered_at.exists(tag_of(between))) begin
        fail("a page write or the increment between them did not come out");
        continue;
      end
      id = port_log[first_bank][first].id;
      if (port_log[second_bank][second].id != id)
        fail($sformatf("the second page write took id %0d, not the freed id %0d, so no id was reused", port_log[second_bank][second].id, id));
      if (!acked_at[first_bank].exists(id) || !acked_at[second_bank].exists(id)) begin
        fail("an acknowledge of the reused id was not seen");
        continue;
      end
      first_ack = acked_at[first_bank][id];
      if (answered_at[tag_of(between)] - first_ack > most_after_ack) most_after_ack = answered_at[tag_of(between)] - first_ack;
      if (answered_at[tag_of(between)] >= acked_at[second_bank][id] + ACK_TO_RESPONSE)
        fail($sformatf("the increment between the writes answered %0d cycles after the first acknowledge and %0d after the second, so the younger write held it",
                       answered_at[tag_of(between)] - first_ack, answered_at[tag_of(between)] - acked_at[second_bank][id]));
      for (int b = 0; b < BANKS; b++) begin
        if (!answered_at.exists(tag_of(behind[b])) || answered_at[tag_of(behind[b])] < acked_at[second_bank][id] + ACK_TO_RESPONSE)
          fail($sformatf("the increment in bank %0d behind both writes answered at cycle %0d, with the second acknowledge at %0d",
                         b, answered_at.exists(tag_of(behind[b])) ? answered_at[tag_of(behind[b])] : -1, acked_at[second_bank][id]));
      end
    end
    $display("pending: an increment between two writes that share an id answered at most %0d cycles after the first acknowledge", most_after_ack);
    case_name = "model early free, held writes";
    drain(6000, 2);
    logging = 1'b0;
    default_knobs();
  endtask

  // WRITE IDS BY GROUP
  int page_writes_sent = 0;

  // Bank of the page write that holds a write id at the cache ports, -1 when none does.
  function automatic int id_holder(int id);
    longint latest;
    int bank;
    latest = -1;
    bank = -1;
    for (int b = 0; b < BANKS; b++) begin
      foreach (port_log[b][i]) begin
        if (port_log[b][i].op == CACHE_REQ_PAGE_WRITE && port_log[b][i].id == id && port_log[b][i].at > latest) begin
          latest = port_log[b][i].at;
          bank = b;
        end
      end
    end
    if (bank >= 0 && acked_at[bank].exists(id) && acked_at[bank][id] > latest) return -1;
    return bank;
  endfunction

  function automatic int page_writes_at_ports();
    int total;
    total = 0;
    for (int b = 0; b < BANKS; b++) total += page_writes_seen[b];
    return total;
  endfunction

  // The acknowledge is followed by enough cycles for its release to reach the free list.
  task automatic free_id(int id);
    int bank;
    bank = id_holder(id);
    if (bank < 0) begin
      fail($sformatf("write id %0d is not held by any page write", id));
      return;
    end
    ack_at_once[bank].push_back(id);
    for (int waited = 0; waited < 200 && id_holder(id) >= 0; waited++) step();
    if (id_holder(id) >= 0) fail($sformatf("the acknowledge of write id %0d was not sent", id));
    step(12);
  endtask

  // A flit of page writes whose ids are free must reach the cache ports without another
  // acknowledge. One that needs more ids than are free must not.
  task automatic send_page_writes(int count, int slot, bit expect_sent);
    int at_ports;
    longint sent_by;
    address_t address;
    slot_t writes[2];
    writes = '{EMPTY, EMPTY};
    for (int k = 0; k < count; k++) begin
      address = counter_address(32'h7000 + page_writes_sent / 16, (page_writes_sent % 16) * 8, page_writes_sent % BANKS, 0);
      expect_miss_at[address] = 1'b1;
      writes[count == 1 ? slot : k] = page_write(address, random_word());
      page_writes_sent++;
    end
    at_ports = page_writes_at_ports();
    sent_by = transfers + 1;
    send(writes[0], writes[1]);
    for (int waited = 0; waited < 200 && transfers < sent_by; waited++) step();
    for (int waited = 0; waited < 40 && page_writes_at_ports() < at_ports + count; waited++) step();
    if (expect_sent && page_writes_at_ports() != at_ports + count)
      fail($sformatf("%0d of %0d page writes reached the cache ports with enough write ids free", page_writes_at_ports() - at_ports, count));
    if (!expect_sent && page_writes_at_ports() != at_ports)
      fail($sformatf("%0d of %0d page writes reached the cache ports with too few write ids free", page_writes_at_ports() - at_ports, count));
  endtask

  // Every write id is held at the slices, and the ids freed for each flit lie in chosen groups of
  // eight, which is how the dispatch counts its free ids.
  task automatic test_write_ids();
    int groups;
    int held;
    int first;
    int second;

    case_name = "write ids";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    step(400);
    logging = 1'b1;
    clear_log();
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = 1000000;
      ack_delay_max[b] = 1000000;
    end

    case_name = "write ids all taken";
    groups = (PENDING_ENTRIES + 7) / 8;
    for (int j = 0; j < PENDING_ENTRIES; j += 2) send_page_writes(2, 0, 1'b1);
    held = 0;
    for (int id = 0; id < PENDING_ENTRIES; id++) held += (id_holder(id) >= 0);
    if (held != PENDING_ENTRIES) fail($sformatf("%0d page writes hold %0d write ids of %0d", PENDING_ENTRIES, held, PENDING_ENTRIES));

    for (int g = 0; g < groups; g++) begin
      first = 8 * g + $urandom % 8;
      second = 8 * g + (first % 8 + 1 + $urandom % 7) % 8;

      case_name = $sformatf("write ids one free in group %0d, one page write in slot %0d", g, g % 2);
      free_id(first);
      send_page_writes(1, g % 2, 1'b1);

      case_name = $sformatf("write ids one free in group %0d, two page writes", g);
      free_id(first);
      send_page_writes(2, 0, 1'b0);
      case_name = $sformatf("write ids two free in group %0d", g);
      free_id(second);
      for (int waited = 0; waited < 40 && (id_holder(first) < 0 || id_holder(second) < 0); waited++) step();
      if (id_holder(first) < 0 || id_holder(second) < 0)
        fail($sformatf("the waiting flit did not take write ids %0d and %0d once both were free", first, second));
    end

    for (int g = 0; g < groups; g++) begin
      for (int h = g + 1; h < groups; h++) begin
        case_name = $sformatf("write ids one free in each of groups %0d and %0d", g, h);
        free_id(8 * g + $urandom % 8);
        free_id(8 * h + $urandom % 8);
        send_page_writes(2, 0, 1'b1);
      end
    end

    case_name = "write ids released";
    default_knobs();
    for (int id = 0; id < PENDING_ENTRIES; id++) if (id_holder(id) >= 0) ack_at_once[id_holder(id)].push_back(id);
    drain(4000, 2);
    logging = 1'b0;
  endtask

  // RESETS
  task automatic test_reset();
    address_t address;
    longint stale_before;

    // every partner drives junk while the unit is held in reset
    case_name = "reset from a random start";
    junk = 1'b1;
    assert_reset(1'b0);
    step(8);
    junk = 1'b0;
    rst_n = 1'b1;
    reset_release = cycle;
    wait_link(case_name);
    step(20);
    if (first_out_credit_after != 8) fail($sformatf("router's first credit %0d edges after reset", first_out_credit_after));
    for (int b = 0; b < BANKS; b++)
      if (first_slice_credit_after[b] != 8) fail($sformatf("slice %0d's first credit %0d edges after reset", b, first_slice_credit_after[b]));
    random_traffic(100);
    drain(20000);
    check_error_registers();

    // requests waiting at the router go in on the first credit
    case_name = "first access after reset";
    assert_reset(1'b0);
    address = counter_address(32'h21, 3, 1, 2);
    send(inc_ret(address, 64'd5), poll(address));
    send(cfg_read(0), poll(address + 45'h8));
    release_reset(8);
    drain(2000);
    if (first_transfer_cycle != first_credit_cycle + 1)
      fail($sformatf("first flit went in at edge %0d, first credit seen at edge %0d", first_transfer_cycle, first_credit_cycle));

    // resets in mid-traffic, with a slice that answers an old write and a router that keeps its credits
    for (int round = 0; round < 3; round++) begin
      case_name = $sformatf("mid-traffic reset %0d", round);
      default_knobs();
      ack_delay_min[0] = 60;
      ack_delay_max[0] = 60;
      hold_ack[0] = 1'b1;
      keep_credits = (round != 0);
      held_ack_sent[0] = 1'b0;
      expect_miss_at[counter_address(32'h2200 + round, 9, 0, 1)] = 1'b1;
      send(page_write(counter_address(32'h2200 + round, 9, 0, 1), random_word()), inc(counter_address(32'h2200 + round, 9, 1, 1), 64'd1));
      for (int f = 0; f < 300; f++) send(random_slot(), random_slot());
      for (int waited = 0; waited < 4000 && !slice_waiting_ack[0]; waited++) step();
      if (!slice_waiting_ack[0]) fail("no page write reached slice 0 before the reset");
      step($urandom % 20);
      send_queue.delete();
      step(4);
      assert_reset(1'b0);
      release_reset(8);
      hold_ack[0] = 1'b0;
      ack_delay_min[0] = 2;
      ack_delay_max[0] = 6;
      stale_before = stale_credits;
      $display("reset: round %0d router keeps %0d credits", round, stale_before);
      wait_link(case_name);
      if (keep_credits) begin
        withhold_credits = 1'b1;
        for (int waited = 0; waited < 8000 && stale_credits > 0; waited++) begin
          if (send_queue.size() < 8) send(poll(counter_address(32'h2300, waited % 16, waited % 4, 0)), poll(counter_address(32'h2300, waited % 16, (waited + 1) % 4, 1)));
          step();
        end
        if (stale_credits > 0) fail($sformatf("%0d kept credits never spent", stale_credits));
        withhold_credits = 1'b0;
        keep_credits = 1'b0;
      end
      random_traffic(100);
      drain(30000);
      if (!held_ack_sent[0]) fail("slice 0 held no acknowledge across the reset");
      $display("reset: round %0d expects %0d dropped flits and %0d dropped acknowledges", round, err_link, err_cache[0]);
      check_error_registers();
      poll_touched();
    end
    default_knobs();

    // a reset that cuts an MBIST run short
    case_name = "reset during MBIST";
    apply_reset(8, 1'b1);
    step(1500);
    apply_reset(8, 1'b0);
    wait_link(case_name);
    send(cfg_read(2), cfg_read(3));
    random_traffic(50);
    drain(20000);
    check_error_registers();
    poll_touched();

    reset_at_random_cycle(4);
    default_knobs();
  endtask

  // Resets of the minimum length at a random cycle of random traffic, with partners that reset with
  // the unit. Requests wait at the router for the first credit after each one.
  task automatic reset_at_random_cycle(int rounds);
    address_t address;

    for (int round = 0; round < rounds; round++) begin
      case_name = $sformatf("reset at a random cycle, round %0d", round);
      for (int b = 0; b < BANKS; b++) begin
        ack_delay_min[b] = 1;
        ack_delay_max[b] = 1 + $urandom % 60;
        fill_delay_min[b] = 2;
        fill_delay_max[b] = 2 + $urandom % 20;
      end
      beat_gap_percent = $urandom % 30;
      ready_low_percent = $urandom % 20;
      ready_stretch_max = 1 + $urandom % 20;
      credit_delay_max = $urandom % 20;
      for (int f = 0; f < 400; f++) send(random_slot(), random_slot(), ($urandom % 100 < 10) ? int'($urandom % 6) : 0);
      step(20 + $urandom % 1500);
      $display("reset: round %0d at cycle %0d with %0d flits waiting and %0d responses outstanding", round, cycle, send_queue.size(), expected.size());

      assert_reset(1'b0);
      default_knobs();
      address = counter_address(32'h2400 + round, 2, round % BANKS, 3);
      send(inc_ret(address, 64'd7), poll(address));
      send(cfg_read(2), poll(address + 45'h8));
      release_reset(8);
      if (edges_low != 8) fail($sformatf("rst_n was sampled low at %0d edges, not 8", edges_low));
      wait_link(case_name);
      step(20);
      if (first_transfer_cycle != first_credit_cycle + 1)
        fail($sformatf("first flit went in at edge %0d, first credit seen at edge %0d", first_transfer_cycle, first_credit_cycle));
      if (first_out_credit_after != 8) fail($sformatf("router's first credit %0d edges after reset", first_out_credit_after));
      for (int b = 0; b < BANKS; b++)
        if (first_slice_credit_after[b] != 8) fail($sformatf("slice %0d's first credit %0d edges after reset", b, first_slice_credit_after[b]));
      random_traffic(100);
      drain(30000);
      check_error_registers();
      poll_touched();
    end
  endtask

  // CONFIGURATION REGISTERS
  task automatic test_config();
    int numbers[10] = '{0, 1, 2, 3, 4, 5, 8, 9, 10, 11};
    int unused[8] = '{6, 7, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h7F, 8'hFF};
    address_t address;

    case_name = "config reads";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    step(100);
    for (int i = 0; i < 10; i += 2) send(cfg_read(numbers[i]), cfg_read(numbers[i + 1]));
    drain();

    case_name = "config unknown registers";
    for (int i = 0; i < 8; i++) send(cfg_read(unused[i]), cfg_write(unused[i], random_word()));
    drain();

    case_name = "config writes to read-only registers";
    for (int i = 0; i < 10; i++) if (numbers[i] != 1) send(cfg_write(numbers[i], random_word()), cfg_read(numbers[i]));
    send(cfg_write(1, 64'hFFFF_FFFF_FFFF_FFFE), cfg_read(1));
    drain();

    case_name = "config unknown opcodes";
    for (int op = 7; op < 16; op++) send(unknown_op(op), unknown_op(22 - op));
    address = counter_address(32'h31, 4, 2, 5);
    send(unknown_op(9), poll(address));
    send(inc_ret(address, 64'd3), unknown_op(15));
    drain();

    case_name = "config cache errors";
    for (int b = 0; b < BANKS; b++) begin
      inject_fill[b] = b + 1;
      inject_ack[b] = 1;
    end
    step(100);

    case_name = "config link errors";
    overrun(3, counter_address(32'h32, 1, 0, 0));
    drain(20000);
    step(50);
    case_name = "config error counters";
    check_error_registers();
    send(cfg_read(2), cfg_read(3));
    drain();

    case_name = "config clear";
    send(cfg_write(1, 64'd1));
    drain();
    check_error_registers();

    case_name = "config mixed with traffic";
    for (int f = 0; f < 200; f++) begin
      address = counter_address(32'h33, $urandom % 4, $urandom % 4, $urandom % 8);
      case ($urandom % 4)
        0: send(cfg_read($urandom % 4), inc_ret(address, 64'd1));
        1: send(poll(address), cfg_read(6 + $urandom % 2));
        2: send(inc(address, 64'd2), cfg_write(0, random_word()));
        default: send(cfg_read(0), poll(address));
      endcase
    end
    drain(20000);
    check_error_registers();
  endtask

  // CACHE ERROR IN STATUS
  // One flit to the registers, answered before the task returns.
  task automatic ask(slot_t slot0, slot_t slot1 = EMPTY);
    send(slot0, slot1);
    drain(2000, 2);
  endtask

  function automatic word_t answer(slot_t request);
    if (!answered_data.exists(tag_of(request))) begin
      fail($sformatf("no response to tag %03h", tag_of(request)));
      return '0;
    end
    return answered_data[tag_of(request)];
  endfunction

  // STATUS bit 3 and the counter of one bank, read in one flit.
  task automatic expect_cache_error(int bank, bit level, word_t count, string when);
    slot_t status_read;
    slot_t count_read;
    word_t status;
    word_t seen;
    status_read = cfg_read(2);
    count_read = cfg_read(8 + bank);
    ask(status_read, count_read);
    status = answer(status_read);
    seen = answer(count_read);
    if (status[3] != level) fail($sformatf("STATUS bit 3 reads %0d %s, expected %0d", status[3], when, level));
    if (seen != count) fail($sformatf("ERR_CACHE%0d reads %0d %s, expected %0d", bank, seen, when, count));
  endtask

  task automatic drop_response(int bank, bit acknowledge);
    if (acknowledge) inject_ack[bank] = 1;
    else inject_fill[bank] = 1;
  endtask

  task automatic test_cache_error();
    slot_t clear;
    slot_t status_read;
    slot_t reads[8];
    word_t status;
    longint when;
    longint clear_edge;
    longint inject_at;
    int numbers[8] = '{8'h00, 8'h03, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81};

    case_name = "cache error after reset";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    logging = 1'b1;
    clear_log();
    ask(cfg_read(0), cfg_read(1));
    for (int b = 0; b < BANKS; b++) expect_cache_error(b, 1'b0, 0, "after reset");

    // one bank and one kind of dropped response at a time
    for (int b = 0; b < BANKS; b++) begin
      for (int acknowledge = 0; acknowledge < 2; acknowledge++) begin
        case_name = $sformatf("cache error set by %s dropped by bank %0d", acknowledge ? "an acknowledge" : "a fill beat", b);
        ask(cfg_write(1, 64'd1));
        expect_cache_error(b, 1'b0, 0, "before the error");
        drop_response(b, acknowledge);
        step(20);
        expect_cache_error(b, 1'b1, 1, $sformatf("after %s dropped by bank %0d", acknowledge ? "an acknowledge" : "a fill beat", b));
        check_error_registers();
      end
    end

    // errors from every bank while STATUS is read
    case_name = "cache error held while errors arrive";
    for (int i = 0; i < 8; i++) begin
      drop_response(i % BANKS, i >= BANKS);
      reads[i] = cfg_read(2);
      send(reads[i]);
      step(3);
    end
    drain(2000, 2);
    for (int i = 0; i < 8; i++) begin
      status = answer(reads[i]);
      if (status[3] != 1'b1) fail($sformatf("STATUS bit 3 reads 0 in read %0d of 8 while errors arrive", i));
    end
    check_error_registers();
    step(200);
    expect_cache_error(3, 1'b1, 3, "200 cycles after the last error");

    // only a write of 1 to CONTROL bit 0 clears
    case_name = "cache error kept by requests that do not clear";
    ask(cfg_write(1, random_word() & ~64'd1), make_slot(OP_CFG_READ, new_tag(), 45'h1, 64'd1));
    for (int i = 0; i < 8; i += 2) ask(cfg_write(numbers[i], 64'd1), cfg_write(numbers[i + 1], 64'd1));
    ask(make_slot(4'd7, new_tag(), 45'h1, 64'd1), make_slot(4'd15, new_tag(), 45'h1, 64'd1));
    expect_cache_error(3, 1'b1, 3, "after requests that do not clear");

    case_name = "cache error cleared by CONTROL";
    ask(cfg_write(1, random_word() | 64'd1));
    for (int b = 0; b < BANKS; b++) expect_cache_error(b, 1'b0, 0, "after a write of 1 to CONTROL bit 0");

    // the clear in slot 0 acts before the read in slot 1
    for (int b = 0; b < BANKS; b++) begin
      case_name = $sformatf("cache error read behind a clear in one flit, bank %0d", b);
      drop_response(b, b % 2);
      step(20);
      expect_cache_error(b, 1'b1, 1, "before the clear");
      clear = cfg_write(1, 64'd1);
      status_read = cfg_read(2);
      ask(clear, status_read);
      status = answer(status_read);
      if (status[3] != 1'b0) fail("STATUS bit 3 reads 1 in slot 1 behind a clear in slot 0");
      expect_cache_error(b, 1'b0, 0, "after the clear");
    end

    // An error is dropped so that it reaches its counter from three edges before to three edges after
    // the clear executes. STATUS is read in the clear's flit, before or after it, or the bank's counter
    // before it. A read sees only errors counted before its own edge, and an error counted at the
    // clear's edge is lost.
    for (int b = 0; b < BANKS; b++) begin
      for (int variant = 0; variant < 3; variant++) begin
        for (int offset = -3; offset <= 3; offset++) begin
          case_name = $sformatf("cache error against a clear, bank %0d, %s read in slot %0d, error %0d edges after the clear",
                                b, (variant == 2) ? "ERR_CACHE" : "STATUS", (variant == 0) ? 1 : 0, offset);
          ask(cfg_write(1, 64'd1));
          clear = cfg_write(1, 64'd1);
          status_read = (variant == 2) ? cfg_read(8 + b) : cfg_read(2);
          when = cycle + 12;
          clear_edge = when + CONFIG_LATENCY + ((variant == 0) ? 0 : 1);
          inject_at = clear_edge + offset - CACHE_ERROR_LATENCY;
          if (variant == 0) send(clear, status_read, 0, when);
          else send(status_read, clear, 0, when);
          while (cycle < inject_at) step();
          drop_response(b, offset % 2 != 0);
          step();
          if (cycle != inject_at + 1 || inject_fill[b] != 0 || inject_ack[b] != 0)
            fail($sformatf("slice %0d did not drop its response at edge %0d", b, inject_at));
          drain(2000, 2);
          if (!taken_at.exists(tag_of(clear)) || taken_at[tag_of(clear)] != when)
            fail($sformatf("the clear's flit went in at edge %0d, not %0d", taken_at.exists(tag_of(clear)) ? taken_at[tag_of(clear)] : -1, when));
          status = answer(status_read);
          if (variant == 2 && status != ((offset < -1) ? 1 : 0))
            fail($sformatf("ERR_CACHE%0d reads %0d in the clear's flit, expected %0d", b, status, offset < -1));
          if (variant < 2 && status[3] != (variant == 1 && offset < -1))
            fail($sformatf("STATUS bit 3 reads %0d in the clear's flit, expected %0d", status[3], variant == 1 && offset < -1));
          expect_cache_error(b, offset > 0, (offset > 0) ? 1 : 0, "after the clear");
        end
      end
    end

    case_name = "cache error cleared by reset";
    drop_response(2, 1'b0);
    step(20);
    expect_cache_error(2, 1'b1, 1, "before the reset");
    apply_reset(10, 1'b0);
    wait_link(case_name);
    ask(cfg_read(0), cfg_read(2));
    expect_cache_error(2, 1'b0, 0, "after reset");
    logging = 1'b0;
    default_knobs();
  endtask

  // BACK-PRESSURE ON THE OUTPUT LINK
  task automatic test_backpressure();
    address_t lines[16];
    address_t address;

    case_name = "backpressure";
    apply_reset(10, 1'b0);
    wait_link(case_name);
    for (int i = 0; i < 16; i++) begin
      lines[i] = counter_address(32'h44, i / 4, i % 4, 0);
      send(poll(lines[i]));
    end
    drain(4000);

    case_name = "backpressure ready stretches";
    ready_low_percent = 30;
    ready_stretch_max = 60;
    credit_delay_max = 100;
    for (int f = 0; f < 600; f++) begin
      address = lines[$urandom % 16] + 45'($urandom % 8);
      case ($urandom % 3)
        0: send(poll(address), inc_ret(address, 64'd1));
        1: send(inc_ret(address, 64'd2), cfg_read(0));
        default: send(poll(address), poll(address ^ 45'd1));
      endcase
    end
    drain(60000);

    case_name = "backpressure credits withheld";
    ready_low_percent = 0;
    credit_delay_max = 0;
    withhold_credits = 1'b1;
    for (int f = 0; f < 300; f++) send(poll(lines[f % 16]), poll(lines[(f + 5) % 16] + 45'd1));
    step(1500);
    withhold_credits = 1'b0;
    drain(20000);

    case_name = "backpressure ready low";
    ready_low_percent = 100;
    ready_stretch_max = 400;
    for (int f = 0; f < 200; f++) send(inc_ret(lines[f % 16], 64'd1), poll(lines[(f + 3) % 16]));
    step(1000);
    ready_low_percent = 0;
    drain(20000);
    default_knobs();
  endtask

  // MIXED RANDOM TRAFFIC
  task automatic test_random();
    case_name = "random";
    apply_reset(10, 1'b0);
    for (int b = 0; b < BANKS; b++) begin
      ack_delay_min[b] = 1;
      ack_delay_max[b] = 40;
      fill_delay_min[b] = 2;
      fill_delay_max[b] = 20;
    end
    beat_gap_percent = 20;
    ready_low_percent = 5;
    ready_stretch_max = 8;
    credit_delay_max = 10;
    idle_percent = 10;
    wait_link(case_name);
    random_traffic(1500);
    drain(60000);
    case_name = "random final polls";
    poll_touched();
    check_error_registers();
    default_knobs();
  endtask

  // FAULTS THAT NEED BOTH BACKGROUNDS OR A PURE READ
  function automatic void macro_place(int macro, output string scope, output string name, output int words, output int width);
    int bank;
    if (macro < FABRIC_MACROS) begin
      scope = "u_fabric";
      name = (macro < 4) ? $sformatf("u_ingress_ram%0d", macro) : $sformatf("u_egress_ram%0d", macro - 4);
      words = 64;
      width = 64;
      return;
    end
    bank = (macro - FABRIC_MACROS) / BANK_MACROS;
    scope = $sformatf("u_bank%0d", bank);
    name = ((macro - FABRIC_MACROS) % BANK_MACROS == 4) ? "u_tag_ram" : $sformatf("u_data_ram%0d", (macro - FABRIC_MACROS) % BANK_MACROS);
    words = 256;
    width = ((macro - FABRIC_MACROS) % BANK_MACROS == 4) ? 34 : 128;
  endfunction

  // The fault is armed before the reset, and the MBIST result must name exactly the given macros.
  task automatic mbist_with_fault(logic [MACROS-1:0] result);
    longint done_edge;
    bit seen;
    apply_reset(10, 1'b1);
    wait_bist_done(20300, done_edge, seen);
    riu_sram_fault_pkg::clear();
    if (!seen) begin
      fail("bist_done not seen within 20300 cycles");
      return;
    end
    if (bist_fail !== |result) fail($sformatf("bist_fail %b", bist_fail));
    mbist_done = 1'b1;
    mbist_result = result;
    wait_link(case_name);
    send(cfg_read(3), cfg_read(2));
    drain(2000, 2, 1'b0);
    $display("faults: %s done at %0d cycles", case_name, done_edge - reset_release);
  endtask

  task automatic test_faults();
    int coupled[2];
    string scope;
    string name;
    int words;
    int width;
    int word;
    int aggressor;
    int victim;
    int through;
    int stuck_cell;
    bit level;

    // Coupling inside a word. Only the first checkerboard write after the solid background raises an
    // odd bit of an even word while its neighbours stay at 0. Stripes can do that to an even bit in the
    // first write of a run, from whatever the array held, so odd aggressors keep the result independent
    // of the power-up contents.
    coupled[0] = $urandom % FABRIC_MACROS;
    coupled[1] = FABRIC_MACROS + $urandom % (MACROS - FABRIC_MACROS);
    foreach (coupled[i]) begin
      macro_place(coupled[i], scope, name, words, width);
      word = 2 * ($urandom % (words / 2));
      aggressor = 1 + 2 * ($urandom % (width / 2));
      victim = (aggressor + 1 < width && $urandom % 2) ? aggressor + 1 : aggressor - 1;
      case_name = $sformatf("faults coupling macro %0d (%s.%s word %0d bit %0d sets bit %0d)", coupled[i], scope, name, word, aggressor, victim);
      riu_sram_fault_pkg::inject_coupling(scope, name, word, aggressor, victim);
      mbist_with_fault(MACROS'(1) << coupled[i]);
    end

    // A test read that also writes a write-through array returns the data inputs. The clean array then
    // fails unless they carry the expected word, and the stuck cell is hidden if they do.
    through = FABRIC_MACROS + BANK_MACROS + 3;
    macro_place(through, scope, name, words, width);
    case_name = $sformatf("faults write-through macro %0d (%s.%s)", through, scope, name);
    riu_sram_fault_pkg::inject_write_through(scope, name, 1'b0, 0, 0, 1'b0);
    mbist_with_fault('0);

    word = $urandom % words;
    stuck_cell = $urandom % width;
    level = 1'($urandom);
    case_name = $sformatf("faults write-through macro %0d (%s.%s word %0d cell %0d stuck at %0d)", through, scope, name, word, stuck_cell, level);
    riu_sram_fault_pkg::inject_write_through(scope, name, 1'b1, word, stuck_cell, level);
    mbist_with_fault(MACROS'(1) << through);
  endtask

  // THE CACHE PORTS AT 63 CREDITS
  // Each bank gets more misses than credits while the slices keep every freed slot, so each port
  // must stop at exactly 63 requests and go on once the credits come back.
  task automatic test_credits();
    address_t address;
    int stopped;
    int waited;

    case_name = "credits";
    for (int b = 0; b < BANKS; b++) slice_slots[b] = 63;
    apply_reset(10, 1'b0);
    wait_link(case_name);
    step(400);
    for (int b = 0; b < BANKS; b++) begin
      if (credits_lent[b] != 63) fail($sformatf("slice %0d lent %0d credits, not 63", b, credits_lent[b]));
      hold_credits[b] = 1'b1;
    end

    // fills, write-backs of dirty victims, then page writes
    case_name = "credits held";
    for (int i = 0; i < 24; i++) begin
      for (int b = 0; b < BANKS; b += 2) send(inc(counter_address(32'h4100, i, b, i % 8), 64'd1), inc(counter_address(32'h4100, i, b + 1, i % 8), 64'd1));
    end
    for (int i = 0; i < 10; i++) begin
      for (int b = 0; b < BANKS; b += 2) send(inc(counter_address(32'h4101, i, b, 7), 64'd2), inc(counter_address(32'h4101, i, b + 1, 7), 64'd2));
    end
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        address = counter_address(32'h4102, 8'h80 + i, b, i % 8);
        expect_miss_at[address] = 1'b1;
        send(page_write(address, random_word()));
      end
    end
    for (waited = 0; waited < 6000; waited++) begin
      stopped = 0;
      for (int b = 0; b < BANKS; b++) stopped += (requests_since_reset[b] >= 63);
      if (stopped == BANKS) break;
      step();
    end
    step(300);
    for (int b = 0; b < BANKS; b++) begin
      $display("credits: cache port %0d sent %0d requests on 63 credits", b, requests_since_reset[b]);
      if (requests_since_reset[b] != 63) fail($sformatf("cache port %0d sent %0d requests on 63 credits", b, requests_since_reset[b]));
    end

    case_name = "credits returned";
    for (int b = 0; b < BANKS; b++) hold_credits[b] = 1'b0;
    drain(30000);
    poll_touched();
    check_error_registers();
    for (int b = 0; b < BANKS; b++) slice_slots[b] = 4;
  endtask

  // MAIN
  // A run may name several tests, separated by commas, which follow each other.
  function automatic void split_tests(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "mbist": test_mbist();
      "stuck": test_stuck();
      "ordering": test_ordering();
      "pending": test_pending();
      "eviction": test_eviction();
      "reset": test_reset();
      "config": test_config();
      "backpressure": test_backpressure();
      "random": test_random();
      "faults": test_faults();
      "credits": test_credits();
      "write_ids": test_write_ids();
      "cache_error": test_cache_error();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed;
    string names[$];
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    split_tests(test, names);
    watchdog_cycles = 0;
    foreach (names[i]) watchdog_cycles += (names[i] == "stuck") ? 400000 : 150000;
    default_knobs();
    if (self_test() != 0) fail("reference model self-test");
    if (names.size() == 0) fail("no test named");
    foreach (names[i]) run_test(names[i]);
    finish_run();
  end

  // WATCHDOG
  initial begin
    step(1);
    repeat (watchdog_cycles) @(posedge clk);
    case_name = "watchdog";
    fail($sformatf("run %s passed %0d cycles", test, watchdog_cycles));
    finish_run();
  end

endmodule
