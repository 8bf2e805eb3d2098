// Response packing, egress flit buffer and the fabric output register.
module fab_egress
  import riu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // FABRIC LINK OUT
  output logic                   fab_out_valid,
  output logic [FLIT_W-1:0]      fab_out_flit,
  input  logic                   fab_out_ready,
  input  logic                   fab_out_credit,

  // RESPONSE LANES
  input  logic                   rsp0_valid,
  input  logic [OP_W-1:0]        rsp0_op,
  input  logic [TAG_W-1:0]       rsp0_tag,
  input  logic [DATA_W-1:0]      rsp0_data,
  input  logic                   rsp1_valid,
  input  logic [OP_W-1:0]        rsp1_op,
  input  logic [TAG_W-1:0]       rsp1_tag,
  input  logic [DATA_W-1:0]      rsp1_data,
  output logic [1:0]             rsp_credit,

  // FROM CONFIGURATION
  input  logic [1:0]             offer_valid,
  input  logic [1:0][SLOT_W-1:0] offer_slot,
  output logic [1:0]             take,

  // MBIST
  input  logic                   bist_run,
  input  logic                   bist_ren,
  input  logic                   bist_wen,
  input  logic [5:0]             bist_addr,
  input  logic [63:0]            bist_wd,
  input  logic [1:0]             bist_expect,
  output logic [3:0]             bist_fail
);

  localparam int RESPONSE_W = OP_W + TAG_W + DATA_W;
  localparam int ZERO_W = SLOT_DATA_LSB - SLOT_STATUS_LSB - STATUS_W;
  localparam logic [6:0] CAPACITY = 7'd64;
  localparam logic [3:0] LANE_CREDITS = 4'd15;  // the merge counts at most 15 a lane

  logic [1:0]                  lane_valid;
  logic [1:0][RESPONSE_W-1:0]  arriving;
  logic [1:0]                  arriving_valid;
  logic [1:0][SLOT_W-1:0]      lane_slot;
  logic                        credit_in;
  logic                        transfer;
  logic [1:0][3:0]             outstanding;  // lane credits not yet used
  logic [6:0]                  free;         // flits neither stored nor promised
  logic [1:0]                  grant;
  logic [6:0]                  spare;        // egress link credits, less the loads up to last cycle
  logic                        spare_open;
  logic                        load_last;
  logic                        config_first_valid;
  logic [SLOT_W-1:0]           config_first;
  logic [SLOT_W-1:0]           config_second;
  logic                        config_alone;
  logic                        packed_valid;
  logic [FLIT_W-1:0]           packed_flit;
  logic                        bypass;
  logic                        stage_load;
  logic                        load;
  logic                        out_gated_clk;
  logic                        buffer_empty;
  logic                        buffer_head_valid;
  logic [FLIT_W-1:0]           buffer_head_flit;
  logic                        ram_ren;
  logic [5:0]                  ram_raddr;
  logic                        ram_wen;
  logic [5:0]                  ram_waddr;
  logic [FLIT_W-1:0]           ram_rd_data;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      credit_in <= 1'b0;
      transfer <= 1'b0;
    end else begin
      lane_valid <= arriving_valid;
      credit_in <= fab_out_credit;
      transfer <= fab_out_valid && fab_out_ready;
    end
  end

  assign arriving[0] = {rsp0_data, rsp0_tag, rsp0_op};
  assign arriving[1] = {rsp1_data, rsp1_tag, rsp1_op};
  assign arriving_valid = {rsp1_valid, rsp0_valid};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic                  gated_clk;
    logic [RESPONSE_W-1:0] response;

    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (arriving_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      response <= arriving[l];
    end

    // The lanes carry bank responses only, and a bank answers every request
    // that reaches it, so their status is OK.
    assign lane_slot[l] = {response[RESPONSE_W-1 -: DATA_W], {ZERO_W{1'b0}}, STATUS_OK, response[0 +: OP_W + TAG_W]};
  end

  // PACKING
  // Responses of one cycle share a flit, lane 0 in slot 0. A configuration
  // response fills a slot left free, or takes a flit of its own when the lanes
  // are idle and the buffer has a flit to spare.
  assign config_first_valid = offer_valid != 2'b00;
  assign config_first = offer_valid[0] ? offer_slot[0] : offer_slot[1];
  assign config_second = offer_valid == 2'b11 ? offer_slot[1] : '0;
  assign config_alone = lane_valid == 2'b00 && config_first_valid && free != '0;

  always_comb begin
    take = 2'b00;
    packed_flit = '0;
    case (lane_valid)
      2'b11: begin
        packed_flit = {lane_slot[1], lane_slot[0]};
      end
      2'b01, 2'b10: begin
        packed_flit[SLOT_W-1:0] = lane_valid[0] ? lane_slot[0] : lane_slot[1];
        if (config_first_valid) begin
          packed_flit[FLIT_W-1:SLOT_W] = config_first;
          take = offer_valid[0] ? 2'b01 : 2'b10;
        end
      end
      default: begin
        if (config_alone) begin
          packed_flit = {config_second, config_first};
          take = offer_valid;
        end
      end
    endcase
  end

  assign packed_valid = lane_valid != 2'b00 || config_alone;

  // LANE CREDITS
  // Every credit reserves a whole flit, and one flit is always kept for a
  // configuration response, so nothing that arrives is ever dropped. The free
  // count is kept in a register, because it gates the push into the buffer.
  assign grant[0] = !bist_run && outstanding[0] != LANE_CREDITS && free > 7'd1;
  assign grant[1] = !bist_run && outstanding[1] != LANE_CREDITS && free > (grant[0] ? 7'd2 : 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= CAPACITY;
      outstanding <= '0;
      rsp_credit <= '0;
    end else begin
      free <= free + 7'(lane_valid[0]) + 7'(lane_valid[1]) + 7'(transfer) - 7'(packed_valid) - 7'(grant[0]) - 7'(grant[1]);
      outstanding[0] <= outstanding[0] + 4'(grant[0]) - 4'(lane_valid[0]);
      outstanding[1] <= outstanding[1] + 4'(grant[1]) - 4'(lane_valid[1]);
      rsp_credit <= grant;
    end
  end

  // BUFFER
  fab_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (packed_valid && !bypass),
    .push_taken  (1'b0),
    .empty       (buffer_empty),
    .head_valid  (buffer_head_valid),
    .head_flit   (buffer_head_flit),
    .pop         (stage_load),
    .ram_ren     (ram_ren),
    .ram_raddr   (ram_raddr),
    .ram_wen     (ram_wen),
    .ram_waddr   (ram_waddr),
    .ram_rd_data (ram_rd_data),
    .bist_read   (bist_ren),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  // OUTPUT REGISTER
  // fab_out_ready is used in the cycle it arrives, because the flit must be
  // replaced in the same cycle that the receiver takes it. It reaches the valid,
  // the load enable and the stage pop. The credit count takes each load a cycle
  // late, so the ready input stays off its adder.
  assign spare_open = spare > 7'(load_last);
  assign bypass = packed_valid && buffer_empty && !fab_out_valid && spare_open;
  assign stage_load = (!fab_out_valid || fab_out_ready) && buffer_head_valid && spare_open;
  assign load = bypass || stage_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_out_valid <= 1'b0;
      load_last <= 1'b0;
      spare <= '0;
    end else begin
      fab_out_valid <= load || (fab_out_valid && !fab_out_ready);
      load_last <= load;
      spare <= spare + 7'(credit_in) - 7'(load_last);
    end
  end

  riu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    fab_out_flit <= bypass ? packed_flit : buffer_head_flit;
  end

  // MACROS
  riu_regfile_64x64 u_egress_ram0 (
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
    .wd        (packed_flit[63:0])
  );

  riu_regfile_64x64 u_egress_ram1 (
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
    .wd        (packed_flit[127:64])
  );

  riu_regfile_64x64 u_egress_ram2 (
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
    .wd        (packed_flit[191:128])
  );

  riu_regfile_64x64 u_egress_ram3 (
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
    .wd        (packed_flit[255:192])
  );

endmodule
