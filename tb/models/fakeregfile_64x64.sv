// Simulation model of the fakeregfile_64x64 two-port register file, with one optional fault.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  logic [63:0] mem [0:63];
  logic        stuck_here;
  int          seen_generation = -1;
  bit          seen_enable = 1'b0;
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // WRITE PORT, BIT MASKED
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= 64'(riu_sram_fault_pkg::stored(stuck_here, int'(waddr_in), 128'(mem[waddr_in]),
                                                   128'((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in))));
    end
  end

  // READ PORT, OLD DATA ON A SAME-CYCLE WRITE
  // The selection is a string search, so it is redone only when the fault settings change.
  always @(posedge rclk) begin
    if (seen_generation != riu_sram_fault_pkg::generation || seen_enable != riu_sram_fault_pkg::stuck_enable) begin
      seen_generation = riu_sram_fault_pkg::generation;
      seen_enable = riu_sram_fault_pkg::stuck_enable;
      stuck_here = riu_sram_fault_pkg::selects(path);
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck_here && riu_sram_fault_pkg::fault_kind == riu_sram_fault_pkg::STUCK_OUTPUT &&
          int'(raddr_in) == riu_sram_fault_pkg::stuck_word) begin
        rdata_out[riu_sram_fault_pkg::stuck_bit] <= riu_sram_fault_pkg::stuck_value;
      end
    end else begin
      rdata_out <= 'x;
    end
  end
endmodule
