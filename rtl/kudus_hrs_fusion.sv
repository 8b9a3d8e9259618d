// Score fusion: calibrated dense score by Horner's rule plus the lexical term.
module kudus_hrs_fusion
  import kudus_hrs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  stall,

  // DOT PRODUCTS
  input  logic                                  dot_valid,
  input  logic                                  dot_marker,
  input  logic [4:0]                            dot_position,
  input  logic [2:0]                            dot_slot,
  input  logic signed [SCORE_BITS-1:0]          dot_product,

  // QUERY AND RING STATE
  input  query_const_t [QUERY_SLOTS-1:0]        slot_const,
  input  logic [GATHER_SLOTS-1:0][LEX_BITS-1:0] ring_lex,
  input  logic [GATHER_SLOTS-1:0][DOC_BITS-1:0] ring_doc,
  input  logic [GATHER_SLOTS-1:0]               failed,
  output logic                                  ring_release,

  // FUSED SCORES
  output logic                                  score_valid,
  output logic                                  score_marker,
  output logic [2:0]                            score_slot,
  output logic signed [SCORE_BITS-1:0]          score,
  output logic                                  score_exceeded,   // c above the dense bound
  output logic [DOC_BITS-1:0]                   score_doc,
  output logic                                  score_failed
);

  // Stage k holds a document k cycles after its dot product. The single multiplier takes
  // a2 x x at stage 0, b x L at stage 1 and h1 x x at stage 5. Documents are at least 8
  // cycles apart, so no two of them meet in a shared register.
  localparam int LAST = 11;

  // STAGE TOKENS
  logic                       control_clk;
  logic [LAST:1]              stage_doc;
  logic [LAST:1]              stage_marker;
  logic [LAST:1][4:0]         stage_position;
  logic [LAST:1][2:0]         stage_slot;

  kudus_hrs_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage_doc    <= '0;
      stage_marker <= '0;
    end else begin
      stage_doc    <= {stage_doc[LAST-1:1], dot_valid};
      stage_marker <= {stage_marker[LAST-1:1], dot_marker};
    end
  end

  always_ff @(posedge control_clk) begin
    stage_position <= {stage_position[LAST-1:1], dot_position};
    stage_slot     <= {stage_slot[LAST-1:1], dot_slot};
  end

  assign score_valid  = stage_doc[LAST];
  assign score_marker = stage_marker[LAST];
  assign score_slot   = stage_slot[LAST];
  assign ring_release = (stage_doc[LAST] | stage_marker[LAST]) & ~stall;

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

  assert property (@(posedge clk) disable iff (reset || !reset_done)
    !(dot_valid && (|stage_doc[5:1])));
`endif

  // OPERANDS
  logic                         operand_clk;
  logic                         hold_clk;
  logic signed [SCORE_BITS-1:0] dense_hold;       // x, kept for the third product
  logic signed [SCORE_BITS-1:0] operand_left;
  logic signed [SCORE_BITS-1:0] operand_right;
  logic signed [SCORE_BITS-1:0] horner;           // h1 at stage 5, c at stage 10

  kudus_hrs_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (dot_valid & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk)
    dense_hold <= dot_product;

  kudus_hrs_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  ((dot_valid | stage_doc[1] | stage_doc[5]) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (stage_doc[5]) begin
      operand_left  <= horner;
      operand_right <= dense_hold;
    end else if (stage_doc[1]) begin
      operand_left  <= SCORE_BITS'(slot_const[stage_slot[1]].b);
      operand_right <= SCORE_BITS'({1'b0, ring_lex[stage_position[1]]});
    end else begin
      operand_left  <= SCORE_BITS'(slot_const[dot_slot].a2);
      operand_right <= dot_product;
    end
  end

  // PARTIAL PRODUCTS
  logic              partial_clk;
  logic [47:0]       booth_sum;
  logic [47:0]       booth_carry;
  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;

  kudus_hrs_booth #(
    .A_BITS (SCORE_BITS),
    .B_BITS (SCORE_BITS)
  ) u_booth (
    .multiplicand (operand_left),
    .multiplier   (operand_right),
    .sum          (booth_sum),
    .carry        (booth_carry)
  );

  kudus_hrs_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  ((stage_doc[1] | stage_doc[2] | stage_doc[6]) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum   <= booth_sum;
    partial_carry <= booth_carry;
  end

  // PRODUCT
  logic               product_clk;
  logic signed [47:0] product;

  kudus_hrs_clock_gate u_product_gate (
    .clk     (clk),
    .enable  ((stage_doc[2] | stage_doc[3] | stage_doc[7]) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk)
    product <= partial_sum + partial_carry;

  // ROUNDED PRODUCT
  logic                         rounded_clk;
  logic signed [SCORE_BITS-1:0] rounded;          // m1, then l, then m0
  logic signed [COEF_BITS-1:0]  coefficient;      // a1 with m1, a0 with m0

  kudus_hrs_clock_gate u_rounded_gate (
    .clk     (clk),
    .enable  ((stage_doc[3] | stage_doc[4] | stage_doc[8]) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded     <= saturate(round_product(product));
    coefficient <= stage_doc[3] ? slot_const[stage_slot[3]].a1 : slot_const[stage_slot[8]].a0;
  end

  // HORNER SUMS
  logic horner_clk;

  kudus_hrs_clock_gate u_horner_gate (
    .clk     (clk),
    .enable  ((stage_doc[4] | stage_doc[9]) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (horner_clk)
  );

  always_ff @(posedge horner_clk)
    horner <= saturate(48'(rounded) + 48'(coefficient));

  // LEXICAL TERM
  logic                         lexical_clk;
  logic signed [SCORE_BITS-1:0] lexical;

  kudus_hrs_clock_gate u_lexical_gate (
    .clk     (clk),
    .enable  (stage_doc[5] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (lexical_clk)
  );

  always_ff @(posedge lexical_clk)
    lexical <= rounded;

  // DENSE BOUND
  logic                         bound_clk;
  logic signed [SCORE_BITS-1:0] bound;

  kudus_hrs_clock_gate u_bound_gate (
    .clk     (clk),
    .enable  (stage_doc[9] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (bound_clk)
  );

  always_ff @(posedge bound_clk)
    bound <= slot_const[stage_slot[9]].dense_bound;

  // FUSED SCORE
  logic score_clk;

  kudus_hrs_clock_gate u_score_gate (
    .clk     (clk),
    .enable  (stage_doc[LAST-1] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score          <= saturate(48'(horner) + 48'(lexical));
    score_exceeded <= horner > bound;
    score_doc      <= ring_doc[stage_position[LAST-1]];
    score_failed   <= failed[stage_position[LAST-1]];
  end

endmodule
