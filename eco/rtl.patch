--- a/rtl/dsc_apb.sv
+++ b/rtl/dsc_apb.sv
@@ -27,9 +27,10 @@
   logic core_active;
   logic config_request;
   logic config_request_core;
-  logic [7:0] config_data;
+  logic [8:0] config_data;
   logic config_acknowledge;
   logic config_acknowledge_apb;
+  logic freeze_counters;
   logic counter_request;
   logic counter_request_core;
   logic [3:0] counter_index;
@@ -113,6 +114,7 @@
     .acknowledge(config_acknowledge),
     .stall_threshold(stall_threshold),
     .accept_all(accept_all),
+    .freeze_counters(freeze_counters),
     .config_valid(config_valid)
   );
 
@@ -121,6 +123,7 @@
     .reset_n(core_reset_n),
     .scan_en(scan_en),
     .count_event(count_event),
+    .freeze(freeze_counters),
     .request(counter_request_core),
     .index(counter_index),
     .acknowledge(counter_acknowledge),
--- a/rtl/dsc_apb_config.sv
+++ b/rtl/dsc_apb_config.sv
@@ -2,10 +2,11 @@
   input  logic       clk,
   input  logic       reset_n,
   input  logic       request,
-  input  logic [7:0] data,
+  input  logic [8:0] data,
   output logic       acknowledge,
   output logic [6:0] stall_threshold,
   output logic       accept_all,
+  output logic       freeze_counters,
   output logic       config_valid
 );
 
@@ -16,12 +17,14 @@
       acknowledge <= 1'b0;
       stall_threshold <= THRESHOLD_RESET;
       accept_all <= 1'b0;
+      freeze_counters <= 1'b0;
       config_valid <= 1'b0;
     end else begin
       acknowledge <= request;
       if (request && !acknowledge) begin
         stall_threshold <= data[6:0];
         accept_all <= data[7];
+        freeze_counters <= data[8];
         config_valid <= 1'b1;
       end
     end
--- a/rtl/dsc_apb_counters.sv
+++ b/rtl/dsc_apb_counters.sv
@@ -5,6 +5,7 @@
   input  logic                reset_n,
   input  logic                scan_en,
   input  logic [COUNTERS-1:0] count_event,
+  input  logic                freeze,
   input  logic                request,
   input  logic [3:0]          index,
   output logic                acknowledge,
@@ -23,7 +24,7 @@
     if (!reset_n)
       event_held <= '0;
     else
-      event_held <= count_event;
+      event_held <= count_event & ~{COUNTERS{freeze}};
   end
 
   // one gated counter per event
--- a/rtl/dsc_apb_regs.sv
+++ b/rtl/dsc_apb_regs.sv
@@ -16,7 +16,7 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        config_request,
-  output logic [7:0]  config_data,
+  output logic [8:0]  config_data,
   input  logic        config_acknowledge,
   output logic        counter_request,
   output logic [3:0]  counter_index,
@@ -24,7 +24,7 @@
   input  logic [31:0] counter_value
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4453_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4302;
   localparam logic [6:0] THRESHOLD_RESET = 7'd112;
   localparam logic [7:0] CONTEXTS = 8'd8;
   localparam logic [7:0] RAY_SLOTS = 8'd64;
@@ -43,6 +43,7 @@
   logic [31:0] read_data;
   logic [6:0] threshold;
   logic accept_all;
+  logic freeze_counters;
   logic stale;
 
   logic [9:0] word;
@@ -62,6 +63,7 @@
   logic launch;
   logic [6:0] next_threshold;
   logic next_accept_all;
+  logic next_freeze_counters;
 
   // address decode
   assign word = apb_paddr[11:2];
@@ -84,7 +86,7 @@
     if (hit_threshold)
       local_data = {25'h0, threshold};
     if (hit_control)
-      local_data = {31'h0, accept_all};
+      local_data = {30'h0, freeze_counters, accept_all};
     if (hit_status)
       local_data = {30'h0, stale | config_request | config_acknowledge, !core_active};
   end
@@ -99,15 +101,18 @@
   assign launch = core_active && handshake_idle && (stale || accept_write);
   assign next_threshold = (accept_write && hit_threshold) ? written_threshold : threshold;
   assign next_accept_all = (accept_write && hit_control) ? apb_pwdata[0] : accept_all;
+  assign next_freeze_counters = (accept_write && hit_control) ? apb_pwdata[1] : freeze_counters;
 
   // configuration copy
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       threshold <= THRESHOLD_RESET;
       accept_all <= 1'b0;
+      freeze_counters <= 1'b0;
     end else begin
       threshold <= next_threshold;
       accept_all <= next_accept_all;
+      freeze_counters <= next_freeze_counters;
     end
   end
 
@@ -130,7 +135,7 @@
   // data changes only while the request has been low for a whole cycle
   always_ff @(posedge clk) begin
     if (launch)
-      config_data <= {next_accept_all, next_threshold};
+      config_data <= {next_freeze_counters, next_accept_all, next_threshold};
   end
 
   always_ff @(posedge clk) begin
