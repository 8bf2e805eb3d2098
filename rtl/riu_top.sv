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

  localparam int FABRIC_SCAN_LSB = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = FABRIC_SCAN_LSB + FABRIC_SCAN_CHAINS;

  logic                               core_rst_n;

  // Request lanes
  logic                               fab_req0_valid;
  logic [BANKS-1:0]                   fab_req0_mask;
  logic [OP_W-1:0]                    fab_req0_op;
  logic [TAG_W-1:0]                   fab_req0_tag;
  logic [ADDR_W-1:0]                  fab_req0_addr;
  logic [DATA_W-1:0]                  fab_req0_data;
  logic [WID_W-1:0]                   fab_req0_wid;
  logic                               fab_req1_valid;
  logic [BANKS-1:0]                   fab_req1_mask;
  logic [OP_W-1:0]                    fab_req1_op;
  logic [TAG_W-1:0]                   fab_req1_tag;
  logic [ADDR_W-1:0]                  fab_req1_addr;
  logic [DATA_W-1:0]                  fab_req1_data;
  logic [WID_W-1:0]                   fab_req1_wid;
  logic                               bank_req0_valid;
  logic [BANKS-1:0]                   bank_req0_mask;
  logic [OP_W-1:0]                    bank_req0_op;
  logic [TAG_W-1:0]                   bank_req0_tag;
  logic [ADDR_W-1:0]                  bank_req0_addr;
  logic [DATA_W-1:0]                  bank_req0_data;
  logic [WID_W-1:0]                   bank_req0_wid;
  logic                               bank_req1_valid;
  logic [BANKS-1:0]                   bank_req1_mask;
  logic [OP_W-1:0]                    bank_req1_op;
  logic [TAG_W-1:0]                   bank_req1_tag;
  logic [ADDR_W-1:0]                  bank_req1_addr;
  logic [DATA_W-1:0]                  bank_req1_data;
  logic [WID_W-1:0]                   bank_req1_wid;
  logic [BANKS-1:0]                   bank_req_credit;
  logic [BANKS-1:0]                   fab_req_credit;

  // Responses
  logic [BANKS-1:0]                   bank_rsp_valid;
  logic [BANKS-1:0][OP_W-1:0]         bank_rsp_op;
  logic [BANKS-1:0][TAG_W-1:0]        bank_rsp_tag;
  logic [BANKS-1:0][DATA_W-1:0]       bank_rsp_data;
  logic [BANKS-1:0]                   bank_rsp_credit;
  logic                               fab_rsp0_valid;
  logic [OP_W-1:0]                    fab_rsp0_op;
  logic [TAG_W-1:0]                   fab_rsp0_tag;
  logic [DATA_W-1:0]                  fab_rsp0_data;
  logic                               fab_rsp1_valid;
  logic [OP_W-1:0]                    fab_rsp1_op;
  logic [TAG_W-1:0]                   fab_rsp1_tag;
  logic [DATA_W-1:0]                  fab_rsp1_data;
  logic [1:0]                         fab_rsp_credit;

  // Releases and cache errors
  logic [BANKS-1:0]                   bank_release_valid;
  logic [BANKS-1:0][WID_W-1:0]        bank_release_id;
  logic [BANKS-1:0]                   release_valid;
  logic [BANKS-1:0][WID_W-1:0]        release_id;
  logic [BANKS-1:0]                   cache_error;
  logic [BANKS-1:0]                   bank_error;

  // MBIST
  logic                               march_run;
  logic                               march_we;
  logic                               march_re;
  logic [MBIST_ADDR_W-1:0]            march_addr;
  logic                               march_invert;
  logic                               march_checker;
  logic                               mbist_run;
  logic                               mbist_we;
  logic                               mbist_re;
  logic [MBIST_ADDR_W-1:0]            mbist_addr;
  logic                               mbist_invert;
  logic                               mbist_checker;
  logic [FABRIC_MACROS-1:0]           fab_mbist_fail;
  logic [BANKS-1:0][BANK_MACROS-1:0]  bank_mbist_fail;
  logic [MACROS-1:0]                  fail_flags;
  logic [MACROS-1:0]                  mbist_result;
  logic                               unused_top_scan_in;

  // RESET DISTRIBUTION
  // The partitions register this again at their pins, so the top logic
  // leaves reset one cycle ahead of them.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // FABRIC
  riu_fabric u_fabric (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fab_in_valid   (fab_in_valid),
    .fab_in_flit    (fab_in_flit),
    .fab_in_ready   (fab_in_ready),
    .fab_in_credit  (fab_in_credit),
    .fab_out_valid  (fab_out_valid),
    .fab_out_flit   (fab_out_flit),
    .fab_out_ready  (fab_out_ready),
    .fab_out_credit (fab_out_credit),
    .req0_valid     (fab_req0_valid),
    .req0_mask      (fab_req0_mask),
    .req0_op        (fab_req0_op),
    .req0_tag       (fab_req0_tag),
    .req0_addr      (fab_req0_addr),
    .req0_data      (fab_req0_data),
    .req0_wid       (fab_req0_wid),
    .req1_valid     (fab_req1_valid),
    .req1_mask      (fab_req1_mask),
    .req1_op        (fab_req1_op),
    .req1_tag       (fab_req1_tag),
    .req1_addr      (fab_req1_addr),
    .req1_data      (fab_req1_data),
    .req1_wid       (fab_req1_wid),
    .req_credit     (fab_req_credit),
    .rsp0_valid     (fab_rsp0_valid),
    .rsp0_op        (fab_rsp0_op),
    .rsp0_tag       (fab_rsp0_tag),
    .rsp0_data      (fab_rsp0_data),
    .rsp1_valid     (fab_rsp1_valid),
    .rsp1_op        (fab_rsp1_op),
    .rsp1_tag       (fab_rsp1_tag),
    .rsp1_data      (fab_rsp1_data),
    .rsp_credit     (fab_rsp_credit),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .bank_error     (bank_error),
    .mbist_run      (mbist_run),
    .mbist_we       (mbist_we),
    .mbist_re       (mbist_re),
    .mbist_addr     (mbist_addr),
    .mbist_invert   (mbist_invert),
    .mbist_checker  (mbist_checker),
    .mbist_fail     (fab_mbist_fail),
    .mbist_done     (bist_done),
    .mbist_result   (mbist_result),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[FABRIC_SCAN_LSB +: FABRIC_SCAN_CHAINS]),
    .scan_out       (scan_out[FABRIC_SCAN_LSB +: FABRIC_SCAN_CHAINS])
  );

  // BANKS
  riu_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_index       (2'd0),
    .req0_valid       (bank_req0_valid),
    .req0_mask        (bank_req0_mask),
    .req0_op          (bank_req0_op),
    .req0_tag         (bank_req0_tag),
    .req0_addr        (bank_req0_addr),
    .req0_data        (bank_req0_data),
    .req0_wid         (bank_req0_wid),
    .req1_valid       (bank_req1_valid),
    .req1_mask        (bank_req1_mask),
    .req1_op          (bank_req1_op),
    .req1_tag         (bank_req1_tag),
    .req1_addr        (bank_req1_addr),
    .req1_data        (bank_req1_data),
    .req1_wid         (bank_req1_wid),
    .req_credit       (bank_req_credit[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_op           (bank_rsp_op[0]),
    .rsp_tag          (bank_rsp_tag[0]),
    .rsp_data         (bank_rsp_data[0]),
    .rsp_credit       (bank_rsp_credit[0]),
    .release_valid    (bank_release_valid[0]),
    .release_id       (bank_release_id[0]),
    .release_in_valid (release_valid),
    .release_in_id    (release_id),
    .cache_req_valid  (cache0_req_valid),
    .cache_req_op     (cache0_req_op),
    .cache_req_addr   (cache0_req_addr),
    .cache_req_id     (cache0_req_id),
    .cache_req_beat   (cache0_req_beat),
    .cache_req_data   (cache0_req_data),
    .cache_req_credit (cache0_req_credit),
    .cache_rsp_valid  (cache0_rsp_valid),
    .cache_rsp_op     (cache0_rsp_op),
    .cache_rsp_id     (cache0_rsp_id),
    .cache_rsp_beat   (cache0_rsp_beat),
    .cache_rsp_data   (cache0_rsp_data),
    .cache_error      (cache_error[0]),
    .mbist_run        (mbist_run),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_invert     (mbist_invert),
    .mbist_checker    (mbist_checker),
    .mbist_fail       (bank_mbist_fail[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  riu_bank u_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_index       (2'd1),
    .req0_valid       (bank_req0_valid),
    .req0_mask        (bank_req0_mask),
    .req0_op          (bank_req0_op),
    .req0_tag         (bank_req0_tag),
    .req0_addr        (bank_req0_addr),
    .req0_data        (bank_req0_data),
    .req0_wid         (bank_req0_wid),
    .req1_valid       (bank_req1_valid),
    .req1_mask        (bank_req1_mask),
    .req1_op          (bank_req1_op),
    .req1_tag         (bank_req1_tag),
    .req1_addr        (bank_req1_addr),
    .req1_data        (bank_req1_data),
    .req1_wid         (bank_req1_wid),
    .req_credit       (bank_req_credit[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_op           (bank_rsp_op[1]),
    .rsp_tag          (bank_rsp_tag[1]),
    .rsp_data         (bank_rsp_data[1]),
    .rsp_credit       (bank_rsp_credit[1]),
    .release_valid    (bank_release_valid[1]),
    .release_id       (bank_release_id[1]),
    .release_in_valid (release_valid),
    .release_in_id    (release_id),
    .cache_req_valid  (cache1_req_valid),
    .cache_req_op     (cache1_req_op),
    .cache_req_addr   (cache1_req_addr),
    .cache_req_id     (cache1_req_id),
    .cache_req_beat   (cache1_req_beat),
    .cache_req_data   (cache1_req_data),
    .cache_req_credit (cache1_req_credit),
    .cache_rsp_valid  (cache1_rsp_valid),
    .cache_rsp_op     (cache1_rsp_op),
    .cache_rsp_id     (cache1_rsp_id),
    .cache_rsp_beat   (cache1_rsp_beat),
    .cache_rsp_data   (cache1_rsp_data),
    .cache_error      (cache_error[1]),
    .mbist_run        (mbist_run),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_invert     (mbist_invert),
    .mbist_checker    (mbist_checker),
    .mbist_fail       (bank_mbist_fail[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  riu_bank u_bank2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_index       (2'd2),
    .req0_valid       (bank_req0_valid),
    .req0_mask        (bank_req0_mask),
    .req0_op          (bank_req0_op),
    .req0_tag         (bank_req0_tag),
    .req0_addr        (bank_req0_addr),
    .req0_data        (bank_req0_data),
    .req0_wid         (bank_req0_wid),
    .req1_valid       (bank_req1_valid),
    .req1_mask        (bank_req1_mask),
    .req1_op          (bank_req1_op),
    .req1_tag         (bank_req1_tag),
    .req1_addr        (bank_req1_addr),
    .req1_data        (bank_req1_data),
    .req1_wid         (bank_req1_wid),
    .req_credit       (bank_req_credit[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_op           (bank_rsp_op[2]),
    .rsp_tag          (bank_rsp_tag[2]),
    .rsp_data         (bank_rsp_data[2]),
    .rsp_credit       (bank_rsp_credit[2]),
    .release_valid    (bank_release_valid[2]),
    .release_id       (bank_release_id[2]),
    .release_in_valid (release_valid),
    .release_in_id    (release_id),
    .cache_req_valid  (cache2_req_valid),
    .cache_req_op     (cache2_req_op),
    .cache_req_addr   (cache2_req_addr),
    .cache_req_id     (cache2_req_id),
    .cache_req_beat   (cache2_req_beat),
    .cache_req_data   (cache2_req_data),
    .cache_req_credit (cache2_req_credit),
    .cache_rsp_valid  (cache2_rsp_valid),
    .cache_rsp_op     (cache2_rsp_op),
    .cache_rsp_id     (cache2_rsp_id),
    .cache_rsp_beat   (cache2_rsp_beat),
    .cache_rsp_data   (cache2_rsp_data),
    .cache_error      (cache_error[2]),
    .mbist_run        (mbist_run),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_invert     (mbist_invert),
    .mbist_checker    (mbist_checker),
    .mbist_fail       (bank_mbist_fail[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  riu_bank u_bank3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_index       (2'd3),
    .req0_valid       (bank_req0_valid),
    .req0_mask        (bank_req0_mask),
    .req0_op          (bank_req0_op),
    .req0_tag         (bank_req0_tag),
    .req0_addr        (bank_req0_addr),
    .req0_data        (bank_req0_data),
    .req0_wid         (bank_req0_wid),
    .req1_valid       (bank_req1_valid),
    .req1_mask        (bank_req1_mask),
    .req1_op          (bank_req1_op),
    .req1_tag         (bank_req1_tag),
    .req1_addr        (bank_req1_addr),
    .req1_data        (bank_req1_data),
    .req1_wid         (bank_req1_wid),
    .req_credit       (bank_req_credit[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_op           (bank_rsp_op[3]),
    .rsp_tag          (bank_rsp_tag[3]),
    .rsp_data         (bank_rsp_data[3]),
    .rsp_credit       (bank_rsp_credit[3]),
    .release_valid    (bank_release_valid[3]),
    .release_id       (bank_release_id[3]),
    .release_in_valid (release_valid),
    .release_in_id    (release_id),
    .cache_req_valid  (cache3_req_valid),
    .cache_req_op     (cache3_req_op),
    .cache_req_addr   (cache3_req_addr),
    .cache_req_id     (cache3_req_id),
    .cache_req_beat   (cache3_req_beat),
    .cache_req_data   (cache3_req_data),
    .cache_req_credit (cache3_req_credit),
    .cache_rsp_valid  (cache3_rsp_valid),
    .cache_rsp_op     (cache3_rsp_op),
    .cache_rsp_id     (cache3_rsp_id),
    .cache_rsp_beat   (cache3_rsp_beat),
    .cache_rsp_data   (cache3_rsp_data),
    .cache_error      (cache_error[3]),
    .mbist_run        (mbist_run),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_invert     (mbist_invert),
    .mbist_checker    (mbist_checker),
    .mbist_fail       (bank_mbist_fail[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out         (scan_out[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // REQUEST CROSSBAR
  riu_xbar u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req0_valid      (fab_req0_valid),
    .req0_mask       (fab_req0_mask),
    .req0_op         (fab_req0_op),
    .req0_tag        (fab_req0_tag),
    .req0_addr       (fab_req0_addr),
    .req0_data       (fab_req0_data),
    .req0_wid        (fab_req0_wid),
    .req1_valid      (fab_req1_valid),
    .req1_mask       (fab_req1_mask),
    .req1_op         (fab_req1_op),
    .req1_tag        (fab_req1_tag),
    .req1_addr       (fab_req1_addr),
    .req1_data       (fab_req1_data),
    .req1_wid        (fab_req1_wid),
    .bank_req0_valid (bank_req0_valid),
    .bank_req0_mask  (bank_req0_mask),
    .bank_req0_op    (bank_req0_op),
    .bank_req0_tag   (bank_req0_tag),
    .bank_req0_addr  (bank_req0_addr),
    .bank_req0_data  (bank_req0_data),
    .bank_req0_wid   (bank_req0_wid),
    .bank_req1_valid (bank_req1_valid),
    .bank_req1_mask  (bank_req1_mask),
    .bank_req1_op    (bank_req1_op),
    .bank_req1_tag   (bank_req1_tag),
    .bank_req1_addr  (bank_req1_addr),
    .bank_req1_data  (bank_req1_data),
    .bank_req1_wid   (bank_req1_wid)
  );

  riu_station #(
    .WIDTH (BANKS),
    .RESET (1'b1)
  ) u_credit_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       (bank_req_credit),
    .q       (fab_req_credit)
  );

  // RESPONSE MERGE
  riu_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_op     (bank_rsp_op),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_credit (bank_rsp_credit),
    .rsp0_valid      (fab_rsp0_valid),
    .rsp0_op         (fab_rsp0_op),
    .rsp0_tag        (fab_rsp0_tag),
    .rsp0_data       (fab_rsp0_data),
    .rsp1_valid      (fab_rsp1_valid),
    .rsp1_op         (fab_rsp1_op),
    .rsp1_tag        (fab_rsp1_tag),
    .rsp1_data       (fab_rsp1_data),
    .rsp_credit      (fab_rsp_credit)
  );

  // RELEASE BROADCAST
  // One station feeds every bank and the dispatch, so a release lands
  // everywhere in the same cycle, the owning bank included.
  riu_station #(
    .WIDTH (BANKS),
    .RESET (1'b1)
  ) u_release_valid_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       (bank_release_valid),
    .q       (release_valid)
  );

  riu_station #(
    .WIDTH (BANKS * WID_W)
  ) u_release_id_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       (bank_release_id),
    .q       (release_id)
  );

  // CACHE ERRORS
  riu_station #(
    .WIDTH (BANKS),
    .RESET (1'b1)
  ) u_error_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       (cache_error),
    .q       (bank_error)
  );

  // MBIST
  riu_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_start    (bist_start),
    .fail_flags    (fail_flags),
    .mbist_run     (march_run),
    .mbist_we      (march_we),
    .mbist_re      (march_re),
    .mbist_addr    (march_addr),
    .mbist_invert  (march_invert),
    .mbist_checker (march_checker),
    .mbist_done    (bist_done),
    .mbist_result  (mbist_result),
    .mbist_fail    (bist_fail)
  );

  // The run bit resets high, so no partition sees a gap in it between reset
  // and the start decision and none returns a credit early.
  riu_station #(
    .WIDTH       (3),
    .RESET       (1'b1),
    .RESET_VALUE (3'b100)
  ) u_mbist_control_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       ({march_run, march_we, march_re}),
    .q       ({mbist_run, mbist_we, mbist_re})
  );

  riu_station #(
    .WIDTH (MBIST_ADDR_W + 2)
  ) u_mbist_data_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       ({march_addr, march_invert, march_checker}),
    .q       ({mbist_addr, mbist_invert, mbist_checker})
  );

  riu_station #(
    .WIDTH (MACROS)
  ) u_fail_station (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (1'b1),
    .d       ({bank_mbist_fail, fab_mbist_fail}),
    .q       (fail_flags)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = '0;
  assign unused_top_scan_in = ^scan_in[TOP_SCAN_LSB +: TOP_SCAN_CHAINS];

endmodule
