// Lexical scorer that sums the matched term scores and prunes against the query threshold.
module kudus_hrs_lexical_scorer (
  input  logic                                                         clk,
  input  logic                                                         reset,
  input  logic                                                         scan_en,
  input  logic                                                         stall,
  input  kudus_hrs_pkg::query_const_t [kudus_hrs_pkg::QUERY_SLOTS-1:0] slot_const,
  input  logic                                                         threshold_valid,
  input  logic [2:0]                                                   threshold_slot,
  input  logic signed [kudus_hrs_pkg::SCORE_BITS-1:0]                  threshold_score,

  // FROM THE WALKER
  input  logic                                                         in_valid,
  input  logic                                                         in_last,
  input  logic [2:0]                                                   in_slot,
  input  logic [kudus_hrs_pkg::DOC_BITS-1:0]                           in_doc,
  input  logic [kudus_hrs_pkg::TERMS-1:0]                              in_match,
  input  logic [kudus_hrs_pkg::TERMS-1:0][7:0]                         in_impact,
  input  logic [kudus_hrs_pkg::TERMS-1:0][7:0]                         in_weight,

  // TO THE CANDIDATE QUEUE
  output logic                                                         write_valid,
  output kudus_hrs_pkg::candidate_t                                    write_candidate,
  output logic                                                         drop
);

  import kudus_hrs_pkg::*;

  localparam int TAG_BITS = 1 + DOC_BITS + LEX_BITS;

  logic                         score_valid;
  logic                         sum_valid;
  logic                         lex_valid;
  logic                         bound_valid;
  logic [2:0]                   bound_slot;
  logic [TAG_BITS-1:0]          bound_tag;
  logic signed [SCORE_BITS-1:0] bound;
  logic                         prune_valid;
  logic                         keep;

  // VALID BITS
  logic valid_clk;

  kudus_hrs_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      score_valid <= 1'b0;
      sum_valid   <= 1'b0;
      lex_valid   <= 1'b0;
      prune_valid <= 1'b0;
    end else begin
      score_valid <= in_valid;
      sum_valid   <= score_valid;
      lex_valid   <= sum_valid;
      prune_valid <= bound_valid;
    end
  end

  // TERM SCORES
  logic [TERMS-1:0][15:0] score_next;

  always_comb
    for (int c = 0; c < TERMS; c++)
      score_next[c] = in_match[c] ? in_weight[c] * in_impact[c] : 16'd0;

  logic                   score_last;
  logic [2:0]             score_slot;
  logic [DOC_BITS-1:0]    score_doc;
  logic [TERMS-1:0][15:0] score;
  logic                   score_clk;

  kudus_hrs_clock_gate u_score_gate (
    .clk     (clk),
    .enable  (in_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_last <= in_last;
    score_slot <= in_slot;
    score_doc  <= in_doc;
    score      <= score_next;
  end

  // HALF SUMS
  logic                sum_last;
  logic [2:0]          sum_slot;
  logic [DOC_BITS-1:0] sum_doc;
  logic [17:0]         half_sum_low;
  logic [17:0]         half_sum_high;
  logic                sum_clk;

  kudus_hrs_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (score_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_last      <= score_last;
    sum_slot      <= score_slot;
    sum_doc       <= score_doc;
    half_sum_low  <= 18'(score[0]) + 18'(score[1]) + 18'(score[2]) + 18'(score[3]);
    half_sum_high <= 18'(score[4]) + 18'(score[5]) + 18'(score[6]) + 18'(score[7]);
  end

  // LEXICAL SCORE L
  logic                        lex_last;
  logic [2:0]                  lex_slot;
  logic [DOC_BITS-1:0]         lex_doc;
  logic [LEX_BITS-1:0]         lex;
  logic signed [COEF_BITS-1:0] lex_b;
  logic                        lex_clk;

  kudus_hrs_clock_gate u_lex_gate (
    .clk     (clk),
    .enable  (sum_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (lex_clk)
  );

  always_ff @(posedge lex_clk) begin
    lex_last <= sum_last;
    lex_slot <= sum_slot;
    lex_doc  <= sum_doc;
    lex      <= 19'(half_sum_low) + 19'(half_sum_high);
    lex_b    <= slot_const[sum_slot].b;
  end

  // FUSED BOUND U(L)
  kudus_hrs_prune_bound #(
    .TAG_BITS (TAG_BITS)
  ) u_bound (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall),
    .slot_const (slot_const),
    .in_valid   (lex_valid),
    .in_slot    (lex_slot),
    .in_tag     ({lex_last, lex, lex_doc}),
    .in_b       (lex_b),
    .in_lex     (lex),
    .out_valid  (bound_valid),
    .out_slot   (bound_slot),
    .out_tag    (bound_tag),
    .out_bound  (bound)
  );

  // PRUNE
  // End markers always pass, and only the candidate's own query's threshold may prune it.
  logic prune_clk;

  kudus_hrs_clock_gate u_prune_gate (
    .clk     (clk),
    .enable  (bound_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (prune_clk)
  );

  always_ff @(posedge prune_clk) begin
    write_candidate <= {bound_tag[TAG_BITS-1], bound_slot, bound_tag[TAG_BITS-2:0]};
    keep            <= bound_tag[TAG_BITS-1] | ~threshold_valid | (threshold_slot != bound_slot) |
                       (bound > threshold_score);
  end

  assign write_valid = prune_valid & keep;
  assign drop        = prune_valid & ~keep;

endmodule
