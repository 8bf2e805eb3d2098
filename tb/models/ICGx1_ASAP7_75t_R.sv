// Simulation model of the kit's integrated clock gate, for simulators that bring no cell models.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open_latched;

  always_latch begin
    if (!CLK) open_latched = ENA | SE;
  end

  assign GCLK = CLK & open_latched;
endmodule
