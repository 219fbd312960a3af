module dsc_ray_free_list (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  output logic       free_valid,
  output logic [5:0] free_slot,
  input  logic       allocate,

  input  logic       release_valid,
  input  logic [5:0] release_slot
);

  localparam int SLOTS = dsc_pkg::RAY_SLOTS;

  // released slots come from the far side of the block and are registered first
  logic released;
  logic [5:0] released_slot;

  always_ff @(posedge clk) begin
    if (!reset_n)
      released <= 1'b0;
    else
      released <= release_valid;
  end

  logic release_clk;

  dsc_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_valid),
    .test_enable(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    released_slot <= release_slot;
  end

  // free bitmap and count, a released slot is handed out directly only when no other is free
  logic [SLOTS-1:0] free;
  logic [6:0] free_count;
  logic bitmap_valid;
  logic [5:0] bitmap_slot;

  always_comb begin
    bitmap_slot = 6'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s])
        bitmap_slot = 6'(s);
    end
  end

  assign bitmap_valid = free_count != 7'd0;
  assign free_valid = bitmap_valid || released;
  assign free_slot = bitmap_valid ? bitmap_slot : released_slot;

  logic [SLOTS-1:0] free_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign free_next[s] = (free[s] || (released && released_slot == 6'(s))) && !(allocate && free_slot == 6'(s));
  end

  // ray_valid arrives late from the west pins, so the allocation only selects between two ready counts
  logic [6:0] count_kept;
  logic [6:0] count_taken;

  assign count_kept = free_count + 7'(released);
  assign count_taken = count_kept - 7'd1;

  logic bitmap_clk;

  dsc_clock_gate u_bitmap_gate (
    .clk(clk),
    .enable(allocate || released || !reset_n),
    .test_enable(scan_en),
    .gated_clk(bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!reset_n) begin
      free <= '1;
      free_count <= 7'(SLOTS);
    end else begin
      free <= free_next;
      free_count <= allocate ? count_taken : count_kept;
    end
  end

  allocate_a: assert property (@(posedge clk) disable iff (!reset_n) allocate |-> free_valid);
  release_a: assert property (@(posedge clk) disable iff (!reset_n) released |-> !free[released_slot]);

endmodule
