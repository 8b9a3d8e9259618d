// Gather engine: late pruning, the ring of gather slots and the embedding read requests.
module kudus_hrs_gather
  import kudus_hrs_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      port_reset,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      stall,

  // CANDIDATES
  input  logic                                      candidate_valid,
  output logic                                      candidate_ready,
  input  candidate_t                                candidate,
  input  query_const_t [QUERY_SLOTS-1:0]            slot_const,

  // THRESHOLDS
  input  logic                                      threshold_valid,
  input  logic [2:0]                                threshold_slot,
  input  logic [SCORE_BITS-1:0]                     threshold_score,
  input  logic                                      slot_release,
  input  logic [2:0]                                release_slot,

  // RING
  input  logic                                      ring_release,     // oldest position handed to top K
  output logic                                      alloc,
  output logic [4:0]                                alloc_position,
  output logic [5:0]                                issue_pointer,
  output logic [GATHER_SLOTS-1:0][DOC_BITS-1:0]     ring_doc,
  output logic [GATHER_SLOTS-1:0][LEX_BITS-1:0]     ring_lex,
  output logic [GATHER_SLOTS-1:0][2:0]              ring_slot,
  output logic [GATHER_SLOTS-1:0]                   ring_last,

  // READ ADDRESS CHANNEL
  output logic                                      m_axi_arvalid,
  input  logic                                      m_axi_arready,
  output logic [31:0]                               m_axi_araddr,
  output logic [4:0]                                m_axi_arid,
  output logic [7:0]                                m_axi_arlen,
  output logic [2:0]                                m_axi_arsize,
  output logic [1:0]                                m_axi_arburst
);

  // CONTROL
  logic       control_clk;
  logic [5:1] stage_valid;
  logic       accept_ready;        // ring room for every candidate in flight plus one
  logic [5:0] alloc_pointer;
  logic [5:0] release_pointer;
  logic       take;

  kudus_hrs_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  assign candidate_ready = accept_ready & ~stall;
  assign take            = candidate_valid & candidate_ready;

  // INTAKE
  logic                         intake_clk;
  logic                         stage1_last;
  logic [2:0]                   stage1_slot;
  logic [LEX_BITS-1:0]          stage1_lex;
  logic [DOC_BITS-1:0]          stage1_doc;
  logic signed [COEF_BITS-1:0]  stage1_b;
  logic signed [SCORE_BITS-1:0] stage1_bound;

  kudus_hrs_clock_gate u_intake_gate (
    .clk     (clk),
    .enable  (take),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    stage1_last  <= candidate.last;
    stage1_slot  <= candidate.slot;
    stage1_lex   <= candidate.lex;
    stage1_doc   <= candidate.doc;
    stage1_b     <= slot_const[candidate.slot].b;
    stage1_bound <= slot_const[candidate.slot].dense_bound;
  end

  // THRESHOLD COPIES
  // A released slot is cleared one cycle after its list, when the threshold outputs are
  // already low, so that no stale threshold is written back.
  logic                                    copy_clk;
  logic [QUERY_SLOTS-1:0]                  copy_valid;
  logic [QUERY_SLOTS-1:0][SCORE_BITS-1:0]  copy_score;

  kudus_hrs_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (threshold_valid | slot_release),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int q = 0; q < QUERY_SLOTS; q++) begin
      if (reset) begin
        copy_valid[q] <= 1'b0;
      end else if (slot_release && release_slot == 3'(q)) begin
        copy_valid[q] <= 1'b0;
      end else if (threshold_valid && threshold_slot == 3'(q)) begin
        copy_valid[q] <= 1'b1;
        copy_score[q] <= threshold_score;
      end
    end
  end

  // LEXICAL PRODUCT
  logic                         stage2_clk;
  logic                         stage2_last;
  logic [2:0]                   stage2_slot;
  logic [LEX_BITS-1:0]          stage2_lex;
  logic [DOC_BITS-1:0]          stage2_doc;
  logic signed [COEF_BITS-1:0]  stage2_b;
  logic signed [SCORE_BITS-1:0] stage2_bound;
  logic [35:0]                  booth_sum;
  logic [35:0]                  booth_carry;
  logic [35:0]                  stage2_sum;
  logic [35:0]                  stage2_carry;

  kudus_hrs_booth #(
    .A_BITS (COEF_BITS),
    .B_BITS (LEX_BITS + 1)
  ) u_booth (
    .multiplicand (stage1_b),
    .multiplier   ({1'b0, stage1_lex}),
    .sum          (booth_sum),
    .carry        (booth_carry)
  );

  kudus_hrs_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage_valid[1] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_last  <= stage1_last;
    stage2_slot  <= stage1_slot;
    stage2_lex   <= stage1_lex;
    stage2_doc   <= stage1_doc;
    stage2_b     <= stage1_b;
    stage2_bound <= stage1_bound;
    stage2_sum   <= booth_sum;
    stage2_carry <= booth_carry;
  end

  logic                         stage3_clk;
  logic                         stage3_last;
  logic [2:0]                   stage3_slot;
  logic [LEX_BITS-1:0]          stage3_lex;
  logic [DOC_BITS-1:0]          stage3_doc;
  logic signed [COEF_BITS-1:0]  stage3_b;
  logic signed [SCORE_BITS-1:0] stage3_bound;
  logic signed [35:0]           stage3_product;

  kudus_hrs_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage_valid[2] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_last    <= stage2_last;
    stage3_slot    <= stage2_slot;
    stage3_lex     <= stage2_lex;
    stage3_doc     <= stage2_doc;
    stage3_b       <= stage2_b;
    stage3_bound   <= stage2_bound;
    stage3_product <= stage2_sum + stage2_carry;
  end

  // LEXICAL TERM
  logic                         stage4_clk;
  logic                         stage4_last;
  logic [2:0]                   stage4_slot;
  logic [LEX_BITS-1:0]          stage4_lex;
  logic [DOC_BITS-1:0]          stage4_doc;
  logic signed [COEF_BITS-1:0]  stage4_b;
  logic signed [SCORE_BITS-1:0] stage4_bound;
  logic signed [SCORE_BITS-1:0] stage4_term;

  kudus_hrs_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (stage_valid[3] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_last  <= stage3_last;
    stage4_slot  <= stage3_slot;
    stage4_lex   <= stage3_lex;
    stage4_doc   <= stage3_doc;
    stage4_b     <= stage3_b;
    stage4_bound <= stage3_bound;
    stage4_term  <= saturate(round_product(48'(stage3_product)));
  end

  // FUSED BOUND
  // The threshold copy is read here, a cycle before the compare. An older threshold
  // only prunes less.
  logic                         stage5_clk;
  logic                         stage5_last;
  logic [2:0]                   stage5_slot;
  logic [LEX_BITS-1:0]          stage5_lex;
  logic [DOC_BITS-1:0]          stage5_doc;
  logic signed [SCORE_BITS-1:0] stage5_upper;
  logic                         stage5_limit_valid;
  logic signed [SCORE_BITS-1:0] stage5_limit;

  kudus_hrs_clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (stage_valid[4] & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_last        <= stage4_last;
    stage5_slot        <= stage4_slot;
    stage5_lex         <= stage4_lex;
    stage5_doc         <= stage4_doc;
    stage5_upper       <= fused_bound(stage4_bound, stage4_b, stage4_term);
    stage5_limit_valid <= copy_valid[stage4_slot];
    stage5_limit       <= copy_score[stage4_slot];
  end

  // PRUNE AND ALLOCATE
  logic pruned;
  logic [5:0] ring_used;

  assign pruned         = ~stage5_last & stage5_limit_valid & (stage5_upper <= stage5_limit);
  assign alloc          = stage_valid[5] & ~pruned & ~stall;
  assign alloc_position = alloc_pointer[4:0];
  assign ring_used      = alloc_pointer - release_pointer;

  for (genvar position = 0; position < GATHER_SLOTS; position++) begin : g_ring
    logic                entry_clk;
    logic [DOC_BITS-1:0] doc;
    logic [LEX_BITS-1:0] lex;
    logic [2:0]          slot;
    logic                last;

    kudus_hrs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (alloc && alloc_position == 5'(position)),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      doc  <= stage5_doc;
      lex  <= stage5_lex;
      slot <= stage5_slot;
      last <= stage5_last;
    end

    assign ring_doc[position]  = doc;
    assign ring_lex[position]  = lex;
    assign ring_slot[position] = slot;
    assign ring_last[position] = last;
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
    !(alloc && ring_used == 6'(GATHER_SLOTS)));
`endif

  // CREDIT
  logic [5:0] used_next;
  logic [2:0] flight_next;

  assign used_next   = ring_used + 6'(alloc) - 6'(ring_release);
  assign flight_next = 3'(take) + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3])
                     + 3'(stage_valid[4]);

  // READ ISSUE
  // A read passes a fetch register (ring entry), a request register (address) and the
  // port register. The port register is loaded only while its valid is low, so that
  // m_axi_arready drives nothing but the valid flop.
  logic                fetch_clk;
  logic                fetch_valid;
  logic [DOC_BITS-1:0] fetch_doc;
  logic [2:0]          fetch_slot;
  logic [4:0]          fetch_id;
  logic                request_clk;
  logic                request_valid;
  logic [23:0]         request_row;
  logic [4:0]          request_id;
  logic                pending;
  logic                skip;
  logic                fetch;
  logic                move;
  logic                port_load;

  assign pending   = issue_pointer != alloc_pointer;
  assign port_load = request_valid & ~m_axi_arvalid & ~stall;
  assign move      = fetch_valid & (~request_valid | port_load) & ~stall;
  assign skip      = pending & ring_last[issue_pointer[4:0]] & ~stall;
  assign fetch     = pending & ~ring_last[issue_pointer[4:0]] & (~fetch_valid | move) & ~stall;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage_valid     <= '0;
      accept_ready    <= 1'b0;
      alloc_pointer   <= '0;
      release_pointer <= '0;
      issue_pointer   <= '0;
      fetch_valid     <= 1'b0;
      request_valid   <= 1'b0;
    end else begin
      stage_valid     <= {stage_valid[4:1], take};
      accept_ready    <= 7'(used_next) + 7'(flight_next) < 7'(GATHER_SLOTS);
      alloc_pointer   <= alloc_pointer + 6'(alloc);
      release_pointer <= release_pointer + 6'(ring_release);
      issue_pointer   <= issue_pointer + 6'(skip | fetch);
      fetch_valid     <= fetch | (fetch_valid & ~move);
      request_valid   <= move | (request_valid & ~port_load);
    end
  end

  kudus_hrs_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_doc  <= ring_doc[issue_pointer[4:0]];
    fetch_slot <= ring_slot[issue_pointer[4:0]];
    fetch_id   <= issue_pointer[4:0];
  end

  kudus_hrs_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (move),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_row <= slot_const[fetch_slot].base + 24'(fetch_doc);
    request_id  <= fetch_id;
  end

  // READ ADDRESS PORT
  logic        address_clk;
  logic [23:0] address_row;

  kudus_hrs_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (port_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge clk) begin
    if (port_reset || reset)
      m_axi_arvalid <= 1'b0;
    else
      m_axi_arvalid <= port_load | (m_axi_arvalid & ~m_axi_arready);
  end

  always_ff @(posedge address_clk) begin
    address_row <= request_row;
    m_axi_arid  <= request_id;
  end

  assign m_axi_araddr  = {address_row, 8'h00};
  assign m_axi_arlen   = 8'd7;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

endmodule
