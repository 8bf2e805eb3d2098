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
  input  logic [DATA_W-1:0]       rsp0_data,
  input  logic                    rsp1_valid,
  input  logic [OP_W-1:0]         rsp1_op,
  input  logic [TAG_W-1:0]        rsp1_tag,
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

  logic                      rst_n_in;       // partition reset after its pin register
  logic                      bist_run;
  logic                      bist_we;
  logic                      bist_re;
  logic [MBIST_ADDR_W-1:0]   bist_addr;
  logic                      bist_invert;
  logic                      bist_checker;
  logic                      bist_ren;
  logic                      bist_wen;
  logic [1:0]                bist_expect;
  logic [63:0]               bist_wd;
  logic                      head_valid;
  logic [FLIT_W-1:0]         head_flit;
  logic                      pop;
  logic                      link_drop;
  logic                      config_ready;
  logic [1:0]                config_capture;
  logic [1:0]                offer_valid;
  logic [1:0][SLOT_W-1:0]    offer_slot;
  logic [1:0]                take;

  // RESET AND MBIST PIN REGISTERS
  // mbist_run resets high so that no credit leaves before the controller has
  // been sampled.
  always_ff @(posedge clk) begin
    rst_n_in <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      bist_run <= 1'b1;
    end else begin
      bist_run <= mbist_run;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= mbist_we;
    bist_re <= mbist_re;
    bist_addr <= mbist_addr;
    bist_invert <= mbist_invert;
    bist_checker <= mbist_checker;
  end

  // MBIST PATTERN
  // The 64-word macros take part only in the lowest quarter of the address range.
  assign bist_ren = bist_re && bist_addr[7:6] == 2'b00;
  assign bist_wen = bist_we && bist_addr[7:6] == 2'b00;
  assign bist_expect[0] = (bist_checker && bist_addr[0]) ^ bist_invert;
  assign bist_expect[1] = (bist_checker && !bist_addr[0]) ^ bist_invert;
  assign bist_wd = {32{bist_expect}};

  // UNITS
  fab_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .fab_in_valid  (fab_in_valid),
    .fab_in_flit   (fab_in_flit),
    .fab_in_ready  (fab_in_ready),
    .fab_in_credit (fab_in_credit),
    .head_valid    (head_valid),
    .head_flit     (head_flit),
    .pop           (pop),
    .link_drop     (link_drop),
    .bist_run      (bist_run),
    .bist_ren      (bist_ren),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_addr[5:0]),
    .bist_wd       (bist_wd),
    .bist_expect   (bist_expect),
    .bist_fail     (mbist_fail[3:0])
  );

  fab_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n_in),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_flit      (head_flit),
    .pop            (pop),
    .config_ready   (config_ready),
    .config_capture (config_capture),
    .req0_valid     (req0_valid),
    .req0_mask      (req0_mask),
    .req0_op        (req0_op),
    .req0_tag       (req0_tag),
    .req0_addr      (req0_addr),
    .req0_data      (req0_data),
    .req0_wid       (req0_wid),
    .req1_valid     (req1_valid),
    .req1_mask      (req1_mask),
    .req1_op        (req1_op),
    .req1_tag       (req1_tag),
    .req1_addr      (req1_addr),
    .req1_data      (req1_data),
    .req1_wid       (req1_wid),
    .req_credit     (req_credit),
    .release_valid  (release_valid),
    .release_id     (release_id)
  );

  fab_config u_config (
    .clk          (clk),
    .rst_n        (rst_n_in),
    .scan_en      (scan_en),
    .capture      (config_capture),
    .head_flit    (head_flit),
    .ready        (config_ready),
    .offer_valid  (offer_valid),
    .offer_slot   (offer_slot),
    .take         (take),
    .link_up      (fab_in_ready),
    .link_drop    (link_drop),
    .bank_error   (bank_error),
    .mbist_done   (mbist_done),
    .mbist_result (mbist_result)
  );

  fab_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .fab_out_valid  (fab_out_valid),
    .fab_out_flit   (fab_out_flit),
    .fab_out_ready  (fab_out_ready),
    .fab_out_credit (fab_out_credit),
    .rsp0_valid     (rsp0_valid),
    .rsp0_op        (rsp0_op),
    .rsp0_tag       (rsp0_tag),
    .rsp0_data      (rsp0_data),
    .rsp1_valid     (rsp1_valid),
    .rsp1_op        (rsp1_op),
    .rsp1_tag       (rsp1_tag),
    .rsp1_data      (rsp1_data),
    .rsp_credit     (rsp_credit),
    .offer_valid    (offer_valid),
    .offer_slot     (offer_slot),
    .take           (take),
    .bist_run       (bist_run),
    .bist_ren       (bist_ren),
    .bist_wen       (bist_wen),
    .bist_addr      (bist_addr[5:0]),
    .bist_wd        (bist_wd),
    .bist_expect    (bist_expect),
    .bist_fail      (mbist_fail[7:4])
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
