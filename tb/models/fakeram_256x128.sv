// Simulation model of the fakeram_256x128 single-port SRAM, with one optional fault.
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
  int            seen_generation = -1;
  bit            seen_enable = 1'b0;
  string         path;

  initial begin
    path = $sformatf("%m");
  end

  // READ BEFORE WRITE
  // The selection is a string search, so it is redone only when the fault settings change.
  always @(posedge clk) begin
    if (seen_generation != riu_sram_fault_pkg::generation || seen_enable != riu_sram_fault_pkg::stuck_enable) begin
      seen_generation = riu_sram_fault_pkg::generation;
      seen_enable = riu_sram_fault_pkg::stuck_enable;
      stuck_here = riu_sram_fault_pkg::selects(path);
    end
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (stuck_here && riu_sram_fault_pkg::fault_kind == riu_sram_fault_pkg::STUCK_OUTPUT &&
          int'(addr_in) == riu_sram_fault_pkg::stuck_word) begin
        rd_out[riu_sram_fault_pkg::stuck_bit] <= riu_sram_fault_pkg::stuck_value;
      end
      if (we_in) begin
        mem[addr_in] <= 128'(riu_sram_fault_pkg::stored(stuck_here, int'(addr_in), 128'(mem[addr_in]), 128'(wd_in)));
        if (stuck_here && riu_sram_fault_pkg::fault_kind == riu_sram_fault_pkg::WRITE_THROUGH) rd_out <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
