// Pending table of page writes in flight, compared against every arriving request.
module bank_pending
  import riu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // RELEASES FROM ALL BANKS
  input  logic [BANKS-1:0]                  release_in_valid,
  input  logic [BANKS*WID_W-1:0]            release_in_id,

  // ARRIVALS IN THE INPUT REGISTER
  input  logic [1:0]                        arrive_write,
  input  logic [1:0][WID_W-1:0]             arrive_wid,
  input  logic [1:0][PAGE_W-1:0]            arrive_page,
  output logic [1:0][PENDING_ENTRIES-1:0]   arrive_wait,
  output logic [PENDING_ENTRIES-1:0]        released,
  output logic [PENDING_ENTRIES-1:0]        pending_valid,
  input  logic                              scan_en
);

  localparam int P = PENDING_ENTRIES;

  logic [BANKS-1:0]              release_valid_q;
  logic [BANKS-1:0][WID_W-1:0]   release_id_q;
  logic [P-1:0]                  valid;
  logic [PAGE_W-1:0]             page [P];
  logic [P-1:0]                  write0;
  logic [P-1:0]                  write1;
  logic [P-1:0]                  page_clk;
  logic [1:0][P-1:0]             match;
  logic                          same_page;

  // RELEASE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= '0;
    end else begin
      release_valid_q <= release_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_id_q <= release_in_id;
  end

  always_comb begin
    released = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < P; i++) begin
        released[i] = released[i] | (release_valid_q[b] & (release_id_q[b] == WID_W'(i)));
      end
    end
  end

  // ENTRIES
  always_comb begin
    for (int i = 0; i < P; i++) begin
      write0[i] = arrive_write[0] & (arrive_wid[0] == WID_W'(i));
      write1[i] = arrive_write[1] & (arrive_wid[1] == WID_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= write0 | write1 | (valid & ~released);
    end
  end

  for (genvar i = 0; i < P; i++) begin : g_entry
    riu_clock_gate u_page_gate (
      .clk       (clk),
      .enable    (write0[i] | write1[i]),
      .scan_en   (scan_en),
      .gated_clk (page_clk[i])
    );

    logic [PAGE_W-1:0] stored;

    always_ff @(posedge page_clk[i]) begin
      stored <= write0[i] ? arrive_page[0] : arrive_page[1];
    end

    assign page[i] = stored;
  end

  // ARRIVAL COMPARE
  // A release in the arrival cycle is masked out, because the entry is gone by the time the request is queued.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < P; i++) begin
        match[l][i] = valid[i] & ~released[i] & (page[i] == arrive_page[l]);
      end
    end
  end

  // A page write on the older lane of the same cycle also holds the request on lane 1.
  assign same_page = arrive_write[0] & (arrive_page[0] == arrive_page[1]);
  assign arrive_wait[0] = match[0];
  assign arrive_wait[1] = match[1] | (same_page ? write0 : '0);
  assign pending_valid = valid;

  // RELEASE CHECK
  // The owning bank releases an id only after the page write has reached every bank. The check arms at
  // the first reset so that a random start state before reset is not judged.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (checks_armed && rst_n && release_valid_q[b]) begin
        assert (release_id_q[b] < WID_W'(P) && valid[release_id_q[b]])
          else $error("release of pending entry %0d from bank %0d, which is not valid", release_id_q[b], b);
      end
    end
  end

endmodule
