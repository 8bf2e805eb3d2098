// Pointers, read-ahead stage and MBIST compare of a 64-flit buffer.
module fab_buffer
  import riu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // WRITE SIDE
  input  logic              push,
  input  logic              push_taken,      // the pushed flit also left through the bypass
  output logic              empty,

  // READ SIDE
  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  // MACRO PORTS
  output logic              ram_ren,
  output logic [5:0]        ram_raddr,
  output logic              ram_wen,
  output logic [5:0]        ram_waddr,
  input  logic [FLIT_W-1:0] ram_rd_data,

  // MBIST
  input  logic              bist_read,       // read at the macro pins this cycle
  input  logic [1:0]        bist_expect,     // expected odd and even bit of that read
  output logic [3:0]        bist_fail
);

  localparam int STAGES = 3;
  localparam int WORD_W = 64;

  logic [6:0]        stored;                 // flits held in the macros
  logic [5:0]        read_pointer;
  logic [5:0]        write_pointer;
  logic              in_flight;              // read data on the macro outputs
  logic [1:0]        staged;                 // flits held in the stage
  logic [1:0]        stage_write;
  logic [1:0]        stage_read;
  logic              room;
  logic              issue;
  logic              taken;                  // the head left, from the stage or the bypass
  logic              last_one;
  logic [STAGES-1:0] stage_load;
  logic [FLIT_W-1:0] stage [STAGES];
  logic              bist_read_d1;
  logic              bist_read_d2;
  logic [1:0]        bist_expect_d1;
  logic [1:0]        bist_expect_d2;
  logic [WORD_W-1:0] expect_word;

  // READ AHEAD
  // Reads are issued from registered counts only, so the consumer's pop never
  // reaches the macro pins. Three stage registers keep one flit a cycle.
  assign room = staged == 2'd0 || staged == 2'd1 || (staged == 2'd2 && !in_flight);
  assign issue = stored != '0 && room;

  assign ram_ren = issue;
  assign ram_raddr = read_pointer;
  assign ram_wen = push;
  assign ram_waddr = write_pointer;

  assign head_valid = staged != 2'd0;
  always_comb begin
    case (stage_read)
      2'd1: head_flit = stage[1];
      2'd2: head_flit = stage[2];
      default: head_flit = stage[0];
    endcase
  end

  // POINTERS AND COUNTS
  // The empty flag is a register of its own, because it selects the head of a
  // 256-bit mux. The pop arrives late, so it only picks between two outcomes.
  assign taken = pop || push_taken;
  assign last_one = stored == '0 && !in_flight && staged == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      in_flight <= 1'b0;
      staged <= '0;
      stage_write <= '0;
      stage_read <= '0;
    end else begin
      empty <= taken ? empty || (last_one && !push) : empty && !push;
      stored <= push_taken ? '0 : stored + 7'(push) - 7'(issue);
      write_pointer <= write_pointer + 6'(push);
      read_pointer <= read_pointer + 6'(issue || push_taken);
      in_flight <= issue;
      staged <= staged + 2'(in_flight) - 2'(pop);
      if (in_flight) begin
        stage_write <= stage_write == 2'd2 ? 2'd0 : stage_write + 2'd1;
      end
      if (pop) begin
        stage_read <= stage_read == 2'd2 ? 2'd0 : stage_read + 2'd1;
      end
    end
  end

  // STAGE REGISTERS
  // Read data goes straight into the stage, which is also the MBIST compare point.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic              gated_clk;
    logic [FLIT_W-1:0] flit;

    if (i == 0) begin : g_bist
      assign stage_load[i] = (in_flight && stage_write == 2'(i)) || bist_read_d1;
    end else begin : g_func
      assign stage_load[i] = in_flight && stage_write == 2'(i);
    end

    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit <= ram_rd_data;
    end

    assign stage[i] = flit;
  end

  // MBIST COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_d1 <= 1'b0;
      bist_read_d2 <= 1'b0;
    end else begin
      bist_read_d1 <= bist_read;
      bist_read_d2 <= bist_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect_d1 <= bist_expect;
    bist_expect_d2 <= bist_expect_d1;
  end

  assign expect_word = {(WORD_W / 2){bist_expect_d2}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_read_d2) begin
      for (int m = 0; m < 4; m++) begin
        bist_fail[m] <= bist_fail[m] | (|(stage[0][m*WORD_W +: WORD_W] ^ expect_word));
      end
    end
  end

endmodule
