// Registered global stall, replicated for each region.
module kudus_hrs_stall (
  input  logic                                    clk,
  input  logic [kudus_hrs_pkg::STALL_REGIONS-1:0] reset,
  input  logic                                    result_request,
  input  logic                                    return_request,
  output logic [kudus_hrs_pkg::STALL_REGIONS-1:0] stall,
  output logic [kudus_hrs_pkg::STALL_REGIONS-1:0] stall_last     // last stalled cycle: repeat reads
);

  import kudus_hrs_pkg::*;

  logic request;

  assign request = result_request | return_request;

  // The stall is held one cycle after the request falls. In that cycle every macro read
  // that was lost under the freeze is issued again, so its word is back on the macro
  // output when the stages restart.
  (* keep *) logic [STALL_REGIONS-1:0] stall_now;
  (* keep *) logic [STALL_REGIONS-1:0] stall_held;

  always_ff @(posedge clk) begin
    for (int region = 0; region < STALL_REGIONS; region++) begin
      if (reset[region]) begin
        stall_now[region]  <= 1'b0;
        stall_held[region] <= 1'b0;
      end else begin
        stall_now[region]  <= request;
        stall_held[region] <= stall_now[region];
      end
    end
  end

  assign stall      = stall_now | stall_held;
  assign stall_last = stall_held & ~stall_now;

endmodule
