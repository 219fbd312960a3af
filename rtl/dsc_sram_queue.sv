module dsc_sram_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // The macro's view charges each clock edge of a port as a full access, so each
  // port's clock is gated. The read port's gate stays open for the cycle after a
  // read, whose edge makes the read word unknown, so the word is the same as an
  // ungated macro's in every cycle.
  logic read_last;
  logic write_clk;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_last <= read_enable;
  end

  dsc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  dsc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable || read_last),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
