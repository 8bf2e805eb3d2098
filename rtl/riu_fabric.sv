// Fabric partition: link buffers, dispatch, configuration registers and response packing.
module riu_fabric
  import riu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // FABRIC LINK IN
  input  logic                    fab_in_valid,
  input  logic [FLIT_W-1:0]       fab_in_flit,
  output logic                    fab_in_ready,
  output logic                    fab_in_credit,

  // FABRIC LINK OUT
  output logic                    fab_out_valid,
  output logic [FLIT_W-1:0]       fab_out_flit,
  input  logic                    fab_out_ready,
  input  logic                    fab_out_credit,

  // REQUEST LANES
  output logic                    req0_valid,
  output logic [BANKS-1:0]        req0_mask,
  output logic [OP_W-1:0]         req0_op,
  output logic [TAG_W-1:0]        req0_tag,
  output logic [ADDR_W-1:0]       req0_addr,
  output logic [DATA_W-1:0]       req0_data,
  output logic [WID_W-1:0]        req0_wid,
  output logic                    req1_valid,
  output logic [BANKS-1:0]        req1_mask,
  output logic [OP_W-1:0]         req1_op,
  output logic [TAG_W-1:0]        req1_tag,
  output logic [ADDR_W-1:0]       req1_addr,
  output logic [DATA_W-1:0]       req1_data,
  output logic [WID_W-1:0]        req1_wid,
  input  logic [BANKS-1:0]        req_credit,

  // RESPONSE LANES
  input  logic                    rsp0_valid,
  input  logic [OP_W-1:0]         rsp0_op,
  input  logic [TAG_W-1:0]        rsp0_tag,
  input  logic [STATUS_W-1:0]     rsp0_status,
  input  logic [DATA_W-1:0]       rsp0_data,
  input  logic                    rsp1_valid,
  input  logic [OP_W-1:0]         rsp1_op,
  input  logic [TAG_W-1:0]        rsp1_tag,
  input  logic [STATUS_W-1:0]     rsp1_status,
  input  logic [DATA_W-1:0]       rsp1_data,
  output logic [1:0]              rsp_credit,

  // PENDING RELEASES AND BANK ERRORS
  input  logic [BANKS-1:0]        release_valid,
  input  logic [BANKS*WID_W-1:0]  release_id,
  input  logic [BANKS-1:0]        bank_error,

  // MBIST
  input  logic                    mbist_run,
  input  logic                    mbist_we,
  input  logic                    mbist_re,
  input  logic [MBIST_ADDR_W-1:0] mbist_addr,
  input  logic                    mbist_invert,
  input  logic                    mbist_checker,
  output logic [FABRIC_MACROS-1:0] mbist_fail,
  input  logic                    mbist_done,
  input  logic [MACROS-1:0]       mbist_result,

  // SCAN
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [FABRIC_SCAN_CHAINS-1:0] scan_in,
  output logic [FABRIC_SCAN_CHAINS-1:0] scan_out
);
endmodule
