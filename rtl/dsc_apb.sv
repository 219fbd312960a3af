module dsc_apb #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        core_reset_n,
  output logic        core_port_enable,
  output logic [6:0]  stall_threshold,
  output logic        accept_all,
  output logic        config_valid,
  input  logic [9:0]  count_event
);

  logic apb_reset_n;
  logic core_active;
  logic config_request;
  logic config_request_core;
  logic [7:0] config_data;
  logic config_acknowledge;
  logic config_acknowledge_apb;
  logic counter_request;
  logic counter_request_core;
  logic [3:0] counter_index;
  logic counter_acknowledge;
  logic counter_acknowledge_apb;
  logic [31:0] counter_value;

  // resets
  dsc_reset_sync u_core_reset (
    .clk(clk_core),
    .async_reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  dsc_reset_sync u_apb_reset (
    .clk(clk_apb),
    .async_reset_n(rst_apb_n),
    .scan_mode(scan_mode),
    .reset_n(apb_reset_n)
  );

  // The raw pin takes the ports down in the same cycle. A flop of its own holds them until one
  // cycle after release, so the port gates stay off the whole reset tree's delay.
  logic core_port_release;

  always_ff @(posedge clk_core) begin
    core_port_release <= core_reset_n;
  end

  assign core_port_enable = rst_core_n & core_port_release;

  // crossings into clk_apb
  dsc_sync #(
    .WIDTH(3)
  ) u_sync_apb (
    .clk(clk_apb),
    .async_in({core_reset_n, config_acknowledge, counter_acknowledge}),
    .sync_out({core_active, config_acknowledge_apb, counter_acknowledge_apb})
  );

  // crossings into clk_core
  dsc_sync #(
    .WIDTH(2)
  ) u_sync_core (
    .clk(clk_core),
    .async_in({config_request, counter_request}),
    .sync_out({config_request_core, counter_request_core})
  );

  // apb side
  dsc_apb_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk_apb),
    .reset_n(apb_reset_n),
    .core_active(core_active),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .config_request(config_request),
    .config_data(config_data),
    .config_acknowledge(config_acknowledge_apb),
    .counter_request(counter_request),
    .counter_index(counter_index),
    .counter_acknowledge(counter_acknowledge_apb),
    .counter_value(counter_value)
  );

  // core side
  dsc_apb_config u_config (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .request(config_request_core),
    .data(config_data),
    .acknowledge(config_acknowledge),
    .stall_threshold(stall_threshold),
    .accept_all(accept_all),
    .config_valid(config_valid)
  );

  dsc_apb_counters u_counters (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .count_event(count_event),
    .request(counter_request_core),
    .index(counter_index),
    .acknowledge(counter_acknowledge),
    .value(counter_value)
  );

endmodule
