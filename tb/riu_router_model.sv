module riu_router_model
  import riu_pkg::*;
  import riu_ref_pkg::*;
  import riu_bench_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // TOWARDS THE UNIT
  output logic              fab_in_valid,
  output logic [FLIT_W-1:0] fab_in_flit,
  input  logic              fab_in_ready,
  input  logic              fab_in_credit,

  // FROM THE UNIT
  input  logic              fab_out_valid,
  input  logic [FLIT_W-1:0] fab_out_flit,
  output logic              fab_out_ready,
  output logic              fab_out_credit
);

  localparam int ROUTER_SLOTS = 64;

  int after;                                   // edges with rst_n high, this one included
  send_t current;
  bit loaded;
  bit transferred;
  bit dropped;
  bit use_stale;
  longint last_load;
  int initial_left;
  int unit_credits;                            // egress credits the unit may hold
  longint credit_due[$];
  int ready_left;
  bit ready_state;
  bit held;
  logic [FLIT_W-1:0] held_flit;
  bit pulse;
  bit unknown_reported = 1'b0;
  bit ready_seen;
  bit ready_drop_reported;
  bit excess_reported;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin

      // RESET
      after = 0;
      if (keep_credits) begin
        stale_credits = stale_credits + true_credits;
      end else begin
        stale_credits = 0;
      end
      true_credits = 0;
      loaded = 1'b0;
      router_loaded = 1'b0;
      last_load = -100;
      initial_left = 0;
      unit_credits = 0;
      credit_due.delete();
      ready_left = 0;
      ready_state = 1'b1;
      held = 1'b0;
      link_credits = 0;
      quiet = 0;
      ready_seen = 1'b0;
      ready_drop_reported = 1'b0;
      excess_reported = 1'b0;
      first_credit_cycle = -1;
      first_transfer_cycle = -1;
      first_out_credit_after = -1;
      if (junk) begin
        fab_in_valid <= 1'($urandom);
        fab_in_flit <= {8{$urandom}};
        fab_out_ready <= 1'($urandom);
        fab_out_credit <= 1'($urandom);
      end else begin
        fab_in_valid <= 1'b0;
        fab_in_flit <= '0;
        fab_out_ready <= 1'b0;
        fab_out_credit <= 1'b0;
      end
    end else begin
      after++;

      // LINK CREDITS FROM THE UNIT
      if (fab_in_credit === 1'b1) begin
        true_credits++;
        link_credits++;
        link_credits_seen++;
        quiet = 0;
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
      end else begin
        quiet++;
      end
      if (after >= 3 && !unknown_reported && (fab_in_ready === 1'bx || fab_in_credit === 1'bx || fab_out_valid === 1'bx)) begin
        fail("fab_in_ready, fab_in_credit or fab_out_valid unknown after reset");
        unknown_reported = 1'b1;
      end
      if (fab_in_ready === 1'b1 && link_credits == 0)
        fail("fab_in_ready high before the first link credit");
      if (ready_seen && fab_in_ready !== 1'b1 && !ready_drop_reported) begin
        fail("fab_in_ready fell while out of reset");
        ready_drop_reported = 1'b1;
      end
      if (fab_in_ready === 1'b1) ready_seen = 1'b1;
      if (true_credits > 64 && !excess_reported) begin
        fail($sformatf("the unit handed out %0d link credits for 64 flit slots", true_credits));
        excess_reported = 1'b1;
      end

      // FLIT TRANSFER
      transferred = loaded && (fab_in_ready === 1'b1);
      if (transferred) begin
        dropped = (true_credits == 0);
        if (dropped && !current.forced && !use_stale)
          fail("router model sent without a credit");
        if (dropped) stale_sent++;
        if (!dropped) true_credits--;
        if (trace) $display("trace %0d link in%s: %s | %s", cycle, dropped ? " dropped" : "",
                            slot_text(current.flit[SLOT_W-1:0]), slot_text(current.flit[FLIT_W-1:SLOT_W]));
        accept_flit(current.flit, dropped);
        transfers++;
        if (first_transfer_cycle < 0) first_transfer_cycle = cycle;
        loaded = 1'b0;
      end

      // NEXT FLIT
      // Stale credits are spent only once the unit has been quiet for a while, so that the
      // unit's own count is certainly zero and a drop can be predicted exactly.
      if (!loaded && send_queue.size() > 0 && cycle - last_load > send_queue[0].gap &&
          cycle + 1 >= send_queue[0].not_before && ($urandom % 100) >= idle_percent) begin
        use_stale = 1'b0;
        if (send_queue[0].forced || true_credits > 0) begin
          loaded = 1'b1;
        end else if (stale_credits > 0 && quiet >= 16) begin
          loaded = 1'b1;
          use_stale = 1'b1;
          stale_credits--;
        end
        if (loaded) begin
          current = send_queue.pop_front();
          last_load = cycle;
        end
      end
      router_loaded = loaded;

      // RESPONSES
      if (fab_out_valid === 1'b1 && fab_out_ready === 1'b1) begin
        if (unit_credits <= 0) fail("fab_out flit sent while the unit held no egress credit");
        unit_credits--;
        if (trace) $display("trace %0d link out: %s | %s", cycle, slot_text(fab_out_flit[SLOT_W-1:0]), slot_text(fab_out_flit[FLIT_W-1:SLOT_W]));
        if (fab_out_flit[OP_W-1:0] == OP_EMPTY) fail("response flit with an empty slot 0");
        if (fab_out_flit[SLOT_W +: OP_W] == OP_EMPTY && fab_out_flit[FLIT_W-1:SLOT_W] != '0) fail("empty response slot 1 not all zero");
        check_response(fab_out_flit[SLOT_W-1:0]);
        check_response(fab_out_flit[FLIT_W-1:SLOT_W]);
        credit_due.push_back(cycle + longint'($urandom % (credit_delay_max + 1)));
      end
      if (held && (fab_out_valid !== 1'b1 || fab_out_flit !== held_flit))
        fail("fab_out_valid or fab_out_flit changed while fab_out_ready was low");
      held = (fab_out_valid === 1'b1) && (fab_out_ready !== 1'b1);
      held_flit = fab_out_flit;

      // EGRESS CREDITS BACK TO THE UNIT
      pulse = 1'b0;
      if (after == 8) initial_left = ROUTER_SLOTS;
      if (initial_left > 0) begin
        pulse = 1'b1;
        initial_left--;
      end else if (!withhold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        pulse = 1'b1;
        void'(credit_due.pop_front());
      end
      if (pulse) begin
        unit_credits++;
        if (first_out_credit_after < 0) first_out_credit_after = after;
      end

      // READY STRETCHES
      if (ready_left > 0) begin
        ready_left--;
      end else if (ready_low_percent > 0 && ($urandom % 100) < ready_low_percent) begin
        ready_state = 1'b0;
        ready_left = 1 + ($urandom % ready_stretch_max);
      end else begin
        ready_state = 1'b1;
        ready_left = $urandom % 8;
      end

      fab_in_valid <= loaded;
      fab_in_flit <= loaded ? current.flit : '0;
      fab_out_ready <= ready_state;
      fab_out_credit <= pulse;
    end
  end

endmodule
