// Fused upper bound U of a lexical bound, computed over four pipeline stages.
module kudus_hrs_prune_bound #(
  parameter int TAG_BITS = 1
) (
  input  logic                                                           clk,
  input  logic                                                           reset,
  input  logic                                                           scan_en,
  input  logic                                                           stall,
  input  kudus_hrs_pkg::query_const_t [kudus_hrs_pkg::QUERY_SLOTS-1:0]   slot_const,
  input  logic                                                           in_valid,
  input  logic [2:0]                                                     in_slot,
  input  logic [TAG_BITS-1:0]                                            in_tag,
  input  logic signed [kudus_hrs_pkg::COEF_BITS-1:0]                     in_b,
  input  logic [kudus_hrs_pkg::LEX_BITS-1:0]                             in_lex,
  output logic                                                           out_valid,
  output logic [2:0]                                                     out_slot,
  output logic [TAG_BITS-1:0]                                            out_tag,
  output logic signed [kudus_hrs_pkg::SCORE_BITS-1:0]                    out_bound
);

  import kudus_hrs_pkg::*;

  logic slice_valid;
  logic product_valid;
  logic term_valid;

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
      slice_valid   <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      slice_valid   <= in_valid;
      product_valid <= slice_valid;
      term_valid    <= product_valid;
      out_valid     <= term_valid;
    end
  end

  // PARTIAL PRODUCTS
  // The lexical bound is cut into four slices so that each multiplier is 16 x 5 at most.
  logic [2:0]          slice_slot;
  logic [TAG_BITS-1:0] slice_tag;
  logic [3:0][20:0]    slice_product;
  logic                slice_clk;

  kudus_hrs_clock_gate u_slice_gate (
    .clk     (clk),
    .enable  (in_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_slot       <= in_slot;
    slice_tag        <= in_tag;
    slice_product[0] <= 21'(in_b * $signed({1'b0, in_lex[4:0]}));
    slice_product[1] <= 21'(in_b * $signed({1'b0, in_lex[9:5]}));
    slice_product[2] <= 21'(in_b * $signed({1'b0, in_lex[14:10]}));
    slice_product[3] <= 21'(in_b * $signed({1'b0, in_lex[18:15]}));
  end

  // PRODUCT
  logic [2:0]          product_slot;
  logic [TAG_BITS-1:0] product_tag;
  logic signed [34:0]  product;
  logic                product_clk;

  kudus_hrs_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (slice_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_slot <= slice_slot;
    product_tag  <= slice_tag;
    product      <= 35'($signed(slice_product[0])) +
                    (35'($signed(slice_product[1])) <<< 5) +
                    (35'($signed(slice_product[2])) <<< 10) +
                    (35'($signed(slice_product[3])) <<< 15);
  end

  // ROUNDED LEXICAL TERM
  // The dense bound is selected and the term of a negative b is cleared here, off the path
  // of the final sum. fused_bound then sees a non-negative b and adds the term as it stands.
  logic [2:0]                   term_slot;
  logic [TAG_BITS-1:0]          term_tag;
  logic signed [SCORE_BITS-1:0] term;
  logic signed [SCORE_BITS-1:0] term_dense_bound;
  logic signed [SCORE_BITS-1:0] term_next;
  logic                         term_clk;

  assign term_next = slot_const[product_slot].b[COEF_BITS-1] ? SCORE_BITS'(0) :
                     saturate(round_product(48'(product)));

  kudus_hrs_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (product_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_slot        <= product_slot;
    term_tag         <= product_tag;
    term             <= term_next;
    term_dense_bound <= slot_const[product_slot].dense_bound;
  end

  // BOUND
  logic bound_clk;

  kudus_hrs_clock_gate u_bound_gate (
    .clk     (clk),
    .enable  (term_valid & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    out_slot  <= term_slot;
    out_tag   <= term_tag;
    out_bound <= fused_bound(term_dense_bound, COEF_BITS'(0), term);
  end

endmodule
