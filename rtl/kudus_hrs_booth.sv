// Radix-4 Booth partial products of a signed product, reduced to two carry-save rows.
module kudus_hrs_booth #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 24                        // even, at most 24
) (
  input  logic signed [A_BITS-1:0]        multiplicand,
  input  logic signed [B_BITS-1:0]        multiplier,
  output logic [A_BITS+B_BITS-1:0]        sum,     // sum + carry = product, modulo 2^(A_BITS+B_BITS)
  output logic [A_BITS+B_BITS-1:0]        carry
);

  localparam int WIDTH  = A_BITS + B_BITS;
  localparam int DIGITS = B_BITS / 2;
  localparam int ROWS   = 13;                      // 12 digits and the row of negation ones

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // PARTIAL PRODUCTS
  // A negative digit takes the inverted magnitude and adds its one in the last row.
  logic [B_BITS:0]              extended;
  logic [ROWS-1:0][WIDTH-1:0]   row;

  assign extended = {multiplier, 1'b0};

  always_comb begin
    row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]       bits;
      logic             one;
      logic             two;
      logic [WIDTH-1:0] magnitude;
      bits      = extended[2*digit +: 3];
      one       = bits[1] ^ bits[0];
      two       = (bits == 3'b011) | (bits == 3'b100);
      magnitude = one ? WIDTH'(multiplicand) : (two ? WIDTH'(multiplicand) << 1 : '0);
      row[digit]               = (bits[2] ? ~magnitude : magnitude) << (2 * digit);
      row[ROWS-1][2 * digit]   = bits[2];
    end
  end

  // CARRY-SAVE TREE
  // 13 rows to 9, 6, 4, 3 and 2
  logic [8:0][WIDTH-1:0] level1;
  logic [5:0][WIDTH-1:0] level2;
  logic [3:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] level4;

  always_comb begin
    for (int group = 0; group < 4; group++)
      {level1[2*group+1], level1[2*group]} = compress(row[3*group], row[3*group+1], row[3*group+2]);
    level1[8] = row[12];

    for (int group = 0; group < 3; group++)
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);

    for (int group = 0; group < 2; group++)
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {carry, sum} = compress(level4[0], level4[1], level4[2]);
  end

endmodule
