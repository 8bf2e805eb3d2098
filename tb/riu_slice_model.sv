module riu_slice_model
  import riu_pkg::*;
  import riu_ref_pkg::*;
  import riu_bench_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUESTS FROM THE BANK
  input  logic                    req_valid,
  input  logic [1:0]              req_op,
  input  logic [ADDR_W-1:0]       req_addr,
  input  logic [WID_W-1:0]        req_id,
  input  logic [1:0]              req_beat,
  input  logic [CACHE_DATA_W-1:0] req_data,
  output logic                    req_credit,

  // RESPONSES TO THE BANK
  output logic                    rsp_valid,
  output logic [1:0]              rsp_op,
  output logic [WID_W-1:0]        rsp_id,
  output logic [1:0]              rsp_beat,
  output logic [CACHE_DATA_W-1:0] rsp_data
);

  typedef struct {
    logic [1:0]              op;
    address_t                address;
    int                      id;
    int                      beat;
    logic [CACHE_DATA_W-1:0] data;
  } request_t;

  typedef struct {
    int     id;
    longint due;
  } ack_t;

  request_t requests[$];
  ack_t acks[$];
  int due;
  longint next_due;
  longint last_due;
  request_t head;
  int after = 0;
  int granted;                                 // credits the bank holds
  int initial_left;
  int owed;
  bit working;
  int wait_left;
  int beat;
  int out_beat;
  int writeback_beat;
  address_t writeback_line;
  logic [CACHE_DATA_W-1:0] writeback_data [4];
  bit holding = 1'b0;
  int held_id;
  bit done;
  bit pulse;
  bit unknown_reported = 1'b0;
  bit valid;
  logic [1:0] op;
  int id;
  logic [CACHE_DATA_W-1:0] data;
  address_t line;

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [CACHE_DATA_W-1:0] line_word(address_t line_address, int array);
    return {memory_read(line_address + 45'(2 * array + 1)), memory_read(line_address + 45'(2 * array))};
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin

      // RESET
      // A held acknowledge stands for a slice that missed the reset and answers an old write.
      if (after > 0) begin
        holding = hold_ack[BANK] && acks.size() > 0;
        if (holding) held_id = acks[0].id;
      end
      after = 0;
      requests.delete();
      acks.delete();
      ack_at_once[BANK].delete();
      last_due = 0;
      granted = 0;
      initial_left = 0;
      owed = 0;
      working = 1'b0;
      writeback_beat = 0;
      slice_busy[BANK] = 1'b0;
      slice_waiting_ack[BANK] = 1'b0;
      first_slice_credit_after[BANK] = -1;
      requests_since_reset[BANK] = 0;
      credits_lent[BANK] = 0;
      if (junk) begin
        holding = 1'b0;
        req_credit <= 1'($urandom);
        rsp_valid <= 1'($urandom);
        rsp_op <= 2'($urandom);
        rsp_id <= 6'($urandom);
        rsp_beat <= 2'($urandom);
        rsp_data <= {4{$urandom}};
      end else begin
        req_credit <= 1'b0;
        rsp_valid <= 1'b0;
        rsp_op <= '0;
        rsp_id <= '0;
        rsp_beat <= '0;
        rsp_data <= '0;
      end
    end else begin
      after++;
      valid = 1'b0;
      op = '0;
      id = 0;
      out_beat = 0;
      data = '0;

      // REQUESTS
      if (after >= 3 && !unknown_reported && req_valid === 1'bx) begin
        fail($sformatf("cache%0d_req_valid unknown after reset", BANK));
        unknown_reported = 1'b1;
      end
      if (req_valid === 1'b1) begin
        if (trace) $display("trace %0d cache%0d request op %0d addr %012h id %0d beat %0d data %032h", cycle, BANK, req_op, req_addr, req_id, req_beat, req_data);
        if (granted <= 0) fail($sformatf("cache port %0d: request op %0d without a credit", BANK, req_op));
        granted--;
        requests_since_reset[BANK]++;
        if (bank_of(req_addr) != BANK)
          fail($sformatf("cache port %0d: request op %0d for address %012h of bank %0d", BANK, req_op, req_addr, bank_of(req_addr)));
        case (req_op)
          CACHE_REQ_FILL: begin
            if (req_id != FILL_ID) fail($sformatf("cache port %0d: fill with id %0d", BANK, req_id));
            if (req_addr[2:0] != 3'b000 || req_beat != 2'd0)
              fail($sformatf("cache port %0d: fill address %012h beat %0d, not a line's first counter and beat 0", BANK, req_addr, req_beat));
            fills_seen[BANK]++;
          end
          CACHE_REQ_WRITEBACK: begin
            if (req_addr[2:0] != 3'b000)
              fail($sformatf("cache port %0d: write-back address %012h not a line's first counter", BANK, req_addr));
          end
          CACHE_REQ_PAGE_WRITE: begin
            if (req_id == FILL_ID) fail($sformatf("cache port %0d: page write with the fill id", BANK));
            page_write_seen(BANK, req_addr, req_data[DATA_W-1:0], int'(req_id));
            page_writes_seen[BANK]++;
            page_write_cycle[BANK] = cycle;
          end
          default: fail($sformatf("cache port %0d: unknown request op %0d", BANK, req_op));
        endcase
        requests.push_back('{op: req_op, address: req_addr, id: int'(req_id), beat: int'(req_beat), data: req_data});
      end

      // IN ORDER SERVICE
      // Page writes are written in request order, but their acknowledges wait in a list of their
      // own, so they can pass fills and each other as the port allows.
      if (!working && requests.size() > 0) begin
        head = requests.pop_front();
        working = 1'b1;
        beat = 0;
        wait_left = (head.op == CACHE_REQ_FILL) ? pick(fill_delay_min[BANK], fill_delay_max[BANK]) : 0;
      end
      done = 1'b0;
      if (working) begin
        if (wait_left > 0) begin
          wait_left--;
        end else begin
          case (head.op)
            CACHE_REQ_FILL: ;
            CACHE_REQ_WRITEBACK: begin
              if (head.beat != writeback_beat)
                fail($sformatf("cache port %0d: write-back beat %0d where beat %0d was due", BANK, head.beat, writeback_beat));
              if (writeback_beat == 0) writeback_line = line_of(head.address);
              else if (line_of(head.address) != writeback_line)
                fail($sformatf("cache port %0d: write-back beats of lines %012h and %012h mixed", BANK, writeback_line, head.address));
              writeback_data[head.beat] = head.data;
              writeback_beat = (head.beat + 1) % 4;
              if (head.beat == 3) begin
                for (int a = 0; a < 4; a++) begin
                  memory_write(writeback_line + 45'(2 * a), writeback_data[a][DATA_W-1:0]);
                  memory_write(writeback_line + 45'(2 * a + 1), writeback_data[a][CACHE_DATA_W-1:DATA_W]);
                end
                writebacks_seen[BANK]++;
              end
              done = 1'b1;
            end
            CACHE_REQ_PAGE_WRITE: begin
              memory_write(head.address, head.data[DATA_W-1:0]);
              next_due = cycle + longint'(pick(ack_delay_min[BANK], ack_delay_max[BANK]));
              if (ack_spacing[BANK] > 0 && next_due < last_due + ack_spacing[BANK]) next_due = last_due + ack_spacing[BANK];
              last_due = next_due;
              acks.push_back('{id: head.id, due: next_due});
              done = 1'b1;
            end
            default: done = 1'b1;
          endcase
        end
      end
      if (writeback_beat != 0 && working && head.op != CACHE_REQ_WRITEBACK)
        fail($sformatf("cache port %0d: request op %0d inside a write-back", BANK, head.op));

      // ACKNOWLEDGES ASKED FOR BY ID
      for (int k = 0; k < ack_at_once[BANK].size(); k++) begin
        due = -1;
        foreach (acks[i]) if (due < 0 && acks[i].id == ack_at_once[BANK][k]) due = i;
        if (due >= 0) begin
          acks[due].due = cycle;
          ack_at_once[BANK].delete(k);
          k--;
        end
      end

      // RESPONSES, ACKNOWLEDGES FIRST
      due = -1;
      foreach (acks[i]) if (due < 0 && acks[i].due <= cycle) due = i;
      if (due >= 0) begin
        valid = 1'b1;
        op = CACHE_RSP_ACK;
        id = acks[due].id;
        page_write_acked(BANK, acks[due].id);
        acks.delete(due);
      end else if (working && head.op == CACHE_REQ_FILL && wait_left == 0 &&
                   (beat_gap_percent == 0 || ($urandom % 100) >= beat_gap_percent)) begin
        valid = 1'b1;
        op = CACHE_RSP_FILL;
        id = FILL_ID;
        data = line_word(line_of(head.address), beat);
        out_beat = beat;
        beat++;
        if (beat == 4) done = 1'b1;
      end
      if (done) begin
        working = 1'b0;
        owed++;
      end

      // HELD ACKNOWLEDGE AND INJECTED ERRORS
      if (!valid && holding && after == 12) begin
        valid = 1'b1;
        op = CACHE_RSP_ACK;
        id = held_id;
        holding = 1'b0;
        held_ack_sent[BANK] = 1'b1;
        cache_error_sent(BANK);
      end
      if (!valid && !working && requests.size() == 0 && acks.size() == 0 && after > 20 && inject_fill[BANK] > 0) begin
        valid = 1'b1;
        op = CACHE_RSP_FILL;
        id = FILL_ID;
        data = {4{$urandom}};
        inject_fill[BANK]--;
        cache_error_sent(BANK);
      end else if (!valid && !working && requests.size() == 0 && acks.size() == 0 && after > 20 && inject_ack[BANK] > 0) begin
        valid = 1'b1;
        op = CACHE_RSP_ACK;
        id = 62 - BANK;
        inject_ack[BANK]--;
        cache_error_sent(BANK);
      end

      // CREDITS, THE FIRST SAMPLED AT EDGE 8 AFTER RESET
      pulse = 1'b0;
      if (after == 8) initial_left = slice_slots[BANK];
      if (initial_left > 0) begin
        pulse = 1'b1;
        initial_left--;
      end else if (owed > 0 && after > 8 && !hold_credits[BANK]) begin
        pulse = 1'b1;
        owed--;
      end
      if (pulse) begin
        granted++;
        credits_lent[BANK]++;
        if (first_slice_credit_after[BANK] < 0) first_slice_credit_after[BANK] = after;
      end

      if (trace && valid) $display("trace %0d cache%0d response op %0d id %0d beat %0d data %032h", cycle, BANK, op, id, out_beat, data);
      slice_busy[BANK] = working || requests.size() > 0 || acks.size() > 0 || owed > 0 || holding;
      slice_waiting_ack[BANK] = acks.size() > 0;
      req_credit <= pulse;
      rsp_valid <= valid;
      rsp_op <= op;
      rsp_id <= WID_W'(id);
      rsp_beat <= 2'(out_beat);
      rsp_data <= data;
    end
  end

endmodule
