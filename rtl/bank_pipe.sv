// Bank pipeline: issue, tag compare, forwarding add, array writes and the response register.
module bank_pipe
  import riu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // QUEUE ISSUE PORT
  input  logic                    issue_ready,
  input  logic                    issue_ret,
  input  logic                    issue_foreign,
  input  logic [INDEX_W-1:0]      issue_index,
  input  logic [1:0]              issue_array,
  input  logic                    issue_half,
  input  logic [DATA_W-1:0]       issue_operand,
  output logic                    issue,
  output logic                    retire,

  // QUEUE HEAD PORT
  input  logic                    head_inc,
  input  logic                    head_ret,
  input  logic                    head_foreign,
  input  logic [TAG_W-1:0]        head_tag,
  input  logic [LINE_TAG_W-1:0]   head_line_tag,
  input  logic [INDEX_W-1:0]      head_index,
  input  logic [1:0]              head_array,

  // LINE HANDLER
  input  logic                    line_busy,
  input  logic                    line_read,
  input  logic [3:0]              line_data_write,
  input  logic                    line_tag_write,
  input  logic [INDEX_W-1:0]      line_index,
  input  logic [SLOT_W-1:0]       line_data,
  input  logic [LINE_TAG_W+1:0]   line_tag_word,
  output logic                    miss,
  output logic                    op_half,
  output logic [DATA_W-1:0]       op_operand,
  output logic [LINE_TAG_W+1:0]   tag_word,
  output logic                    hit_release,
  output logic [WID_W-1:0]        hit_release_id,

  // MBIST CAPTURE
  input  logic                    tag_capture,

  // ARRAYS
  output logic [3:0]              data_ce,
  output logic [3:0]              data_we,
  output logic [INDEX_W-1:0]      array_addr,
  output logic [SLOT_W-1:0]       data_wd,
  output logic                    tag_ce,
  output logic                    tag_we,
  output logic [LINE_TAG_W+1:0]   tag_wd,
  input  logic [3:0][SLOT_W-1:0]  data_rd,
  input  logic [LINE_TAG_W+1:0]   tag_rd,

  // RESPONSE
  output logic                    rsp_valid,
  output logic [OP_W-1:0]         rsp_op,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic [DATA_W-1:0]       rsp_data,
  input  logic                    rsp_credit,
  input  logic                    scan_en
);

  localparam int DIRTY = LINE_TAG_W + 1;
  localparam int VALID = LINE_TAG_W;
  localparam int RSP_CREDIT_W = $clog2(MERGE_DEPTH + 1);

  logic                  rsp_credit_q;
  logic [RSP_CREDIT_W-1:0] rsp_credits;
  logic                  r_valid;                // read stage
  logic                  r_fwd_line;
  logic                  r_fwd_word;
  logic                  a_valid;                // add stage
  logic                  a_hit;
  logic                  a_writes;
  logic                  a_commit_write;
  logic                  w_write;                // write stage
  logic                  w_tag_write;
  logic [INDEX_W-1:0]    w_index;
  logic [1:0]            w_array;
  logic [SLOT_W-1:0]     w_word;
  logic [SLOT_W-1:0]     d_word;                 // data register
  logic                  tag_hit;
  logic                  fwd_line;
  logic [SLOT_W-1:0]     word;
  logic [DATA_W-1:0]     counter;
  logic [DATA_W-1:0]     sum;
  logic [DATA_W-1:0]     new_counter;
  logic [SLOT_W-1:0]     merged;
  logic                  rsp_load;
  logic                  data_clk;
  logic                  word_clk;

  // RESPONSE CREDITS
  always_ff @(posedge clk) begin
    rsp_credit_q <= rsp_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= '0;
    end else begin
      rsp_credits <= rsp_credits + RSP_CREDIT_W'(rsp_credit_q) - RSP_CREDIT_W'(issue & issue_ret) + RSP_CREDIT_W'(miss & head_ret);
    end
  end

  // ISSUE
  // One operation is in the read stage at a time, and a read never meets the previous operation's write.
  assign issue = issue_ready & ~line_busy & ~r_valid & ~w_write & ~miss & (~issue_ret | (rsp_credits != '0));

  assign a_writes = (head_inc | ~head_ret) & ~head_foreign;
  assign a_commit_write = a_valid & a_hit & a_writes;
  assign fwd_line = a_commit_write & (issue_index == head_index);

  // The add stage takes its operand from these registers and not from the queue head, to keep the head
  // pointer's multiplexer off the adder path.
  always_ff @(posedge clk) begin
    if (issue) begin
      op_half <= issue_half;
      op_operand <= issue_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_fwd_line <= 1'b0;
      r_fwd_word <= 1'b0;
    end else begin
      r_valid <= issue;
      if (issue) begin
        r_fwd_line <= fwd_line;
        r_fwd_word <= fwd_line & (issue_array == head_array);
      end
    end
  end

  // READ STAGE
  assign tag_hit = tag_rd[VALID] & (tag_rd[LINE_TAG_W-1:0] == head_line_tag);

  riu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (r_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    d_word <= data_rd[head_array];
  end

  // The tag register takes the dirty bit of an older write to the same line that has not reached the array.
  always_ff @(posedge clk) begin
    a_hit <= tag_hit;
    if (r_valid | tag_capture) begin
      tag_word <= {tag_rd[DIRTY] | r_fwd_line, tag_rd[VALID:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= r_valid;
    end
  end

  // ADD STAGE
  assign word = r_fwd_word ? w_word : d_word;
  assign counter = op_half ? word[SLOT_W-1:DATA_W] : word[DATA_W-1:0];
  assign sum = counter + op_operand;
  assign new_counter = head_inc ? sum : op_operand;
  assign merged = op_half ? {new_counter, word[DATA_W-1:0]} : {word[SLOT_W-1:DATA_W], new_counter};

  assign miss = a_valid & ~a_hit & ~head_foreign;
  assign retire = a_valid & (a_hit | head_foreign);
  assign hit_release = a_valid & a_hit & ~head_inc & ~head_ret & ~head_foreign;
  assign hit_release_id = head_tag[WID_W-1:0];

  riu_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (a_commit_write),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    w_word <= merged;
    w_index <= head_index;
    w_array <= head_array;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_tag_write <= 1'b0;
    end else begin
      w_write <= a_commit_write;
      w_tag_write <= a_commit_write & ~tag_word[DIRTY];
    end
  end

  // RESPONSE REGISTER
  assign rsp_load = a_valid & a_hit & head_ret;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_op <= head_inc ? OP_INC_RET : OP_POLL;
      rsp_tag <= head_tag;
      rsp_data <= counter;
    end
  end

  // ARRAY PORTS
  // The read address does not wait for the issue decision, since only the chip enable needs it.
  assign array_addr = w_write ? w_index : (line_busy ? line_index : issue_index);
  assign data_wd = w_write ? w_word : line_data;
  assign tag_ce = (issue & ~issue_foreign) | w_tag_write | line_tag_write;
  assign tag_we = w_tag_write | line_tag_write;
  assign tag_wd = w_tag_write ? {1'b1, tag_word[VALID:0]} : line_tag_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      data_we[j] = (w_write & (w_array == 2'(j))) | line_data_write[j];
      data_ce[j] = (issue & ~issue_foreign & (issue_array == 2'(j))) | data_we[j] | line_read;
    end
  end

endmodule
