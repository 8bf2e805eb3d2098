// Line handler: tag clearing, misses, write-back, fill, page writes and releases on the cache port.
module bank_line
  import riu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              bank_index,

  // PIPELINE AND QUEUE
  input  logic                    miss,
  input  logic [LINE_TAG_W+1:0]   tag_word,
  input  logic                    hit_release,
  input  logic [WID_W-1:0]        hit_release_id,
  input  logic                    head_inc,
  input  logic                    head_ret,
  input  logic [WID_W-1:0]        head_wid,
  input  logic [LINE_TAG_W-1:0]   head_line_tag,
  input  logic [INDEX_W-1:0]      head_index,
  input  logic [1:0]              head_array,
  input  logic                    op_half,
  input  logic [DATA_W-1:0]       op_operand,
  output logic                    busy,
  output logic                    retire,
  output logic                    rewind,
  output logic                    init_credit,

  // ARRAY REQUESTS
  output logic                    line_read,
  output logic [3:0]              line_data_write,
  output logic                    line_tag_write,
  output logic [INDEX_W-1:0]      line_index,
  output logic [SLOT_W-1:0]       line_data,
  output logic [LINE_TAG_W+1:0]   line_tag_word,
  input  logic [3:0][SLOT_W-1:0]  data_rd,

  // MBIST
  input  logic                    bist_run,
  input  logic                    bist_capture,
  output logic [3:0][SLOT_W-1:0]  line_buffer,

  // PENDING RELEASES
  output logic                    release_valid,
  output logic [WID_W-1:0]        release_id,

  // CACHE PORT
  output logic                    cache_req_valid,
  output logic [1:0]              cache_req_op,
  output logic [ADDR_W-1:0]       cache_req_addr,
  output logic [WID_W-1:0]        cache_req_id,
  output logic [1:0]              cache_req_beat,
  output logic [CACHE_DATA_W-1:0] cache_req_data,
  input  logic                    cache_req_credit,
  input  logic                    cache_rsp_valid,
  input  logic [1:0]              cache_rsp_op,
  input  logic [WID_W-1:0]        cache_rsp_id,
  input  logic [1:0]              cache_rsp_beat,
  input  logic [CACHE_DATA_W-1:0] cache_rsp_data,
  output logic                    cache_error,
  input  logic                    scan_en
);

  localparam int P = PENDING_ENTRIES;
  localparam int CREDIT_W = 6;

  typedef enum logic [3:0] {
    S_BIST,                                    // MBIST owns the arrays
    S_CLEAR,                                   // write every tag word invalid
    S_CREDIT,                                  // initial request credits
    S_IDLE,
    S_PAGE,                                    // page write miss to the cache
    S_READ,                                    // victim read
    S_CAPTURE,
    S_EVICT,                                   // write-back beats
    S_FILL,                                    // fill request
    S_WAIT                                     // fill beats
  } state_t;

  state_t                  state;
  logic [INDEX_W-1:0]      count;
  logic                    req_credit_q;
  logic [CREDIT_W-1:0]     req_credits;
  logic                    rsp_valid_q;
  logic [1:0]              rsp_op_q;
  logic [WID_W-1:0]        rsp_id_q;
  logic [1:0]              rsp_beat_q;
  logic [CACHE_DATA_W-1:0] rsp_data_q;
  logic                    rsp_clk;
  logic                    buffer_clk;
  logic                    send;
  logic                    send_page;
  logic                    ack;
  logic                    ack_known;
  logic [P-1:0]            rsp_select;
  logic                    fill_beat;
  logic [P-1:0]            sent;                 // page writes awaiting acknowledge
  logic [P-1:0]            due;                  // releases not yet sent
  logic [P-1:0]            pick;
  logic [WID_W-1:0]        pick_id;
  logic [DATA_W-1:0]       evict_data_low;
  logic [DATA_W-1:0]       evict_data_high;

  // CACHE RESPONSE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      req_credit_q <= 1'b0;
    end else begin
      rsp_valid_q <= cache_rsp_valid;
      req_credit_q <= cache_req_credit;
    end
  end

  riu_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (cache_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_op_q <= cache_rsp_op;
    rsp_id_q <= cache_rsp_id;
    rsp_beat_q <= cache_rsp_beat;
    rsp_data_q <= cache_rsp_data;
  end

  // RESPONSE CHECK
  always_comb begin
    for (int i = 0; i < P; i++) begin
      rsp_select[i] = rsp_id_q == WID_W'(i);
    end
  end

  // An acknowledge counts only for an id that was sent and not yet acknowledged.
  assign ack = rsp_valid_q & (rsp_op_q == CACHE_RSP_ACK);
  assign ack_known = ack & (|(sent & rsp_select));
  assign fill_beat = rsp_valid_q & (rsp_op_q == CACHE_RSP_FILL) & (state == S_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_error <= 1'b0;
    end else begin
      cache_error <= rsp_valid_q & ~ack_known & ~fill_beat;
    end
  end

  // REQUEST CREDITS
  assign send = (req_credits != '0) & ((state == S_PAGE) | (state == S_EVICT) | (state == S_FILL));
  assign send_page = send & (state == S_PAGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credits <= '0;
    end else begin
      req_credits <= req_credits + CREDIT_W'(req_credit_q) - CREDIT_W'(send);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_BIST;
      count <= '0;
    end else begin
      unique case (state)
        S_BIST: begin
          if (!bist_run) begin
            state <= S_CLEAR;
          end
        end
        S_CLEAR: begin
          count <= count + 1'b1;
          if (count == '1) begin
            state <= S_CREDIT;
          end
        end
        S_CREDIT: begin
          count <= count + 1'b1;
          if (count == INDEX_W'(BANK_QUEUE_DEPTH - 1)) begin
            state <= S_IDLE;
            count <= '0;
          end
        end
        S_IDLE: begin
          if (miss) begin
            if (!head_inc && !head_ret) begin
              state <= S_PAGE;
            end else if (tag_word[LINE_TAG_W] && tag_word[LINE_TAG_W+1]) begin
              state <= S_READ;
            end else begin
              state <= S_FILL;
            end
          end
        end
        S_PAGE: begin
          if (send) begin
            state <= S_IDLE;
          end
        end
        S_READ: begin
          state <= S_CAPTURE;
        end
        S_CAPTURE: begin
          state <= S_EVICT;
        end
        S_EVICT: begin
          if (send) begin
            count <= count + 1'b1;
            if (count[1:0] == 2'd3) begin
              state <= S_FILL;
              count <= '0;
            end
          end
        end
        S_FILL: begin
          if (send) begin
            state <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (fill_beat && rsp_beat_q == 2'd3) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != S_IDLE;
  assign retire = send_page;
  assign rewind = fill_beat & (rsp_beat_q == 2'd3);
  assign init_credit = state == S_CREDIT;

  // ARRAY REQUESTS
  // Fill beats go straight from the input register into their array, since the bank is stalled until the last one.
  assign line_read = state == S_READ;
  assign line_index = (state == S_CLEAR) ? count : head_index;
  assign line_data = rsp_data_q;
  assign line_tag_write = (state == S_CLEAR) | rewind;
  assign line_tag_word = (state == S_CLEAR) ? '0 : {2'b01, head_line_tag};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      line_data_write[j] = fill_beat & (rsp_beat_q == 2'(j));
    end
  end

  // WRITE-BACK BUFFER
  // It is also the MBIST compare register of the four data arrays.
  riu_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    ((state == S_CAPTURE) | bist_capture),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    line_buffer <= data_rd;
  end

  // CACHE REQUEST REGISTER
  assign evict_data_low = line_buffer[count[1:0]][DATA_W-1:0];
  assign evict_data_high = line_buffer[count[1:0]][SLOT_W-1:DATA_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_req_valid <= 1'b0;
    end else begin
      cache_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cache_req_op <= (state == S_PAGE) ? CACHE_REQ_PAGE_WRITE : ((state == S_EVICT) ? CACHE_REQ_WRITEBACK : CACHE_REQ_FILL);
      cache_req_id <= (state == S_PAGE) ? head_wid : FILL_ID;
      cache_req_beat <= (state == S_EVICT) ? count[1:0] : 2'd0;
      cache_req_addr[ADDR_W-1:A_TAG_LSB] <= (state == S_EVICT) ? tag_word[LINE_TAG_W-1:0] : head_line_tag;
      cache_req_addr[A_TAG_LSB-1:A_BANK_LSB] <= {head_index, bank_index};
      cache_req_addr[A_BANK_LSB-1:0] <= (state == S_PAGE) ? {head_array, op_half} : 3'd0;
      cache_req_data[DATA_W-1:0] <= (state == S_PAGE) ? op_operand : evict_data_low;
    end
    if (send && state == S_EVICT) begin
      cache_req_data[SLOT_W-1:DATA_W] <= evict_data_high;
    end
  end

  // RELEASES
  // Acknowledges and page-write hits can meet, so both set a due bit and the lowest one leaves first.
  always_comb begin
    pick = '0;
    pick_id = '0;
    for (int i = P - 1; i >= 0; i--) begin
      if (due[i]) begin
        pick = '0;
        pick[i] = 1'b1;
        pick_id = WID_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      due <= '0;
      release_valid <= 1'b0;
    end else begin
      for (int i = 0; i < P; i++) begin
        sent[i] <= (sent[i] & ~(ack_known & rsp_select[i])) | (send_page & (head_wid == WID_W'(i)));
        due[i] <= (due[i] & ~pick[i]) | (ack_known & rsp_select[i]) | (hit_release & (hit_release_id == WID_W'(i)));
      end
      release_valid <= |due;
    end
  end

  always_ff @(posedge clk) begin
    if (|due) begin
      release_id <= pick_id;
    end
  end

endmodule
