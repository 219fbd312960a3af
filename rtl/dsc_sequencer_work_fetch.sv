module dsc_sequencer_work_fetch (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           stall,
  input  logic                           written,
  output logic                           read_enable,
  output logic [6:0]                     read_address,
  input  logic [dsc_pkg::WORK_WIDTH-1:0] read_data,
  output logic                           head_valid,
  output dsc_pkg::work_entry_t           head,
  output logic [1:0]                     head_child,
  input  logic                           take
);

  import dsc_pkg::*;

  logic stage_clk;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic stored_any;
  logic stored_any_next;
  logic [6:0] read_pointer;
  logic in_flight;
  logic [6:0] in_flight_address;
  work_entry_t entries [2];
  logic [1:0] entry_valid;
  work_entry_t arriving;
  logic head_last;
  logic pop;
  logic [1:0] kept;
  logic read_fire;
  logic [3:0] remaining;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable(!reset_n || !stall),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // head child
  assign head_valid = entry_valid[0];
  assign head = entries[0];

  always_comb begin
    if (head.mask[0])
      head_child = 2'd0;
    else if (head.mask[1])
      head_child = 2'd1;
    else if (head.mask[2])
      head_child = 2'd2;
    else
      head_child = 2'd3;
  end

  assign remaining = head.mask & (head.mask - 4'd1);
  assign head_last = remaining == 4'd0;
  assign pop = take && head_last;

  // two landing entries and at most one read in flight; the registers below hold while stalled
  assign kept = {1'b0, entry_valid[1]} + {1'b0, entry_valid[0] && !pop};
  assign read_fire = stored_any && (!entry_valid[0] || (entry_valid[1] ? pop && !in_flight : pop || !in_flight));

  // pop and the read come late, so they only pick among sums formed ahead
  always_comb begin
    stored_next = stored;
    stored_any_next = stored_any;
    case ({written, read_fire})
      2'b10: begin
        stored_next = stored + 8'd1;
        stored_any_next = 1'b1;
      end
      2'b01: begin
        stored_next = stored - 8'd1;
        stored_any_next = stored != 8'd1;
      end
      default: ;
    endcase
  end

  // while stalled the macro repeats the read in flight, so its output is still valid when the stall ends
  assign read_enable = stall ? in_flight : read_fire;
  assign read_address = stall ? in_flight_address : read_pointer;

  assign arriving = read_data;

  always_ff @(posedge stage_clk) begin
    if (!reset_n) begin
      stored <= 8'd0;
      stored_any <= 1'b0;
      read_pointer <= 7'd0;
      in_flight <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      stored <= stored_next;
      stored_any <= stored_any_next;
      if (read_fire)
        read_pointer <= read_pointer + 7'd1;
      in_flight <= read_fire;
      entry_valid[0] <= entry_valid[1] || (entry_valid[0] && !pop) || in_flight;
      entry_valid[1] <= (entry_valid[1] && entry_valid[0] && !pop) || (in_flight && kept == 2'd1);
    end
  end

  // landing entries
  always_ff @(posedge stage_clk) begin
    if (read_fire)
      in_flight_address <= read_pointer;
    if (pop) begin
      entries[0] <= entry_valid[1] ? entries[1] : arriving;
    end else if (take) begin
      entries[0].mask <= remaining;
    end else if (!entry_valid[0]) begin
      entries[0] <= arriving;
    end
    if (in_flight && kept == 2'd1)
      entries[1] <= arriving;
  end

  take_a: assert property (@(posedge clk) disable iff (!reset_n) take |-> head_valid);
  stored_a: assert property (@(posedge clk) disable iff (!reset_n) stored_any == (stored != 8'd0) && stored <= 8'(QUEUE_DEPTH));
  read_a: assert property (@(posedge clk) disable iff (!reset_n) read_fire |-> kept + {1'b0, in_flight} < 2'd2);
  empty_mask_a: assert property (@(posedge clk) disable iff (!reset_n) head_valid |-> head.mask != 4'd0);
  frozen_a: assert property (@(posedge clk) disable iff (!reset_n)
    stall |=> $stable({stored, stored_any, read_pointer, in_flight, in_flight_address, entry_valid, entries[0], entries[1]}));

endmodule
