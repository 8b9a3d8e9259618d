// Kudus-HRS hybrid sparse-dense retrieval scorer slice.
module kudus_hrs #(
  parameter int LANES = kudus_hrs_pkg::LANES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,

  // QUERY AND CONFIGURATION INPUT
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // RESULT OUTPUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,

  // EMBEDDING READ MASTER
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [4:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [4:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import kudus_hrs_pkg::*;

  // Chains are stitched during layout; the outputs stand here tied low.
  assign scan_out = '0;

  // RESET AND STALL
  logic                     port_reset;
  logic [STALL_REGIONS-1:0] reset;
  logic [STALL_REGIONS-1:0] stall;
  logic [STALL_REGIONS-1:0] stall_last;
  logic                     result_stall_request;
  logic                     return_stall_request;

  kudus_hrs_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  kudus_hrs_stall u_stall (
    .clk            (clk),
    .reset          (reset),
    .result_request (result_stall_request),
    .return_request (return_stall_request),
    .stall          (stall),
    .stall_last     (stall_last)
  );

  // FRONT TO BACK
  query_const_t [QUERY_SLOTS-1:0] slot_const;
  logic                   slot_release;
  logic                   query_write_valid;
  logic                   query_write_ready;
  logic [5:0]             query_write_address;
  logic [255:0]           query_write_data;
  logic                   status_valid;
  logic                   status_ready;
  logic [63:0]            status_data;
  logic                   candidate_valid;
  logic                   candidate_ready;
  candidate_t             candidate;
  logic                   threshold_valid;
  logic [2:0]             threshold_slot;
  logic [SCORE_BITS-1:0]  threshold_score;

  kudus_hrs_front u_front (
    .clk                 (clk),
    .port_reset          (port_reset),
    .reset               (reset[0]),
    .scan_en             (scan_en),
    .stall               (stall[0]),
    .stall_last          (stall_last[0]),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tlast        (s_axis_tlast),
    .slot_const          (slot_const),
    .slot_release        (slot_release),
    .query_write_valid   (query_write_valid),
    .query_write_ready   (query_write_ready),
    .query_write_address (query_write_address),
    .query_write_data    (query_write_data),
    .status_valid        (status_valid),
    .status_ready        (status_ready),
    .status_data         (status_data),
    .candidate_valid     (candidate_valid),
    .candidate_ready     (candidate_ready),
    .candidate           (candidate),
    .threshold_valid     (threshold_valid),
    .threshold_slot      (threshold_slot),
    .threshold_score     (threshold_score)
  );

  kudus_hrs_back #(
    .LANES (LANES)
  ) u_back (
    .clk                  (clk),
    .port_reset           (port_reset),
    .reset                (reset[STALL_REGIONS-1:1]),
    .scan_en              (scan_en),
    .stall                (stall[STALL_REGIONS-1:1]),
    .stall_last           (stall_last[STALL_REGIONS-1:1]),
    .result_stall_request (result_stall_request),
    .return_stall_request (return_stall_request),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arid           (m_axi_arid),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .slot_const           (slot_const),
    .slot_release         (slot_release),
    .query_write_valid    (query_write_valid),
    .query_write_ready    (query_write_ready),
    .query_write_address  (query_write_address),
    .query_write_data     (query_write_data),
    .status_valid         (status_valid),
    .status_ready         (status_ready),
    .status_data          (status_data),
    .candidate_valid      (candidate_valid),
    .candidate_ready      (candidate_ready),
    .candidate            (candidate),
    .threshold_valid      (threshold_valid),
    .threshold_slot       (threshold_slot),
    .threshold_score      (threshold_score)
  );

endmodule
