module dsc_apb_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_active,
  // byte lanes [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        config_request,
  output logic [7:0]  config_data,
  input  logic        config_acknowledge,
  output logic        counter_request,
  output logic [3:0]  counter_index,
  input  logic        counter_acknowledge,
  input  logic [31:0] counter_value
);

  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
  localparam logic [6:0] THRESHOLD_RESET = 7'd112;
  localparam logic [7:0] CONTEXTS = 8'd8;
  localparam logic [7:0] RAY_SLOTS = 8'd64;
  localparam logic [3:0] LANE_COUNT = 4'(LANES);
  localparam int COUNTERS = 10;

  typedef enum logic [1:0] {
    IDLE,
    CONFIG_WAIT,
    COUNTER_WAIT
  } state_t;

  state_t state;
  logic ready;
  logic error;
  logic [31:0] read_data;
  logic [6:0] threshold;
  logic accept_all;
  logic stale;

  logic [9:0] word;
  logic [9:0] counter_offset;
  logic hit_id;
  logic hit_params;
  logic hit_threshold;
  logic hit_control;
  logic hit_status;
  logic hit_counter;
  logic hit_config;
  logic [31:0] local_data;
  logic [6:0] written_threshold;
  logic handshake_idle;
  logic start;
  logic accept_write;
  logic launch;
  logic [6:0] next_threshold;
  logic next_accept_all;

  // address decode
  assign word = apb_paddr[11:2];
  assign counter_offset = word - 10'h008;
  assign hit_id = word == 10'h000;
  assign hit_params = word == 10'h001;
  assign hit_threshold = word == 10'h002;
  assign hit_control = word == 10'h003;
  assign hit_status = word == 10'h004;
  assign hit_counter = counter_offset < 10'(COUNTERS);
  assign hit_config = hit_threshold | hit_control;

  // registers read without the core
  always_comb begin
    local_data = 32'h0;
    if (hit_id)
      local_data = ID_VALUE;
    if (hit_params)
      local_data = {12'h0, RAY_SLOTS, CONTEXTS, LANE_COUNT};
    if (hit_threshold)
      local_data = {25'h0, threshold};
    if (hit_control)
      local_data = {31'h0, accept_all};
    if (hit_status)
      local_data = {30'h0, stale | config_request | config_acknowledge, !core_active};
  end

  // clamp the whole written value, 0 to 1 and anything above 127 to 127
  assign written_threshold = (|apb_pwdata[31:7]) ? 7'd127 : (apb_pwdata[6:0] == 7'd0) ? 7'd1 : apb_pwdata[6:0];

  // configuration writes wait for any transfer, the resend after a reset included
  assign handshake_idle = !config_request && !config_acknowledge;
  assign start = state == IDLE && !ready && apb_psel;
  assign accept_write = start && apb_pwrite && hit_config && (!core_active || (!stale && handshake_idle));
  assign launch = core_active && handshake_idle && (stale || accept_write);
  assign next_threshold = (accept_write && hit_threshold) ? written_threshold : threshold;
  assign next_accept_all = (accept_write && hit_control) ? apb_pwdata[0] : accept_all;

  // configuration copy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= THRESHOLD_RESET;
      accept_all <= 1'b0;
    end else begin
      threshold <= next_threshold;
      accept_all <= next_accept_all;
    end
  end

  // transfer to the core
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_request <= 1'b0;
      stale <= 1'b1;
    end else if (!core_active) begin
      config_request <= 1'b0;
      stale <= 1'b1;
    end else if (config_request && config_acknowledge) begin
      config_request <= 1'b0;
    end else if (launch) begin
      config_request <= 1'b1;
      stale <= 1'b0;
    end
  end

  // data changes only while the request has been low for a whole cycle
  always_ff @(posedge clk) begin
    if (launch)
      config_data <= {next_accept_all, next_threshold};
  end

  always_ff @(posedge clk) begin
    if (start && !apb_pwrite && hit_counter && !counter_acknowledge)
      counter_index <= counter_offset[3:0];
  end

  // bus side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 32'h0;
      counter_request <= 1'b0;
    end else if (ready) begin
      if (apb_psel && apb_penable) begin
        ready <= 1'b0;
        error <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (apb_pwrite) begin
              if (!hit_config) begin
                error <= 1'b1;
                ready <= 1'b1;
              end else if (accept_write && !core_active) begin
                ready <= 1'b1;
              end else if (accept_write) begin
                state <= CONFIG_WAIT;
              end
            end else if (hit_counter) begin
              if (!core_active) begin
                error <= 1'b1;
                read_data <= 32'h0;
                ready <= 1'b1;
              end else if (!counter_acknowledge) begin
                counter_request <= 1'b1;
                state <= COUNTER_WAIT;
              end
            end else begin
              read_data <= local_data;
              ready <= 1'b1;
            end
          end
        end
        CONFIG_WAIT: begin
          if (!core_active || config_acknowledge) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end
        COUNTER_WAIT: begin
          if (!core_active) begin
            counter_request <= 1'b0;
            error <= 1'b1;
            read_data <= 32'h0;
            ready <= 1'b1;
            state <= IDLE;
          end else if (counter_acknowledge) begin
            counter_request <= 1'b0;
            read_data <= counter_value;
            ready <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pready falls with the reset itself, not a clock later
  assign apb_pready = ready & reset_n;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

endmodule
