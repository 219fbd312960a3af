module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [6:0] raddr_in,
  input ren_in,
  input rclk,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wen_in,
  input wclk
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read without ren_in, or of the word written on the same edge, gives x
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
