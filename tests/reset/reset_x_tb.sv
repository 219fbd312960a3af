`timescale 1ns/100fs

module reset_x_tb #(
  parameter int LANES = 2
);

  localparam realtime CORE_HALF_PERIOD = 0.4545ns;
  localparam realtime APB_HALF_PERIOD = 5ns;
  localparam realtime APB_PHASE = 2.3ns;
  localparam realtime RESET_START = 0.1ns;
  localparam realtime RESET_LENGTH = 44ns;
  localparam realtime RUN_LENGTH = 3us;
  localparam int REPORT_LIMIT = 10;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n;
  logic rst_apb_n;

  logic ray_valid = 1'b0;
  logic desc_valid = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_last = 1'b0;
  logic cand_ready = 1'b1;
  logic [255:0] ray_data;
  logic [127:0] desc_data;
  logic [31:0] desc_info;
  logic [127:0] fill_data;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;

  logic ray_ready;
  logic desc_ready;
  logic fill_ready;
  logic cand_valid;
  logic [63:0] cand_data;
  logic cand_end;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  // data inputs stay unknown, since nothing may be taken from them while their valid is low
`ifdef RESET_NETLIST
  dsc_culler dut (
`else
  dsc_culler #(
    .LANES(LANES)
  ) dut (
`endif
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_info(desc_info),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .cand_end(cand_end),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(APB_PHASE);
    forever #(APB_HALF_PERIOD) clk_apb = ~clk_apb;
  end

  // checks from the release on
  bit checking = 1'b0;
  int samples = 0;
  int errors = 0;

  function automatic void report(string name, logic [63:0] value);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("%0.3f ns: %s is %0h", $realtime / 1ns, name, value);
  endfunction

  function automatic void check_outputs();
    samples++;
    if ($isunknown(ray_ready))
      report("ray_ready", 64'(ray_ready));
    if ($isunknown(desc_ready))
      report("desc_ready", 64'(desc_ready));
    if ($isunknown(fill_ready))
      report("fill_ready", 64'(fill_ready));
    if ($isunknown(cand_valid))
      report("cand_valid", 64'(cand_valid));
    if ($isunknown(cand_end))
      report("cand_end", 64'(cand_end));
    if ($isunknown(apb_pready))
      report("apb_pready", 64'(apb_pready));
    if ($isunknown(apb_pslverr))
      report("apb_pslverr", 64'(apb_pslverr));
`ifndef RESET_NETLIST
    // a chain ends on a register of the design, which in a netlist need not be reset
    if ($isunknown(scan_out))
      report("scan_out", 64'(scan_out));
`endif
    if (cand_valid === 1'b1 && $isunknown(cand_data))
      report("cand_data", cand_data);
    if (apb_pready === 1'b1 && $isunknown(apb_prdata))
      report("apb_prdata", 64'(apb_prdata));
  endfunction

  always @(negedge clk_core)
    if (checking)
      check_outputs();

  always @(negedge clk_apb)
    if (checking)
      check_outputs();

  // apb accesses
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;

    @(posedge clk_apb);
    #1ns;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    @(posedge clk_apb);
    #1ns;
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 100);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("%0.3f ns: access to %h not completed in 100 cycles", $realtime / 1ns, address);
    end
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The resets fall before the first clock edge, because the RTL's assertions are only
  // disabled once the reset is known.
  initial begin
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    checking = 1'b1;

    // register reads, a configuration write and a counter read after the resend
    repeat (20) @(posedge clk_apb);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b0, 12'h010, '0);
    apb_access(1'b1, 12'h008, 32'd40);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b0, 12'h020, '0);

    #(RUN_LENGTH - ($realtime - RESET_START - RESET_LENGTH));
    if (errors > 0)
      $error("RESET X FAIL: %0d unknown outputs in %0d samples after the release", errors, samples);
    else if (samples == 0)
      $error("RESET X FAIL: no samples");
    else
      $display("RESET X PASS: %0d samples from %0.1f ns to %0.1f ns", samples, (RESET_START + RESET_LENGTH) / 1ns,
        $realtime / 1ns);
    $finish;
  end

endmodule
