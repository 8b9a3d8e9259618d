// Synchronous reset pipeline with one stage for each region.
module kudus_hrs_reset (
  input  logic                               clk,
  input  logic                               rst_n,
  output logic                               port_reset,   // clears the port handshake registers
  output logic [kudus_hrs_pkg::STALL_REGIONS-1:0] reset    // one copy a region
);

  logic rst_n_port;

  always_ff @(posedge clk)
    rst_n_port <= rst_n;

  assign port_reset = ~rst_n_port;

  // Kept apart through synthesis so that each region has its own local driver.
  (* keep *) logic [kudus_hrs_pkg::STALL_REGIONS-1:0] reset_stage;

  always_ff @(posedge clk)
    reset_stage <= {kudus_hrs_pkg::STALL_REGIONS{~rst_n_port}};

  assign reset = reset_stage;

endmodule
