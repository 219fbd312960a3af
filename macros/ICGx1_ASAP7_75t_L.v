module ICGx1_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latched;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
