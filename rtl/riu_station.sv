// Register stage for the buses that run between the partitions.
module riu_station #(
  parameter int               WIDTH = 1,
  parameter bit               RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               CLOCK_GATE = 1'b0  // wide payloads load through a clock gate
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (CLOCK_GATE) begin : g_gated
    logic gated_clk;
    logic gate_enable;

    // A reset needs a clock edge, so it opens the gate too.
    if (RESET) begin : g_reset_open
      assign gate_enable = enable | ~rst_n;
    end else begin : g_enable_only
      logic unused_rst_n;
      assign unused_rst_n = rst_n;
      assign gate_enable = enable;
    end

    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (RESET) begin : g_reset
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          q <= RESET_VALUE;
        end else begin
          q <= d;
        end
      end
    end else begin : g_plain
      always_ff @(posedge gated_clk) begin
        q <= d;
      end
    end

  end else begin : g_enabled
    logic unused_scan_en;
    assign unused_scan_en = scan_en;

    if (RESET) begin : g_reset
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          q <= RESET_VALUE;
        end else if (enable) begin
          q <= d;
        end
      end
    end else begin : g_plain
      logic unused_rst_n;
      assign unused_rst_n = rst_n;

      always_ff @(posedge clk) begin
        if (enable) begin
          q <= d;
        end
      end
    end
  end

endmodule
