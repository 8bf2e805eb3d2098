--- a/tb/riu_ref_pkg.sv
+++ b/tb/riu_ref_pkg.sv
@@ -81,7 +81,7 @@
   int most_awaiting_ack = 0;
 
   // CONFIGURATION REGISTERS
-  localparam word_t ID_VALUE = 64'h0000_0000_5249_5501;
+  localparam word_t ID_VALUE = 64'h0000_0000_5249_5502;
   longint unsigned err_link = 0;
   longint unsigned err_opcode = 0;
   longint unsigned err_cache[BANKS];
@@ -92,6 +92,21 @@
   longint posted_since_fence = 0;              // posted requests that no response has yet covered
   longint flits_accepted = 0;
 
+  // CACHE ERRORS IN FLIGHT
+  // A dropped response reaches its error counter five edges after the slice drives it, and a
+  // configuration request in slot 0 executes two edges after its flit is transferred, slot 1 one edge
+  // later when slot 0 also goes to the registers. Both hold on an idle fabric, which is where the bench
+  // lets an error meet a read or a clear.
+  localparam int CACHE_ERROR_LATENCY = 5;
+  localparam int CONFIG_LATENCY = 2;
+
+  typedef struct {
+    int     bank;
+    longint at;                                // edge at which the counter takes it
+  } cache_event_t;
+
+  cache_event_t cache_events[$];
+
   // MODEL OPERATIONS
   // Static methods keep the simulator from copying these bodies into every caller.
   class model;
@@ -197,6 +212,7 @@
       proven.delete();
       expect_miss_at.delete();
       fabric_order.delete();
+      cache_events.delete();
       err_link = 0;
       err_opcode = 0;
       link_credits_seen = 0;
