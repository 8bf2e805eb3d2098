// Simulation model of the fakeram_256x128 single-port SRAM, with one optional stuck bit.
module fakeram_256x128 (
  output logic [128-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [128-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);
  logic [128-1:0] mem [0:256-1];
  logic          stuck_here;
  string         path;

  initial begin
    path = $sformatf("%m");
  end

  always_comb begin
    stuck_here = riu_sram_fault_pkg::selects(path);
  end

  // READ BEFORE WRITE
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (stuck_here && int'(addr_in) == riu_sram_fault_pkg::stuck_word) begin
        rd_out[riu_sram_fault_pkg::stuck_bit] <= riu_sram_fault_pkg::stuck_value;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
