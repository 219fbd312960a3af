// Bound into the released wrappers only. A read port's gate must pass the edge of
// every access and also the edge after a read, because that edge turns the macro's
// read word unknown in the ungated release.
module release_read_gate (
  input  logic clk,
  input  logic enable,
  input  logic read,
  (* keep *) output logic gate_enable
);

  logic read_last;

  always_ff @(posedge clk) begin
    read_last <= read;
  end

  assign gate_enable = enable || read_last;

endmodule

bind dsc_sram_pyramid release_read_gate u_expected_gate (
  .clk(clk),
  .enable(enable),
  .read(enable && !write),
  .gate_enable()
);

bind dsc_sram_ray release_read_gate u_expected_gate (
  .clk(clk),
  .enable(enable),
  .read(enable && !write),
  .gate_enable()
);

bind dsc_sram_queue release_read_gate u_expected_gate (
  .clk(clk),
  .enable(read_enable),
  .read(read_enable),
  .gate_enable()
);
