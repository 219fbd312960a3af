`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dsc_culler dut (
    .clk_core(clk),
    .clk_apb(clk),
    .rst_core_n(1'b1),
    .rst_apb_n(1'b1),
    .ray_valid(1'b0),
    .ray_ready(),
    .ray_data('0),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data('0),
    .desc_info('0),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_data('0),
    .fill_last(1'b0),
    .cand_valid(),
    .cand_ready(1'b0),
    .cand_data(),
    .cand_end(),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks come from one source, so their edges stay aligned
  always #(HALF_PERIOD_NS) clk = ~clk;

  bit sent [chain_count][$];
  int checked [chain_count];
  int errors [chain_count];

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < chain_count; chain++)
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    return longest;
  endfunction

  task automatic compare(int chain, int shifts);
    int index = shifts - chain_length[chain];
    logic expected;

    if (index < 0)
      return;
    expected = sent[chain][index] ^ chain_inverts[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      errors[chain]++;
      if (errors[chain] <= REPORT_LIMIT)
        $display("chain %0d: bit %0d left as %b, expected %b", chain, index, scan_out[chain], expected);
    end
  endtask

  initial begin
    int shifts;
    int total_errors;
    int total_checked;

    // every chain is filled and then emptied once
    shifts = 2 * longest_chain();

    for (int cycle = 0; cycle <= shifts; cycle++) begin
      for (int chain = 0; chain < chain_count; chain++) begin
        bit value;

        compare(chain, cycle);
        value = cycle < 4 ? cycle[1] : $urandom_range(1);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      @(negedge clk);
    end

    total_errors = 0;
    total_checked = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, chain_length[chain],
        checked[chain], errors[chain]);
      total_errors += errors[chain];
      total_checked += checked[chain];
    end
    if (total_errors > 0 || total_checked == 0)
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", total_errors, total_checked);
    else
      $display("SCAN SHIFT PASS: %0d bits through %0d chains", total_checked, chain_count);
    $finish;
  end

endmodule