@@ -220,7 +236,27 @@
       else fabric_order.push_back(int'(tag));
     endfunction
 
-    static function automatic void config_request(logic [OP_W-1:0] op, logic [TAG_W-1:0] tag, address_t address, word_t operand);
+    // CACHE ERRORS
+    static function automatic void cache_error_sent(int bank);
+      cache_events.push_back('{bank: bank, at: cycle + CACHE_ERROR_LATENCY});
+    endfunction
+
+    // Errors that reach their counters before the edge given as the limit are counted.
+    static function automatic void count_cache_errors(longint limit);
+      cache_event_t arrival;
+      while (cache_events.size() > 0 && cache_events[0].at < limit) begin
+        arrival = cache_events.pop_front();
+        err_cache[arrival.bank] = saturate(err_cache[arrival.bank]);
+      end
+    endfunction
+
+    static function automatic bit cache_error();
+      for (int b = 0; b < BANKS; b++) if (err_cache[b] != 0) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    static function automatic void config_request(logic [OP_W-1:0] op, logic [TAG_W-1:0] tag, address_t address, word_t operand,
+                                                  longint at);
       logic [7:0] number;
       word_t data;
       word_t mask;
@@ -229,11 +265,12 @@
       data = '0;
       mask = '1;
       status = STATUS_OK;
+      count_cache_errors(at);
       if (op == OP_CFG_READ) begin
         case (number)
           8'h00: data = ID_VALUE;
           8'h01: data = '0;
-          8'h02: data = {61'b0, |mbist_result, mbist_done, 1'b1};
+          8'h02: data = {60'b0, cache_error(), |mbist_result, mbist_done, 1'b1};
           8'h03: data = 64'(mbist_result);
           8'h04: data = err_link;
           8'h05: data = err_opcode;
@@ -246,6 +283,9 @@
             err_link = 0;
             err_opcode = 0;
             for (int b = 0; b < BANKS; b++) err_cache[b] = 0;
+
+            // An error counted at the clear's own edge is lost
+            while (cache_events.size() > 0 && cache_events[0].at <= at) void'(cache_events.pop_front());
           end
         end else begin
           status = STATUS_BAD_REGISTER;
@@ -254,7 +294,7 @@
       expect_response(tag, op, status, data, mask, -1);
     endfunction
 
-    static function automatic void accept_slot(slot_t slot);
+    static function automatic void accept_slot(slot_t slot, longint at);
       logic [OP_W-1:0] op;
       logic [TAG_W-1:0] tag;
       address_t address;
@@ -298,7 +338,7 @@
           posted_since_fence++;
         end
         OP_POLL: expect_response(tag, op, STATUS_OK, value(address), '1, bank);
-        OP_CFG_READ, OP_CFG_WRITE: config_request(op, tag, address, operand);
+        OP_CFG_READ, OP_CFG_WRITE: config_request(op, tag, address, operand, at);
         default: begin
           expect_response(tag, op, STATUS_BAD_OPCODE, '0, '1, -1);
           err_opcode = saturate(err_opcode);
@@ -308,6 +348,7 @@
 
     // A flit transferred while the sender held no credit must be dropped whole.
     static function automatic void accept_flit(flit_t flit, bit dropped);
+      longint at;
       if (dropped) begin
         err_link = saturate(err_link);
         for (int s = 0; s < 2; s++) begin
@@ -317,8 +358,10 @@
         return;
       end
       flits_accepted++;
-      accept_slot(flit[SLOT_W-1:0]);
-      accept_slot(flit[FLIT_W-1:SLOT_W]);
+      at = cycle + CONFIG_LATENCY;
+      accept_slot(flit[SLOT_W-1:0], at);
+      if (flit[OP_W-1:0] >= OP_CFG_READ) at++;
+      accept_slot(flit[FLIT_W-1:SLOT_W], at);
     endfunction
 
     // ORDER OF INCREMENTS AGAINST PAGE WRITES
@@ -467,6 +510,7 @@
 
     // At a quiet point every page write is either acknowledged or was a hit.
     static function automatic void settle();
+      count_cache_errors(cycle);
       for (int b = 0; b < BANKS; b++) begin
         prove_increments(b, seq);
         resolve_hits(b, seq + 1);
@@ -584,6 +628,40 @@
       accept_flit('0, 1'b1);
       if (err_link != 64'hFFFF_FFFF) problems++;
 
+      // cache errors against reads and a clear, by the edge at which each acts
+      cache_error_sent(0);
+      if (cache_events.size() != 1 || cache_events[0].at != cycle + CACHE_ERROR_LATENCY) problems++;
+      cache_events.delete();
+      cache_events.push_back('{bank: 1, at: cycle + CONFIG_LATENCY});
+      t0 = new_tag();
+      t1 = new_tag();
+      accept_flit({make_slot(OP_CFG_READ, t1, 45'h9, 64'd0), make_slot(OP_CFG_READ, t0, 45'h2, 64'd0)}, 1'b0);
+      if (expected[int'(t0)].data != 64'd1 || expected[int'(t1)].data != 64'd1) problems++;
+      check_response(make_slot(OP_CFG_READ, t0, '0, 64'd1));
+      check_response(make_slot(OP_CFG_READ, t1, '0, 64'd1));
+      t0 = new_tag();
+      accept_flit({128'b0, make_slot(OP_CFG_READ, t0, 45'h2, 64'd0)}, 1'b0);
+      if (expected[int'(t0)].data != 64'd9) problems++;
+      check_response(make_slot(OP_CFG_READ, t0, '0, 64'd9));
+
+      cache_events.push_back('{bank: 2, at: cycle + CONFIG_LATENCY});
+      t0 = new_tag();
+      t1 = new_tag();
+      accept_flit({make_slot(OP_CFG_READ, t1, 45'hA, 64'd0), make_slot(OP_CFG_WRITE, t0, 45'h1, 64'd1)}, 1'b0);
+      if (expected[int'(t1)].data != 64'd0 || cache_error() || cache_events.size() != 0) problems++;
+      check_response({64'd0, 44'd0, STATUS_OK, t0, OP_CFG_WRITE});
+      check_response(make_slot(OP_CFG_READ, t1, '0, 64'd0));
+
+      // a saturated counter keeps its count and the STATUS bit
+      err_cache[3] = 64'hFFFF_FFFF;
+      cache_events.push_back('{bank: 3, at: cycle});
+      t0 = new_tag();
+      t1 = new_tag();
+      accept_flit({make_slot(OP_CFG_READ, t1, 45'hB, 64'd0), make_slot(OP_CFG_READ, t0, 45'h2, 64'd0)}, 1'b0);
+      if (expected[int'(t0)].data != 64'd9 || expected[int'(t1)].data != 64'hFFFF_FFFF) problems++;
+      check_response(make_slot(OP_CFG_READ, t0, '0, 64'd9));
+      check_response(make_slot(OP_CFG_READ, t1, '0, 64'hFFFF_FFFF));
+
       if (captured != 2 || errors != 0) problems++;
       capturing = 1'b0;
       reset_model();
@@ -659,6 +737,14 @@
     model::accept_flit(flit, dropped);
   endfunction
 
+  function automatic void cache_error_sent(int bank);
+    model::cache_error_sent(bank);
+  endfunction
+
+  function automatic bit cache_error();
+    return model::cache_error();
+  endfunction
+
 
 
 
--- a/tb/riu_slice_model.sv
+++ b/tb/riu_slice_model.sv
@@ -247,7 +247,7 @@
         id = held_id;
         holding = 1'b0;
         held_ack_sent[BANK] = 1'b1;
-        err_cache[BANK] = saturate(err_cache[BANK]);
+        cache_error_sent(BANK);
       end
       if (!valid && !working && requests.size() == 0 && acks.size() == 0 && after > 20 && inject_fill[BANK] > 0) begin
         valid = 1'b1;
@@ -255,13 +255,13 @@
         id = FILL_ID;
         data = {4{$urandom}};
         inject_fill[BANK]--;
-        err_cache[BANK] = saturate(err_cache[BANK]);
+        cache_error_sent(BANK);
       end else if (!valid && !working && requests.size() == 0 && acks.size() == 0 && after > 20 && inject_ack[BANK] > 0) begin
         valid = 1'b1;
         op = CACHE_RSP_ACK;
         id = 62 - BANK;
         inject_ack[BANK]--;
-        err_cache[BANK] = saturate(err_cache[BANK]);
+        cache_error_sent(BANK);
       end
 
       // CREDITS, THE FIRST SAMPLED AT EDGE 8 AFTER RESET
--- a/tb/riu_tb.sv
+++ b/tb/riu_tb.sv
@@ -189,6 +189,8 @@
   port_event_t port_log[BANKS][$];
   longint acked_at[BANKS][int];
   longint answered_at[int];
+  word_t answered_data[int];
+  longint taken_at[int];
 
   always @(posedge clk) begin
     if (logging && rst_n === 1'b1) begin
@@ -200,7 +202,15 @@
       end
       if (fab_out_valid === 1'b1 && fab_out_ready === 1'b1) begin
         for (int s = 0; s < 2; s++) begin
-          if (fab_out_flit[s*SLOT_W +: OP_W] != OP_EMPTY) answered_at[int'(fab_out_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = cycle;
+          if (fab_out_flit[s*SLOT_W +: OP_W] != OP_EMPTY) begin
+            answered_at[int'(fab_out_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = cycle;
+            answered_data[int'(fab_out_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = fab_out_flit[s*SLOT_W + SLOT_DATA_LSB +: DATA_W];
+          end
+        end
+      end
+      if (fab_in_valid === 1'b1 && fab_in_ready === 1'b1) begin
+        for (int s = 0; s < 2; s++) begin
+          if (fab_in_flit[s*SLOT_W +: OP_W] != OP_EMPTY) taken_at[int'(fab_in_flit[s*SLOT_W + SLOT_TAG_LSB +: TAG_W])] = cycle;
         end
       end
     end
@@ -212,6 +222,8 @@
       acked_at[b].delete();
     end
     answered_at.delete();
+    answered_data.delete();
+    taken_at.delete();
   endfunction
 
   // Position of the first request of one kind for a line on a cache port, -1 when there is none.
@@ -1597,6 +1609,161 @@
     check_error_registers();
   endtask
 
+  // CACHE ERROR IN STATUS
+  // One flit to the registers, answered before the task returns.
+  task automatic ask(slot_t slot0, slot_t slot1 = EMPTY);
+    send(slot0, slot1);
+    drain(2000, 2);
+  endtask
+
+  function automatic word_t answer(slot_t request);
+    if (!answered_data.exists(tag_of(request))) begin
+      fail($sformatf("no response to tag %03h", tag_of(request)));
+      return '0;
+    end
+    return answered_data[tag_of(request)];
+  endfunction
+
+  // STATUS bit 3 and the counter of one bank, read in one flit.
+  task automatic expect_cache_error(int bank, bit level, word_t count, string when);
+    slot_t status_read;
+    slot_t count_read;
+    word_t status;
+    word_t seen;
+    status_read = cfg_read(2);
+    count_read = cfg_read(8 + bank);
+    ask(status_read, count_read);
+    status = answer(status_read);
+    seen = answer(count_read);
+    if (status[3] != level) fail($sformatf("STATUS bit 3 reads %0d %s, expected %0d", status[3], when, level));
+    if (seen != count) fail($sformatf("ERR_CACHE%0d reads %0d %s, expected %0d", bank, seen, when, count));
+  endtask
+
+  task automatic drop_response(int bank, bit acknowledge);
+    if (acknowledge) inject_ack[bank] = 1;
+    else inject_fill[bank] = 1;
+  endtask
+
+  task automatic test_cache_error();
+    slot_t clear;
+    slot_t status_read;
+    slot_t reads[8];
+    word_t status;
+    longint when;
+    longint clear_edge;
+    longint inject_at;
+    int numbers[8] = '{8'h00, 8'h03, 8'h05, 8'h09, 8'h11, 8'h21, 8'h41, 8'h81};
+
+    case_name = "cache error after reset";
+    apply_reset(10, 1'b0);
+    wait_link(case_name);
+    logging = 1'b1;
+    clear_log();
+    ask(cfg_read(0), cfg_read(1));
+    for (int b = 0; b < BANKS; b++) expect_cache_error(b, 1'b0, 0, "after reset");
+
+    // one bank and one kind of dropped response at a time
+    for (int b = 0; b < BANKS; b++) begin
+      for (int acknowledge = 0; acknowledge < 2; acknowledge++) begin
+        case_name = $sformatf("cache error set by %s dropped by bank %0d", acknowledge ? "an acknowledge" : "a fill beat", b);
+        ask(cfg_write(1, 64'd1));
+        expect_cache_error(b, 1'b0, 0, "before the error");
+        drop_response(b, acknowledge);
+        step(20);
+        expect_cache_error(b, 1'b1, 1, $sformatf("after %s dropped by bank %0d", acknowledge ? "an acknowledge" : "a fill beat", b));
+        check_error_registers();
+      end
+    end
+
+    // errors from every bank while STATUS is read
+    case_name = "cache error held while errors arrive";
+    for (int i = 0; i < 8; i++) begin
+      drop_response(i % BANKS, i >= BANKS);
+      reads[i] = cfg_read(2);
+      send(reads[i]);
+      step(3);
+    end
+    drain(2000, 2);
+    for (int i = 0; i < 8; i++) begin
+      status = answer(reads[i]);
+      if (status[3] != 1'b1) fail($sformatf("STATUS bit 3 reads 0 in read %0d of 8 while errors arrive", i));
+    end
+    check_error_registers();
+    step(200);
+    expect_cache_error(3, 1'b1, 3, "200 cycles after the last error");
+
+    // only a write of 1 to CONTROL bit 0 clears
+    case_name = "cache error kept by requests that do not clear";
+    ask(cfg_write(1, random_word() & ~64'd1), make_slot(OP_CFG_READ, new_tag(), 45'h1, 64'd1));
+    for (int i = 0; i < 8; i += 2) ask(cfg_write(numbers[i], 64'd1), cfg_write(numbers[i + 1], 64'd1));
+    ask(make_slot(4'd7, new_tag(), 45'h1, 64'd1), make_slot(4'd15, new_tag(), 45'h1, 64'd1));
+    expect_cache_error(3, 1'b1, 3, "after requests that do not clear");
+
+    case_name = "cache error cleared by CONTROL";
+    ask(cfg_write(1, random_word() | 64'd1));
+    for (int b = 0; b < BANKS; b++) expect_cache_error(b, 1'b0, 0, "after a write of 1 to CONTROL bit 0");
+
+    // the clear in slot 0 acts before the read in slot 1
+    for (int b = 0; b < BANKS; b++) begin
+      case_name = $sformatf("cache error read behind a clear in one flit, bank %0d", b);
+      drop_response(b, b % 2);
+      step(20);
+      expect_cache_error(b, 1'b1, 1, "before the clear");
+      clear = cfg_write(1, 64'd1);
+      status_read = cfg_read(2);
+      ask(clear, status_read);
+      status = answer(status_read);
+      if (status[3] != 1'b0) fail("STATUS bit 3 reads 1 in slot 1 behind a clear in slot 0");
+      expect_cache_error(b, 1'b0, 0, "after the clear");
+    end
+
+    // An error is dropped so that it reaches its counter from three edges before to three edges after
+    // the clear executes. STATUS is read in the clear's flit, before or after it, or the bank's counter
+    // before it. A read sees only errors counted before its own edge, and an error counted at the
+    // clear's edge is lost.
+    for (int b = 0; b < BANKS; b++) begin
+      for (int variant = 0; variant < 3; variant++) begin
+        for (int offset = -3; offset <= 3; offset++) begin
+          case_name = $sformatf("cache error against a clear, bank %0d, %s read in slot %0d, error %0d edges after the clear",
+                                b, (variant == 2) ? "ERR_CACHE" : "STATUS", (variant == 0) ? 1 : 0, offset);
+          ask(cfg_write(1, 64'd1));
+          clear = cfg_write(1, 64'd1);
+          status_read = (variant == 2) ? cfg_read(8 + b) : cfg_read(2);
+          when = cycle + 12;
+          clear_edge = when + CONFIG_LATENCY + ((variant == 0) ? 0 : 1);
+          inject_at = clear_edge + offset - CACHE_ERROR_LATENCY;
+          if (variant == 0) send(clear, status_read, 0, when);
+          else send(status_read, clear, 0, when);
+          while (cycle < inject_at) step();
+          drop_response(b, offset % 2 != 0);
+          step();
+          if (cycle != inject_at + 1 || inject_fill[b] != 0 || inject_ack[b] != 0)
+            fail($sformatf("slice %0d did not drop its response at edge %0d", b, inject_at));
+          drain(2000, 2);
+          if (!taken_at.exists(tag_of(clear)) || taken_at[tag_of(clear)] != when)
+            fail($sformatf("the clear's flit went in at edge %0d, not %0d", taken_at.exists(tag_of(clear)) ? taken_at[tag_of(clear)] : -1, when));
+          status = answer(status_read);
+          if (variant == 2 && status != ((offset < -1) ? 1 : 0))
+            fail($sformatf("ERR_CACHE%0d reads %0d in the clear's flit, expected %0d", b, status, offset < -1));
+          if (variant < 2 && status[3] != (variant == 1 && offset < -1))
+            fail($sformatf("STATUS bit 3 reads %0d in the clear's flit, expected %0d", status[3], variant == 1 && offset < -1));
+          expect_cache_error(b, offset > 0, (offset > 0) ? 1 : 0, "after the clear");
+        end
+      end
+    end
+
+    case_name = "cache error cleared by reset";
+    drop_response(2, 1'b0);
+    step(20);
+    expect_cache_error(2, 1'b1, 1, "before the reset");
+    apply_reset(10, 1'b0);
+    wait_link(case_name);
+    ask(cfg_read(0), cfg_read(2));
+    expect_cache_error(2, 1'b0, 0, "after reset");
+    logging = 1'b0;
+    default_knobs();
+  endtask
+
   // BACK-PRESSURE ON THE OUTPUT LINK
   task automatic test_backpressure();
     address_t lines[16];
@@ -1832,6 +1999,7 @@
       "faults": test_faults();
       "credits": test_credits();
       "write_ids": test_write_ids();
+      "cache_error": test_cache_error();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
