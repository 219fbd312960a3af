module dsc_apb_config (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       request,
  input  logic [7:0] data,
  output logic       acknowledge,
  output logic [6:0] stall_threshold,
  output logic       accept_all,
  output logic       config_valid
);

  localparam logic [6:0] THRESHOLD_RESET = 7'd112;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      stall_threshold <= THRESHOLD_RESET;
      accept_all <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      acknowledge <= request;
      if (request && !acknowledge) begin
        stall_threshold <= data[6:0];
        accept_all <= data[7];
        config_valid <= 1'b1;
      end
    end
  end

endmodule
