// Block-skip decision of the walker, two stages from snapshot to decision, tagged with the block epoch.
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

  localparam int WIDTH = 41;                       // product and limit, with room for the sign

  logic                         sum_valid;
  logic                         below;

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
      sum_valid      <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      sum_valid      <= snapshot_valid;
      decision_valid <= sum_valid & threshold_valid & (threshold_slot == sum_slot) & below;
    end
  end

  // BOUND SUM AND SMALLEST LAST ID
  // A cursor is in the mask when no other active cursor's block ends before its own.
  // The eight bounds are reduced in carry-save form (8 rows to 6, 4, 3 and 2) ahead of one
  // parallel-prefix add. Every level is kept, because the final mapping otherwise folds both
  // into ripple chains that do not fit the cycle.
  localparam int PREFIX_LEVELS = $clog2(LEX_BITS);

  logic [TERMS-1:0][LEX_BITS-1:0]                 active_bound;
  logic [TERMS-1:0][TERMS-1:0]                    ends_before;   // [c][j]: block j ends before block c
  logic [TERMS-1:0]                               last_smallest;
  (* keep *) logic [5:0][LEX_BITS-1:0]            level1;
  (* keep *) logic [3:0][LEX_BITS-1:0]            level2;
  (* keep *) logic [2:0][LEX_BITS-1:0]            level3;
  (* keep *) logic [1:0][LEX_BITS-1:0]            level4;
  (* keep *) logic [PREFIX_LEVELS:0][LEX_BITS-1:0] carry_generate;
  (* keep *) logic [PREFIX_LEVELS:0][LEX_BITS-1:0] carry_propagate;
  logic [LEX_BITS-1:0]                            bound_sum_next;

  function automatic logic [2*LEX_BITS-1:0] compress(input logic [LEX_BITS-1:0] x,
                                                     input logic [LEX_BITS-1:0] y,
                                                     input logic [LEX_BITS-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  always_comb begin
    for (int c = 0; c < TERMS; c++)
      active_bound[c] = snapshot_active[c] ? LEX_BITS'(snapshot_bound[c]) : '0;
    {level1[1], level1[0]} = compress(active_bound[0], active_bound[1], active_bound[2]);
    {level1[3], level1[2]} = compress(active_bound[3], active_bound[4], active_bound[5]);
    level1[4] = active_bound[6];
    level1[5] = active_bound[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

    carry_generate[0]  = level4[0] & level4[1];
    carry_propagate[0] = level4[0] ^ level4[1];
    for (int level = 1; level <= PREFIX_LEVELS; level++)
      for (int bit_index = 0; bit_index < LEX_BITS; bit_index++)
        if (bit_index >= (1 << (level - 1))) begin
          carry_generate[level][bit_index]  = carry_generate[level-1][bit_index] |
                                              (carry_propagate[level-1][bit_index] &
                                               carry_generate[level-1][bit_index - (1 << (level - 1))]);
          carry_propagate[level][bit_index] = carry_propagate[level-1][bit_index] &
                                              carry_propagate[level-1][bit_index - (1 << (level - 1))];
        end else begin
          carry_generate[level][bit_index]  = carry_generate[level-1][bit_index];
          carry_propagate[level][bit_index] = carry_propagate[level-1][bit_index];
        end
    bound_sum_next = carry_propagate[0] ^ {carry_generate[PREFIX_LEVELS][LEX_BITS-2:0], 1'b0};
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

  // A negative b gives no lexical term, which the product of a zero b gives as well.
  logic [2:0]                   sum_slot;
  logic [3:0]                   sum_epoch;
  logic [TERMS-1:0]             sum_mask;
  logic [LEX_BITS-1:0]          bound_sum;
  logic signed [COEF_BITS-1:0]  sum_b;
  logic signed [SCORE_BITS-1:0] sum_dense_bound;
  logic                         sum_clk;

  kudus_hrs_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (snapshot_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_slot        <= snapshot_slot;
    sum_epoch       <= snapshot_epoch;
    sum_mask        <= last_smallest;
    bound_sum       <= bound_sum_next;
    sum_b           <= slot_const[snapshot_slot].b[COEF_BITS-1] ? COEF_BITS'(0) : slot_const[snapshot_slot].b;
    sum_dense_bound <= slot_const[snapshot_slot].dense_bound;
  end

  // COMPARE U(S) WITH T
  // rnd(b x S) stays below 2^20, so U(S) = sat(B + sat(rnd(b x S))) is at most T exactly when T is
  // the largest score or rnd(b x S) <= T - B, that is b x S < ((T - B + 1) << 14) - 2^13. The
  // limit needs only T and B, so the product is compared without rounding or saturation, and
  // b x S - limit is summed in carry-save form and read by its sign.
  logic [WIDTH-1:0]       product_sum;
  logic [WIDTH-1:0]       product_carry;
  logic signed [25:0]     limit_high;                  // B - T - 1, the negated limit over 2^14
  logic [WIDTH-1:0]       negated_limit;
  logic [WIDTH-1:0]       difference_sum;
  logic [WIDTH-1:0]       difference_carry;
  logic                   sign_carry;

  // S is the Booth-coded operand, since its register drives few loads, and b the multiplicand.
  kudus_hrs_booth #(
    .A_BITS (WIDTH - LEX_BITS - 1),
    .B_BITS (LEX_BITS + 1)
  ) u_product (
    .multiplicand ((WIDTH - LEX_BITS - 1)'(sum_b)),
    .multiplier   ($signed({1'b0, bound_sum})),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  assign limit_high       = 26'(sum_dense_bound) + 26'(~threshold_score);
  assign negated_limit    = {WIDTH'(limit_high)} << FRACTION_BITS | WIDTH'(1 << (FRACTION_BITS - 1));
  assign difference_sum   = product_sum ^ product_carry ^ negated_limit;
  assign difference_carry = ((product_sum & product_carry) | (product_sum & negated_limit) |
                             (product_carry & negated_limit)) << 1;

  // Only the sign is needed: the carry into the top bit is set when the lower bits of the
  // sum row exceed the inverted lower bits of the carry row.
  kudus_hrs_greater #(.WIDTH(WIDTH - 1)) u_sign_carry (
    .a       (difference_sum[WIDTH-2:0]),
    .b       (~difference_carry[WIDTH-2:0]),
    .greater (sign_carry)
  );

  assign below = (threshold_score == SCORE_BITS'(24'sh7fffff)) |
                 (difference_sum[WIDTH-1] ^ difference_carry[WIDTH-1] ^ sign_carry);

  // DECISION
  logic decision_clk;

  kudus_hrs_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (sum_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk)
    {decision_epoch, decision_mask} <= {sum_epoch, sum_mask};

endmodule
