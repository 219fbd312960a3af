module dsc_base_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic [31:0]  desc_info,

  output logic         record_valid,
  output logic [639:0] record,
  output logic [23:0]  triangle_id,
  output logic [1:0]   levels,
  output logic         new_pyramid,
  input  logic         record_take,
  input  logic         record_reading,
  input  logic [2:0]   record_item,
  input  logic         hold,

  output logic         error_framing
);

  // the running job reads beats 1 to 4 of this record until the entry item below, so the next
  // descriptor waits for that item, and for hold to drop, which could keep the entry on it
  logic [2:0] beat;
  logic [2:0] last_reader;
  logic accept;
  logic first;
  logic complete;
  logic record_held;

  always_comb begin
    case (beat)
      3'd0: last_reader = 3'd0;
      3'd1, 3'd2: last_reader = 3'd4;
      default: last_reader = 3'd6;
    endcase
  end

  assign desc_ready = !record_held && (!record_reading || (!hold && record_item >= last_reader));
  assign accept = desc_valid && desc_ready;
  assign first = desc_info[0];
  assign complete = accept && !first && beat == 3'd4;

  // the job may start on the completing beat, because it reads beat 4 from the next cycle on
  assign record_valid = record_held || complete;

  // framing: a marked beat always starts a descriptor, an unmarked one continues it or is dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= 3'd0;
      record_held <= 1'b0;
      error_framing <= 1'b0;
    end else begin
      record_held <= record_valid && !record_take;
      error_framing <= accept && (first ? beat != 3'd0 : beat == 3'd0);
      if (accept) begin
        if (first)
          beat <= 3'd1;
        else if (complete)
          beat <= 3'd0;
        else if (beat != 3'd0)
          beat <= beat + 3'd1;
      end
    end
  end

  // beats of the record, one clock gate each
  for (genvar k = 0; k < 5; k++) begin : g_beat
    logic beat_clk;
    logic [127:0] beat_data;

    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(accept && (k == 0 ? first : !first && beat == 3'(k))),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= desc_data;
    end

    assign record[128 * k +: 128] = beat_data;
  end

  logic info_clk;

  dsc_clock_gate u_info_gate (
    .clk(clk),
    .enable(accept && first),
    .test_enable(scan_en),
    .gated_clk(info_clk)
  );

  always_ff @(posedge info_clk) begin
    triangle_id <= desc_info[31:8];
    levels <= desc_info[2:1];
    new_pyramid <= desc_info[3];
  end

  take_a: assert property (@(posedge clk) disable iff (!reset_n) record_take |-> record_valid);

endmodule
