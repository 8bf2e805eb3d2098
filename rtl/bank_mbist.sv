// MBIST collar of the bank: input register, background, and compare in the capture registers.
module bank_mbist
  import riu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CONTROLLER BUS
  input  logic                    mbist_run,
  input  logic                    mbist_we,
  input  logic                    mbist_re,
  input  logic [MBIST_ADDR_W-1:0] mbist_addr,
  input  logic                    mbist_invert,
  input  logic                    mbist_checker,
  output logic [BANK_MACROS-1:0]  mbist_fail,

  // ARRAY TEST INPUTS
  output logic                    bist_run,
  output logic                    bist_ce,
  output logic                    bist_we,
  output logic [MBIST_ADDR_W-1:0] bist_addr,
  output logic [SLOT_W-1:0]       bist_data_wd,
  output logic [LINE_TAG_W+1:0]   bist_tag_wd,

  // CAPTURE REGISTERS
  output logic                    bist_capture,
  input  logic [3:0][SLOT_W-1:0]  line_buffer,
  input  logic [LINE_TAG_W+1:0]   tag_word
);

  logic       re_q;
  logic       invert_q;
  logic       checker_q;
  logic [1:0] background;                        // bit 0 for even bits, bit 1 for odd bits
  logic [1:0] expect_capture;
  logic [BANK_MACROS-1:0][1:0] expect_compare;
  logic       compare;
  logic [BANK_MACROS-1:0] mismatch;
  logic [BANK_MACROS-1:0] failed;

  // INPUT REGISTER
  // Reset selects the test inputs and holds them idle, because the controller starts every run from reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run <= 1'b1;
      bist_we <= 1'b0;
      re_q <= 1'b0;
    end else begin
      bist_run <= mbist_run;
      bist_we <= mbist_we;
      re_q <= mbist_re;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= mbist_addr;
    invert_q <= mbist_invert;
    checker_q <= mbist_checker;
  end

  // BACKGROUND
  assign background[0] = invert_q ^ (checker_q & bist_addr[0]);
  assign background[1] = invert_q ^ (checker_q & ~bist_addr[0]);
  assign bist_ce = re_q | bist_we;
  assign bist_data_wd = {(SLOT_W / 2){background}};
  assign bist_tag_wd = {((LINE_TAG_W + 2) / 2){background}};

  // COMPARE
  // Read data lands in the capture registers one cycle after the read, and is compared in the cycle after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_capture <= 1'b0;
      compare <= 1'b0;
    end else begin
      bist_capture <= bist_run & re_q;
      compare <= bist_capture;
    end
  end

  // Each macro has its own copy of the expected background, to split the fanout of the compare.
  always_ff @(posedge clk) begin
    expect_capture <= background;
    for (int n = 0; n < BANK_MACROS; n++) begin
      expect_compare[n] <= expect_capture;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mismatch[j] = line_buffer[j] != {(SLOT_W / 2){expect_compare[j]}};
    end
    mismatch[4] = tag_word != {((LINE_TAG_W + 2) / 2){expect_compare[4]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= '0;
      mbist_fail <= '0;
    end else begin
      failed <= compare ? mismatch : '0;
      mbist_fail <= mbist_fail | failed;
    end
  end

endmodule
