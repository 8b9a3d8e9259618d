// Unsigned greater-than as a tree of greater and equal flags, one pair for each group of 2^level bits.
module kudus_hrs_greater #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater         // a > b
);

  // Every level is kept, because the final mapping otherwise folds the tree back into a ripple
  // chain wherever the path looks shorter than the longest one in the whole slice.
  localparam int LEVELS = $clog2(WIDTH);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = (WIDTH + (1 << level) - 1) >> level;

    (* keep *) logic [GROUPS-1:0] above;
    (* keep *) logic [GROUPS-1:0] same;

    if (level == 0) begin : g_bits
      assign above = a & ~b;
      assign same  = ~(a ^ b);
    end else begin : g_groups
      localparam int LOWER = (WIDTH + (1 << (level - 1)) - 1) >> (level - 1);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        if (2 * group + 1 < LOWER) begin : g_pair
          assign above[group] = g_level[level-1].above[2*group+1] |
                                (g_level[level-1].same[2*group+1] & g_level[level-1].above[2*group]);
          assign same[group]  = g_level[level-1].same[2*group+1] & g_level[level-1].same[2*group];
        end else begin : g_single
          assign above[group] = g_level[level-1].above[2*group];
          assign same[group]  = g_level[level-1].same[2*group];
        end
      end
    end
  end

  // The level below the top has exactly two groups.
  assign greater = g_level[LEVELS-1].above[1] | (g_level[LEVELS-1].same[1] & g_level[LEVELS-1].above[0]);

endmodule
