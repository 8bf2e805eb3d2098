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

  logic                            rst_q;
  logic [1:0]                      bank_index_q;
  logic [1:0]                      arrive_write;
  logic [1:0][WID_W-1:0]           arrive_wid;
  logic [1:0][PAGE_W-1:0]          arrive_page;
  logic [1:0][PENDING_ENTRIES-1:0] arrive_wait;
  logic [PENDING_ENTRIES-1:0]      released;
  logic [PENDING_ENTRIES-1:0]      pending_valid;
  logic                            issue;
  logic                            pipe_retire;
  logic                            line_retire;
  logic                            rewind;
  logic                            init_credit;
  logic                            issue_ready;
  logic                            issue_ret;
  logic                            issue_foreign;
  logic [INDEX_W-1:0]              issue_index;
  logic [1:0]                      issue_array;
  logic                            head_inc;
  logic                            head_ret;
  logic                            head_foreign;
  logic [TAG_W-1:0]                head_tag;
  logic [LINE_TAG_W-1:0]           head_line_tag;
  logic [INDEX_W-1:0]              head_index;
  logic [1:0]                      head_array;
  logic                            issue_half;
  logic [DATA_W-1:0]               issue_operand;
  logic                            op_half;
  logic [DATA_W-1:0]               op_operand;
  logic                            line_busy;
  logic                            line_read;
  logic [3:0]                      line_data_write;
  logic                            line_tag_write;
  logic [INDEX_W-1:0]              line_index;
  logic [SLOT_W-1:0]               line_data;
  logic [LINE_TAG_W+1:0]           line_tag_word;
  logic [3:0][SLOT_W-1:0]          line_buffer;
  logic                            miss;
  logic [LINE_TAG_W+1:0]           tag_word;
  logic                            hit_release;
  logic [WID_W-1:0]                hit_release_id;
  logic [3:0]                      data_ce;
  logic [3:0]                      data_we;
  logic [INDEX_W-1:0]              array_addr;
  logic [SLOT_W-1:0]               data_wd;
  logic                            tag_ce;
  logic                            tag_we;
  logic [LINE_TAG_W+1:0]           tag_wd;
  logic [3:0][SLOT_W-1:0]          data_rd;
  logic [LINE_TAG_W+1:0]           tag_rd;
  logic                            bist_run;
  logic                            bist_ce;
  logic                            bist_we;
  logic [MBIST_ADDR_W-1:0]         bist_addr;
  logic [SLOT_W-1:0]               bist_data_wd;
  logic [LINE_TAG_W+1:0]           bist_tag_wd;
  logic                            bist_capture;

  // RESET AND STRAP REGISTERS
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    bank_index_q <= bank_index;
  end

  // REQUEST QUEUE
  bank_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_q),
    .bank_index       (bank_index_q),
    .req0_valid       (req0_valid),
    .req0_mask        (req0_mask),
    .req0_op          (req0_op),
    .req0_tag         (req0_tag),
    .req0_addr        (req0_addr),
    .req0_data        (req0_data),
    .req0_wid         (req0_wid),
    .req1_valid       (req1_valid),
    .req1_mask        (req1_mask),
    .req1_op          (req1_op),
    .req1_tag         (req1_tag),
    .req1_addr        (req1_addr),
    .req1_data        (req1_data),
    .req1_wid         (req1_wid),
    .req_credit       (req_credit),
    .arrive_write     (arrive_write),
    .arrive_wid       (arrive_wid),
    .arrive_page      (arrive_page),
    .arrive_wait      (arrive_wait),
    .released         (released),
    .pending_valid    (pending_valid),
    .issue            (issue),
    .retire           (pipe_retire | line_retire),
    .rewind           (rewind),
    .init_credit      (init_credit),
    .issue_ready      (issue_ready),
    .issue_ret        (issue_ret),
    .issue_foreign    (issue_foreign),
    .issue_index      (issue_index),
    .issue_array      (issue_array),
    .issue_half       (issue_half),
    .issue_operand    (issue_operand),
    .head_inc         (head_inc),
    .head_ret         (head_ret),
    .head_foreign     (head_foreign),
    .head_tag         (head_tag),
    .head_line_tag    (head_line_tag),
    .head_index       (head_index),
    .head_array       (head_array),
    .scan_en          (scan_en)
  );

  // PENDING TABLE
  bank_pending u_pending (
    .clk              (clk),
    .rst_n            (rst_q),
    .release_in_valid (release_in_valid),
    .release_in_id    (release_in_id),
    .arrive_write     (arrive_write),
    .arrive_wid       (arrive_wid),
    .arrive_page      (arrive_page),
    .arrive_wait      (arrive_wait),
    .released         (released),
    .pending_valid    (pending_valid),
    .scan_en          (scan_en)
  );

  // PIPELINE
  bank_pipe u_pipe (
    .clk              (clk),
    .rst_n            (rst_q),
    .issue_ready      (issue_ready),
    .issue_ret        (issue_ret),
    .issue_foreign    (issue_foreign),
    .issue_index      (issue_index),
    .issue_array      (issue_array),
    .issue_half       (issue_half),
    .issue_operand    (issue_operand),
    .issue            (issue),
    .retire           (pipe_retire),
    .head_inc         (head_inc),
    .head_ret         (head_ret),
    .head_foreign     (head_foreign),
    .head_tag         (head_tag),
    .head_line_tag    (head_line_tag),
    .head_index       (head_index),
    .head_array       (head_array),
    .line_busy        (line_busy),
    .line_read        (line_read),
    .line_data_write  (line_data_write),
    .line_tag_write   (line_tag_write),
    .line_index       (line_index),
    .line_data        (line_data),
    .line_tag_word    (line_tag_word),
    .miss             (miss),
    .op_half          (op_half),
    .op_operand       (op_operand),
    .tag_word         (tag_word),
    .hit_release      (hit_release),
    .hit_release_id   (hit_release_id),
    .tag_capture      (bist_capture),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .array_addr       (array_addr),
    .data_wd          (data_wd),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_wd           (tag_wd),
    .data_rd          (data_rd),
    .tag_rd           (tag_rd),
    .rsp_valid        (rsp_valid),
    .rsp_op           (rsp_op),
    .rsp_tag          (rsp_tag),
    .rsp_data         (rsp_data),
    .rsp_credit       (rsp_credit),
    .scan_en          (scan_en)
  );

  // LINE HANDLER AND CACHE PORT
  bank_line u_line (
    .clk              (clk),
    .rst_n            (rst_q),
    .bank_index       (bank_index_q),
    .miss             (miss),
    .tag_word         (tag_word),
    .hit_release      (hit_release),
    .hit_release_id   (hit_release_id),
    .head_inc         (head_inc),
    .head_ret         (head_ret),
    .head_wid         (head_tag[WID_W-1:0]),
    .head_line_tag    (head_line_tag),
    .head_index       (head_index),
    .head_array       (head_array),
    .op_half          (op_half),
    .op_operand       (op_operand),
    .busy             (line_busy),
    .retire           (line_retire),
    .rewind           (rewind),
    .init_credit      (init_credit),
    .line_read        (line_read),
    .line_data_write  (line_data_write),
    .line_tag_write   (line_tag_write),
    .line_index       (line_index),
    .line_data        (line_data),
    .line_tag_word    (line_tag_word),
    .data_rd          (data_rd),
    .bist_run         (bist_run),
    .bist_capture     (bist_capture),
    .line_buffer      (line_buffer),
    .release_valid    (release_valid),
    .release_id       (release_id),
    .cache_req_valid  (cache_req_valid),
    .cache_req_op     (cache_req_op),
    .cache_req_addr   (cache_req_addr),
    .cache_req_id     (cache_req_id),
    .cache_req_beat   (cache_req_beat),
    .cache_req_data   (cache_req_data),
    .cache_req_credit (cache_req_credit),
    .cache_rsp_valid  (cache_rsp_valid),
    .cache_rsp_op     (cache_rsp_op),
    .cache_rsp_id     (cache_rsp_id),
    .cache_rsp_beat   (cache_rsp_beat),
    .cache_rsp_data   (cache_rsp_data),
    .cache_error      (cache_error),
    .scan_en          (scan_en)
  );

  // MBIST COLLAR
  bank_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_q),
    .mbist_run        (mbist_run),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_invert     (mbist_invert),
    .mbist_checker    (mbist_checker),
    .mbist_fail       (mbist_fail),
    .bist_run         (bist_run),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data_wd     (bist_data_wd),
    .bist_tag_wd      (bist_tag_wd),
    .bist_capture     (bist_capture),
    .line_buffer      (line_buffer),
    .tag_word         (tag_word)
  );

  // COUNTER ARRAYS
  riu_sram_256x128 u_data_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_data_wd),
    .ce        (data_ce[0]),
    .we        (data_we[0]),
    .addr      (array_addr),
    .wd        (data_wd),
    .rd_data   (data_rd[0])
  );

  riu_sram_256x128 u_data_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_data_wd),
    .ce        (data_ce[1]),
    .we        (data_we[1]),
    .addr      (array_addr),
    .wd        (data_wd),
    .rd_data   (data_rd[1])
  );

  riu_sram_256x128 u_data_ram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_data_wd),
    .ce        (data_ce[2]),
    .we        (data_we[2]),
    .addr      (array_addr),
    .wd        (data_wd),
    .rd_data   (data_rd[2])
  );

  riu_sram_256x128 u_data_ram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_data_wd),
    .ce        (data_ce[3]),
    .we        (data_we[3]),
    .addr      (array_addr),
    .wd        (data_wd),
    .rd_data   (data_rd[3])
  );

  // TAG ARRAY
  riu_sram_256x34 u_tag_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_tag_wd),
    .ce        (tag_ce),
    .we        (tag_we),
    .addr      (array_addr),
    .wd        (tag_wd),
    .rd_data   (tag_rd)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule

