// Behavioural models of the ASAP7 flops and clock gates for zero-delay simulation.
`timescale 1ns/1ps

// A clock edge from or to X keeps the old state only where the new one is the same.
`define SCAN_FLOP(name) \
module name (output reg QN, input D, SE, SI, CLK); \
  wire next = ~(SE ? SI : D); \
  always @(posedge CLK) \
    QN <= (CLK === 1'b1 || QN === next) ? next : 1'bx; \
endmodule

`define FLOP(name) \
module name (output reg QN, input D, CLK); \
  always @(posedge CLK) \
    QN <= (CLK === 1'b1 || QN === ~D) ? ~D : 1'bx; \
endmodule

// The latch is transparent while CLK is low.
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg open; \
  always @(CLK or ENA or SE) \
    if (!CLK) open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
