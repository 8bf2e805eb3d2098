// Response merge from the four banks onto the two response lanes of the fabric.
module riu_merge
  import riu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // BANK RESPONSES
  input  logic [BANKS-1:0]               bank_rsp_valid,
  input  logic [BANKS-1:0][OP_W-1:0]     bank_rsp_op,
  input  logic [BANKS-1:0][TAG_W-1:0]    bank_rsp_tag,
  input  logic [BANKS-1:0][DATA_W-1:0]   bank_rsp_data,
  output logic [BANKS-1:0]               bank_rsp_credit,

  // RESPONSE LANES
  output logic                           rsp0_valid,
  output logic [OP_W-1:0]                rsp0_op,
  output logic [TAG_W-1:0]               rsp0_tag,
  output logic [DATA_W-1:0]              rsp0_data,
  output logic                           rsp1_valid,
  output logic [OP_W-1:0]                rsp1_op,
  output logic [TAG_W-1:0]               rsp1_tag,
  output logic [DATA_W-1:0]              rsp1_data,
  input  logic [1:0]                     rsp_credit
);

  localparam int ENTRY_W = OP_W + TAG_W + DATA_W;
  localparam int POINTER_W = $clog2(MERGE_DEPTH);
  localparam int OWED_W = $clog2(MERGE_DEPTH + 1);
  localparam int BANK_W = $clog2(BANKS);
  localparam int LANE_CREDIT_W = 4;              // up to 15 lane credits from the fabric

  logic [BANKS-1:0][ENTRY_W-1:0]                  arriving;
  logic [BANKS-1:0][MERGE_DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [BANKS-1:0][POINTER_W:0]                  write_pointer;
  logic [BANKS-1:0][POINTER_W:0]                  read_pointer;
  logic [BANKS-1:0]                               empty;
  logic [BANKS-1:0]                               ready;
  logic [BANKS-1:0][ENTRY_W-1:0]                  candidate;
  logic [BANKS-1:0]                               pick0;
  logic [BANKS-1:0]                               pick1;
  logic [BANKS-1:0]                               grant0;
  logic [BANKS-1:0]                               grant1;
  logic [BANKS-1:0]                               freed;
  logic [BANKS-1:0][OWED_W-1:0]                   owed;
  logic [BANK_W-1:0]                              start_bank;
  logic [BANKS-1:0][BANKS-1:0]                    ahead;
  logic [BANKS-1:0][BANKS-1:0]                    ready_ahead;
  logic [1:0][LANE_CREDIT_W-1:0]                  lane_credits;
  logic [1:0]                                     lane_open;
  logic [1:0]                                     lane_sent;
  logic [ENTRY_W-1:0]                             lane0_entry;
  logic [ENTRY_W-1:0]                             lane1_entry;

  // BANK BUFFERS
  // An arriving response is written at the tail even when it bypasses, so the
  // data enables do not wait for the arbitration. Only the pointer update does.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign arriving[b] = {bank_rsp_op[b], bank_rsp_tag[b], bank_rsp_data[b]};

    for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
      riu_station #(
        .WIDTH      (ENTRY_W),
        .CLOCK_GATE (1'b1)
      ) u_entry (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (bank_rsp_valid[b] && write_pointer[b][POINTER_W-1:0] == POINTER_W'(e)),
        .d       (arriving[b]),
        .q       (entry[b][e])
      );
    end

    assign empty[b] = write_pointer[b] == read_pointer[b];
    assign ready[b] = !empty[b] || bank_rsp_valid[b];
    assign candidate[b] = empty[b] ? arriving[b] : entry[b][read_pointer[b][POINTER_W-1:0]];
    assign freed[b] = grant0[b] || grant1[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
      end else begin
        if (bank_rsp_valid[b] && !(empty[b] && freed[b])) begin
          write_pointer[b] <= write_pointer[b] + 1'b1;
        end
        if (!empty[b] && freed[b]) begin
          read_pointer[b] <= read_pointer[b] + 1'b1;
        end
      end
    end

    // Credits to the bank
    // Reset leaves MERGE_DEPTH credits owed, so the bank gets its initial
    // credits one a cycle as soon as the merge leaves reset.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[b] <= OWED_W'(MERGE_DEPTH);
        bank_rsp_credit[b] <= 1'b0;
      end else begin
        owed[b] <= owed[b] + OWED_W'(freed[b]) - OWED_W'(owed[b] != '0);
        bank_rsp_credit[b] <= owed[b] != '0;
      end
    end
  end

  // ARBITRATION
  // Lane 0 takes the first ready bank from the rotating start and lane 1 the
  // second, so lane 1 never carries a response alone. The order masks come from
  // the start register, so only the ready bits from the spine arrive late.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BANKS; k++) begin
        ahead[b][k] = BANK_W'(k - start_bank) < BANK_W'(b - start_bank);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    assign ready_ahead[b] = ready & ahead[b];
    assign pick0[b] = ready[b] && ready_ahead[b] == '0;
    assign pick1[b] = ready[b] && ready_ahead[b] != '0 && (ready_ahead[b] & (ready_ahead[b] - 1'b1)) == '0;
  end

  assign grant0 = lane_open[0] ? pick0 : '0;
  assign grant1 = lane_open[0] && lane_open[1] ? pick1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_bank <= '0;
    end else if (grant0 != '0) begin
      start_bank <= start_bank + 1'b1;
    end
  end

  // LANE CREDITS
  assign lane_sent = {grant1 != '0, grant0 != '0};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_open[l] = lane_credits[l] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_credits[l] <= '0;
      end else begin
        lane_credits[l] <= lane_credits[l] + LANE_CREDIT_W'(rsp_credit[l]) - LANE_CREDIT_W'(lane_sent[l]);
      end
    end
  end

  // LANE REGISTERS
  always_comb begin
    lane0_entry = '0;
    lane1_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane0_entry = lane0_entry | ({ENTRY_W{grant0[b]}} & candidate[b]);
      lane1_entry = lane1_entry | ({ENTRY_W{grant1[b]}} & candidate[b]);
    end
  end

  riu_station #(
    .WIDTH (2),
    .RESET (1'b1)
  ) u_lane_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       (lane_sent),
    .q       ({rsp1_valid, rsp0_valid})
  );

  riu_station #(
    .WIDTH (2 * ENTRY_W)
  ) u_lane_payload (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       ({lane1_entry, lane0_entry}),
    .q       ({rsp1_op, rsp1_tag, rsp1_data, rsp0_op, rsp0_tag, rsp0_data})
  );

endmodule
