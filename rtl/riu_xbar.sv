// Request crossbar station that sends both lanes with their bank masks to every bank.
module riu_xbar
  import riu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LANES FROM THE DISPATCH
  input  logic               req0_valid,
  input  logic [BANKS-1:0]   req0_mask,
  input  logic [OP_W-1:0]    req0_op,
  input  logic [TAG_W-1:0]   req0_tag,
  input  logic [ADDR_W-1:0]  req0_addr,
  input  logic [DATA_W-1:0]  req0_data,
  input  logic [WID_W-1:0]   req0_wid,
  input  logic               req1_valid,
  input  logic [BANKS-1:0]   req1_mask,
  input  logic [OP_W-1:0]    req1_op,
  input  logic [TAG_W-1:0]   req1_tag,
  input  logic [ADDR_W-1:0]  req1_addr,
  input  logic [DATA_W-1:0]  req1_data,
  input  logic [WID_W-1:0]   req1_wid,

  // LANES TO THE BANKS
  output logic               bank_req0_valid,
  output logic [BANKS-1:0]   bank_req0_mask,
  output logic [OP_W-1:0]    bank_req0_op,
  output logic [TAG_W-1:0]   bank_req0_tag,
  output logic [ADDR_W-1:0]  bank_req0_addr,
  output logic [DATA_W-1:0]  bank_req0_data,
  output logic [WID_W-1:0]   bank_req0_wid,
  output logic               bank_req1_valid,
  output logic [BANKS-1:0]   bank_req1_mask,
  output logic [OP_W-1:0]    bank_req1_op,
  output logic [TAG_W-1:0]   bank_req1_tag,
  output logic [ADDR_W-1:0]  bank_req1_addr,
  output logic [DATA_W-1:0]  bank_req1_data,
  output logic [WID_W-1:0]   bank_req1_wid
);

  localparam int CONTROL_W = 1 + BANKS;
  localparam int PAYLOAD_W = OP_W + TAG_W + ADDR_W + DATA_W + WID_W;

  // LANE 0
  riu_station #(
    .WIDTH (CONTROL_W),
    .RESET (1'b1)
  ) u_lane0_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       ({req0_valid, req0_mask}),
    .q       ({bank_req0_valid, bank_req0_mask})
  );

  riu_station #(
    .WIDTH      (PAYLOAD_W),
    .CLOCK_GATE (1'b1)
  ) u_lane0_payload (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (req0_valid),
    .d       ({req0_op, req0_tag, req0_addr, req0_data, req0_wid}),
    .q       ({bank_req0_op, bank_req0_tag, bank_req0_addr, bank_req0_data, bank_req0_wid})
  );

  // LANE 1
  riu_station #(
    .WIDTH (CONTROL_W),
    .RESET (1'b1)
  ) u_lane1_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       ({req1_valid, req1_mask}),
    .q       ({bank_req1_valid, bank_req1_mask})
  );

  riu_station #(
    .WIDTH      (PAYLOAD_W),
    .CLOCK_GATE (1'b1)
  ) u_lane1_payload (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (req1_valid),
    .d       ({req1_op, req1_tag, req1_addr, req1_data, req1_wid}),
    .q       ({bank_req1_op, bank_req1_tag, bank_req1_addr, bank_req1_data, bank_req1_wid})
  );

endmodule
