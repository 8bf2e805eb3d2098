// Two-port 64x64 flit buffer register file with its MBIST input mux.
module riu_regfile_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        bist_sel,
  input  logic        bist_ren,
  input  logic        bist_wen,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wd,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rd_data,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wd
);

  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wd;

  // TEST MUX
  // Test mode holds both ports idle so that the macro stays a black box in scan.
  assign macro_ren = ~test_mode & (bist_sel ? bist_ren : ren);
  assign macro_wen = ~test_mode & (bist_sel ? bist_wen : wen);
  assign macro_raddr = bist_sel ? bist_addr : raddr;
  assign macro_waddr = bist_sel ? bist_addr : waddr;
  assign macro_wd = bist_sel ? bist_wd : wd;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wd),
    .wmask_in  ({64{1'b1}})
  );

endmodule
