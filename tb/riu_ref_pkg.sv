package riu_ref_pkg;
  import riu_pkg::*;

  typedef logic [SLOT_W-1:0] slot_t;
  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [ADDR_W-1:0] address_t;
  typedef logic [DATA_W-1:0] word_t;
  typedef logic [PAGE_W-1:0] page_t;

  // BENCH STATE
  longint cycle = 0;                           // rising edges so far, advanced by the testbench
  int unsigned errors = 0;
  string case_name = "start";
  bit capturing = 1'b0;                        // self-test: collect reports instead of printing
  int unsigned captured = 0;

  // TAGS
  int unsigned next_tag = 0;
  bit tag_busy[int];

  // COUNTERS AND THE MEMORY BEHIND THE SLICES
  word_t counters[address_t];
  word_t memory[address_t];

  // EXPECTED RESPONSES
  typedef struct {
    logic [OP_W-1:0]     op;
    logic [STATUS_W-1:0] status;
    word_t               data;
    word_t               mask;
    int                  bank;                 // -1 when the fabric answers
    longint              seq;
    longint              sent;
    string               origin;
  } expect_t;

  expect_t expected[int];
  int bank_order[BANKS][$];
  int fabric_order[$];
  longint seq = 0;
  longint last_latency = 0;
  longint responses_seen = 0;

  // PAGE WRITES AND THE INCREMENTS BEHIND THEM
  localparam int PW_DISPATCHED = 0;
  localparam int PW_SENT = 1;
  localparam int PW_ACKED = 2;

  // An acknowledge crosses the bank's pin register, its release register, the top station and the
  // waiting bank's pin register before that bank can issue, and the response then passes the bank's
  // response register, the merge station, the fabric response register and the egress register. A
  // response sooner than this after the acknowledge shows that the increment did not wait for it.
  localparam int ACK_TO_RESPONSE = 8;

  typedef struct {
    address_t address;
    word_t    data;
    longint   seq;
    int       state;
    int       id;
    bit       expect_miss;
    longint   sent;
    longint   acked;
  } page_write_t;

  typedef struct {
    address_t address;
    longint   seq;
  } increment_t;

  typedef struct {
    page_t  page;
    longint seq;
    int     bank;
  } proven_t;

  page_write_t page_writes[$];
  increment_t increments[BANKS][$];
  proven_t proven[$];
  bit expect_miss_at[address_t];               // page writes that must reach the cache
  int most_awaiting_ack = 0;

  // CONFIGURATION REGISTERS
  localparam word_t ID_VALUE = 64'h0000_0000_5249_5502;
  longint unsigned err_link = 0;
  longint unsigned err_opcode = 0;
  longint unsigned err_cache[BANKS];
  logic [MACROS-1:0] mbist_result = '0;
  bit mbist_done = 1'b0;
  int link_credits_seen = 0;
  longint increments_accepted = 0;
  longint posted_since_fence = 0;              // posted requests that no response has yet covered
  longint flits_accepted = 0;

  // CACHE ERRORS IN FLIGHT
  // A dropped response reaches its error counter five edges after the slice drives it, and a
  // configuration request in slot 0 executes two edges after its flit is transferred, slot 1 one edge
  // later when slot 0 also goes to the registers. Both hold on an idle fabric, which is where the bench
  // lets an error meet a read or a clear.
  localparam int CACHE_ERROR_LATENCY = 5;
  localparam int CONFIG_LATENCY = 2;

  typedef struct {
    int     bank;
    longint at;                                // edge at which the counter takes it
  } cache_event_t;

  cache_event_t cache_events[$];

  // MODEL OPERATIONS
  // Static methods keep the simulator from copying these bodies into every caller.
  class model;

    static function automatic void fail(string what);
      if (capturing) begin
        captured++;
        return;
      end
      errors++;
      if (errors <= 40) $display("BENCH FAIL %s: %s (cycle %0d)", case_name, what, cycle);
      if (errors == 40) $display("BENCH FAIL %s: further failures not printed", case_name);
    endfunction

    // ADDRESS FIELDS
    static function automatic int bank_of(address_t address);
      return int'(address[A_BANK_LSB +: 2]);
    endfunction

    static function automatic page_t page_of(address_t address);
      return address[A_PAGE_LSB +: PAGE_W];
    endfunction

    static function automatic address_t line_of(address_t address);
      return {address[ADDR_W-1:3], 3'b000};
    endfunction

    static function automatic address_t counter_address(int unsigned line_tag, int index, int bank, int counter);
      address_t address;
      address = '0;
      address[2:0] = 3'(counter);
      address[A_BANK_LSB +: 2] = 2'(bank);
      address[A_INDEX_LSB +: INDEX_W] = 8'(index);
      address[A_TAG_LSB +: LINE_TAG_W] = line_tag;
      return address;
    endfunction

    // SLOTS
    static function automatic slot_t make_slot(logic [OP_W-1:0] op, logic [TAG_W-1:0] tag, address_t address, word_t operand);
      slot_t slot;
      slot = '0;
      slot[SLOT_OP_LSB +: OP_W] = op;
      slot[SLOT_TAG_LSB +: TAG_W] = tag;
      slot[SLOT_ADDR_LSB +: ADDR_W] = address;
      slot[SLOT_DATA_LSB +: DATA_W] = operand;
      return slot;
    endfunction

    static function automatic string slot_text(slot_t slot);
      return $sformatf("op %0d tag %03h addr %012h data %016h", slot[3:0], slot[15:4], slot[60:16], slot[127:64]);
    endfunction

    static function automatic logic [TAG_W-1:0] new_tag();
      for (int i = 0; i < 4096; i++) begin
        int t;
        t = int'(next_tag % 4096);
        next_tag++;
        if (!tag_busy.exists(t)) begin
          tag_busy[t] = 1'b1;
          return TAG_W'(t);
        end
      end
      fail("no free request tag");
      return '0;
    endfunction

    static function automatic word_t initial_value(address_t address);
      word_t x;
      x = 64'(address) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      x = x ^ (x >> 29);
      return x;
    endfunction

    static function automatic word_t value(address_t address);
      if (counters.exists(address)) return counters[address];
      return initial_value(address);
    endfunction

    static function automatic word_t memory_read(address_t address);
      if (memory.exists(address)) return memory[address];
      return initial_value(address);
    endfunction

    static function automatic void memory_write(address_t address, word_t data);
      memory[address] = data;
    endfunction

    static function automatic longint unsigned saturate(longint unsigned count);
      return (count >= 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : count + 1;
    endfunction

    static function automatic void reset_model();
      counters.delete();
      memory.delete();
      expected.delete();
      tag_busy.delete();
      for (int b = 0; b < BANKS; b++) begin
        bank_order[b].delete();
        increments[b].delete();
        err_cache[b] = 0;
      end
      page_writes.delete();
      proven.delete();
      expect_miss_at.delete();
      fabric_order.delete();
      cache_events.delete();
      err_link = 0;
      err_opcode = 0;
      link_credits_seen = 0;
    endfunction

    static function automatic void expect_response(logic [TAG_W-1:0] tag, logic [OP_W-1:0] op, logic [STATUS_W-1:0] status,
                                            word_t data, word_t mask, int bank);
      expect_t e;
      e.op = op;
      e.status = status;
      e.data = data;
      e.mask = mask;
      e.bank = bank;
      e.seq = seq;
      e.sent = cycle;
      e.origin = case_name;
      if (expected.exists(int'(tag))) fail($sformatf("tag %03h reused while outstanding", tag));
      expected[int'(tag)] = e;
      tag_busy[int'(tag)] = 1'b1;
      if (bank >= 0) bank_order[bank].push_back(int'(tag));
      else fabric_order.push_back(int'(tag));
    endfunction

    // CACHE ERRORS
    static function automatic void cache_error_sent(int bank);
      cache_events.push_back('{bank: bank, at: cycle + CACHE_ERROR_LATENCY});
    endfunction

    // Errors that reach their counters before the edge given as the limit are counted.
    static function automatic void count_cache_errors(longint limit);
      cache_event_t arrival;
      while (cache_events.size() > 0 && cache_events[0].at < limit) begin
        arrival = cache_events.pop_front();
        err_cache[arrival.bank] = saturate(err_cache[arrival.bank]);
      end
    endfunction

    static function automatic bit cache_error();
      for (int b = 0; b < BANKS; b++) if (err_cache[b] != 0) return 1'b1;
      return 1'b0;
    endfunction

    static function automatic void config_request(logic [OP_W-1:0] op, logic [TAG_W-1:0] tag, address_t address, word_t operand,
                                                  longint at);
      logic [7:0] number;
      word_t data;
      word_t mask;
      logic [STATUS_W-1:0] status;
      number = address[7:0];
      data = '0;
      mask = '1;
      status = STATUS_OK;
      count_cache_errors(at);
      if (op == OP_CFG_READ) begin
        case (number)
          8'h00: data = ID_VALUE;
          8'h01: data = '0;
          8'h02: data = {60'b0, cache_error(), |mbist_result, mbist_done, 1'b1};
          8'h03: data = 64'(mbist_result);
          8'h04: data = err_link;
          8'h05: data = err_opcode;
          8'h08, 8'h09, 8'h0A, 8'h0B: data = err_cache[number - 8'h08];
          default: status = STATUS_BAD_REGISTER;
        endcase
      end else begin
        if (number == 8'h01) begin
          if (operand[0]) begin
            err_link = 0;
            err_opcode = 0;
            for (int b = 0; b < BANKS; b++) err_cache[b] = 0;

            // An error counted at the clear's own edge is lost
            while (cache_events.size() > 0 && cache_events[0].at <= at) void'(cache_events.pop_front());
          end
        end else begin
          status = STATUS_BAD_REGISTER;
        end
      end
      expect_response(tag, op, status, data, mask, -1);
    endfunction

    static function automatic void accept_slot(slot_t slot, longint at);
      logic [OP_W-1:0] op;
      logic [TAG_W-1:0] tag;
      address_t address;
      word_t operand;
      word_t old;
      int bank;
      page_write_t pw;
      op = slot[SLOT_OP_LSB +: OP_W];
      tag = slot[SLOT_TAG_LSB +: TAG_W];
      address = slot[SLOT_ADDR_LSB +: ADDR_W];
      operand = slot[SLOT_DATA_LSB +: DATA_W];
      bank = bank_of(address);
      seq++;
      case (op)
        OP_EMPTY: ;
        OP_INC: begin
          counters[address] = value(address) + operand;
          increments[bank].push_back('{address: address, seq: seq});
          increments_accepted++;
          posted_since_fence++;
        end
        OP_INC_RET: begin
          old = value(address);
          counters[address] = old + operand;
          increments[bank].push_back('{address: address, seq: seq});
          expect_response(tag, op, STATUS_OK, old, '1, bank);
          increments_accepted++;
        end
        OP_PAGE_WRITE: begin
          counters[address] = operand;
          pw.address = address;
          pw.data = operand;
          pw.seq = seq;
          pw.state = PW_DISPATCHED;
          pw.id = -1;
          pw.expect_miss = expect_miss_at.exists(address);
          pw.sent = -1;
          pw.acked = -1;
          if (pw.expect_miss) expect_miss_at.delete(address);
          page_writes.push_back(pw);
          posted_since_fence++;
        end
        OP_POLL: expect_response(tag, op, STATUS_OK, value(address), '1, bank);
        OP_CFG_READ, OP_CFG_WRITE: config_request(op, tag, address, operand, at);
        default: begin
          expect_response(tag, op, STATUS_BAD_OPCODE, '0, '1, -1);
          err_opcode = saturate(err_opcode);
        end
      endcase
    endfunction

    // A flit transferred while the sender held no credit must be dropped whole.
    static function automatic void accept_flit(flit_t flit, bit dropped);
      longint at;
      if (dropped) begin
        err_link = saturate(err_link);
        for (int s = 0; s < 2; s++) begin
          if (flit[s*SLOT_W +: OP_W] inside {OP_INC, OP_PAGE_WRITE, OP_EMPTY}) continue;
          tag_busy.delete(int'(flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W]));
        end
        return;
      end
      flits_accepted++;
      at = cycle + CONFIG_LATENCY;
      accept_slot(flit[SLOT_W-1:0], at);
      if (flit[OP_W-1:0] >= OP_CFG_READ) at++;
      accept_slot(flit[FLIT_W-1:SLOT_W], at);
    endfunction

    // ORDER OF INCREMENTS AGAINST PAGE WRITES
    static function automatic void prune_proven();
      longint oldest;
      if (page_writes.size() == 0) begin
        proven.delete();
        return;
      end
      oldest = page_writes[0].seq;
      foreach (page_writes[i]) if (page_writes[i].seq < oldest) oldest = page_writes[i].seq;
      while (proven.size() > 0 && proven[0].seq < oldest) void'(proven.pop_front());
    endfunction

    static function automatic void prove_increments(int bank, longint upto);
      increment_t inc;
      while (increments[bank].size() > 0 && increments[bank][0].seq <= upto) begin
        inc = increments[bank].pop_front();
        foreach (page_writes[i]) begin
          if (page_of(page_writes[i].address) == page_of(inc.address) && page_writes[i].seq < inc.seq) begin
            if (page_writes[i].state == PW_SENT)
              fail($sformatf("increment of %012h in bank %0d applied before the acknowledge of page write %012h (id %0d)",
                             inc.address, bank, page_writes[i].address, page_writes[i].id));
            else if (page_writes[i].state == PW_ACKED && cycle - page_writes[i].acked < ACK_TO_RESPONSE)
              fail($sformatf("increment of %012h in bank %0d answered %0d cycles after the acknowledge of page write %012h (id %0d), too soon to have waited",
                             inc.address, bank, cycle - page_writes[i].acked, page_writes[i].address, page_writes[i].id));
            else if (page_writes[i].state == PW_DISPATCHED && page_writes[i].expect_miss)
              fail($sformatf("increment of %012h in bank %0d applied before page write %012h reached its cache port",
                             inc.address, bank, page_writes[i].address));
          end
        end
        if (page_writes.size() > 0) proven.push_back('{page: page_of(inc.address), seq: inc.seq, bank: bank});
      end
    endfunction

    // A page write still unseen when a later request of its bank has answered was a hit.
    static function automatic void resolve_hits(int bank, longint upto);
      for (int i = 0; i < page_writes.size(); i++) begin
        if (page_writes[i].state == PW_DISPATCHED && bank_of(page_writes[i].address) == bank && page_writes[i].seq < upto) begin
          if (page_writes[i].expect_miss)
            fail($sformatf("page write %012h never reached cache port %0d", page_writes[i].address, bank));
          page_writes.delete(i);
          i--;
        end
      end
      prune_proven();
    endfunction

    static function automatic void page_write_seen(int bank, address_t address, word_t data, int id);
      int found;
      int awaiting;
      found = -1;
      foreach (page_writes[i]) begin
        if (page_writes[i].state == PW_SENT && page_writes[i].id == id)
          fail($sformatf("write id %0d sent to the cache again before its acknowledge", id));
      end
      foreach (page_writes[i]) begin
        if (found < 0 && page_writes[i].state == PW_DISPATCHED && bank_of(page_writes[i].address) == bank &&
            page_writes[i].address == address && page_writes[i].data == data)
          found = i;
      end
      if (found < 0) begin
        fail($sformatf("cache port %0d: page write %012h data %016h id %0d matches no page write", bank, address, data, id));
        return;
      end
      foreach (proven[i]) begin
        if (proven[i].page == page_of(address) && proven[i].seq > page_writes[found].seq)
          fail($sformatf("increment in bank %0d to page of %012h was applied before this page write reached its cache",
                         proven[i].bank, address));
      end
      page_writes[found].state = PW_SENT;
      awaiting = 0;
      foreach (page_writes[i]) if (page_writes[i].state == PW_SENT) awaiting++;
      if (awaiting > most_awaiting_ack) most_awaiting_ack = awaiting;
      page_writes[found].id = id;
      page_writes[found].sent = cycle;
      resolve_hits(bank, page_writes[found].seq);
    endfunction

    static function automatic void page_write_acked(int bank, int id);
      int found;
      found = -1;
      foreach (page_writes[i]) begin
        if (found < 0 && page_writes[i].state == PW_SENT && page_writes[i].id == id && bank_of(page_writes[i].address) == bank) begin
          page_writes[i].state = PW_ACKED;
          page_writes[i].acked = cycle;
          found = i;
        end
      end
      if (found < 0) fail($sformatf("slice %0d acknowledged id %0d that has no page write", bank, id));
      for (int i = 0; i < page_writes.size(); i++) begin
        if (page_writes[i].state == PW_ACKED && cycle - page_writes[i].acked > 4 * ACK_TO_RESPONSE) begin
          page_writes.delete(i);
          i--;
        end
      end
      prune_proven();
    endfunction

    // RESPONSE CHECK
    static function automatic void check_response(slot_t slot);
      logic [OP_W-1:0] op;
      int tag;
      logic [STATUS_W-1:0] status;
      word_t data;
      expect_t e;
      int position;
      op = slot[SLOT_OP_LSB +: OP_W];
      if (op == OP_EMPTY) return;
      tag = int'(slot[SLOT_TAG_LSB +: TAG_W]);
      status = slot[SLOT_STATUS_LSB +: STATUS_W];
      data = slot[SLOT_DATA_LSB +: DATA_W];
      responses_seen++;
      if (!expected.exists(tag)) begin
        fail($sformatf("response with no request outstanding: op %0d tag %03h status %0d data %016h", op, tag, status, data));
        return;
      end
      e = expected[tag];
      if (op != e.op || status != e.status || (data & e.mask) != (e.data & e.mask))
        fail($sformatf("tag %03h (from %s): expected op %0d status %0d data %016h, seen op %0d status %0d data %016h",
                       tag, e.origin, e.op, e.status, e.data, op, status, data));
      if (slot[63:20] != '0) fail($sformatf("tag %03h: response bits 63:20 not zero", tag));
      if (e.bank < 0) begin
        if (fabric_order.size() > 0 && fabric_order[0] != tag)
          fail($sformatf("fabric response tag %03h answered ahead of tag %03h sent before it", tag, fabric_order[0]));
        for (int i = 0; i < fabric_order.size(); i++) begin
          if (fabric_order[i] == tag) begin
            fabric_order.delete(i);
            break;
          end
        end
      end
      if (e.bank >= 0) begin
        position = -1;
        for (int i = 0; i < bank_order[e.bank].size(); i++) if (position < 0 && bank_order[e.bank][i] == tag) position = i;
        if (position > 0)
          fail($sformatf("tag %03h from bank %0d answered ahead of tag %03h sent before it", tag, e.bank, bank_order[e.bank][0]));
        if (position >= 0) bank_order[e.bank].delete(position);
        prove_increments(e.bank, e.seq);
        resolve_hits(e.bank, e.seq);
      end
      last_latency = cycle - e.sent;
      expected.delete(tag);
      tag_busy.delete(tag);
    endfunction

    // At a quiet point every page write is either acknowledged or was a hit.
    static function automatic void settle();
      count_cache_errors(cycle);
      for (int b = 0; b < BANKS; b++) begin
        prove_increments(b, seq);
        resolve_hits(b, seq + 1);
      end
      foreach (page_writes[i])
        if (page_writes[i].state != PW_ACKED)
          fail($sformatf("page write %012h id %0d sent to the cache at cycle %0d was never acknowledged",
                         page_writes[i].address, page_writes[i].id, page_writes[i].sent));
      page_writes.delete();
      proven.delete();
    endfunction

    // SELF-TEST OF THE MODEL
    static function automatic int self_test();
      int problems;
      address_t a;
      address_t b;
      slot_t s;
      logic [TAG_W-1:0] t0;
      logic [TAG_W-1:0] t1;
      string saved;
      problems = 0;
      saved = case_name;
      case_name = "model self-test";
      reset_model();

      // fields
      a = counter_address(32'h1234_5678, 8'hA5, 2, 5);
      if (bank_of(a) != 2 || a[2:0] != 3'd5 || a[12:5] != 8'hA5 || a[44:13] != 32'h1234_5678) problems++;
      if (page_of(a) != {32'h1234_5678, 4'hA}) problems++;
      if (line_of(a) != {a[44:3], 3'b0}) problems++;
      if (counter_address(0, 0, 1, 0) != 45'h8) problems++;
      if (counter_address(1, 0, 0, 0) - counter_address(0, 0, 0, 0) != 45'h2000) problems++;

      // two increments in one word, then polls
      a = 45'h8;
      b = 45'h9;
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(OP_INC, 12'h0, b, 64'd7), make_slot(OP_INC, 12'h0, a, 64'd5)}, 1'b0);
      accept_flit({make_slot(OP_POLL, t1, b, 64'd0), make_slot(OP_POLL, t0, a, 64'd0)}, 1'b0);
      if (!expected.exists(int'(t0)) || expected[int'(t0)].data != initial_value(a) + 64'd5) problems++;
      if (!expected.exists(int'(t1)) || expected[int'(t1)].data != initial_value(b) + 64'd7) problems++;
      check_response(make_slot(OP_POLL, t0, '0, initial_value(a) + 64'd5));
      check_response(make_slot(OP_POLL, t1, '0, initial_value(b) + 64'd7));
      if (errors != 0 || expected.size() != 0) problems++;

      // wrong data, wrong order and an unknown tag are reported
      capturing = 1'b1;
      captured = 0;
      t0 = new_tag();
      accept_flit({128'b0, make_slot(OP_POLL, t0, a, 64'd0)}, 1'b0);
      check_response(make_slot(OP_POLL, t0, '0, 64'd1));
      if (captured != 1) problems++;
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(OP_POLL, t1, a, 64'd0), make_slot(OP_POLL, t0, a, 64'd0)}, 1'b0);
      check_response(make_slot(OP_POLL, t1, '0, value(a)));
      if (captured != 2) problems++;
      check_response(make_slot(OP_POLL, t0, '0, value(a)));
      check_response(make_slot(OP_POLL, 12'hFFF, '0, 64'd0));
      if (captured != 3) problems++;

      // increment with return wraps and returns the old value
      counters[a] = '1;
      t0 = new_tag();
      accept_flit({128'b0, make_slot(OP_INC_RET, t0, a, 64'd2)}, 1'b0);
      if (expected[int'(t0)].data != '1 || value(a) != 64'd1) problems++;
      check_response(make_slot(OP_INC_RET, t0, '0, '1));

      // an increment proven before its page write's acknowledge is reported
      captured = 0;
      a = counter_address(7, 16, 0, 0);
      b = counter_address(7, 17, 1, 3);
      t0 = new_tag();
      accept_flit({make_slot(OP_INC, 12'h0, b, 64'd1), make_slot(OP_PAGE_WRITE, 12'h0, a, 64'd99)}, 1'b0);
      accept_flit({128'b0, make_slot(OP_POLL, t0, b, 64'd0)}, 1'b0);
      page_write_seen(0, a, 64'd99, 4);
      check_response(make_slot(OP_POLL, t0, '0, value(b)));
      if (captured != 1) problems++;
      page_write_acked(0, 4);
      if (page_writes.size() != 1 || page_writes[0].state != PW_ACKED || captured != 1) problems++;

      // a response right after the acknowledge is reported, a later one passes
      settle();
      for (int later = 0; later < 2; later++) begin
        t0 = new_tag();
        expect_miss_at[a] = 1'b1;
        accept_flit({make_slot(OP_INC, 12'h0, b, 64'd1), make_slot(OP_PAGE_WRITE, 12'h0, a, 64'd98)}, 1'b0);
        accept_flit({128'b0, make_slot(OP_POLL, t0, b, 64'd0)}, 1'b0);
        page_write_seen(0, a, 64'd98, 5);
        page_write_acked(0, 5);
        foreach (page_writes[i]) if (page_writes[i].id == 5) page_writes[i].acked = cycle - (later ? ACK_TO_RESPONSE : ACK_TO_RESPONSE - 1);
        check_response(make_slot(OP_POLL, t0, '0, value(b)));
        settle();
      end
      if (captured != 2) problems++;

      // configuration registers
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(4'd9, t1, '0, 64'd0), make_slot(OP_CFG_READ, t0, 45'h1_0000_0000, 64'd0)}, 1'b0);
      if (expected[int'(t0)].data != ID_VALUE || expected[int'(t1)].status != STATUS_BAD_OPCODE || err_opcode != 1) problems++;
      check_response(make_slot(OP_CFG_READ, t0, '0, ID_VALUE));
      check_response({64'd0, 44'd0, STATUS_BAD_OPCODE, t1, 4'd9});
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(OP_CFG_WRITE, t1, 45'h1, 64'd1), make_slot(OP_CFG_WRITE, t0, 45'h4, 64'd0)}, 1'b0);
      if (expected[int'(t0)].status != STATUS_BAD_REGISTER || expected[int'(t1)].status != STATUS_OK || err_opcode != 0) problems++;
      check_response({64'd0, 44'd0, STATUS_BAD_REGISTER, t0, OP_CFG_WRITE});
      check_response({64'd0, 44'd0, STATUS_OK, t1, OP_CFG_WRITE});
      accept_flit('0, 1'b1);
      if (err_link != 1) problems++;
      err_link = 64'hFFFF_FFFF;
      accept_flit('0, 1'b1);
      if (err_link != 64'hFFFF_FFFF) problems++;

      // cache errors against reads and a clear, by the edge at which each acts
      cache_error_sent(0);
      if (cache_events.size() != 1 || cache_events[0].at != cycle + CACHE_ERROR_LATENCY) problems++;
      cache_events.delete();
      cache_events.push_back('{bank: 1, at: cycle + CONFIG_LATENCY});
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(OP_CFG_READ, t1, 45'h9, 64'd0), make_slot(OP_CFG_READ, t0, 45'h2, 64'd0)}, 1'b0);
      if (expected[int'(t0)].data != 64'd1 || expected[int'(t1)].data != 64'd1) problems++;
      check_response(make_slot(OP_CFG_READ, t0, '0, 64'd1));
      check_response(make_slot(OP_CFG_READ, t1, '0, 64'd1));
      t0 = new_tag();
      accept_flit({128'b0, make_slot(OP_CFG_READ, t0, 45'h2, 64'd0)}, 1'b0);
      if (expected[int'(t0)].data != 64'd9) problems++;
      check_response(make_slot(OP_CFG_READ, t0, '0, 64'd9));

      cache_events.push_back('{bank: 2, at: cycle + CONFIG_LATENCY});
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(OP_CFG_READ, t1, 45'hA, 64'd0), make_slot(OP_CFG_WRITE, t0, 45'h1, 64'd1)}, 1'b0);
      if (expected[int'(t1)].data != 64'd0 || cache_error() || cache_events.size() != 0) problems++;
      check_response({64'd0, 44'd0, STATUS_OK, t0, OP_CFG_WRITE});
      check_response(make_slot(OP_CFG_READ, t1, '0, 64'd0));

      // a saturated counter keeps its count and the STATUS bit
      err_cache[3] = 64'hFFFF_FFFF;
      cache_events.push_back('{bank: 3, at: cycle});
      t0 = new_tag();
      t1 = new_tag();
      accept_flit({make_slot(OP_CFG_READ, t1, 45'hB, 64'd0), make_slot(OP_CFG_READ, t0, 45'h2, 64'd0)}, 1'b0);
      if (expected[int'(t0)].data != 64'd9 || expected[int'(t1)].data != 64'hFFFF_FFFF) problems++;
      check_response(make_slot(OP_CFG_READ, t0, '0, 64'd9));
      check_response(make_slot(OP_CFG_READ, t1, '0, 64'hFFFF_FFFF));

      if (captured != 2 || errors != 0) problems++;
      capturing = 1'b0;
      reset_model();
      seq = 0;
      case_name = saved;
      return problems;
    endfunction

  endclass

  // ENTRY POINTS
  function automatic void fail(string what);
    model::fail(what);
  endfunction

  function automatic int bank_of(address_t address);
    return model::bank_of(address);
  endfunction

  function automatic page_t page_of(address_t address);
    return model::page_of(address);
  endfunction

  function automatic address_t line_of(address_t address);
    return model::line_of(address);
  endfunction

  function automatic address_t counter_address(int unsigned line_tag, int index, int bank, int counter);
    return model::counter_address(line_tag, index, bank, counter);
  endfunction

  function automatic slot_t make_slot(logic [OP_W-1:0] op, logic [TAG_W-1:0] tag, address_t address, word_t operand);
    return model::make_slot(op, tag, address, operand);
  endfunction


  function automatic string slot_text(slot_t slot);
    return model::slot_text(slot);
  endfunction

  function automatic logic [TAG_W-1:0] new_tag();
    return model::new_tag();
  endfunction

  function automatic word_t initial_value(address_t address);
    return model::initial_value(address);
  endfunction

  function automatic word_t value(address_t address);
    return model::value(address);
  endfunction

  function automatic word_t memory_read(address_t address);
    return model::memory_read(address);
  endfunction

  function automatic void memory_write(address_t address, word_t data);
    model::memory_write(address, data);
  endfunction

  function automatic longint unsigned saturate(longint unsigned count);
    return model::saturate(count);
  endfunction

  function automatic void reset_model();
    model::reset_model();
  endfunction




  function automatic void accept_flit(flit_t flit, bit dropped);
    model::accept_flit(flit, dropped);
  endfunction

  function automatic void cache_error_sent(int bank);
    model::cache_error_sent(bank);
  endfunction

  function automatic bit cache_error();
    return model::cache_error();
  endfunction




  function automatic void page_write_seen(int bank, address_t address, word_t data, int id);
    model::page_write_seen(bank, address, data, id);
  endfunction

  function automatic void page_write_acked(int bank, int id);
    model::page_write_acked(bank, id);
  endfunction

  function automatic void check_response(slot_t slot);
    model::check_response(slot);
  endfunction

  function automatic void settle();
    model::settle();
  endfunction

  function automatic int self_test();
    return model::self_test();
  endfunction

endpackage
