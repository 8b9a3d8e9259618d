// Candidate queue in the 64-entry register file, with the walker's credit count.
module kudus_hrs_candidate_queue (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      stall,
  input  logic                      stall_last,

  // CREDITS
  input  logic                      emit,
  input  logic                      drop,
  output logic                      credit_available,

  // WRITE SIDE
  input  logic                      write_valid,
  input  kudus_hrs_pkg::candidate_t write_candidate,

  // READ SIDE
  output logic                      candidate_valid,
  input  logic                      candidate_ready,
  output kudus_hrs_pkg::candidate_t candidate
);

  import kudus_hrs_pkg::*;

  localparam int ENTRIES = 64;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;      // read_pointer + 1
  logic        issued;                 // the macro output holds the entry at read_pointer
  logic        load;
  logic        read_enable;
  logic [5:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write;

  assign write = write_valid & ~stall;
  assign load  = issued & (~candidate_valid | candidate_ready) & ~stall;

  // Under the stall the entry at read_pointer is read again in the last stalled cycle, so
  // that the macro output holds it when the read side restarts.
  always_comb begin
    if (stall) begin
      read_enable  = stall_last & issued;
      read_address = read_pointer[5:0];
    end else if (load) begin
      read_enable  = read_pointer_next != write_pointer;
      read_address = read_pointer_next[5:0];
    end else begin
      read_enable  = read_pointer != write_pointer;
      read_address = read_pointer[5:0];
    end
  end

  kudus_hrs_regfile_64x64 u_regfile (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer[5:0]),
    .write_data    (64'(write_candidate)),
    .read          (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // WRITE POINTER
  logic write_clk;

  kudus_hrs_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer + 7'd1;
  end

  // READ SIDE
  logic read_clk;
  logic pointer_clk;
  logic candidate_clk;

  kudus_hrs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (~stall),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      issued          <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      issued          <= read_enable;
      candidate_valid <= load | (candidate_valid & ~candidate_ready);
    end
  end

  kudus_hrs_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      read_pointer      <= 7'd0;
      read_pointer_next <= 7'd1;
    end else begin
      read_pointer      <= read_pointer_next;
      read_pointer_next <= read_pointer_next + 7'd1;
    end
  end

  // Captures the register-file output directly, so nothing may sit in front of these flops.
  kudus_hrs_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (load),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk)
    candidate <= read_data[$bits(candidate_t)-1:0];

  // CREDITS
  // A credit is one queue entry that no candidate in the scorer has claimed yet.
  logic [6:0] credit;
  logic       credit_return;
  logic       credit_clk;

  assign credit_return = drop & ~stall;

  kudus_hrs_clock_gate u_credit_gate (
    .clk     (clk),
    .enable  (emit | credit_return | load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset)
      credit <= 7'(ENTRIES);
    else
      credit <= credit + 7'(credit_return) + 7'(load) - 7'(emit);
  end

  assign credit_available = credit != 7'd0;

endmodule
