// Bank partition: counter store, pending table, add pipeline and cache port.
module riu_bank
  import riu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              bank_index,

  // REQUEST LANES
  input  logic                    req0_valid,
  input  logic [BANKS-1:0]        req0_mask,
  input  logic [OP_W-1:0]         req0_op,
  input  logic [TAG_W-1:0]        req0_tag,
  input  logic [ADDR_W-1:0]       req0_addr,
  input  logic [DATA_W-1:0]       req0_data,
  input  logic [WID_W-1:0]        req0_wid,
  input  logic                    req1_valid,
  input  logic [BANKS-1:0]        req1_mask,
  input  logic [OP_W-1:0]         req1_op,
  input  logic [TAG_W-1:0]        req1_tag,
  input  logic [ADDR_W-1:0]       req1_addr,
  input  logic [DATA_W-1:0]       req1_data,
  input  logic [WID_W-1:0]        req1_wid,
  output logic                    req_credit,

  // RESPONSE
  output logic                    rsp_valid,
  output logic [OP_W-1:0]         rsp_op,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic [STATUS_W-1:0]     rsp_status,
  output logic [DATA_W-1:0]       rsp_data,
  input  logic                    rsp_credit,

  // PENDING RELEASES
  output logic                    release_valid,
  output logic [WID_W-1:0]        release_id,
  input  logic [BANKS-1:0]        release_in_valid,
  input  logic [BANKS*WID_W-1:0]  release_in_id,

  // CACHE PORT
  output logic                    cache_req_valid,
  output logic [1:0]              cache_req_op,
  output logic [ADDR_W-1:0]       cache_req_addr,
  output logic [WID_W-1:0]        cache_req_id,
  output logic [1:0]              cache_req_beat,
  output logic [CACHE_DATA_W-1:0] cache_req_data,
  input  logic                    cache_req_credit,
  input  logic                    cache_rsp_valid,
  input  logic [1:0]              cache_rsp_op,
  input  logic [WID_W-1:0]        cache_rsp_id,
  input  logic [1:0]              cache_rsp_beat,
  input  logic [CACHE_DATA_W-1:0] cache_rsp_data,
  output logic                    cache_error,

  // MBIST
  input  logic                    mbist_run,
  input  logic                    mbist_we,
  input  logic                    mbist_re,
  input  logic [MBIST_ADDR_W-1:0] mbist_addr,
  input  logic                    mbist_invert,
  input  logic                    mbist_checker,
  output logic [BANK_MACROS-1:0]  mbist_fail,

  // SCAN
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);
endmodule
