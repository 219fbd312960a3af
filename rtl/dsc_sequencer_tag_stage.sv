module dsc_sequencer_tag_stage (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 stall,
  input  dsc_pkg::parent_tag_t in_tag,
  output dsc_pkg::parent_tag_t out_tag
);

  logic stage_clk;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable(!reset_n || (!stall && (in_tag.valid || out_tag.valid))),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_tag <= in_tag;
    if (!reset_n)
      out_tag.valid <= 1'b0;
  end

  frozen_a: assert property (@(posedge clk) disable iff (!reset_n) stall |=> $stable(out_tag));

endmodule
