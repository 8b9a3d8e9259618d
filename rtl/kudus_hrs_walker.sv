// Term walker that merges the posting lists of one query document-at-a-time.
module kudus_hrs_walker (
  input  logic                                                         clk,
  input  logic                                                         reset,
  input  logic                                                         scan_en,
  input  logic                                                         stall,
  input  kudus_hrs_pkg::query_const_t [kudus_hrs_pkg::QUERY_SLOTS-1:0] slot_const,
  input  logic                                                         threshold_valid,
  input  logic [2:0]                                                   threshold_slot,
  input  logic signed [kudus_hrs_pkg::SCORE_BITS-1:0]                  threshold_score,

  // QUERY SLOTS
  input  logic                                                         query_waiting,
  input  logic [2:0]                                                   query_slot,
  input  logic [kudus_hrs_pkg::TERMS-1:0][23:0]                        query_terms,
  input  logic                                                         memory_busy,
  output logic                                                         start,
  output logic                                                         drained,

  // POSTING MEMORIES
  output logic                                                         fetch_valid,
  output logic [7:0]                                                   fetch_block,
  output logic                                                         issued_valid,
  output logic [7:0]                                                   issued_block,
  input  logic [59:0]                                                  posting_low_data,
  input  logic [59:0]                                                  posting_high_data,
  input  logic [31:0]                                                  maxima_data,

  // CANDIDATES
  input  logic                                                         credit_available,
  output logic                                                         emit,
  output logic                                                         candidate_valid,
  output logic                                                         candidate_last,
  output logic [2:0]                                                   candidate_slot,
  output logic [kudus_hrs_pkg::DOC_BITS-1:0]                           candidate_doc,
  output logic [kudus_hrs_pkg::TERMS-1:0]                              candidate_match,
  output logic [kudus_hrs_pkg::TERMS-1:0][7:0]                         candidate_impact,
  output logic [kudus_hrs_pkg::TERMS-1:0][7:0]                         weight
);

  import kudus_hrs_pkg::*;

  logic                         running;
  logic [2:0]                   slot;
  logic [3:0]                   epoch;
  logic                         finish;
  logic                         go;
  logic [TERMS-1:0]             head_valid;
  logic [TERMS-1:0][21:0]       head_doc;
  logic [TERMS-1:0][7:0]        head_impact;
  logic [TERMS-1:0]             active;
  logic [TERMS-1:0]             request;
  logic [TERMS-1:0]             request_urgent;
  logic [TERMS-1:0][7:0]        cursor_block;
  logic [TERMS-1:0][15:0]       block_bound;
  logic [TERMS-1:0][21:0]       block_last;
  logic [TERMS-1:0]             block_load;
  logic [TERMS-1:0]             advance;
  logic [TERMS-1:0]             skip;
  logic [TERMS-1:0]             grant;
  logic [TERMS-1:0]             fill;
  logic                         decision_valid;
  logic [3:0]                   decision_epoch;
  logic [TERMS-1:0]             decision_mask;

  // QUERY CONTROL
  logic all_ready;
  logic any_active;
  logic walk_clk;

  kudus_hrs_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (walk_clk)
  );

  assign all_ready  = &(~active | head_valid);
  assign any_active = |active;
  assign start      = ~running & query_waiting & ~memory_busy & ~stall;
  assign go         = running & any_active & all_ready & credit_available & ~stall;
  assign finish     = running & ~any_active & credit_available & ~stall;
  assign emit       = go | finish;
  assign drained    = ~running & ~query_waiting;

  logic query_clk;

  kudus_hrs_clock_gate u_query_gate (
    .clk     (clk),
    .enable  (start | finish),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (query_clk)
  );

  always_ff @(posedge query_clk) begin
    if (reset)
      running <= 1'b0;
    else
      running <= start;
  end

  always_ff @(posedge query_clk)
    slot <= query_slot;

  // A block load is counted into the epoch a cycle late, which keeps the epoch off the
  // compare path. Skips wait while a count is pending.
  logic block_moved;
  logic epoch_clk;

  always_ff @(posedge walk_clk) begin
    if (reset)
      block_moved <= 1'b0;
    else
      block_moved <= start | |block_load;
  end

  kudus_hrs_clock_gate u_epoch_gate (
    .clk     (clk),
    .enable  (block_moved & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (reset)
      epoch <= 4'd0;
    else
      epoch <= epoch + 4'd1;
  end

  // CURSORS
  for (genvar c = 0; c < TERMS; c++) begin : g_cursor
    kudus_hrs_cursor u_cursor (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .stall          (stall),
      .start          (start),
      .start_block    (query_terms[c][7:0]),
      .start_count    (query_terms[c][15:8]),
      .start_weight   (query_terms[c][23:16]),
      .grant          (grant[c]),
      .fill           (fill[c]),
      .fill_low       (posting_low_data),
      .fill_high      (posting_high_data),
      .fill_maxima    (maxima_data),
      .advance        (advance[c]),
      .skip           (skip[c]),
      .head_valid     (head_valid[c]),
      .head_doc       (head_doc[c]),
      .head_impact    (head_impact[c]),
      .weight         (weight[c]),
      .active         (active[c]),
      .request        (request[c]),
      .request_urgent (request_urgent[c]),
      .fetch_block    (cursor_block[c]),
      .block_bound    (block_bound[c]),
      .block_last     (block_last[c]),
      .block_load     (block_load[c])
    );
  end

  // COMPARE MATRIX
  // One comparator and one equality test for each pair of cursors. Every cursor whose head
  // has no smaller valid head beside it holds the smallest document and advances.
  logic [TERMS-1:0][TERMS-1:0] head_before;     // [c][j]: head j is below head c
  logic [TERMS-1:0]            smallest;

  for (genvar i = 0; i < TERMS; i++) begin : g_row
    assign head_before[i][i] = 1'b0;

    for (genvar j = i + 1; j < TERMS; j++) begin : g_column
      kudus_hrs_greater #(.WIDTH(DOC_BITS)) u_compare (
        .a       (head_doc[j]),
        .b       (head_doc[i]),
        .greater (head_before[j][i])
      );

      assign head_before[i][j] = ~head_before[j][i] & (head_doc[i] != head_doc[j]);
    end
  end

  always_comb
    for (int c = 0; c < TERMS; c++)
      smallest[c] = head_valid[c] & ~|(head_before[c] & head_valid);

  assign advance = smallest & {TERMS{go}};

  // BLOCK SKIP
  // A decision applies only while the epoch still matches the blocks it was taken on.
  logic decision_current;

  assign decision_current = running & decision_valid & (decision_epoch == epoch) & ~block_moved;
  assign skip             = decision_mask & {TERMS{decision_current & ~stall}};

  // A snapshot is taken only when every active cursor has a head, so the head-valid bits
  // stand for the active bits there.

  kudus_hrs_block_skip u_block_skip (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .slot_const      (slot_const),
    .threshold_valid (threshold_valid),
    .threshold_slot  (threshold_slot),
    .threshold_score (threshold_score),
    .snapshot_valid  (running & any_active & all_ready),
    .snapshot_slot   (slot),
    .snapshot_epoch  (epoch + 4'(block_moved)),
    .snapshot_active (head_valid),
    .snapshot_bound  (block_bound),
    .snapshot_last   (block_last),
    .decision_valid  (decision_valid),
    .decision_epoch  (decision_epoch),
    .decision_mask   (decision_mask)
  );

  // REFILL ARBITRATION
  // Three levels, each to its lowest-numbered cursor: no current block, because the walk waits
  // for it, then no block in hand, then the rest. Under a plain fixed priority the low cursors
  // take the grants for their second blocks while the walk waits for a high one, which holds
  // eight cursors at 0.43 candidates a cycle. Both level bits are registers, so the grant stays
  // off the compare matrix.
  logic [TERMS-1:0] live_request;
  logic [TERMS-1:0] live_waiting;
  logic [TERMS-1:0] live_urgent;
  logic [TERMS-1:0] chosen;
  logic [2:0]       grant_cursor;
  logic [7:0]       grant_block;

  assign live_request = request & {TERMS{running & ~stall}};
  assign live_waiting = live_request & ~head_valid;
  assign live_urgent  = request_urgent & {TERMS{running & ~stall}};
  assign chosen       = |live_waiting ? live_waiting : (|live_urgent ? live_urgent : live_request);
  assign grant        = chosen & (~chosen + TERMS'(1));

  always_comb begin
    grant_cursor = '0;
    grant_block  = '0;
    for (int c = 0; c < TERMS; c++) begin
      if (grant[c])
        grant_cursor = grant_cursor | 3'(c);
      grant_block = grant_block | (cursor_block[c] & {8{grant[c]}});
    end
  end

  logic [2:0] fetch_cursor;
  logic [2:0] issued_cursor;

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      fetch_valid  <= 1'b0;
      issued_valid <= 1'b0;
    end else begin
      fetch_valid  <= |live_request;
      issued_valid <= fetch_valid;
    end
  end

  always_ff @(posedge walk_clk) begin
    fetch_cursor  <= grant_cursor;
    fetch_block   <= grant_block;
    issued_cursor <= fetch_cursor;
    issued_block  <= fetch_block;
  end

  always_comb
    for (int c = 0; c < TERMS; c++)
      fill[c] = issued_valid & (issued_cursor == 3'(c));

  // CANDIDATE OUT
  // The scorer multiplies the impacts by the weights while the candidate sits here. The
  // weights hold until the next query starts, which is at least a cycle after its end marker.
  logic [DOC_BITS-1:0] doc_next;

  always_comb begin
    doc_next = '0;
    for (int c = 0; c < TERMS; c++)
      doc_next = doc_next | (head_doc[c] & {DOC_BITS{smallest[c]}});
  end

  logic candidate_clk;

  always_ff @(posedge walk_clk) begin
    if (reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= emit;
  end

  kudus_hrs_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (emit),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_last   <= finish;
    candidate_slot   <= slot;
    candidate_doc    <= doc_next;
    candidate_match  <= smallest & {TERMS{go}};
    candidate_impact <= head_impact;
  end

endmodule
