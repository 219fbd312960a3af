module dsc_output (
  input  logic                 clk,
  input  logic                 reset_n,

  output logic                 cand_valid,
  input  logic                 cand_ready,
  output logic [63:0]          cand_data,
  output logic                 cand_end,

  input  logic                 leaf_available,
  output logic                 leaf_read_enable,
  output logic [6:0]           leaf_read_address,
  input  dsc_pkg::leaf_entry_t leaf_read_entry,

  output logic [2:0]           context_index,
  input  logic [23:0]          context_ray_id,
  input  logic [23:0]          context_triangle_id,
  input  logic [5:0]           context_slot,
  input  logic                 context_bank,
  input  logic [1:0]           context_levels,

  output logic                 release_valid,
  output logic [2:0]           release_context,
  output logic [5:0]           release_slot,
  output logic                 release_bank,
  output logic [1:0]           release_levels,
  output logic                 candidate_event
);

  typedef struct packed {
    logic last;
    logic [3:0] mask;
    logic [5:0] index;
    logic [23:0] triangle_id;
    logic [23:0] ray_id;
    logic [2:0] ctx;
    logic [5:0] slot;
    logic bank;
    logic [1:0] levels;
  } beat_t;

  // the port's ready only moves the read side, so it has few loads
  beat_t beats [3];
  beat_t arriving;
  beat_t head_beat;
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic [1:0] held;
  logic held_any;
  logic [6:0] read_pointer;
  logic in_flight;
  logic pop;

  // leaf queue read, at most three beats held or on their way
  assign leaf_read_enable = leaf_available && held != 2'd3 && !(held == 2'd2 && in_flight);
  assign leaf_read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 7'd0;
      in_flight <= 1'b0;
    end else begin
      if (leaf_read_enable)
        read_pointer <= read_pointer + 7'd1;
      in_flight <= leaf_read_enable;
    end
  end

  // context read for the entry at the queue output
  assign context_index = leaf_read_entry.ctx;

  always_comb begin
    arriving.last = leaf_read_entry.last;
    arriving.mask = leaf_read_entry.mask;
    arriving.index = leaf_read_entry.index;
    arriving.triangle_id = context_triangle_id;
    arriving.ray_id = context_ray_id;
    arriving.ctx = leaf_read_entry.ctx;
    arriving.slot = context_slot;
    arriving.bank = context_bank;
    arriving.levels = context_levels;
  end

  // beat buffer
  assign pop = held_any && cand_ready;

  always_comb begin
    case (read_slot)
      2'd1: head_beat = beats[1];
      2'd2: head_beat = beats[2];
      default: head_beat = beats[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_flight)
      beats[write_slot] <= arriving;
    if (!reset_n) begin
      beats[0].last <= 1'b0;
      beats[1].last <= 1'b0;
      beats[2].last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= 2'd0;
      write_slot <= 2'd0;
      held <= 2'd0;
      held_any <= 1'b0;
    end else begin
      if (pop)
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      if (in_flight)
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      held <= held - {1'b0, pop} + {1'b0, in_flight};
      held_any <= held - {1'b0, pop} + {1'b0, in_flight} != 2'd0;
    end
  end

  assign cand_valid = held_any;
  assign cand_end = head_beat.last;
  assign cand_data = {6'd0, head_beat.mask, head_beat.index, head_beat.triangle_id, head_beat.ray_id};

  // end beat accepted: context, slot, bank count and reservation go back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      candidate_event <= 1'b0;
    end else begin
      release_valid <= pop && head_beat.last;
      candidate_event <= pop;
    end
    release_context <= head_beat.ctx;
    release_slot <= head_beat.slot;
    release_bank <= head_beat.bank;
    release_levels <= head_beat.levels;
  end

  overflow_a: assert property (@(posedge clk) disable iff (!reset_n) !(in_flight && !pop && held == 2'd3));
  count_a: assert property (@(posedge clk) disable iff (!reset_n) held_any == (held != 2'd0));

endmodule
