// Shifts pseudo-random bits into every scan chain of the netlist and prints what comes out.
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CYCLES = 100
);

  logic        clk = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;
  logic [31:0] state = 32'h2545f491;

  kudus_hrs dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (128'h0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b1),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (256'h0),
    .m_axi_rid     (5'h0),
    .m_axi_rresp   (2'h0),
    .m_axi_rlast   (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // Each line holds the bits applied before a rising edge and the outputs after it.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[15:0];
      @(negedge clk);
      $display("shift %b %b", scan_in, scan_out);
    end
    $finish;
  end

endmodule
