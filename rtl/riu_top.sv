// Top level: fabric partition, four bank partitions, crossbar, response merge and MBIST controller.
module riu_top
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

  // CACHE PORT 0
  output logic                    cache0_req_valid,
  output logic [1:0]              cache0_req_op,
  output logic [ADDR_W-1:0]       cache0_req_addr,
  output logic [WID_W-1:0]        cache0_req_id,
  output logic [1:0]              cache0_req_beat,
  output logic [CACHE_DATA_W-1:0] cache0_req_data,
  input  logic                    cache0_req_credit,
  input  logic                    cache0_rsp_valid,
  input  logic [1:0]              cache0_rsp_op,
  input  logic [WID_W-1:0]        cache0_rsp_id,
  input  logic [1:0]              cache0_rsp_beat,
  input  logic [CACHE_DATA_W-1:0] cache0_rsp_data,

  // CACHE PORT 1
  output logic                    cache1_req_valid,
  output logic [1:0]              cache1_req_op,
  output logic [ADDR_W-1:0]       cache1_req_addr,
  output logic [WID_W-1:0]        cache1_req_id,
  output logic [1:0]              cache1_req_beat,
  output logic [CACHE_DATA_W-1:0] cache1_req_data,
  input  logic                    cache1_req_credit,
  input  logic                    cache1_rsp_valid,
  input  logic [1:0]              cache1_rsp_op,
  input  logic [WID_W-1:0]        cache1_rsp_id,
  input  logic [1:0]              cache1_rsp_beat,
  input  logic [CACHE_DATA_W-1:0] cache1_rsp_data,

  // CACHE PORT 2
  output logic                    cache2_req_valid,
  output logic [1:0]              cache2_req_op,
  output logic [ADDR_W-1:0]       cache2_req_addr,
  output logic [WID_W-1:0]        cache2_req_id,
  output logic [1:0]              cache2_req_beat,
  output logic [CACHE_DATA_W-1:0] cache2_req_data,
  input  logic                    cache2_req_credit,
  input  logic                    cache2_rsp_valid,
  input  logic [1:0]              cache2_rsp_op,
  input  logic [WID_W-1:0]        cache2_rsp_id,
  input  logic [1:0]              cache2_rsp_beat,
  input  logic [CACHE_DATA_W-1:0] cache2_rsp_data,

  // CACHE PORT 3
  output logic                    cache3_req_valid,
  output logic [1:0]              cache3_req_op,
  output logic [ADDR_W-1:0]       cache3_req_addr,
  output logic [WID_W-1:0]        cache3_req_id,
  output logic [1:0]              cache3_req_beat,
  output logic [CACHE_DATA_W-1:0] cache3_req_data,
  input  logic                    cache3_req_credit,
  input  logic                    cache3_rsp_valid,
  input  logic [1:0]              cache3_rsp_op,
  input  logic [WID_W-1:0]        cache3_rsp_id,
  input  logic [1:0]              cache3_rsp_beat,
  input  logic [CACHE_DATA_W-1:0] cache3_rsp_data,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail
);
endmodule
