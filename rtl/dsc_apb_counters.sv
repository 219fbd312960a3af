module dsc_apb_counters #(
  parameter int COUNTERS = 10
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [COUNTERS-1:0] count_event,
  input  logic                request,
  input  logic [3:0]          index,
  output logic                acknowledge,
  output logic [31:0]         value
);

  logic [COUNTERS-1:0] event_held;
  logic [COUNTERS-1:0] counter_clock;
  logic [31:0] count [COUNTERS];
  logic [31:0] selected;
  logic capture;
  logic snapshot_clock;

  // register the events first, because their sources are spread over the block
  always_ff @(posedge clk) begin
    if (!reset_n)
      event_held <= '0;
    else
      event_held <= count_event;
  end

  // one gated counter per event
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    dsc_clock_gate u_gate (
      .clk(clk),
      .enable(event_held[i] | !reset_n),
      .test_enable(scan_en),
      .gated_clk(counter_clock[i])
    );

    logic [31:0] total;

    always_ff @(posedge counter_clock[i]) begin
      if (!reset_n)
        total <= 32'h0;
      else
        total <= total + 32'h1;
    end

    assign count[i] = total;
  end

  // snapshot on the rising request
  always_comb begin
    selected = 32'h0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (index == 4'(i))
        selected = count[i];
    end
  end

  // no capture in reset, where the request may still be high for a few cycles
  assign capture = request && !acknowledge && reset_n;

  dsc_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    value <= selected;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request;
  end

endmodule
