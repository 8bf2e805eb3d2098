// Unit testbench of the line handler: cache responses that meet their own request are dropped and counted.
module bank_line_tb;
  import riu_pkg::*;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int WAIT_LIMIT = 400;             // cycles to a request or an idle handler
  localparam int ACK_DELAY = 24;               // real acknowledge, edges after the load edge
  localparam int SETTLE_CYCLES = 12;
  localparam int INITIAL_CREDITS = 4;
  localparam int FILL_ROUNDS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // DUT PORTS
  logic [1:0]              bank_index = 2'd2;
  logic                    miss = 1'b0;
  logic [LINE_TAG_W+1:0]   tag_word = '0;
  logic                    hit_release = 1'b0;
  logic [WID_W-1:0]        hit_release_id = '0;
  logic                    head_inc = 1'b0;
  logic                    head_ret = 1'b0;
  logic [WID_W-1:0]        head_wid = '0;
  logic [LINE_TAG_W-1:0]   head_line_tag = '0;
  logic [INDEX_W-1:0]      head_index = '0;
  logic [1:0]              head_array = '0;
  logic                    op_half = 1'b0;
  logic [DATA_W-1:0]       op_operand = '0;
  logic                    busy;
  logic                    retire;
  logic                    rewind;
  logic                    init_credit;
  logic                    line_read;
  logic [3:0]              line_data_write;
  logic                    line_tag_write;
  logic [INDEX_W-1:0]      line_index;
  logic [SLOT_W-1:0]       line_data;
  logic [LINE_TAG_W+1:0]   line_tag_word;
  logic [3:0][SLOT_W-1:0]  data_rd = '0;
  logic                    bist_run = 1'b1;
  logic                    bist_capture = 1'b0;
  logic [3:0][SLOT_W-1:0]  line_buffer;
  logic                    release_valid;
  logic [WID_W-1:0]        release_id;
  logic                    cache_req_valid;
  logic [1:0]              cache_req_op;
  logic [ADDR_W-1:0]       cache_req_addr;
  logic [WID_W-1:0]        cache_req_id;
  logic [1:0]              cache_req_beat;
  logic [CACHE_DATA_W-1:0] cache_req_data;
  logic                    cache_req_credit = 1'b0;
  logic                    cache_rsp_valid = 1'b0;
  logic [1:0]              cache_rsp_op = '0;
  logic [WID_W-1:0]        cache_rsp_id = '0;
  logic [1:0]              cache_rsp_beat = '0;
  logic [CACHE_DATA_W-1:0] cache_rsp_data = '0;
  logic                    cache_error;
  logic                    scan_en = 1'b0;

  bank_line dut (
    .clk, .rst_n, .bank_index,
    .miss, .tag_word, .hit_release, .hit_release_id, .head_inc, .head_ret, .head_wid, .head_line_tag,
    .head_index, .head_array, .op_half, .op_operand, .busy, .retire, .rewind, .init_credit,
    .line_read, .line_data_write, .line_tag_write, .line_index, .line_data, .line_tag_word, .data_rd,
    .bist_run, .bist_capture, .line_buffer,
    .release_valid, .release_id,
    .cache_req_valid, .cache_req_op, .cache_req_addr, .cache_req_id, .cache_req_beat, .cache_req_data,
    .cache_req_credit, .cache_rsp_valid, .cache_rsp_op, .cache_rsp_id, .cache_rsp_beat, .cache_rsp_data,
    .cache_error, .scan_en
  );

  // RESULTS
  int failures = 0;
  int case_failures = 0;
  int cases = 0;
  string case_name = "reset";

  function automatic void fail(string reason);
    failures++;
    case_failures++;
    $display("BENCH FAIL %s: %s (edge %0d)", case_name, reason, edge_count);
  endfunction

  // PORT MONITOR
  // Every record carries the edge it belongs to: the edge that loaded a registered output, or the edge at
  // which the handler samples a response.
  typedef struct {
    int                    at;
    logic [1:0]            op;
    logic [WID_W-1:0]      id;
    logic [1:0]            beat;
    logic [ADDR_W-1:0]     addr;
    logic [SLOT_W-1:0]     data;
  } record_t;

  record_t requests[$];
  record_t responses[$];
  record_t data_writes[$];
  record_t tag_writes[$];
  record_t releases[$];
  int      errors[$];
  int      rewinds[$];
  int      init_credits = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({busy, rewind, init_credit, line_data_write, line_tag_write, release_valid, cache_req_valid,
                      cache_error})) begin
        fail("unknown control output");
      end
      if (cache_rsp_valid) begin
        responses.push_back('{edge_count + 1, cache_rsp_op, cache_rsp_id, cache_rsp_beat, '0, cache_rsp_data});
      end
      if (cache_req_valid === 1'b1) begin
        requests.push_back('{edge_count, cache_req_op, cache_req_id, cache_req_beat, cache_req_addr, cache_req_data});
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (line_data_write[beat] === 1'b1) begin
          data_writes.push_back('{edge_count, '0, '0, 2'(beat), ADDR_W'(line_index), line_data});
        end
      end
      if (line_tag_write === 1'b1) begin
        tag_writes.push_back('{edge_count, '0, '0, '0, ADDR_W'(line_index), SLOT_W'(line_tag_word)});
      end
      if (release_valid === 1'b1) begin
        releases.push_back('{edge_count, '0, release_id, '0, '0, '0});
      end
      if (cache_error === 1'b1) errors.push_back(edge_count);
      if (rewind === 1'b1) rewinds.push_back(edge_count);
      if (init_credit === 1'b1) init_credits++;
    end
  end

  // SLICE CREDITS
  // The slice grants its slots once out of reset and frees a slot as soon as a request arrives.
  int credits_owed = 0;

  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      credits_owed = INITIAL_CREDITS;
      cache_req_credit = 1'b0;
    end else begin
      if (cache_req_valid === 1'b1) credits_owed++;
      cache_req_credit = credits_owed > 0;
      if (credits_owed > 0) credits_owed--;
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog: no end after %0d cycles, in %s", WATCHDOG_CYCLES, case_name);
    $finish;
  end

  // DRIVING
  // Inputs change 1 time unit after a rising edge, so a value driven now is sampled at edge_count + 1.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_until(int target);
    while (edge_count < target) next_edge();
    if (edge_count != target) fail($sformatf("edge %0d already passed", target));
  endtask

  task automatic wait_idle();
    for (int i = 0; i < WAIT_LIMIT; i++) begin
      if (busy === 1'b0) return;
      next_edge();
    end
    fail("handler stays busy");
  endtask

  task automatic wait_request(output int load_edge);
    for (int i = 0; i < WAIT_LIMIT; i++) begin
      if (cache_req_valid === 1'b1) begin
        load_edge = edge_count;
        return;
      end
      next_edge();
    end
    fail("no cache request");
    load_edge = -1;
  endtask

  task automatic present_miss(logic inc, logic ret, logic [WID_W-1:0] wid, output int miss_edge);
    miss = 1'b1;
    head_inc = inc;
    head_ret = ret;
    head_wid = wid;
    head_line_tag = $urandom;
    head_index = $urandom;
    head_array = $urandom;
    op_half = $urandom;
    op_operand = {$urandom, $urandom};
    tag_word = {1'($urandom), 1'b0, 32'($urandom)};   // never valid, so a fill without write-back
    miss_edge = edge_count + 1;
    next_edge();
    miss = 1'b0;
  endtask

  task automatic respond(logic [1:0] op, logic [WID_W-1:0] id, logic [1:0] beat, logic [CACHE_DATA_W-1:0] data,
                         output int sample_edge);
    cache_rsp_valid = 1'b1;
    cache_rsp_op = op;
    cache_rsp_id = id;
    cache_rsp_beat = beat;
    cache_rsp_data = data;
    sample_edge = edge_count + 1;
    next_edge();
    cache_rsp_valid = 1'b0;
    cache_rsp_data = ~data;
  endtask

  function automatic void start_case(string name);
    case_name = name;
    case_failures = 0;
    cases++;
    requests.delete();
    responses.delete();
    data_writes.delete();
    tag_writes.delete();
    releases.delete();
    errors.delete();
    rewinds.delete();
  endfunction

  function automatic void end_case(string summary);
    $display("case %s: %s, %s", case_name, (case_failures == 0) ? "pass" : "FAIL", summary);
  endfunction

  // COMMON CHECKS
  function automatic void check_response_edge(int index, int expected, string what);
    if (index >= responses.size()) fail($sformatf("%s never reached the port", what));
    else if (responses[index].at != expected) begin
      fail($sformatf("%s sampled at edge %0d, planned %0d", what, responses[index].at, expected));
    end
  endfunction

  function automatic void check_errors(int expected_edge);
    if (expected_edge < 0) begin
      foreach (errors[i]) fail($sformatf("cache_error at edge %0d", errors[i]));
    end else if (errors.size() != 1) begin
      fail($sformatf("%0d cache_error pulses, expected 1 at edge %0d", errors.size(), expected_edge));
    end else if (errors[0] != expected_edge) begin
      fail($sformatf("cache_error at edge %0d, expected %0d", errors[0], expected_edge));
    end
  endfunction

  function automatic int count_releases(logic [WID_W-1:0] id, int after);
    int count = 0;
    foreach (releases[i]) begin
      if (releases[i].id == id && releases[i].at > after) count++;
    end
    return count;
  endfunction

  // FILL CASES
  // A stray_offset of -1 sends no stray beat, and 0 or 1 has it sampled at the load edge or at the edge after.
  // The real beats start gap edges after the load edge plus 2, with gap idle cycles between them.
  int fill_latency = -1;
  int page_latency = -1;

  task automatic fill_case(string name, int stray_offset, int gap, bit poll);
    logic [SLOT_W-1:0] beats [4];
    logic [SLOT_W-1:0] stray_data;
    int miss_edge;
    int load_edge;
    int stray_edge = -1;
    int beat_edge [4];
    logic [ADDR_W-1:0] fill_addr;

    start_case(name);
    for (int beat = 0; beat < 4; beat++) beats[beat] = {$urandom, $urandom, $urandom, $urandom};
    stray_data = ~beats[3];
    wait_idle();

    present_miss(poll ? 1'b0 : 1'b1, 1'b1, '0, miss_edge);
    fill_addr = {head_line_tag, head_index, bank_index, 3'd0};
    if (stray_offset == 0) begin
      wait_until(miss_edge + fill_latency - 1);
      respond(CACHE_RSP_FILL, FILL_ID, 2'd3, stray_data, stray_edge);
    end
    wait_request(load_edge);
    if (load_edge < 0) begin
      end_case("no request");
      return;
    end
    if (fill_latency < 0) fill_latency = load_edge - miss_edge;
    if (stray_offset == 1) respond(CACHE_RSP_FILL, FILL_ID, 2'd3, stray_data, stray_edge);

    // REAL BEATS
    wait_until(load_edge + 1 + gap);
    for (int beat = 0; beat < 4; beat++) begin
      respond(CACHE_RSP_FILL, FILL_ID, 2'(beat), beats[beat], beat_edge[beat]);
      repeat (gap) next_edge();
    end
    repeat (SETTLE_CYCLES) next_edge();
    wait_idle();

    // REQUEST AND EDGES
    if (requests.size() != 1) fail($sformatf("%0d cache requests, expected one fill", requests.size()));
    else begin
      if (requests[0].op != CACHE_REQ_FILL || requests[0].id != FILL_ID || requests[0].beat != 2'd0) begin
        fail($sformatf("request op %0d id %0d beat %0d, expected a fill", requests[0].op, requests[0].id,
                       requests[0].beat));
      end
      if (requests[0].addr != fill_addr) fail($sformatf("fill address %h, expected %h", requests[0].addr, fill_addr));
    end
    if (load_edge != miss_edge + fill_latency) begin
      fail($sformatf("fill loaded at edge %0d, planned %0d", load_edge, miss_edge + fill_latency));
    end
    if (stray_offset >= 0) check_response_edge(0, load_edge + stray_offset, "stray beat");
    check_response_edge((stray_offset >= 0) ? 1 : 0, load_edge + 2 + gap, "first real beat");

    // ERRORS AND WRITES
    check_errors((stray_offset >= 0) ? stray_edge + 1 : -1);
    if (data_writes.size() != 4) fail($sformatf("%0d line data writes, expected 4", data_writes.size()));
    foreach (data_writes[i]) begin
      if (i < 4 && (data_writes[i].beat != 2'(i) || data_writes[i].data != beats[i] || data_writes[i].at != beat_edge[i]
                    || data_writes[i].addr != ADDR_W'(head_index))) begin
        fail($sformatf("data write %0d is beat %0d index %0d data %h at edge %0d, not beat %0d index %0d data %h at edge %0d",
                       i, data_writes[i].beat, data_writes[i].addr, data_writes[i].data, data_writes[i].at, i, head_index,
                       beats[i], beat_edge[i]));
      end
    end
    if (tag_writes.size() != 1 || rewinds.size() != 1) begin
      fail($sformatf("%0d tag writes and %0d rewinds, expected one each", tag_writes.size(), rewinds.size()));
    end
    foreach (tag_writes[i]) begin
      if (tag_writes[i].at != beat_edge[3] || tag_writes[i].addr != ADDR_W'(head_index)
          || tag_writes[i].data != SLOT_W'({2'b01, head_line_tag})) begin
        fail($sformatf("tag write %h index %0d at edge %0d, expected %h index %0d at edge %0d",
                       tag_writes[i].data[LINE_TAG_W+1:0], tag_writes[i].addr, tag_writes[i].at, {2'b01, head_line_tag},
                       head_index, beat_edge[3]));
      end
    end
    foreach (rewinds[i]) begin
      if (rewinds[i] != beat_edge[3]) fail($sformatf("rewind at edge %0d, expected %0d", rewinds[i], beat_edge[3]));
    end
    foreach (releases[i]) fail($sformatf("release of id %0d", releases[i].id));
    end_case($sformatf("fill loaded at edge %0d, %0d cache_error, %0d data writes, %0d tag writes",
                       load_edge, errors.size(), data_writes.size(), tag_writes.size()));
  endtask

  // ACKNOWLEDGE CASES
  function automatic void check_page_write(int index, logic [WID_W-1:0] id, logic [ADDR_W-1:0] addr,
                                           logic [DATA_W-1:0] operand);
    if (index >= requests.size()) fail($sformatf("no page write of id %0d", id));
    else if (requests[index].op != CACHE_REQ_PAGE_WRITE || requests[index].id != id
             || requests[index].addr != addr || requests[index].data[DATA_W-1:0] != operand) begin
      fail($sformatf("request op %0d id %0d address %h data %h, expected a page write of id %0d address %h data %h",
                     requests[index].op, requests[index].id, requests[index].addr, requests[index].data[DATA_W-1:0],
                     id, addr, operand));
    end
  endfunction

  function automatic void check_release(logic [WID_W-1:0] id, int ack_edge);
    int late = 0;
    foreach (releases[i]) begin
      if (releases[i].id == id && releases[i].at <= ack_edge) begin
        fail($sformatf("id %0d released at edge %0d, before its acknowledge at edge %0d", id, releases[i].at, ack_edge));
      end
      if (releases[i].id == id && releases[i].at > ack_edge) late++;
    end
    if (late != 1) begin
      fail($sformatf("id %0d released %0d times after its acknowledge at edge %0d, expected once", id, late, ack_edge));
    end
  endfunction

  // A stray_offset of -1 sends no stray acknowledge and the real one is sampled two edges after the load edge.
  // With 0 or 1 the stray one is sampled at the load edge or at the edge after, and the real one ACK_DELAY edges
  // after the load edge.
  task automatic ack_case(string name, logic [WID_W-1:0] id, int stray_offset);
    int miss_edge;
    int load_edge;
    int stray_edge = -1;
    int ack_edge;
    logic [ADDR_W-1:0] page_addr;

    start_case(name);
    wait_idle();
    present_miss(1'b0, 1'b0, id, miss_edge);
    page_addr = {head_line_tag, head_index, bank_index, head_array, op_half};
    if (stray_offset == 0) begin
      wait_until(miss_edge + page_latency - 1);
      respond(CACHE_RSP_ACK, id, 2'd0, '0, stray_edge);
    end
    wait_request(load_edge);
    if (load_edge < 0) begin
      end_case("no request");
      return;
    end
    if (page_latency < 0) page_latency = load_edge - miss_edge;
    if (stray_offset == 1) respond(CACHE_RSP_ACK, id, 2'd0, '0, stray_edge);

    // REAL ACKNOWLEDGE
    wait_until(load_edge + ((stray_offset < 0) ? 1 : ACK_DELAY - 1));
    respond(CACHE_RSP_ACK, id, 2'd0, '0, ack_edge);
    repeat (SETTLE_CYCLES) next_edge();

    // CHECKS
    if (requests.size() != 1) fail($sformatf("%0d cache requests, expected one page write", requests.size()));
    check_page_write(0, id, page_addr, op_operand);
    if (load_edge != miss_edge + page_latency) begin
      fail($sformatf("page write loaded at edge %0d, planned %0d", load_edge, miss_edge + page_latency));
    end
    if (stray_offset >= 0) check_response_edge(0, load_edge + stray_offset, "stray acknowledge");
    check_response_edge((stray_offset >= 0) ? 1 : 0, load_edge + ((stray_offset < 0) ? 2 : ACK_DELAY),
                        "real acknowledge");
    check_errors((stray_offset >= 0) ? stray_edge + 1 : -1);
    check_release(id, ack_edge);
    foreach (releases[i]) begin
      if (releases[i].id != id) fail($sformatf("release of id %0d", releases[i].id));
    end
    end_case($sformatf("page write loaded at edge %0d, %0d cache_error, %0d releases of %0d",
                       load_edge, errors.size(), count_releases(id, -1), id));
  endtask

  // Acknowledges of two older page writes, sampled at the load edge of a younger page write and at the edge
  // after it.
  task automatic others_case(string name, logic [WID_W-1:0] id, logic [WID_W-1:0] first, logic [WID_W-1:0] second);
    int miss_edge;
    int load_edge;
    int first_edge;
    int second_edge;
    int ack_edge;
    int unused;

    start_case(name);
    wait_idle();
    present_miss(1'b0, 1'b0, first, unused);
    wait_request(unused);
    wait_idle();
    present_miss(1'b0, 1'b0, second, unused);
    wait_request(unused);
    wait_idle();
    present_miss(1'b0, 1'b0, id, miss_edge);
    wait_until(miss_edge + page_latency - 1);
    respond(CACHE_RSP_ACK, first, 2'd0, '0, first_edge);
    wait_request(load_edge);
    if (load_edge < 0) begin
      end_case("no request");
      return;
    end
    respond(CACHE_RSP_ACK, second, 2'd0, '0, second_edge);
    wait_until(load_edge + ACK_DELAY - 1);
    respond(CACHE_RSP_ACK, id, 2'd0, '0, ack_edge);
    repeat (SETTLE_CYCLES) next_edge();

    // CHECKS
    if (requests.size() != 3) fail($sformatf("%0d cache requests, expected three page writes", requests.size()));
    foreach (requests[i]) begin
      if (requests[i].op != CACHE_REQ_PAGE_WRITE || requests[i].id != ((i == 0) ? first : (i == 1) ? second : id)) begin
        fail($sformatf("request %0d: op %0d id %0d", i, requests[i].op, requests[i].id));
      end
    end
    if (load_edge != miss_edge + page_latency) begin
      fail($sformatf("page write loaded at edge %0d, planned %0d", load_edge, miss_edge + page_latency));
    end
    check_response_edge(0, load_edge, $sformatf("acknowledge of %0d", first));
    check_response_edge(1, load_edge + 1, $sformatf("acknowledge of %0d", second));
    check_errors(-1);
    check_release(first, first_edge);
    check_release(second, second_edge);
    check_release(id, ack_edge);
    end_case($sformatf("page write loaded at edge %0d, %0d cache_error, %0d releases", load_edge, errors.size(),
                       releases.size()));
  endtask

  // SEQUENCE
  initial begin
    start_case("reset");
    repeat (8) next_edge();
    rst_n = 1'b1;
    repeat (6) next_edge();
    bist_run = 1'b0;
    next_edge();
    wait_idle();
    if (tag_writes.size() != 2 ** INDEX_W) fail($sformatf("%0d tag words cleared, expected %0d", tag_writes.size(),
                                                          2 ** INDEX_W));
    foreach (tag_writes[i]) begin
      if (tag_writes[i].addr != ADDR_W'(i) || tag_writes[i].data != '0) begin
        fail($sformatf("clearing write %0d: index %0d word %h", i, tag_writes[i].addr, tag_writes[i].data));
      end
    end
    if (init_credits != BANK_QUEUE_DEPTH) fail($sformatf("%0d initial credits, expected %0d", init_credits,
                                                         BANK_QUEUE_DEPTH));
    check_errors(-1);
    if (requests.size() != 0 || data_writes.size() != 0) fail("request or data write during reset");
    end_case($sformatf("idle at edge %0d, %0d tag words cleared, %0d initial credits", edge_count, tag_writes.size(),
                       init_credits));

    // FILLS
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      automatic string head = (round % 2 == 0) ? "poll" : "increment with return";
      fill_case($sformatf("fill first beat at L+2, %s, gap %0d", head, round), -1, round, round % 2 == 0);
      fill_case($sformatf("fill stray beat at L, %s, gap %0d", head, round), 0, round, round % 2 == 0);
      fill_case($sformatf("fill stray beat at L+1, %s, gap %0d", head, round), 1, round, round % 2 == 0);
    end

    // ACKNOWLEDGES
    for (int id = 0; id < PENDING_ENTRIES; id++) begin
      ack_case($sformatf("ack %0d at L+2", id), id, -1);
      ack_case($sformatf("ack %0d stray at L", id), id, 0);
      ack_case($sformatf("ack %0d stray at L+1", id), id, 1);
      others_case($sformatf("acks of %0d and %0d at L and L+1 of %0d", id ^ 1, id ^ 2, id), id, id ^ 1, id ^ 2);
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in %0d cases", failures, cases);
    $finish;
  end

endmodule
