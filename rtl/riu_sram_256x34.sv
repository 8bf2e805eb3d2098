// Single-port 256x34 tag SRAM with its MBIST input mux.
module riu_sram_256x34 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [33:0]  bist_wd,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [33:0]  wd,
  output logic [33:0]  rd_data
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [33:0]  macro_wd;

  // TEST MUX
  // Test mode holds the macro idle so that it stays a black box in scan.
  assign macro_ce = ~test_mode & (bist_sel ? bist_ce : ce);
  assign macro_we = ~test_mode & (bist_sel ? bist_we : we);
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wd = bist_sel ? bist_wd : wd;

  fakeram7_256x34 u_macro (
    .rd_out  (rd_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
