module dsc_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // the only asynchronous clear in the design
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // in scan mode the pin drives the reset directly, because these two flops are on no chain
  assign reset_n = scan_mode ? async_reset_n : second_stage;

endmodule
