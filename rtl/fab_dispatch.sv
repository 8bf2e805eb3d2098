// Request dispatch: lane split, bank credits and the write id free list.
module fab_dispatch
  import riu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FROM INGRESS
  input  logic                   head_valid,
  input  logic [FLIT_W-1:0]      head_flit,
  output logic                   pop,

  // TO CONFIGURATION
  input  logic                   config_ready,
  output logic [1:0]             config_capture,

  // REQUEST LANES
  output logic                   req0_valid,
  output logic [BANKS-1:0]       req0_mask,
  output logic [OP_W-1:0]        req0_op,
  output logic [TAG_W-1:0]       req0_tag,
  output logic [ADDR_W-1:0]      req0_addr,
  output logic [DATA_W-1:0]      req0_data,
  output logic [WID_W-1:0]       req0_wid,
  output logic                   req1_valid,
  output logic [BANKS-1:0]       req1_mask,
  output logic [OP_W-1:0]        req1_op,
  output logic [TAG_W-1:0]       req1_tag,
  output logic [ADDR_W-1:0]      req1_addr,
  output logic [DATA_W-1:0]      req1_data,
  output logic [WID_W-1:0]       req1_wid,
  input  logic [BANKS-1:0]       req_credit,

  // PENDING RELEASES
  input  logic [BANKS-1:0]       release_valid,
  input  logic [BANKS*WID_W-1:0] release_id
);

  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int GROUPS = (PENDING_ENTRIES + 7) / 8;

  logic [BANKS-1:0]                  credit_in;
  logic [BANKS-1:0]                  release_in_valid;
  logic [BANKS-1:0][WID_W-1:0]       release_in_id;
  logic [1:0][SLOT_W-1:0]            slot;
  logic [1:0][OP_W-1:0]              op;
  logic [1:0]                        bank_request;
  logic [1:0]                        page_write;
  logic [1:0]                        config_request;
  logic [1:0][BANKS-1:0]             target;
  logic [BANKS-1:0]                  target_any;
  logic [BANKS-1:0]                  target_both;
  logic [BANKS-1:0][CREDIT_W-1:0]    credit;
  logic [BANKS-1:0]                  credit_ok;
  logic [PENDING_ENTRIES-1:0]        free;
  logic [PENDING_ENTRIES-1:0]        allocate;
  logic [PENDING_ENTRIES-1:0]        released;
  logic [WID_W-1:0]                  id_low;
  logic [WID_W-1:0]                  id_high;
  logic                              free_one;
  logic                              free_two;
  logic                              ids_ok;
  logic                              config_ok;
  logic [1:0][WID_W-1:0]             wid;
  logic                              lane_gated_clk;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      release_in_valid <= '0;
    end else begin
      credit_in <= req_credit;
      release_in_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_in_id <= release_id;
  end

  // SLOT DECODE
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot[s] = head_flit[s*SLOT_W +: SLOT_W];
    assign op[s] = slot[s][SLOT_OP_LSB +: OP_W];
    assign bank_request[s] = op[s] == OP_INC || op[s] == OP_INC_RET || op[s] == OP_PAGE_WRITE || op[s] == OP_POLL;
    assign page_write[s] = op[s] == OP_PAGE_WRITE;
    assign config_request[s] = op[s] >= OP_CFG_READ;

    always_comb begin
      target[s] = '0;
      if (page_write[s]) begin
        target[s] = '1;
      end else if (bank_request[s]) begin
        target[s][slot[s][SLOT_ADDR_LSB + A_BANK_LSB +: 2]] = 1'b1;
      end
    end
  end

  // BANK CREDITS
  // Two requests to one bank in a flit need two credits.
  assign target_any = target[0] | target[1];
  assign target_both = target[0] & target[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [CREDIT_W-1:0] credit_kept;
    logic [CREDIT_W-1:0] credit_less_one;
    logic [CREDIT_W-1:0] credit_less_two;

    // All three outcomes are ready before the late dispatch decision picks one
    assign credit_kept = credit[b] + CREDIT_W'(credit_in[b]);
    assign credit_less_one = credit_kept - CREDIT_W'(1);
    assign credit_less_two = credit_kept - CREDIT_W'(2);
    assign credit_ok[b] = !target_any[b] || (credit[b] != '0 && (!target_both[b] || credit[b] > CREDIT_W'(1)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= '0;
      end else begin
        if (!pop || !target_any[b]) begin
          credit[b] <= credit_kept;
        end else if (target_both[b]) begin
          credit[b] <= credit_less_two;
        end else begin
          credit[b] <= credit_less_one;
        end
      end
    end
  end

  // WRITE ID FREE LIST
  // The lowest and the highest free ids are taken, so two page writes in one
  // flit need no chained search.
  always_comb begin
    id_low = '0;
    id_high = '0;
    for (int i = PENDING_ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        id_low = WID_W'(i);
      end
    end
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      if (free[i]) begin
        id_high = WID_W'(i);
      end
    end
  end

  // Two free ids are found by groups of eight, not by comparing the two ends
  always_comb begin
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS-1:0]   group_one;
    logic [GROUPS-1:0]   group_two;
    padded = '0;
    padded[PENDING_ENTRIES-1:0] = free;
    for (int g = 0; g < GROUPS; g++) begin
      group_one[g] = padded[g*8 +: 8] != '0;
      group_two[g] = (padded[g*8 +: 8] & (padded[g*8 +: 8] - 8'd1)) != '0;
    end
    free_one = group_one != '0;
    free_two = group_two != '0 || (group_one & (group_one - GROUPS'(1))) != '0;
  end

  assign wid[0] = id_low;
  assign wid[1] = page_write[0] ? id_high : id_low;

  always_comb begin
    case (page_write)
      2'b00: ids_ok = 1'b1;
      2'b11: ids_ok = free_two;
      default: ids_ok = free_one;
    endcase
  end

  always_comb begin
    allocate = '0;
    released = '0;
    for (int s = 0; s < 2; s++) begin
      if (pop && page_write[s]) begin
        allocate[wid[s][$clog2(PENDING_ENTRIES)-1:0]] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (release_in_valid[b] && release_in_id[b] < WID_W'(PENDING_ENTRIES)) begin
        released[release_in_id[b][$clog2(PENDING_ENTRIES)-1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~allocate) | released;
    end
  end

  // DISPATCH
  // A flit leaves whole, once every bank it targets, the free list and the
  // configuration registers can all take their part.
  assign config_ok = config_request == 2'b00 || config_ready;
  assign pop = head_valid && credit_ok == '1 && ids_ok && config_ok;
  assign config_capture = pop ? config_request : 2'b00;

  // LANE REGISTERS
  // The masks are zero whenever their lane is idle, so the crossbar never sees
  // a stale bank bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req0_valid <= 1'b0;
      req1_valid <= 1'b0;
      req0_mask <= '0;
      req1_mask <= '0;
    end else begin
      req0_valid <= pop && bank_request[0];
      req1_valid <= pop && bank_request[1];
      req0_mask <= pop ? target[0] : '0;
      req1_mask <= pop ? target[1] : '0;
    end
  end

  riu_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (lane_gated_clk)
  );

  always_ff @(posedge lane_gated_clk) begin
    req0_op <= op[0];
    req0_tag <= slot[0][SLOT_TAG_LSB +: TAG_W];
    req0_addr <= slot[0][SLOT_ADDR_LSB +: ADDR_W];
    req0_data <= slot[0][SLOT_DATA_LSB +: DATA_W];
    req0_wid <= wid[0];
    req1_op <= op[1];
    req1_tag <= slot[1][SLOT_TAG_LSB +: TAG_W];
    req1_addr <= slot[1][SLOT_ADDR_LSB +: ADDR_W];
    req1_data <= slot[1][SLOT_DATA_LSB +: DATA_W];
    req1_wid <= wid[1];
  end

endmodule
