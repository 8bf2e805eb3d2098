// March C- controller for every SRAM of the unit.
module riu_mbist
  import riu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_start,
  input  logic [MACROS-1:0]       fail_flags,

  // BROADCAST TO THE COLLARS
  output logic                    mbist_run,
  output logic                    mbist_we,
  output logic                    mbist_re,
  output logic [MBIST_ADDR_W-1:0] mbist_addr,
  output logic                    mbist_invert,
  output logic                    mbist_checker,

  // RESULT
  output logic                    mbist_done,
  output logic [MACROS-1:0]       mbist_result,
  output logic                    mbist_fail
);

  typedef enum logic [1:0] {
    START_WAIT,
    MARCH,
    DRAIN,
    IDLE
  } state_t;

  localparam int START_CYCLE = 8;
  // Covers the bus station, the partition pin registers, the collar and
  // capture stages, the sticky flags and the return station, with margin.
  localparam int DRAIN_CYCLES = 32;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t                  state;
  logic [2:0]              element;
  logic                    write_phase;
  logic                    checkerboard;
  logic [MBIST_ADDR_W-1:0] address;
  logic                    two_ops;
  logic                    descending;
  logic                    next_descending;
  logic                    reading;
  logic                    op_last;
  logic                    address_last;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign reading = element == LAST_ELEMENT || (two_ops && !write_phase);
  assign op_last = !two_ops || write_phase;
  assign address_last = descending ? address == '0 : address == '1;

  // SEQUENCE
  // The address register also counts the cycles of the start wait and the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START_WAIT;
      element <= '0;
      write_phase <= 1'b0;
      checkerboard <= 1'b0;
      address <= '0;
      mbist_done <= 1'b0;
      mbist_result <= '0;
      mbist_fail <= 1'b0;
    end else begin
      case (state)
        START_WAIT: begin
          address <= address + 1'b1;
          if (address == MBIST_ADDR_W'(START_CYCLE - 1)) begin
            address <= '0;
            state <= bist_start ? MARCH : IDLE;
          end
        end

        MARCH: begin
          write_phase <= !op_last;
          if (op_last) begin
            if (!address_last) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 1'b1;
              address <= next_descending ? '1 : '0;
            end else if (!checkerboard) begin
              element <= '0;
              checkerboard <= 1'b1;
              address <= '0;
            end else begin
              state <= DRAIN;
              address <= '0;
            end
          end
        end

        DRAIN: begin
          address <= address + 1'b1;
          if (address == MBIST_ADDR_W'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            mbist_done <= 1'b1;
            mbist_result <= fail_flags;
            mbist_fail <= |fail_flags;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // BUS DECODE
  assign mbist_run = state != IDLE;
  assign mbist_we = state == MARCH && !reading;
  assign mbist_re = state == MARCH && reading;
  assign mbist_addr = address;
  assign mbist_invert = reading ? !element[0] : element[0];
  assign mbist_checker = checkerboard;

endmodule
