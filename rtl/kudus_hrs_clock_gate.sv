// Clock gate for one register group, opened by its enable or by reset.
module kudus_hrs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // Reset opens the gate so that a register group behind a closed enable is still cleared.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
