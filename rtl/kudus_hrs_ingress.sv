// Ingress that parses the input stream into query slots, index loads and status beats.
module kudus_hrs_ingress (
  input  logic                              clk,
  input  logic                              port_reset,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              stall_last,

  // INPUT STREAM
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,
  input  logic [127:0]                      s_axis_tdata,
  input  logic                              s_axis_tlast,

  // QUERY SLOTS
  output logic                              header_write,
  output kudus_hrs_pkg::query_const_t       header_const,
  output logic                              terms_write_low,
  output logic                              terms_write_high,
  output logic [3:0][23:0]                  terms,
  output logic                              allocate,
  input  logic [2:0]                        allocate_slot,
  input  logic                              slots_full,
  input  logic                              walker_drained,

  // INDEX WRITES
  output logic                              index_write_valid,
  output logic [7:0]                        index_write_block,
  output logic [59:0]                       index_write_low,
  output logic [59:0]                       index_write_high,
  output logic [31:0]                       index_write_maxima,

  // QUERY MEMORY
  output logic                              query_write_valid,
  input  logic                              query_write_ready,
  output logic [5:0]                        query_write_address,
  output logic [255:0]                      query_write_data,

  // STATUS
  output logic                              status_valid,
  input  logic                              status_ready,
  output logic [63:0]                       status_data
);

  import kudus_hrs_pkg::*;

  localparam int BUFFER_DEPTH = 4;

  localparam logic [1:0] KIND_QUERY  = 2'd0;
  localparam logic [1:0] KIND_INDEX  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_OTHER  = 2'd3;

  // PORT REGISTERS
  logic         port_valid;
  logic         port_open;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_beat;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_valid <= 1'b0;
      port_open  <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_open  <= s_axis_tready;
    end
  end

  kudus_hrs_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (s_axis_tready),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  assign port_beat = port_valid & port_open;

  // BEAT BUFFER
  // The parser reads the head beat from its own register, with up to three beats queued
  // behind it. Ready is registered and ignores the pops of this cycle, so it falls while
  // there is still room for the beat in the port register and the one accepted this cycle.
  localparam int QUEUE_DEPTH = BUFFER_DEPTH - 1;

  logic [QUEUE_DEPTH-1:0][128:0] queue_entry;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [1:0]                    queue_count;
  logic                          consume;
  logic                          head_valid;
  logic [127:0]                  head;
  logic                          head_last;
  logic                          refill;
  logic                          queue_push;
  logic                          queue_pop;
  logic                          head_clk;

  assign refill     = consume | ~head_valid;
  assign queue_pop  = refill & (queue_count != 2'd0);
  assign queue_push = port_beat & ~(refill & (queue_count == 2'd0));

  function automatic logic [1:0] following(input logic [1:0] index);
    return (index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic [128:0] entry;
    logic         entry_clk;

    kudus_hrs_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_push & (queue_write == 2'(i))),
      .reset   (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {port_last, port_data};

    assign queue_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      head_valid  <= 1'b0;
    end else begin
      queue_write <= queue_push ? following(queue_write) : queue_write;
      queue_read  <= queue_pop ? following(queue_read) : queue_read;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      head_valid  <= ~refill | (queue_count != 2'd0) | port_beat;
    end
  end

  kudus_hrs_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (refill & ((queue_count != 2'd0) | port_beat)),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_count != 2'd0)
      {head_last, head} <= queue_entry[queue_read];
    else
      {head_last, head} <= {port_last, port_data};
  end

  always_ff @(posedge clk) begin
    if (port_reset | reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= 3'(queue_count) + 3'(head_valid) + 3'(port_beat) + 3'(s_axis_tready) <
                       3'(BUFFER_DEPTH);
  end

  // PARSER STATE
  logic       in_packet;
  logic       dropping;
  logic [1:0] kind;
  logic [8:0] beat;
  logic [8:0] last_beat;
  logic       check_length;
  logic       length_error;
  logic       unknown_error;
  logic       field_error;
  logic [3:0] header_type;
  logic [7:0] header_tag;
  logic [3:0] term_count;
  logic [7:0] block;
  logic       effect_pending;
  logic [23:0] base;

  // HEADER DECODE
  logic [1:0] head_kind;
  logic       header_length_error;
  logic       header_unknown_error;
  logic       header_field_error;
  logic       header_error;

  always_comb begin
    case (head[3:0])
      PACKET_QUERY:  head_kind = KIND_QUERY;
      PACKET_INDEX:  head_kind = KIND_INDEX;
      PACKET_CONFIG: head_kind = KIND_CONFIG;
      default:       head_kind = KIND_OTHER;
    endcase
    header_unknown_error = head_kind == KIND_OTHER;
    header_field_error   = ((head_kind == KIND_QUERY) & (head[7:4] > 4'd8)) |
                           ((head_kind == KIND_INDEX) &
                            (9'(head[15:8]) + 9'(head[23:16]) > 9'd255));
    header_length_error  = ((head_kind == KIND_QUERY) | (head_kind == KIND_INDEX)) ? head_last :
                           (head_kind == KIND_CONFIG) & ~head_last;
    header_error         = header_unknown_error | header_field_error | header_length_error;
  end

  // BODY DECODE
  // Descriptors at or above the term count are stored with an empty list.
  logic       at_last_beat;
  logic       body_length_error;
  logic       body_field_error;
  logic       body_bad;
  logic       query_terms_beat;
  logic       row_low_beat;
  logic       row_high_beat;
  logic [3:0] term_error;

  always_comb begin
    at_last_beat     = beat == last_beat;
    query_terms_beat = (kind == KIND_QUERY) & ((beat == 9'd1) | (beat == 9'd2));
    row_low_beat     = (kind == KIND_QUERY) & (beat >= 9'd3) & beat[0];
    row_high_beat    = (kind == KIND_QUERY) & (beat >= 9'd4) & ~beat[0];
    for (int t = 0; t < 4; t++) begin
      logic       used;
      logic [7:0] first;
      logic [7:0] count;
      used          = {1'b0, beat[1], 2'(t)} < term_count;
      first         = head[32*t +: 8];
      count         = head[32*t + 8 +: 8];
      terms[t]      = {head[32*t + 16 +: 8], used ? count : 8'd0, first};
      term_error[t] = used & (9'(first) + 9'(count) > 9'd256);
    end
    body_length_error = check_length & (head_last ^ at_last_beat);
    body_field_error  = query_terms_beat & |term_error;
    body_bad          = dropping | body_length_error | body_field_error;
  end

  // CONSUME
  logic header_ok;
  logic body_ok;
  logic good_header;
  logic good_body;
  logic ends_bad;
  logic index_beat;

  always_comb begin
    if (header_error)
      header_ok = ~head_last | ~status_valid;
    else if (head_kind == KIND_QUERY)
      header_ok = ~slots_full;
    else if (head_kind == KIND_INDEX)
      header_ok = walker_drained;
    else
      header_ok = 1'b1;

    if (body_bad)
      body_ok = ~head_last | ~status_valid;
    else if (row_high_beat)
      body_ok = ~query_write_valid;
    else if (kind == KIND_INDEX)
      body_ok = ~index_write_valid | ~stall_last;
    else
      body_ok = 1'b1;
  end

  assign consume     = head_valid & (in_packet ? body_ok : header_ok & ~effect_pending);
  assign good_header = consume & ~in_packet & ~header_error;
  assign good_body   = consume & in_packet & ~body_bad;
  assign ends_bad    = consume & head_last & (in_packet ? body_bad : header_error);
  assign index_beat  = good_body & (kind == KIND_INDEX);

  // PARSER UPDATE
  logic parser_clk;

  kudus_hrs_clock_gate u_parser_gate (
    .clk     (clk),
    .enable  (consume),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (parser_clk)
  );

  always_ff @(posedge parser_clk) begin
    if (reset)
      in_packet <= 1'b0;
    else
      in_packet <= ~head_last;
  end

  always_ff @(posedge parser_clk) begin
    if (~in_packet) begin
      dropping      <= header_error;
      kind          <= head_kind;
      beat          <= 9'd1;
      last_beat     <= (head_kind == KIND_QUERY) ? 9'd18 : 9'(head[23:16]) + 9'd1;
      check_length  <= (head_kind == KIND_QUERY) | (head_kind == KIND_INDEX);
      length_error  <= header_length_error;
      unknown_error <= header_unknown_error;
      field_error   <= header_field_error;
      header_type   <= head[3:0];
      header_tag    <= head[15:8];
      term_count    <= head[7:4];
      block         <= head[15:8];
    end else begin
      dropping      <= body_bad;
      beat          <= beat + 9'd1;
      check_length  <= check_length & ~at_last_beat;
      length_error  <= length_error | body_length_error;
      field_error   <= field_error | body_field_error;
      block         <= block + 8'(index_beat);
    end
  end

  // CONFIGURATION
  logic base_clk;

  kudus_hrs_clock_gate u_base_gate (
    .clk     (clk),
    .enable  (good_header & (head_kind == KIND_CONFIG)),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (reset)
      base <= '0;
    else
      base <= head[63:40];
  end

  // QUERY SLOT WRITES
  assign header_write     = good_header & (head_kind == KIND_QUERY);
  assign terms_write_low  = good_body & query_terms_beat & ~beat[1];
  assign terms_write_high = good_body & query_terms_beat & beat[1];

  always_comb begin
    header_const.query_id    = head[15:8];
    header_const.base        = base;
    header_const.dense_bound = head[39:16];
    header_const.a0          = head[55:40];
    header_const.a1          = head[71:56];
    header_const.a2          = head[87:72];
    header_const.b           = head[103:88];
  end

  // QUERY MEMORY ROWS
  // A row is two beats. The first waits in row_low, the second sends both.
  logic [127:0] row_low;
  logic         row_low_clk;
  logic         request_clk;
  logic         request_valid_clk;
  logic         request;

  assign request = good_body & row_high_beat;

  kudus_hrs_clock_gate u_row_low_gate (
    .clk     (clk),
    .enable  (good_body & row_low_beat),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (row_low_clk)
  );

  always_ff @(posedge row_low_clk)
    row_low <= head;

  kudus_hrs_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (request),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    query_write_address <= {allocate_slot, 3'((beat - 9'd3) >> 1)};
    query_write_data    <= {head, row_low};
  end

  kudus_hrs_clock_gate u_request_valid_gate (
    .clk     (clk),
    .enable  (request | query_write_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (request_valid_clk)
  );

  always_ff @(posedge request_valid_clk) begin
    if (reset)
      query_write_valid <= 1'b0;
    else
      query_write_valid <= request | ~query_write_ready;
  end

  // QUERY EFFECT
  // The query becomes visible once its last row has been taken by the query memory.
  assign allocate = effect_pending & query_write_valid & query_write_ready;

  always_ff @(posedge clk) begin
    if (reset)
      effect_pending <= 1'b0;
    else if (good_body & (kind == KIND_QUERY) & head_last)
      effect_pending <= 1'b1;
    else if (allocate)
      effect_pending <= 1'b0;
  end

  // INDEX WRITES
  logic [3:0][7:0]  impact;
  logic [7:0]       maximum_low;
  logic [7:0]       maximum_high;
  logic [21:0]      last_doc;
  logic             index_clk;
  logic             index_valid_clk;

  always_comb begin
    for (int p = 0; p < 4; p++)
      impact[p] = (2'(p) <= head[121:120]) ? head[30*p + 22 +: 8] : 8'd0;
    maximum_low  = (impact[0] > impact[1]) ? impact[0] : impact[1];
    maximum_high = (impact[2] > impact[3]) ? impact[2] : impact[3];
    last_doc     = head[30*head[121:120] +: 22];
  end

  kudus_hrs_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (index_beat),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_write_block  <= block;
    index_write_low    <= head[59:0];
    index_write_high   <= head[119:60];
    index_write_maxima <= {head[121:120], (maximum_low > maximum_high) ? maximum_low : maximum_high,
                           last_doc};
  end

  kudus_hrs_clock_gate u_index_valid_gate (
    .clk     (clk),
    .enable  (index_beat | index_write_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (index_valid_clk)
  );

  always_ff @(posedge index_valid_clk) begin
    if (reset)
      index_write_valid <= 1'b0;
    else
      index_write_valid <= index_beat | stall_last;
  end

  // STATUS BEATS
  logic status_clk;
  logic status_valid_clk;

  kudus_hrs_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (ends_bad),
    .reset   (1'b0),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (~in_packet)
      status_data <= {KIND_STATUS, 6'd0, head[15:8], 37'd0, header_field_error,
                      header_unknown_error, header_length_error, 4'd0, head[3:0]};
    else
      status_data <= {KIND_STATUS, 6'd0, header_tag, 37'd0, field_error | body_field_error,
                      unknown_error, length_error | body_length_error, 4'd0, header_type};
  end

  kudus_hrs_clock_gate u_status_valid_gate (
    .clk     (clk),
    .enable  (ends_bad | status_valid),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (status_valid_clk)
  );

  always_ff @(posedge status_valid_clk) begin
    if (reset)
      status_valid <= 1'b0;
    else
      status_valid <= ends_bad | ~status_ready;
  end

endmodule
