// Front half of the slice from the input stream to the candidate queue.
module kudus_hrs_front (
  input  logic                                                          clk,
  input  logic                                                          port_reset,
  input  logic                                                          reset,
  input  logic                                                          scan_en,
  input  logic                                                          stall,
  input  logic                                                          stall_last,

  // QUERY AND CONFIGURATION INPUT
  input  logic                                                          s_axis_tvalid,
  output logic                                                          s_axis_tready,
  input  logic [127:0]                                                  s_axis_tdata,
  input  logic                                                          s_axis_tlast,

  // QUERY SLOTS
  output kudus_hrs_pkg::query_const_t [kudus_hrs_pkg::QUERY_SLOTS-1:0]  slot_const,
  input  logic                                                          slot_release,

  // QUERY MEMORY WRITES
  output logic                                                          query_write_valid,
  input  logic                                                          query_write_ready,
  output logic [5:0]                                                    query_write_address,
  output logic [255:0]                                                  query_write_data,

  // STATUS BEATS
  output logic                                                          status_valid,
  input  logic                                                          status_ready,
  output logic [63:0]                                                   status_data,

  // CANDIDATES
  output logic                                                          candidate_valid,
  input  logic                                                          candidate_ready,
  output kudus_hrs_pkg::candidate_t                                     candidate,

  // THRESHOLD FROM TOP K
  input  logic                                                          threshold_valid,
  input  logic [2:0]                                                    threshold_slot,
  input  logic [kudus_hrs_pkg::SCORE_BITS-1:0]                          threshold_score
);

  import kudus_hrs_pkg::*;

  // THRESHOLD COPY
  // One register stage ahead of the skip and prune compares, which register their result.
  logic                         compare_threshold_valid;
  logic [2:0]                   compare_threshold_slot;
  logic signed [SCORE_BITS-1:0] compare_threshold_score;

  always_ff @(posedge clk) begin
    compare_threshold_valid <= threshold_valid;
    compare_threshold_slot  <= threshold_slot;
    compare_threshold_score <= threshold_score;
  end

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

  // The compares read the inputs of the previous cycle, so a change at the threshold
  // inputs is in their result registers within 2 cycles.
  threshold_latency : assert property (@(posedge clk) disable iff (reset || !reset_done)
    {compare_threshold_valid, compare_threshold_slot, compare_threshold_score} ==
      $past({threshold_valid, threshold_slot, threshold_score}));
