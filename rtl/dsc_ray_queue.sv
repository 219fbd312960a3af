module dsc_ray_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       push,
  input  logic [5:0] push_slot,

  output logic       head_valid,
  output logic [5:0] head_slot,
  input  logic       pop
);

  localparam int DEPTH = dsc_pkg::RAY_SLOTS;

  // pointers with a wrap bit
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 7'd1;
      if (pop)
        read_pointer <= read_pointer + 7'd1;
    end
  end

  assign head_valid = write_pointer != read_pointer;

  // entries, one clock gate each
  logic [5:0] entries [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [5:0] entry;

    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer[5:0] == 6'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_slot;
    end

    assign entries[e] = entry;
  end

  assign head_slot = entries[read_pointer[5:0]];

  pop_a: assert property (@(posedge clk) disable iff (!reset_n) pop |-> head_valid);
  overflow_a: assert property (@(posedge clk) disable iff (!reset_n)
    push |-> write_pointer != {~read_pointer[6], read_pointer[5:0]});

endmodule
