// One term cursor of the walker with its head posting, current block and two prefetched blocks.
module kudus_hrs_cursor (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stall,

  // QUERY START
  input  logic        start,
  input  logic [7:0]  start_block,
  input  logic [7:0]  start_count,
  input  logic [7:0]  start_weight,

  // REFILL
  input  logic        grant,
  input  logic        fill,
  input  logic [59:0] fill_low,      // postings 0 and 1
  input  logic [59:0] fill_high,     // postings 2 and 3
  input  logic [31:0] fill_maxima,

  // WALK
  input  logic        advance,
  input  logic        skip,
  output logic        head_valid,
  output logic [21:0] head_doc,
  output logic [7:0]  head_impact,
  output logic [7:0]  weight,
  output logic        active,
  output logic        request,
  output logic        request_urgent,  // asks with no block in hand
  output logic [7:0]  fetch_block,
  output logic [15:0] block_bound,
  output logic [21:0] block_last,
  output logic        block_load
);

  // STATE
  logic [29:0]       head;
  logic [1:0]        position;
  logic [2:0][29:0]  block_rest;       // postings 1 to 3 of the current block
  logic [1:0]        block_count;      // posting count - 1
  logic [1:0][151:0] slot;             // prefetched blocks: count, maximum, last ID, postings
  logic              write_slot;
  logic              read_slot;
  logic              next_valid;       // at least one block in hand
  logic              next_full;        // two blocks in hand
  logic              pending;          // at least one refill in flight
  logic              pending_full;     // two refills in flight
  logic [7:0]        remaining;
  logic              more;             // remaining is not zero

  logic [3:0][29:0]  next_posting;
  logic [7:0]        next_maximum;
  logic [21:0]       next_last;
  logic [1:0]        next_count;

  assign {next_count, next_maximum, next_last, next_posting} = slot[read_slot];

  assign head_doc    = head[21:0];
  assign head_impact = head[29:22];
  assign request     = more & ~next_full & ~pending_full & ~(next_valid & pending);
  assign request_urgent = request & ~next_valid;
  assign active      = head_valid | next_valid | pending | more;

  // ADVANCE AND BLOCK CHANGE
  logic        at_end;
  logic        take_next;
  logic        step;
  logic        change;
  logic [29:0] head_next;

  assign at_end     = position == block_count;
  assign take_next  = at_end | skip | ~head_valid;
  assign step       = advance & ~take_next;
  assign change     = (advance & at_end) | (skip & head_valid) | (~head_valid & next_valid);
  assign block_load = change & next_valid & ~stall;

  always_comb begin
    case (position)
      2'd0:    head_next = block_rest[0];
      2'd1:    head_next = block_rest[1];
      default: head_next = block_rest[2];
    endcase
    if (take_next)
      head_next = next_posting[0];
  end

  logic head_clk;

  kudus_hrs_clock_gate u_head_gate (
    .clk     (clk),
    .enable  ((start | step | change) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head     <= head_next;
    position <= take_next ? 2'd0 : position + 2'd1;
  end

  always_ff @(posedge head_clk) begin
    if (reset | start)
      head_valid <= 1'b0;
    else
      head_valid <= ~take_next | next_valid;
  end

  // CURRENT BLOCK
  logic block_clk;

  kudus_hrs_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (block_load),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_rest  <= next_posting[3:1];
    block_count <= next_count;
    block_last  <= next_last;
    block_bound <= weight * next_maximum;
  end

  // PREFETCHED BLOCKS
  // Each slot captures the memory outputs directly, so nothing may sit in front of these flops.
  // A refill goes to a free slot: with two blocks in hand no refill is in flight.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    kudus_hrs_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (fill & (write_slot == 1'(s)) & ~stall),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [151:0] block;

    always_ff @(posedge slot_clk)
      block <= {fill_maxima, fill_high, fill_low};

    assign slot[s] = block;
  end

  // REFILL CONTROL
  // Blocks in hand and refills in flight are counted in thermometer code.
  logic control_clk;

  kudus_hrs_clock_gate u_control_gate (
    .clk     (clk),
    .enable  ((start | grant | fill | block_load) & ~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset | start) begin
      next_valid   <= 1'b0;
      next_full    <= 1'b0;
      pending      <= 1'b0;
      pending_full <= 1'b0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
    end else begin
      if (fill & ~block_load) begin
        next_valid <= 1'b1;
        next_full  <= next_valid;
      end else if (block_load & ~fill) begin
        next_valid <= next_full;
        next_full  <= 1'b0;
      end

      if (grant & ~fill) begin
        pending      <= 1'b1;
        pending_full <= pending;
      end else if (fill & ~grant) begin
        pending      <= pending_full;
        pending_full <= 1'b0;
      end

      write_slot <= write_slot ^ fill;
      read_slot  <= read_slot ^ block_load;
    end
  end

  // LIST POSITION
  logic fetch_clk;
  logic weight_clk;

  kudus_hrs_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  ((start | grant) & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (start) begin
      remaining   <= start_count;
      more        <= start_count != 8'd0;
      fetch_block <= start_block;
    end else begin
      remaining   <= remaining - 8'd1;
      more        <= remaining != 8'd1;
      fetch_block <= fetch_block + 8'd1;
    end
  end

  kudus_hrs_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (start & ~stall),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk)
    weight <= start_weight;

endmodule
