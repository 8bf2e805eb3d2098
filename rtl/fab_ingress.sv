// Fabric input register, ingress flit buffer and link credit return.
module fab_ingress
  import riu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // FABRIC LINK IN
  input  logic              fab_in_valid,
  input  logic [FLIT_W-1:0] fab_in_flit,
  output logic              fab_in_ready,
  output logic              fab_in_credit,

  // TO DISPATCH
  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  // TO CONFIGURATION
  output logic              link_drop,

  // MBIST
  input  logic              bist_run,
  input  logic              bist_ren,
  input  logic              bist_wen,
  input  logic [5:0]        bist_addr,
  input  logic [63:0]       bist_wd,
  input  logic [1:0]        bist_expect,
  output logic [3:0]        bist_fail
);

  localparam logic [6:0] LINK_CREDITS = 7'd64;

  logic              in_valid;
  logic [FLIT_W-1:0] in_flit;
  logic              in_gated_clk;
  logic [6:0]        owed;                   // freed slots not yet credited
  logic [6:0]        held;                   // credits the sender holds
  logic              credit_next;
  logic              accept;
  logic              buffer_empty;
  logic              buffer_head_valid;
  logic [FLIT_W-1:0] buffer_head_flit;
  logic              ram_ren;
  logic [5:0]        ram_raddr;
  logic              ram_wen;
  logic [5:0]        ram_waddr;
  logic [FLIT_W-1:0] ram_rd_data;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fab_in_valid && fab_in_ready;
    end
  end

  riu_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (fab_in_valid && fab_in_ready),
    .scan_en   (scan_en),
    .gated_clk (in_gated_clk)
  );

  always_ff @(posedge in_gated_clk) begin
    in_flit <= fab_in_flit;
  end

  // LINK CREDITS
  // A credit counts as held from the cycle it is driven, so a flit can never be
  // dropped because of the sender's own turnaround.
  assign credit_next = !bist_run && owed != '0;
  assign accept = in_valid && held != '0;
  assign link_drop = in_valid && held == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= LINK_CREDITS;
      held <= '0;
      fab_in_credit <= 1'b0;
      fab_in_ready <= 1'b0;
    end else begin
      owed <= pop ? owed + 7'(!credit_next) : owed - 7'(credit_next);
      held <= held + 7'(credit_next) - 7'(accept);
      fab_in_credit <= credit_next;
      fab_in_ready <= fab_in_ready || credit_next;
    end
  end

  // BUFFER
  // Every accepted flit is written, even when the dispatch takes it at once, so
  // the late dispatch decision never reaches the macro write enable.
  fab_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (accept),
    .push_taken  (pop && buffer_empty),
    .empty       (buffer_empty),
    .head_valid  (buffer_head_valid),
    .head_flit   (buffer_head_flit),
    .pop         (pop && !buffer_empty),
    .ram_ren     (ram_ren),
    .ram_raddr   (ram_raddr),
    .ram_wen     (ram_wen),
    .ram_waddr   (ram_waddr),
    .ram_rd_data (ram_rd_data),
    .bist_read   (bist_ren),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  assign head_valid = buffer_empty ? accept : buffer_head_valid;
  assign head_flit = buffer_empty ? in_flit : buffer_head_flit;

  // MACROS
  riu_regfile_64x64 u_ingress_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ren  (bist_ren),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd),
    .ren       (ram_ren),
    .raddr     (ram_raddr),
    .rd_data   (ram_rd_data[63:0]),
    .wen       (ram_wen),
    .waddr     (ram_waddr),
    .wd        (in_flit[63:0])
  );

  riu_regfile_64x64 u_ingress_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ren  (bist_ren),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd),
    .ren       (ram_ren),
    .raddr     (ram_raddr),
    .rd_data   (ram_rd_data[127:64]),
    .wen       (ram_wen),
    .waddr     (ram_waddr),
    .wd        (in_flit[127:64])
  );

  riu_regfile_64x64 u_ingress_ram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ren  (bist_ren),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd),
    .ren       (ram_ren),
    .raddr     (ram_raddr),
    .rd_data   (ram_rd_data[191:128]),
    .wen       (ram_wen),
    .waddr     (ram_waddr),
    .wd        (in_flit[191:128])
  );

  riu_regfile_64x64 u_ingress_ram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .bist_sel  (bist_run),
    .bist_ren  (bist_ren),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd),
    .ren       (ram_ren),
    .raddr     (ram_raddr),
    .rd_data   (ram_rd_data[255:192]),
    .wen       (ram_wen),
    .waddr     (ram_waddr),
    .wd        (in_flit[255:192])
  );

endmodule
