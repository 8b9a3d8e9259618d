// Dot-product array: scores the ring's documents in order against the active query.
module kudus_hrs_dot
  import kudus_hrs_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  stall,
  input  logic                                  stall_last,

  // RING
  input  logic [5:0]                            issue_pointer,
  input  logic [GATHER_SLOTS-1:0]               ring_last,
  input  logic [GATHER_SLOTS-1:0][2:0]          ring_slot,
  input  logic [GATHER_SLOTS-1:0]               complete,

  // TILES AND QUERY MEMORY
  output logic [3:0]                            tile_read,
  output logic [5:0]                            tile_read_row,
  output logic [3:0]                            tile_capture,
  input  logic [3:0][255:0]                     tile_word,
  output logic                                  query_read,
  output logic [5:0]                            query_read_row,
  output logic                                  query_capture,
  input  logic [255:0]                          query_word,

  // DOT PRODUCTS
  output logic                                  dot_valid,      // last step of a document accumulated
  output logic                                  dot_marker,
  output logic [4:0]                            dot_position,
  output logic [2:0]                            dot_slot,
  output logic signed [SCORE_BITS-1:0]          dot_product
);

  localparam int STEPS     = 256 / LANES;
  localparam int PARTS     = 32 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int SLICE     = LANES * 8;
  localparam int QUADS     = LANES / 4;
  localparam int GROUPS    = LANES / 16;

  logic control_clk;

  kudus_hrs_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // SCHEDULE
  // A document starts only when all of its beats are in the tiles, and its steps then
  // follow back to back. An end marker takes one cycle.
  logic [5:0]           head;
  logic                 run;
  logic                 run_marker;
  logic [2:0]           run_slot;
  logic [STEP_BITS-1:0] step;
  logic                 loading;          // this document also loads the lane query registers
  logic                 query_loaded;
  logic                 beat_emit;
  logic                 marker_emit;
  logic                 last_step;
  logic                 advance;
  logic [5:0]           next_head;
  logic [4:0]           next_index;
  logic                 next_ready;
  logic                 loaded_next;
  logic [2:0]           beat;
  logic                 new_read;
  logic [1:0]           read_bank;
  logic [3:0]           bank_select;      // one-hot read_bank, kept in a register for the macro enables
  logic                 beat_ends;

  assign beat        = 3'(step / STEP_BITS'(PARTS));
  assign beat_emit   = run & ~run_marker & ~stall;
  assign marker_emit = run & run_marker & ~stall;
  assign last_step   = step == STEP_BITS'(STEPS - 1);
  assign advance     = marker_emit | (beat_emit & last_step);
  assign next_head   = head + 6'(advance);
  assign next_index  = next_head[4:0];
  assign next_ready  = (next_head != issue_pointer) & (ring_last[next_index] | complete[next_index]);
  assign loaded_next = marker_emit ? 1'b0 : ((beat_emit & last_step & loading) | query_loaded);
  assign new_read    = beat_emit & (step % STEP_BITS'(PARTS) == '0);
  assign read_bank   = head[1:0] + beat[1:0];
  assign beat_ends   = step % STEP_BITS'(PARTS) == STEP_BITS'(PARTS - 1);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      head         <= '0;
      run          <= 1'b0;
      query_loaded <= 1'b0;
    end else begin
      query_loaded <= loaded_next;
      if (~run | advance) begin
        head <= next_head;
        run  <= next_ready;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (~run | advance) begin
      run_marker  <= ring_last[next_index];
      run_slot    <= ring_slot[next_index];
      loading     <= ~loaded_next;
      step        <= '0;
      bank_select <= 4'b0001 << next_head[1:0];
    end else begin
      step <= step + STEP_BITS'(1);
      if (beat_ends)
        bank_select <= {bank_select[2:0], bank_select[3]};
    end
  end

  // READ STAGE
  logic                 stage1_valid;
  logic                 stage1_marker;
  logic                 stage1_read;
  logic                 stage1_query_read;
  logic [STEP_BITS-1:0] stage1_step;
  logic [4:0]           stage1_position;
  logic [2:0]           stage1_slot;
  logic                 stage1_loading;
  logic [1:0]           stage1_bank;
  logic [5:0]           stage1_row;
  logic [5:0]           stage1_query_row;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage1_valid      <= 1'b0;
      stage1_marker     <= 1'b0;
      stage1_read       <= 1'b0;
      stage1_query_read <= 1'b0;
    end else begin
      stage1_valid      <= beat_emit;
      stage1_marker     <= marker_emit;
      stage1_read       <= new_read;
      stage1_query_read <= new_read & loading;
    end
  end

  always_ff @(posedge control_clk) begin
    stage1_step      <= step;
    stage1_position  <= head[4:0];
    stage1_slot      <= run_slot;
    stage1_loading   <= loading;
    stage1_bank      <= read_bank;
    stage1_row       <= {head[4:0], beat[2]};
    stage1_query_row <= {run_slot, beat};
  end

  // MACRO ACCESS
  // In the last stalled cycle the read lost under the freeze is issued again, so that its
  // word is back on the macro output when the capture register restarts.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      tile_read[bank]    = (new_read && bank_select[bank])
                         | (stall_last && stage1_read && stage1_bank == 2'(bank));
      tile_capture[bank] = stage1_read && stage1_bank == 2'(bank) && !stall;
    end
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

  assert property (@(posedge clk) disable iff (reset || !reset_done)
    !new_read || bank_select == 4'b0001 << read_bank);
`endif

  assign tile_read_row  = stall_last ? stage1_row : {head[4:0], beat[2]};
  assign query_read     = (new_read & loading) | (stall_last & stage1_query_read);
  assign query_read_row = stall_last ? stage1_query_row : {run_slot, beat};
  assign query_capture  = stage1_query_read & ~stall;

  // OPERAND STAGE
  logic                 stage2_valid;
  logic                 stage2_marker;
  logic [STEP_BITS-1:0] stage2_step;
  logic [4:0]           stage2_position;
  logic [2:0]           stage2_slot;
  logic                 stage2_loading;
  logic [1:0]           stage2_bank;
  logic [SLICE-1:0]     tile_slice;
  logic [SLICE-1:0]     query_slice;
  logic [SLICE-1:0]     query_bytes;
  logic [STEPS-1:0][SLICE-1:0] lane_query;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage2_valid  <= 1'b0;
      stage2_marker <= 1'b0;
    end else begin
      stage2_valid  <= stage1_valid;
      stage2_marker <= stage1_marker;
    end
  end

  always_ff @(posedge control_clk) begin
    stage2_step     <= stage1_step;
    stage2_position <= stage1_position;
    stage2_slot     <= stage1_slot;
    stage2_loading  <= stage1_loading;
    stage2_bank     <= stage1_bank;
  end

  assign tile_slice  = tile_word[stage2_bank][(32'(stage2_step) % PARTS) * SLICE +: SLICE];
  assign query_slice = query_word[(32'(stage2_step) % PARTS) * SLICE +: SLICE];
  assign query_bytes = stage2_loading ? query_slice : lane_query[stage2_step];

  // Lane query registers, one row of bytes for each step of a document
  for (genvar row = 0; row < STEPS; row++) begin : g_lane_query
    logic             row_clk;
    logic [SLICE-1:0] bytes;

    kudus_hrs_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (stage2_valid && stage2_loading && stage2_step == STEP_BITS'(row) && !stall),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk)
      bytes <= query_slice;

    assign lane_query[row] = bytes;
  end

  // MULTIPLY STAGE
  logic             operand_clk;
  logic [SLICE-1:0] operand_tile;
  logic [SLICE-1:0] operand_query;
  logic             stage3_valid;
  logic             stage3_marker;
  logic             stage3_first;
  logic             stage3_last;
  logic [4:0]       stage3_position;
  logic [2:0]       stage3_slot;

  kudus_hrs_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (stage2_valid & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_tile  <= tile_slice;
    operand_query <= query_bytes;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage3_valid  <= 1'b0;
      stage3_marker <= 1'b0;
    end else begin
      stage3_valid  <= stage2_valid;
      stage3_marker <= stage2_marker;
    end
  end

  always_ff @(posedge control_clk) begin
    stage3_first    <= stage2_step == '0;
    stage3_last     <= stage2_step == STEP_BITS'(STEPS - 1);
    stage3_position <= stage2_position;
    stage3_slot     <= stage2_slot;
  end

  // PRODUCTS
  logic              product_clk;
  logic signed [15:0] product [LANES];
  logic              stage4_valid;
  logic              stage4_marker;
  logic              stage4_first;
  logic              stage4_last;
  logic [4:0]        stage4_position;
  logic [2:0]        stage4_slot;

  kudus_hrs_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (stage3_valid & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      product[lane] <= $signed(operand_tile[8*lane +: 8]) * $signed(operand_query[8*lane +: 8]);
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage4_valid  <= 1'b0;
      stage4_marker <= 1'b0;
    end else begin
      stage4_valid  <= stage3_valid;
      stage4_marker <= stage3_marker;
    end
  end

  always_ff @(posedge control_clk) begin
    stage4_first    <= stage3_first;
    stage4_last     <= stage3_last;
    stage4_position <= stage3_position;
    stage4_slot     <= stage3_slot;
  end

  // ADDER TREE, FIRST LEVEL
  logic              quad_clk;
  logic signed [17:0] quad [QUADS];
  logic              stage5_valid;
  logic              stage5_marker;
  logic              stage5_first;
  logic              stage5_last;
  logic [4:0]        stage5_position;
  logic [2:0]        stage5_slot;

  kudus_hrs_clock_gate u_quad_gate (
    .clk     (clk),
    .enable  (stage4_valid & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    for (int index = 0; index < QUADS; index++)
      quad[index] <= 18'(product[4*index]) + 18'(product[4*index+1])
                   + 18'(product[4*index+2]) + 18'(product[4*index+3]);
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage5_valid  <= 1'b0;
      stage5_marker <= 1'b0;
    end else begin
      stage5_valid  <= stage4_valid;
      stage5_marker <= stage4_marker;
    end
  end

  always_ff @(posedge control_clk) begin
    stage5_first    <= stage4_first;
    stage5_last     <= stage4_last;
    stage5_position <= stage4_position;
    stage5_slot     <= stage4_slot;
  end

  // ADDER TREE, SECOND LEVEL
  logic              group_clk;
  logic signed [19:0] group [GROUPS];
  logic              stage6_valid;
  logic              stage6_marker;
  logic              stage6_first;
  logic              stage6_last;
  logic [4:0]        stage6_position;
  logic [2:0]        stage6_slot;

  kudus_hrs_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (stage5_valid & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int index = 0; index < GROUPS; index++)
      group[index] <= 20'(quad[4*index]) + 20'(quad[4*index+1])
                    + 20'(quad[4*index+2]) + 20'(quad[4*index+3]);
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage6_valid  <= 1'b0;
      stage6_marker <= 1'b0;
    end else begin
      stage6_valid  <= stage5_valid;
      stage6_marker <= stage5_marker;
    end
  end

  always_ff @(posedge control_clk) begin
    stage6_first    <= stage5_first;
    stage6_last     <= stage5_last;
    stage6_position <= stage5_position;
    stage6_slot     <= stage5_slot;
  end

  // ACCUMULATOR
  logic                        accumulate_clk;
  logic signed [SCORE_BITS-1:0] step_sum;

  always_comb begin
    step_sum = '0;
    for (int index = 0; index < GROUPS; index++)
      step_sum = step_sum + SCORE_BITS'(group[index]);
  end

  kudus_hrs_clock_gate u_accumulate_gate (
    .clk     (clk),
    .enable  (stage6_valid & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk)
    dot_product <= (stage6_first ? SCORE_BITS'(0) : dot_product) + step_sum;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      dot_valid  <= 1'b0;
      dot_marker <= 1'b0;
    end else begin
      dot_valid  <= stage6_valid & stage6_last;
      dot_marker <= stage6_marker;
    end
  end

  always_ff @(posedge control_clk) begin
    dot_position <= stage6_position;
    dot_slot     <= stage6_slot;
  end

endmodule
