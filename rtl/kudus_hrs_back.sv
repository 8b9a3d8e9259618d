// Back half of the slice: gather, return path, tiles, dot products, fusion, top K and egress.
module kudus_hrs_back
  import kudus_hrs_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                            clk,
  input  logic                            port_reset,
  input  logic [STALL_REGIONS-1:1]        reset,          // 1 gather and return, 2 tiles and lanes, 3 fusion to egress
  input  logic                            scan_en,
  input  logic [STALL_REGIONS-1:1]        stall,
  input  logic [STALL_REGIONS-1:1]        stall_last,
  output logic                            result_stall_request,
  output logic                            return_stall_request,

  // RESULT STREAM
  output logic                            m_axis_tvalid,
  input  logic                            m_axis_tready,
  output logic [63:0]                     m_axis_tdata,
  output logic                            m_axis_tlast,

  // EMBEDDING READ MASTER
  output logic                            m_axi_arvalid,
  input  logic                            m_axi_arready,
  output logic [31:0]                     m_axi_araddr,
  output logic [4:0]                      m_axi_arid,
  output logic [7:0]                      m_axi_arlen,
  output logic [2:0]                      m_axi_arsize,
  output logic [1:0]                      m_axi_arburst,
  input  logic                            m_axi_rvalid,
  output logic                            m_axi_rready,
  input  logic [255:0]                    m_axi_rdata,
  input  logic [4:0]                      m_axi_rid,
  input  logic [1:0]                      m_axi_rresp,
  input  logic                            m_axi_rlast,    // beats are counted per slot instead

  // FRONT
  input  query_const_t [QUERY_SLOTS-1:0]  slot_const,
  output logic                            slot_release,
  input  logic                            query_write_valid,
  output logic                            query_write_ready,
  input  logic [5:0]                      query_write_address,
  input  logic [255:0]                    query_write_data,
  input  logic                            status_valid,
  output logic                            status_ready,
  input  logic [63:0]                     status_data,
  input  logic                            candidate_valid,
  output logic                            candidate_ready,
  input  candidate_t                      candidate,
  output logic                            threshold_valid,
  output logic [2:0]                      threshold_slot,
  output logic [SCORE_BITS-1:0]           threshold_score
);

  // Regions 1 and 3 hold no macro, so their last-stall strobes have no reads to repeat.
  logic unused;

  assign unused = m_axi_rlast | stall_last[1] | stall_last[3];

  // GATHER ENGINE
  logic                                    alloc;
  logic [4:0]                              alloc_position;
  logic [5:0]                              issue_pointer;
  logic [GATHER_SLOTS-1:0][DOC_BITS-1:0]   ring_doc;
  logic [GATHER_SLOTS-1:0][LEX_BITS-1:0]   ring_lex;
  logic [GATHER_SLOTS-1:0][2:0]            ring_slot;
  logic [GATHER_SLOTS-1:0]                 ring_last;
  logic                                    ring_release;
  logic [2:0]                              release_slot;

  kudus_hrs_gather u_gather (
    .clk             (clk),
    .port_reset      (port_reset),
    .reset           (reset[1]),
    .scan_en         (scan_en),
    .stall           (stall[1]),
    .candidate_valid (candidate_valid),
    .candidate_ready (candidate_ready),
    .candidate       (candidate),
    .slot_const      (slot_const),
    .threshold_valid (threshold_valid),
    .threshold_slot  (threshold_slot),
    .threshold_score (threshold_score),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .ring_release    (ring_release),
    .alloc           (alloc),
    .alloc_position  (alloc_position),
    .issue_pointer   (issue_pointer),
    .ring_doc        (ring_doc),
    .ring_lex        (ring_lex),
    .ring_slot       (ring_slot),
    .ring_last       (ring_last),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst)
  );

  // RETURN PATH
  logic [GATHER_SLOTS-1:0]  complete;
  logic [GATHER_SLOTS-1:0]  failed;
  logic [3:0]               tile_read;
  logic [3:0]               tile_write;
  logic [3:0][5:0]          tile_write_row;
  logic [3:0][255:0]        tile_write_data;

  kudus_hrs_return u_return (
    .clk                  (clk),
    .port_reset           (port_reset),
    .reset                (reset[1]),
    .scan_en              (scan_en),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rresp          (m_axi_rresp),
    .alloc                (alloc),
    .alloc_position       (alloc_position),
    .complete             (complete),
    .failed               (failed),
    .tile_busy            (tile_read),
    .tile_write           (tile_write),
    .tile_write_row       (tile_write_row),
    .tile_write_data      (tile_write_data),
    .return_stall_request (return_stall_request)
  );

  // TILES AND QUERY MEMORY
  logic [5:0]         tile_read_row;
  logic [3:0]         tile_capture;
  logic [3:0][255:0]  tile_word;
  logic               query_read;
  logic [5:0]         query_read_row;
  logic               query_capture;
  logic [255:0]       query_word;

  kudus_hrs_tiles u_tiles (
    .clk                 (clk),
    .reset               (reset[2]),
    .scan_en             (scan_en),
    .tile_read           (tile_read),
    .tile_read_row       (tile_read_row),
    .tile_capture        (tile_capture),
    .tile_word           (tile_word),
    .tile_write          (tile_write),
    .tile_write_row      (tile_write_row),
    .tile_write_data     (tile_write_data),
    .query_read          (query_read),
    .query_read_row      (query_read_row),
    .query_capture       (query_capture),
    .query_word          (query_word),
    .query_write_valid   (query_write_valid),
    .query_write_ready   (query_write_ready),
    .query_write_address (query_write_address),
    .query_write_data    (query_write_data)
  );

  // DOT-PRODUCT ARRAY
  logic                          dot_valid;
  logic                          dot_marker;
  logic [4:0]                    dot_position;
  logic [2:0]                    dot_slot;
  logic signed [SCORE_BITS-1:0]  dot_product;

  kudus_hrs_dot #(
    .LANES (LANES)
  ) u_dot (
    .clk            (clk),
    .reset          (reset[2]),
    .scan_en        (scan_en),
    .stall          (stall[2]),
    .stall_last     (stall_last[2]),
    .issue_pointer  (issue_pointer),
    .ring_last      (ring_last),
    .ring_slot      (ring_slot),
    .complete       (complete),
    .tile_read      (tile_read),
    .tile_read_row  (tile_read_row),
    .tile_capture   (tile_capture),
    .tile_word      (tile_word),
    .query_read     (query_read),
    .query_read_row (query_read_row),
    .query_capture  (query_capture),
    .query_word     (query_word),
    .dot_valid      (dot_valid),
    .dot_marker     (dot_marker),
    .dot_position   (dot_position),
    .dot_slot       (dot_slot),
    .dot_product    (dot_product)
  );

  // FUSION
  logic                          score_valid;
  logic                          score_marker;
  logic [2:0]                    score_slot;
  logic signed [SCORE_BITS-1:0]  score;
  logic                          score_exceeded;
  logic [DOC_BITS-1:0]           score_doc;
  logic                          score_failed;

  kudus_hrs_fusion u_fusion (
    .clk            (clk),
    .reset          (reset[3]),
    .scan_en        (scan_en),
    .stall          (stall[3]),
    .dot_valid      (dot_valid),
    .dot_marker     (dot_marker),
    .dot_position   (dot_position),
    .dot_slot       (dot_slot),
    .dot_product    (dot_product),
    .slot_const     (slot_const),
    .ring_lex       (ring_lex),
    .ring_doc       (ring_doc),
    .failed         (failed),
    .ring_release   (ring_release),
    .score_valid    (score_valid),
    .score_marker   (score_marker),
    .score_slot     (score_slot),
    .score          (score),
    .score_exceeded (score_exceeded),
    .score_doc      (score_doc),
    .score_failed   (score_failed)
  );

  // TOP K AND RESULT BUFFER
  logic                               result_full;
  logic                               result_sent;
  logic [TOP_K-1:0][SCORE_BITS-1:0]   result_score;
  logic [TOP_K-1:0][DOC_BITS-1:0]     result_doc;
  logic [5:0]                         result_count;
  logic [7:0]                         result_query_id;
  logic                               result_read_error;
  logic                               result_bound_exceeded;

  kudus_hrs_top_k u_top_k (
    .clk                   (clk),
    .reset                 (reset[3]),
    .scan_en               (scan_en),
    .stall                 (stall[3]),
    .score_valid           (score_valid),
    .score_marker          (score_marker),
    .score_slot            (score_slot),
    .score                 (score),
    .score_exceeded        (score_exceeded),
    .score_doc             (score_doc),
    .score_failed          (score_failed),
    .slot_const            (slot_const),
    .threshold_valid       (threshold_valid),
    .threshold_slot        (threshold_slot),
    .threshold_score       (threshold_score),
    .slot_release          (slot_release),
    .release_slot          (release_slot),
    .result_stall_request  (result_stall_request),
    .result_full           (result_full),
    .result_sent           (result_sent),
    .result_score          (result_score),
    .result_doc            (result_doc),
    .result_count          (result_count),
    .result_query_id       (result_query_id),
    .result_read_error     (result_read_error),
    .result_bound_exceeded (result_bound_exceeded)
  );

  // EGRESS
  kudus_hrs_egress u_egress (
    .clk                   (clk),
    .port_reset            (port_reset),
    .reset                 (reset[3]),
    .scan_en               (scan_en),
    .result_full           (result_full),
    .result_sent           (result_sent),
    .result_score          (result_score),
    .result_doc            (result_doc),
    .result_count          (result_count),
    .result_query_id       (result_query_id),
    .result_read_error     (result_read_error),
    .result_bound_exceeded (result_bound_exceeded),
    .status_valid          (status_valid),
    .status_ready          (status_ready),
    .status_data           (status_data),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tlast          (m_axis_tlast)
  );

endmodule
