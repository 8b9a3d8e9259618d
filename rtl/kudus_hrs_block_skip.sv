// Block-skip decision of the walker, pipelined and tagged with the block epoch.
module kudus_hrs_block_skip (
  input  logic                                                         clk,
  input  logic                                                         reset,
  input  logic                                                         scan_en,
  input  logic                                                         stall,
  input  kudus_hrs_pkg::query_const_t [kudus_hrs_pkg::QUERY_SLOTS-1:0] slot_const,
  input  logic                                                         threshold_valid,
  input  logic [2:0]                                                   threshold_slot,
  input  logic signed [kudus_hrs_pkg::SCORE_BITS-1:0]                  threshold_score,

  // SNAPSHOT OF THE CURRENT BLOCKS
  input  logic                                                         snapshot_valid,
  input  logic [2:0]                                                   snapshot_slot,
  input  logic [3:0]                                                   snapshot_epoch,
  input  logic [kudus_hrs_pkg::TERMS-1:0]                              snapshot_active,
  input  logic [kudus_hrs_pkg::TERMS-1:0][15:0]                        snapshot_bound,
  input  logic [kudus_hrs_pkg::TERMS-1:0][21:0]                        snapshot_last,

  // DECISION
  output logic                                                         decision_valid,
  output logic [3:0]                                                   decision_epoch,
  output logic [kudus_hrs_pkg::TERMS-1:0]                              decision_mask
);

  import kudus_hrs_pkg::*;

  logic                         sum_valid;
  logic                         bound_sum_valid;
  logic                         bound_valid;
  logic [2:0]                   bound_slot;
  logic [TERMS+3:0]             bound_tag;
  logic signed [SCORE_BITS-1:0] bound;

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
      sum_valid       <= 1'b0;
      bound_sum_valid <= 1'b0;
      decision_valid  <= 1'b0;
    end else begin
      sum_valid       <= snapshot_valid;
      bound_sum_valid <= sum_valid;
      decision_valid  <= bound_valid & threshold_valid & (threshold_slot == bound_slot) &
                         (bound <= threshold_score);
    end
  end

  // PAIR SUMS AND SMALLEST LAST ID
  // A cursor is in the mask when no other active cursor's block ends before its own.
  logic [TERMS-1:0][15:0]      active_bound;
  logic [TERMS-1:0][TERMS-1:0] ends_before;      // [c][j]: block j ends before block c
  logic [TERMS-1:0]            last_smallest;
  logic [TERMS/2-1:0][16:0]    pair_sum_next;

  always_comb begin
    for (int c = 0; c < TERMS; c++)
      active_bound[c] = snapshot_active[c] ? snapshot_bound[c] : 16'd0;
    for (int i = 0; i < TERMS / 2; i++)
      pair_sum_next[i] = 17'(active_bound[2*i]) + 17'(active_bound[2*i+1]);
  end

  for (genvar i = 0; i < TERMS; i++) begin : g_row
    assign ends_before[i][i] = 1'b0;

    for (genvar j = i + 1; j < TERMS; j++) begin : g_column
      kudus_hrs_greater #(.WIDTH(DOC_BITS)) u_compare (
        .a       (snapshot_last[j]),
        .b       (snapshot_last[i]),
        .greater (ends_before[j][i])
      );

      assign ends_before[i][j] = ~ends_before[j][i] & (snapshot_last[i] != snapshot_last[j]);
    end
  end

  always_comb
    for (int c = 0; c < TERMS; c++)
      last_smallest[c] = snapshot_active[c] & ~|(ends_before[c] & snapshot_active);

  logic [2:0]               sum_slot;
  logic [3:0]               sum_epoch;
  logic [TERMS-1:0]         sum_mask;
  logic [TERMS/2-1:0][16:0] pair_sum;
  logic                     sum_clk;

  kudus_hrs_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (snapshot_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_slot  <= snapshot_slot;
    sum_epoch <= snapshot_epoch;
    sum_mask  <= last_smallest;
    pair_sum  <= pair_sum_next;
  end

  // BOUND SUM S
  logic [2:0]                  bound_sum_slot;
  logic [TERMS+3:0]            bound_sum_tag;
  logic signed [COEF_BITS-1:0] bound_sum_b;
  logic [LEX_BITS-1:0]         bound_sum;
  logic                        bound_sum_clk;

  kudus_hrs_clock_gate u_bound_sum_gate (
    .clk     (clk),
    .enable  (sum_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (bound_sum_clk)
  );

  always_ff @(posedge bound_sum_clk) begin
    bound_sum_slot <= sum_slot;
    bound_sum_tag  <= {sum_epoch, sum_mask};
    bound_sum_b    <= slot_const[sum_slot].b;
    bound_sum      <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]);
  end

  // FUSED BOUND U(S)
  kudus_hrs_prune_bound #(
    .TAG_BITS (TERMS + 4)
  ) u_bound (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .stall      (stall),
    .slot_const (slot_const),
    .in_valid   (bound_sum_valid),
    .in_slot    (bound_sum_slot),
    .in_tag     (bound_sum_tag),
    .in_b       (bound_sum_b),
    .in_lex     (bound_sum),
    .out_valid  (bound_valid),
    .out_slot   (bound_slot),
    .out_tag    (bound_tag),
    .out_bound  (bound)
  );

  // DECISION
  logic decision_clk;

  kudus_hrs_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (bound_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk)
    {decision_epoch, decision_mask} <= bound_tag;

endmodule
