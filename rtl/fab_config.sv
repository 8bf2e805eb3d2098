// Configuration registers, error counters and their in-band responses.
module fab_config
  import riu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FROM DISPATCH
  input  logic [1:0]             capture,
  input  logic [FLIT_W-1:0]      head_flit,
  output logic                   ready,

  // TO EGRESS
  output logic [1:0]             offer_valid,
  output logic [1:0][SLOT_W-1:0] offer_slot,
  input  logic [1:0]             take,

  // STATUS AND EVENTS
  input  logic                   link_up,
  input  logic                   link_drop,
  input  logic [BANKS-1:0]       bank_error,
  input  logic                   mbist_done,
  input  logic [MACROS-1:0]      mbist_result
);

  localparam logic [DATA_W-1:0] ID_VALUE = 64'h0000_0000_5249_5502;
  localparam int COUNTERS = 2 + BANKS;
  localparam int COUNTER_W = 32;

  logic [BANKS-1:0]                   bank_error_in;
  logic                               done_in;
  logic [MACROS-1:0]                  result_in;
  logic [1:0]                         valid;
  logic [1:0]                         done;
  logic [1:0][OP_W-1:0]               op;
  logic [1:0][TAG_W-1:0]              tag;
  logic [1:0][7:0]                    number;
  logic [1:0][STATUS_W-1:0]           status;
  logic [1:0][DATA_W-1:0]             data;
  logic [1:0]                         execute;
  logic                               current;
  logic [OP_W-1:0]                    current_op;
  logic [7:0]                         current_number;
  logic                               current_clear;
  logic                               known;
  logic [DATA_W-1:0]                  read_value;
  logic [STATUS_W-1:0]                result_status;
  logic [DATA_W-1:0]                  result_data;
  logic                               clear;
  logic                               opcode_error;
  logic [COUNTERS-1:0]                event_pulse;
  logic [COUNTERS-1:0][COUNTER_W-1:0] count;
  logic                               cache_error;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_error_in <= '0;
    end else begin
      bank_error_in <= bank_error;
    end
  end

  always_ff @(posedge clk) begin
    done_in <= mbist_done;
    result_in <= mbist_result;
  end

  // REQUEST ENTRIES
  // Slot 0 executes before slot 1, so a read behind a counter clear in the
  // same flit sees the cleared value.
  assign ready = valid == 2'b00;
  assign execute[0] = valid[0] && !done[0];
  assign execute[1] = valid[1] && !done[1] && !execute[0];
  assign current = !execute[0];

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [SLOT_W-1:0]   request;
    logic                gated_clk;
    logic [OP_W-1:0]     entry_op;
    logic [TAG_W-1:0]    entry_tag;
    logic [7:0]          entry_number;
    logic [STATUS_W-1:0] entry_status;
    logic [DATA_W-1:0]   entry_data;

    assign request = head_flit[k*SLOT_W +: SLOT_W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
        done[k] <= 1'b0;
      end else if (capture[k]) begin
        valid[k] <= 1'b1;
        done[k] <= 1'b0;
      end else begin
        if (take[k]) begin
          valid[k] <= 1'b0;
        end
        if (execute[k]) begin
          done[k] <= 1'b1;
        end
      end
    end

    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[k] || execute[k]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (capture[k]) begin
        entry_op <= request[SLOT_OP_LSB +: OP_W];
        entry_tag <= request[SLOT_TAG_LSB +: TAG_W];
        entry_number <= request[SLOT_ADDR_LSB +: 8];
        entry_data <= request[SLOT_DATA_LSB +: DATA_W];
      end else begin
        entry_status <= result_status;
        entry_data <= result_data;
      end
    end

    assign op[k] = entry_op;
    assign tag[k] = entry_tag;
    assign number[k] = entry_number;
    assign status[k] = entry_status;
    assign data[k] = entry_data;

    assign offer_valid[k] = valid[k] && done[k];
    assign offer_slot[k] = {data[k], 44'd0, status[k], tag[k], op[k]};
  end

  // EXECUTION
  assign current_op = op[current];
  assign current_number = number[current];
  assign current_clear = data[current][0];

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (current_number)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = '0;
      8'h02: read_value = {60'd0, cache_error, |result_in, done_in, link_up};
      8'h03: read_value = {{(DATA_W - MACROS){1'b0}}, result_in};
      8'h04: read_value = {32'd0, count[0]};
      8'h05: read_value = {32'd0, count[1]};
      8'h08: read_value = {32'd0, count[2]};
      8'h09: read_value = {32'd0, count[3]};
      8'h0A: read_value = {32'd0, count[4]};
      8'h0B: read_value = {32'd0, count[5]};
      default: known = 1'b0;
    endcase
  end

  always_comb begin
    result_status = STATUS_OK;
    result_data = '0;
    case (current_op)
      OP_CFG_READ: begin
        if (known) begin
          result_data = read_value;
        end else begin
          result_status = STATUS_BAD_REGISTER;
        end
      end
      OP_CFG_WRITE: begin
        if (current_number != 8'h01) begin
          result_status = STATUS_BAD_REGISTER;
        end
      end
      default: result_status = STATUS_BAD_OPCODE;
    endcase
  end

  assign clear = execute != 2'b00 && current_op == OP_CFG_WRITE && current_number == 8'h01 && current_clear;
  assign opcode_error = execute != 2'b00 && current_op != OP_CFG_READ && current_op != OP_CFG_WRITE;

  // ERROR COUNTERS
  // Each saturates at all ones. A clear in the same cycle as an event wins.
  assign event_pulse = {bank_error_in, opcode_error, link_drop};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic gated_clk;

    // A reset needs a clock edge, so it opens the gate too
    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || clear || (event_pulse[c] && count[c] != '1)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear) begin
        count[c] <= '0;
      end else begin
        count[c] <= count[c] + 1'b1;
      end
    end
  end

  // CACHE ERROR
  // STATUS bit 3 reads 1 while any cache error counter is non-zero: it is set by the events that
  // those counters count, whether or not a counter has saturated, and cleared with them. A clear in
  // the same cycle as an event wins.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cache_error <= 1'b0;
    end else if (bank_error_in != '0) begin
      cache_error <= 1'b1;
    end
  end

endmodule
