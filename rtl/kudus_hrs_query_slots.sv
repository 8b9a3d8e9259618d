// Ring of eight query slots holding each query's constants and term descriptors.
module kudus_hrs_query_slots (
  input  logic                                                          clk,
  input  logic                                                          reset,
  input  logic                                                          scan_en,

  // FROM INGRESS
  input  logic                                                          header_write,
  input  kudus_hrs_pkg::query_const_t                                   header_const,
  input  logic                                                          terms_write_low,
  input  logic                                                          terms_write_high,
  input  logic [3:0][23:0]                                              terms,
  input  logic                                                          allocate,
  output logic [2:0]                                                    allocate_slot,
  output logic                                                          slots_full,

  // TO THE WALKER
  input  logic                                                          start,
  output logic                                                          query_waiting,
  output logic [2:0]                                                    query_slot,
  output logic [kudus_hrs_pkg::TERMS-1:0][23:0]                         query_terms,

  // TO THE BACK
  input  logic                                                          slot_release,
  output kudus_hrs_pkg::query_const_t [kudus_hrs_pkg::QUERY_SLOTS-1:0]  slot_const
);

  import kudus_hrs_pkg::*;

  // RING POINTERS
  // One bit above the slot number tells a full ring from an empty one.
  logic [3:0] allocate_pointer;
  logic [3:0] walk_pointer;
  logic [3:0] release_pointer;
  logic       pointer_clk;

  kudus_hrs_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (allocate | start | slot_release),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      walk_pointer     <= '0;
      release_pointer  <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + 4'(allocate);
      walk_pointer     <= walk_pointer + 4'(start);
      release_pointer  <= release_pointer + 4'(slot_release);
    end
  end

  assign allocate_slot = allocate_pointer[2:0];
  assign slots_full    = (allocate_pointer[2:0] == release_pointer[2:0]) &
                         (allocate_pointer[3] != release_pointer[3]);
  assign query_waiting = walk_pointer != allocate_pointer;
  assign query_slot    = walk_pointer[2:0];

  // SLOT FLOPS
  logic [QUERY_SLOTS-1:0][TERMS-1:0][23:0] slot_terms;

  for (genvar q = 0; q < QUERY_SLOTS; q++) begin : g_slot
    logic header_clk;
    logic low_clk;
    logic high_clk;

    kudus_hrs_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (header_write & (allocate_slot == 3'(q))),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    kudus_hrs_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (terms_write_low & (allocate_slot == 3'(q))),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    kudus_hrs_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (terms_write_high & (allocate_slot == 3'(q))),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    query_const_t     query_const;
    logic [3:0][23:0] terms_low;
    logic [3:0][23:0] terms_high;

    always_ff @(posedge header_clk)
      query_const <= header_const;

    always_ff @(posedge low_clk)
      terms_low <= terms;

    always_ff @(posedge high_clk)
      terms_high <= terms;

    assign slot_const[q] = query_const;
    assign slot_terms[q] = {terms_high, terms_low};
  end

  assign query_terms = slot_terms[query_slot];

endmodule
