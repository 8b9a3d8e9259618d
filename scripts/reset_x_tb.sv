// Resets the netlist with idle inputs and prints its handshake outputs after every cycle.
`timescale 1ns/1ps

module reset_x_tb #(
  parameter int RESET_CYCLES = 4,
  parameter int RUN_CYCLES = 40
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire  s_axis_tready;
  wire  m_axis_tvalid;
  wire  m_axis_tlast;
  wire  m_axi_arvalid;
  wire  m_axi_rready;

  kudus_hrs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (128'h0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (256'h0),
    .m_axi_rid     (5'h0),
    .m_axi_rresp   (2'h0),
    .m_axi_rlast   (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      ()
  );

  always #5 clk = ~clk;

  task automatic show(input string phase, input int cycle);
    $display("%s %0d s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b m_axi_arvalid=%b m_axi_rready=%b",
             phase, cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axi_arvalid, m_axi_rready);
  endtask

  // rst_n is sampled low by RESET_CYCLES rising edges and released after the last of them.
  initial begin
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      show("reset", cycle);
    end
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      show("run", cycle);
    end
    $finish;
  end

endmodule