`endif

  // INGRESS
  logic                    header_write;
  query_const_t            header_const;
  logic                    terms_write_low;
  logic                    terms_write_high;
  logic [3:0][23:0]        terms;
  logic                    allocate;
  logic [2:0]              allocate_slot;
  logic                    slots_full;
  logic                    drained;
  logic                    index_write_valid;
  logic [7:0]              index_write_block;
  logic [59:0]             index_write_low;
  logic [59:0]             index_write_high;
  logic [31:0]             index_write_maxima;

  kudus_hrs_ingress u_ingress (
    .clk                 (clk),
    .port_reset          (port_reset),
    .reset               (reset),
    .scan_en             (scan_en),
    .stall_last          (stall_last),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tlast        (s_axis_tlast),
    .header_write        (header_write),
    .header_const        (header_const),
    .terms_write_low     (terms_write_low),
    .terms_write_high    (terms_write_high),
    .terms               (terms),
    .allocate            (allocate),
    .allocate_slot       (allocate_slot),
    .slots_full          (slots_full),
    .walker_drained      (drained),
    .index_write_valid   (index_write_valid),
    .index_write_block   (index_write_block),
    .index_write_low     (index_write_low),
    .index_write_high    (index_write_high),
    .index_write_maxima  (index_write_maxima),
    .query_write_valid   (query_write_valid),
    .query_write_ready   (query_write_ready),
    .query_write_address (query_write_address),
    .query_write_data    (query_write_data),
    .status_valid        (status_valid),
    .status_ready        (status_ready),
    .status_data         (status_data)
  );

  // QUERY SLOTS
  logic                   start;
  logic                   query_waiting;
  logic [2:0]             query_slot;
  logic [TERMS-1:0][23:0] query_terms;

  kudus_hrs_query_slots u_query_slots (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .header_write     (header_write),
    .header_const     (header_const),
    .terms_write_low  (terms_write_low),
    .terms_write_high (terms_write_high),
    .terms            (terms),
    .allocate         (allocate),
    .allocate_slot    (allocate_slot),
    .slots_full       (slots_full),
    .start            (start),
    .query_waiting    (query_waiting),
    .query_slot       (query_slot),
    .query_terms      (query_terms),
    .slot_release     (slot_release),
    .slot_const       (slot_const)
  );

  // POSTING BUFFERS AND BLOCK MAXIMA
  // Index writes and walker reads never overlap, because an index load waits for the walker
  // to drain. In the last stalled cycle the read issued before the freeze is repeated and
  // writes wait, so the words are back on the macro outputs when the walker restarts.
  logic        fetch_valid;
  logic [7:0]  fetch_block;
  logic        issued_valid;
  logic [7:0]  issued_block;
  logic        posting_write;
  logic        posting_read;
  logic [7:0]  posting_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] posting_low_data;
  logic [63:0] posting_high_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] maxima_data;

  assign posting_write   = index_write_valid & ~stall_last;
  assign posting_read    = stall ? stall_last & issued_valid : fetch_valid;
  assign posting_address = posting_write ? index_write_block : stall ? issued_block : fetch_block;

  kudus_hrs_sram_256x64 u_posting_low (
    .clk        (clk),
    .enable     (posting_write | posting_read),
    .write      (posting_write),
    .address    (posting_address),
    .write_data ({4'd0, index_write_low}),
    .read_data  (posting_low_data)
  );

  kudus_hrs_sram_256x64 u_posting_high (
    .clk        (clk),
    .enable     (posting_write | posting_read),
    .write      (posting_write),
    .address    (posting_address),
    .write_data ({4'd0, index_write_high}),
    .read_data  (posting_high_data)
  );

  kudus_hrs_sram_256x32 u_maxima (
    .clk        (clk),
    .enable     (posting_write | posting_read),
    .write      (posting_write),
    .address    (posting_address),
    .write_data (index_write_maxima),
    .read_data  (maxima_data)
  );

  // TERM WALKER
  logic                   credit_available;
  logic                   emit;
  logic                   walk_valid;
  logic                   walk_last;
  logic [2:0]             walk_slot;
  logic [DOC_BITS-1:0]    walk_doc;
  logic [TERMS-1:0]       walk_match;
  logic [TERMS-1:0][7:0]  walk_impact;
  logic [TERMS-1:0][7:0]  walk_weight;

  kudus_hrs_walker u_walker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall             (stall),
    .slot_const        (slot_const),
    .threshold_valid   (compare_threshold_valid),
    .threshold_slot    (compare_threshold_slot),
    .threshold_score   (compare_threshold_score),
    .query_waiting     (query_waiting),
    .query_slot        (query_slot),
    .query_terms       (query_terms),
    .memory_busy       (index_write_valid),
    .start             (start),
    .drained           (drained),
    .fetch_valid       (fetch_valid),
    .fetch_block       (fetch_block),
    .issued_valid      (issued_valid),
    .issued_block      (issued_block),
    .posting_low_data  (posting_low_data[59:0]),
    .posting_high_data (posting_high_data[59:0]),
    .maxima_data       (maxima_data),
    .credit_available  (credit_available),
    .emit              (emit),
    .candidate_valid   (walk_valid),
    .candidate_last    (walk_last),
    .candidate_slot    (walk_slot),
    .candidate_doc     (walk_doc),
    .candidate_match   (walk_match),
    .candidate_impact  (walk_impact),
    .weight            (walk_weight)
  );

  // LEXICAL SCORER
  logic       scored_valid;
  candidate_t scored;
  logic       drop;

  kudus_hrs_lexical_scorer u_lexical_scorer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .slot_const      (slot_const),
    .threshold_valid (compare_threshold_valid),
    .threshold_slot  (compare_threshold_slot),
    .threshold_score (compare_threshold_score),
    .in_valid        (walk_valid),
    .in_last         (walk_last),
    .in_slot         (walk_slot),
    .in_doc          (walk_doc),
    .in_match        (walk_match),
    .in_impact       (walk_impact),
    .in_weight       (walk_weight),
    .write_valid     (scored_valid),
    .write_candidate (scored),
    .drop            (drop)
  );

  // CANDIDATE QUEUE
  kudus_hrs_candidate_queue u_candidate_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .stall            (stall),
    .stall_last       (stall_last),
    .emit             (emit),
    .drop             (drop),
    .credit_available (credit_available),
    .write_valid      (scored_valid),
    .write_candidate  (scored),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate        (candidate)
  );

endmodule
