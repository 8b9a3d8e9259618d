// Behavioural model of the 64x64 register file with one write and one read port.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             wclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // A read of the word written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
