// Widths, shared records and fusion arithmetic of the Kudus-HRS slice.
package kudus_hrs_pkg;

  // SIZES
  localparam int LANES_DEFAULT = 16;
  localparam int QUERY_SLOTS   = 8;
  localparam int GATHER_SLOTS  = 32;
  localparam int TERMS         = 8;
  localparam int TOP_K         = 32;
  localparam int DOC_BITS      = 22;
  localparam int LEX_BITS      = 19;
  localparam int SCORE_BITS    = 24;
  localparam int COEF_BITS     = 16;
  localparam int FRACTION_BITS = 14;
  localparam int STALL_REGIONS = 4;

  // PACKET TYPES
  localparam logic [3:0] PACKET_QUERY  = 4'd1;
  localparam logic [3:0] PACKET_INDEX  = 4'd2;
  localparam logic [3:0] PACKET_CONFIG = 4'd3;

  // RESULT KINDS
  localparam logic [1:0] KIND_ENTRY   = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_STATUS  = 2'd2;

  // Per-query constants kept in a query slot
  typedef struct packed {
    logic [7:0]                     query_id;
    logic [23:0]                    base;         // address bits [31:8]
    logic signed [SCORE_BITS-1:0]   dense_bound;
    logic signed [COEF_BITS-1:0]    a0;
    logic signed [COEF_BITS-1:0]    a1;
    logic signed [COEF_BITS-1:0]    a2;
    logic signed [COEF_BITS-1:0]    b;
  } query_const_t;

  // Candidate queue entry
  typedef struct packed {
    logic                 last;                   // end-of-query marker, no document
    logic [2:0]           slot;
    logic [LEX_BITS-1:0]  lex;
    logic [DOC_BITS-1:0]  doc;
  } candidate_t;

  // FUSION ARITHMETIC
  // Products carry 28 fraction bits and are taken back to 14, to nearest with ties away
  // from zero. For a negative product, adding 2^13 - 1 before the arithmetic shift gives
  // the same result as rounding the magnitude.
  function automatic logic signed [47:0] round_product(input logic signed [47:0] product);
    logic signed [47:0] bias;
    bias = product[47] ? 48'sd8191 : 48'sd8192;
    return (product + bias) >>> FRACTION_BITS;
  endfunction

  function automatic logic signed [SCORE_BITS-1:0] saturate(input logic signed [47:0] value);
    if (value > 48'sd8388607)
      return 24'sh7fffff;
    else if (value < -48'sd8388608)
      return 24'sh800000;
    else
      return value[SCORE_BITS-1:0];
  endfunction

  // Lexical term of the fused score, sat(rnd(b x L))
  function automatic logic signed [SCORE_BITS-1:0] lexical_term(input logic signed [COEF_BITS-1:0] b,
                                                                input logic [LEX_BITS-1:0] lex);
    logic signed [47:0] product;
    product = 48'(b) * $signed({1'b0, lex});
    return saturate(round_product(product));
  endfunction

  // Fused upper bound U from the dense bound and the lexical term of a lexical bound. For
  // b < 0 the lexical term is bounded at a lexical score of 0, which gives no term at all.
  function automatic logic signed [SCORE_BITS-1:0] fused_bound(input logic signed [SCORE_BITS-1:0] dense_bound,
                                                               input logic signed [COEF_BITS-1:0] b,
                                                               input logic signed [SCORE_BITS-1:0] term);
    logic signed [47:0] sum;
    sum = 48'(dense_bound) + (b[COEF_BITS-1] ? 48'sd0 : 48'(term));
    return saturate(sum);
  endfunction

endpackage
