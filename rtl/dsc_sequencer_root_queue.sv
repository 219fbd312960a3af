module dsc_sequencer_root_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       push,
  input  logic [7:0] push_entry,
  output logic       ready,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_entry
);

  localparam int ENTRIES = dsc_pkg::ROOT_ENTRIES;

  // entries move toward 0 on a pop, so the head comes straight from a register
  logic [7:0] entries [ENTRIES];
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] written;

  assign ready = !filled[ENTRIES-1];
  assign head_valid = filled[0];
  assign head_entry = entries[0];

  assign kept = pop ? {1'b0, filled[ENTRIES-1:1]} : filled;
  assign written = push ? (~kept & {kept[ENTRIES-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (written[i])
        entries[i] <= push_entry;
      else if (pop && i < ENTRIES - 1)
        entries[i] <= entries[(i + 1) % ENTRIES];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      filled <= '0;
    else
      filled <= kept | written;
  end

  overflow_a: assert property (@(posedge clk) disable iff (!reset_n) !(push && !ready));
  underflow_a: assert property (@(posedge clk) disable iff (!reset_n) !(pop && !head_valid));

endmodule
