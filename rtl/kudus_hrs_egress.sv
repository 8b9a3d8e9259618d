// Egress: result readout, status beats, output queue and the result stream port.
module kudus_hrs_egress
  import kudus_hrs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  port_reset,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // RESULT BUFFER
  input  logic                                  result_full,
  output logic                                  result_sent,
  input  logic [TOP_K-1:0][SCORE_BITS-1:0]      result_score,
  input  logic [TOP_K-1:0][DOC_BITS-1:0]        result_doc,
  input  logic [5:0]                            result_count,
  input  logic [7:0]                            result_query_id,
  input  logic                                  result_read_error,
  input  logic                                  result_bound_exceeded,

  // STATUS BEATS
  input  logic                                  status_valid,
  output logic                                  status_ready,
  input  logic [63:0]                           status_data,

  // RESULT STREAM
  output logic                                  m_axis_tvalid,
  input  logic                                  m_axis_tready,
  output logic [63:0]                           m_axis_tdata,
  output logic                                  m_axis_tlast
);

  // READOUT
  // The result buffer is read whenever the queue has room, stall or not. Status beats
  // wait for the gap between two results.
  logic [5:0]  rank;
  logic        trailer;
  logic        room;
  logic        take_result;
  logic        take_status;
  logic        queue_write;
  logic [64:0] beat;
  logic [TOP_K-1:0]                select;        // one-hot copy of rank, to keep the entry select shallow
  logic [SCORE_BITS+DOC_BITS-1:0]  chosen;

  assign trailer      = rank == result_count;
  assign take_result  = room & result_full;
  assign take_status  = room & ~result_full & status_valid;
  assign status_ready = room & ~result_full;
  assign result_sent  = take_result & trailer;
  assign queue_write  = take_result | take_status;

  always_comb begin
    chosen = '0;
    for (int entry = 0; entry < TOP_K; entry++)
      chosen = chosen | (select[entry] ? {result_score[entry], result_doc[entry]} : '0);
  end

  always_comb begin
    if (!result_full)
      beat = {1'b1, status_data};
    else if (trailer)
      beat = {1'b1, KIND_TRAILER, 6'd0, result_query_id, 38'd0,
              result_bound_exceeded, result_read_error, 2'd0, result_count};
    else
      beat = {1'b0, KIND_ENTRY, rank, result_query_id, chosen[SCORE_BITS+DOC_BITS-1:DOC_BITS], 2'd0,
              chosen[DOC_BITS-1:0]};
  end

  logic rank_clk;

  kudus_hrs_clock_gate u_rank_gate (
    .clk     (clk),
    .enable  (take_result),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    if (reset || trailer) begin
      rank   <= '0;
      select <= TOP_K'(1);
    end else begin
      rank   <= rank + 6'd1;
      select <= select << 1;
    end
  end

  // OUTPUT QUEUE
  logic [1:0][64:0] queue;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic             queue_valid;

  assign room        = (write_pointer ^ read_pointer) != 2'b10;
  assign queue_valid = write_pointer != read_pointer;

  for (genvar index = 0; index < 2; index++) begin : g_queue
    logic        entry_clk;
    logic [64:0] held;

    kudus_hrs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_write && write_pointer[0] == 1'(index)),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      held <= beat;

    assign queue[index] = held;
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (queue_write)
      write_pointer <= write_pointer + 2'd1;
  end

  // PORT REGISTER
  // m_axis_tready opens the port gate directly; the queue head is already waiting.
  logic port_clk;

  kudus_hrs_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (m_axis_tready | ~m_axis_tvalid),
    .reset   (port_reset | reset),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_reset || reset) begin
      m_axis_tvalid <= 1'b0;
      read_pointer  <= '0;
    end else begin
      m_axis_tvalid <= queue_valid;
      read_pointer  <= read_pointer + 2'(queue_valid);
    end
  end

  always_ff @(posedge port_clk)
    {m_axis_tlast, m_axis_tdata} <= queue[read_pointer[0]];

endmodule
