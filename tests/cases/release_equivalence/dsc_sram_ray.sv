module dsc_sram_ray (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The gate misses the edge of a read on purpose. The release equivalence proof
  // must fail on this copy.
  logic read_last;
  logic ram_clk;

  always_ff @(posedge clk) begin
    read_last <= enable && !write;
  end

  dsc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(write || read_last),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
