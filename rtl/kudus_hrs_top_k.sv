// Top-32 list of the running query and the result buffer behind it.
module kudus_hrs_top_k
  import kudus_hrs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  stall,

  // FUSED SCORES
  input  logic                                  score_valid,
  input  logic                                  score_marker,
  input  logic [2:0]                            score_slot,
  input  logic signed [SCORE_BITS-1:0]          score,
  input  logic                                  score_exceeded,
  input  logic [DOC_BITS-1:0]                   score_doc,
  input  logic                                  score_failed,
  input  query_const_t [QUERY_SLOTS-1:0]        slot_const,

  // THRESHOLD AND SLOT RELEASE
  output logic                                  threshold_valid,
  output logic [2:0]                            threshold_slot,
  output logic [SCORE_BITS-1:0]                 threshold_score,
  output logic                                  slot_release,
  output logic [2:0]                            release_slot,
  output logic                                  result_stall_request,

  // RESULT BUFFER
  output logic                                  result_full,      // holds a result not yet sent
  input  logic                                  result_sent,      // trailer taken by egress
  output logic [TOP_K-1:0][SCORE_BITS-1:0]      result_score,
  output logic [TOP_K-1:0][DOC_BITS-1:0]        result_doc,
  output logic [5:0]                            result_count,
  output logic [7:0]                            result_query_id,
  output logic                                  result_read_error,
  output logic                                  result_bound_exceeded
);

  // Sort key: score first, then the lower document ID
  function automatic logic [SCORE_BITS+DOC_BITS-1:0] sort_key(input logic [SCORE_BITS-1:0] key_score,
                                                               input logic [DOC_BITS-1:0]   key_doc);
    return {~key_score[SCORE_BITS-1], key_score[SCORE_BITS-2:0], ~key_doc};
  endfunction

  // LIST
  logic [TOP_K-1:0]                  list_valid;
  logic [TOP_K-1:0][SCORE_BITS-1:0]  list_score;
  logic [TOP_K-1:0][DOC_BITS-1:0]    list_doc;
  logic [2:0]                        list_slot;
  logic [5:0]                        list_count;
  logic                              read_error;
  logic                              bound_exceeded;

  // COMPARE STAGE
  logic                              control_clk;
  logic                              compare_clk;
  logic                              insert;
  logic                              marker;
  logic                              failed_doc;
  logic                              exceeded;
  logic [2:0]                        slot;
  logic [SCORE_BITS-1:0]             new_score;
  logic [DOC_BITS-1:0]               new_doc;
  logic [TOP_K-1:0]                  beaten;        // entry i moves down or is replaced
  logic [SCORE_BITS+DOC_BITS-1:0]    new_key;
  logic [TOP_K-1:0]                  key_greater;   // new key above entry i

  assign new_key = sort_key(score, score_doc);

  for (genvar entry = 0; entry < TOP_K; entry++) begin : g_compare
    kudus_hrs_greater #(.WIDTH(SCORE_BITS + DOC_BITS)) u_compare (
      .a       (new_key),
      .b       (sort_key(list_score[entry], list_doc[entry])),
      .greater (key_greater[entry])
    );
  end

  kudus_hrs_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      insert     <= 1'b0;
      marker     <= 1'b0;
      failed_doc <= 1'b0;
    end else begin
      insert     <= score_valid & ~score_failed;
      marker     <= score_marker;
      failed_doc <= score_valid & score_failed;
    end
  end

  kudus_hrs_clock_gate u_compare_gate (
    .clk     (clk),
    .enable  ((score_valid | score_marker) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    exceeded  <= score_exceeded;
    slot      <= score_slot;
    new_score <= score;
    new_doc   <= score_doc;
    for (int entry = 0; entry < TOP_K; entry++)
      beaten[entry] <= ~list_valid[entry] | key_greater[entry];
  end

  // INSERT STAGE
  logic list_clk;
  logic copy;

  assign copy = marker & ~stall;

  kudus_hrs_clock_gate u_list_gate (
    .clk     (clk),
    .enable  ((insert | marker | failed_doc) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (reset || marker) begin
      list_valid     <= '0;
      list_count     <= '0;
      read_error     <= 1'b0;
      bound_exceeded <= 1'b0;
    end else begin
      if (insert) begin
        list_valid <= {list_valid[TOP_K-2:0], 1'b1};
        if (list_count != 6'(TOP_K))
          list_count <= list_count + 6'd1;
        if (exceeded)
          bound_exceeded <= 1'b1;
      end
      if (failed_doc)
        read_error <= 1'b1;
    end
  end

  // Entries from the insert position down move one place; the new entry takes the first.
  always_ff @(posedge list_clk) begin
    if (insert) begin
      list_slot <= slot;
      if (beaten[0]) begin
        list_score[0] <= new_score;
        list_doc[0]   <= new_doc;
      end
      for (int entry = 1; entry < TOP_K; entry++) begin
        if (beaten[entry]) begin
          list_score[entry] <= beaten[entry-1] ? list_score[entry-1] : new_score;
          list_doc[entry]   <= beaten[entry-1] ? list_doc[entry-1] : new_doc;
        end
      end
    end
  end

  // THRESHOLD
  assign threshold_valid = list_valid[TOP_K-1];
  assign threshold_slot  = list_slot;
  assign threshold_score = list_score[TOP_K-1];

`ifndef SYNTHESIS
  // The reset stage powers up at random, so at the first edge its copies can differ and leave
  // some regions uncleared. Checks start after a reset cycle at any later edge, which every
  // region shares.
  logic clocked    = 1'b0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    clocked <= 1'b1;
    if (reset && clocked)
      reset_done <= 1'b1;
  end

  // The outputs are the last entry's own registers: no stage between a list change and
  // the front, within the two that the front may add.
  assert property (@(posedge clk) disable iff (reset || !reset_done)
    threshold_valid == (list_count == 6'(TOP_K))
    && (!threshold_valid || threshold_score == list_score[TOP_K-1]));
`endif

  // RESULT BUFFER
  logic result_clk;
  logic status_clk;

  kudus_hrs_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (copy),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_score          <= list_score;
    result_doc            <= list_doc;
    result_count          <= list_count;
    result_query_id       <= slot_const[slot].query_id;
    result_read_error     <= read_error;
    result_bound_exceeded <= bound_exceeded;
  end

  kudus_hrs_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (copy | result_sent | slot_release),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      result_full  <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      result_full  <= copy | (result_full & ~result_sent);
      slot_release <= copy;
    end
  end

  always_ff @(posedge status_clk) begin
    if (copy)
      release_slot <= slot;
  end

  // A marker at either stage holds the slice while the buffer is still full, or when the
  // marker ahead of it copies in this cycle, so that no unsent result is overwritten. The
  // second case uses the copy itself: a frozen marker ahead copies nothing, and a request
  // made from it would hold the stall for ever.
  assign result_stall_request = (score_marker & (result_full | copy)) | (marker & result_full);

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (reset || !reset_done) !(copy && result_full));
`endif

endmodule
