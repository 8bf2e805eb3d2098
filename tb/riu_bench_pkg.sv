package riu_bench_pkg;
  import riu_pkg::*;
  import riu_ref_pkg::*;

  typedef struct {
    logic [FLIT_W-1:0] flit;
    bit                forced;                 // sent even without a credit
    int                gap;                    // idle link cycles before it
    longint            not_before;             // earliest transfer edge
  } send_t;

  bit trace = 1'b0;                            // print every transfer

  // ROUTER CONTROLS
  send_t send_queue[$];
  bit keep_credits = 1'b0;                     // credits survive a reset
  bit junk = 1'b0;                             // drive random values while in reset
  int ready_low_percent = 0;
  int ready_stretch_max = 1;
  int credit_delay_max = 0;
  bit withhold_credits = 1'b0;
  int idle_percent = 0;

  // ROUTER OBSERVATIONS
  bit router_loaded = 1'b0;
  int true_credits = 0;
  int stale_credits = 0;
  int link_credits = 0;                        // link credits seen since reset
  int quiet = 0;                               // cycles since the last link credit
  longint transfers = 0;
  longint first_credit_cycle = -1;
  longint first_transfer_cycle = -1;
  longint first_out_credit_after = -1;
  longint stale_sent = 0;

  // SLICE CONTROLS
  int ack_delay_min[BANKS] = '{default: 2};
  int ack_delay_max[BANKS] = '{default: 6};
  int fill_delay_min[BANKS] = '{default: 2};
  int fill_delay_max[BANKS] = '{default: 6};
  int ack_spacing[BANKS] = '{default: 0};     // least cycles between two acknowledges
  int beat_gap_percent = 0;
  bit hold_ack[BANKS] = '{default: 1'b0};
  int inject_fill[BANKS] = '{default: 0};
  int inject_ack[BANKS] = '{default: 0};
  int slice_slots[BANKS] = '{default: 4};     // request credits lent after reset, at most 63
  bit hold_credits[BANKS] = '{default: 1'b0}; // freed slots keep their credits
  int ack_at_once[BANKS][$];                  // write ids whose acknowledge is sent now

  // SLICE OBSERVATIONS
  int fills_seen[BANKS] = '{default: 0};
  int writebacks_seen[BANKS] = '{default: 0};
  int page_writes_seen[BANKS] = '{default: 0};
  bit slice_busy[BANKS] = '{default: 1'b0};
  bit slice_waiting_ack[BANKS] = '{default: 1'b0};
  longint page_write_cycle[BANKS] = '{default: -1};
  bit held_ack_sent[BANKS] = '{default: 1'b0};
  longint first_slice_credit_after[BANKS] = '{default: -1};
  int requests_since_reset[BANKS] = '{default: 0};
  int credits_lent[BANKS] = '{default: 0};

  // REQUEST BUILDERS
  class stimulus;

    static function automatic word_t random_word();
      return {$urandom, $urandom};
    endfunction

    static function automatic slot_t inc(address_t address, word_t operand);
      return make_slot(OP_INC, TAG_W'($urandom), address, operand);
    endfunction

    static function automatic slot_t inc_ret(address_t address, word_t operand);
      return make_slot(OP_INC_RET, new_tag(), address, operand);
    endfunction

    static function automatic slot_t poll(address_t address);
      return make_slot(OP_POLL, new_tag(), address, '0);
    endfunction

    static function automatic slot_t page_write(address_t address, word_t data);
      return make_slot(OP_PAGE_WRITE, TAG_W'($urandom), address, data);
    endfunction

    // Register numbers sit in address bits 7:0, and the rest is random because it must be ignored.
    static function automatic slot_t cfg_read(int number);
      return make_slot(OP_CFG_READ, new_tag(), {37'({$urandom, $urandom}), 8'(number)}, random_word());
    endfunction

    static function automatic slot_t cfg_write(int number, word_t data);
      return make_slot(OP_CFG_WRITE, new_tag(), {37'({$urandom, $urandom}), 8'(number)}, data);
    endfunction

    static function automatic slot_t unknown_op(int op);
      return make_slot(OP_W'(op), new_tag(), 45'({$urandom, $urandom}), random_word());
    endfunction

    static function automatic void send(slot_t slot0, slot_t slot1, int gap, longint not_before, bit forced);
      send_t entry;
      entry.flit = {slot1, slot0};
      entry.forced = forced;
      entry.gap = gap;
      entry.not_before = not_before;
      send_queue.push_back(entry);
    endfunction

    static function automatic bit outstanding();
      if (send_queue.size() > 0 || router_loaded || expected.size() > 0) return 1'b1;
      for (int b = 0; b < BANKS; b++) if (slice_busy[b]) return 1'b1;
      return 1'b0;
    endfunction

  endclass

endpackage
