diff --git a/rtl/vmu_core.sv b/rtl/vmu_core.sv
index 816eca6..6d5ceca 100644
--- a/rtl/vmu_core.sv
+++ b/rtl/vmu_core.sv
@@ -72,6 +72,7 @@ module vmu_core #(
   logic [1:0]  rev_averaged;
   logic [5:0]  drop_event;
   logic [5:0]  unlock_event;
+  logic [5:0]  lock_event;
   logic [1:0]  hold_drop_event;
 
   // adc receiver to ring and tach
@@ -204,7 +205,8 @@ module vmu_core #(
     .rsp_valid      (tach_rsp_valid),
     .rsp_data       (tach_rsp_data),
     .drop_event     (drop_event),
-    .unlock_event   (unlock_event)
+    .unlock_event   (unlock_event),
+    .lock_event     (lock_event)
   );
 
   vmu_resampler #(
@@ -375,6 +377,7 @@ module vmu_core #(
     .rev_averaged        (rev_averaged),
     .drop_event          (drop_event),
     .unlock_event        (unlock_event),
+    .lock_event          (lock_event),
     .hold_drop_event     (hold_drop_event),
     .irq                 (irq),
     .bus_write           (bus_write),
diff --git a/rtl/vmu_host.sv b/rtl/vmu_host.sv
index 5a6e193..be87dae 100644
--- a/rtl/vmu_host.sv
+++ b/rtl/vmu_host.sv
@@ -21,6 +21,7 @@ module vmu_host #(
   input  logic [1:0]  rev_averaged,
   input  logic [5:0]  drop_event,
   input  logic [5:0]  unlock_event,
+  input  logic [5:0]  lock_event,
   input  logic [1:0]  hold_drop_event,
   output logic        irq,
   output logic        bus_write,
@@ -40,6 +41,8 @@ module vmu_host #(
   input  logic [15:0] averager_rsp_data
 );
 
+  localparam logic [7:0] REVISION = 8'h01;
+
   typedef enum logic [1:0] {
     IDLE,
     CHECK,
@@ -54,13 +57,14 @@ module vmu_host #(
   logic        pipe_reset;
   logic [3:0]  exponent0;
   logic [3:0]  exponent1;
-  logic [10:0] irq_enable;
+  logic [11:0] irq_enable;
   logic        error;
   logic [1:0]  averaged;
   logic        drop;
   logic        unlock;
   logic        hold_drop;
-  logic [10:0] status;
+  logic        locked;
+  logic [11:0] status;
   logic [63:0] local_rdata;
   logic        register_page;
   logic        host_register;
@@ -78,7 +82,7 @@ module vmu_host #(
   logic        control_write;
   logic        status_write;
   logic        enable_write;
-  logic [10:0] status_clear;
+  logic [11:0] status_clear;
   logic        response_valid;
   logic [15:0] response_data;
   logic        shift;
@@ -122,15 +126,15 @@ module vmu_host #(
   assign control_write = state == CHECK && allowed && host_register && bus_write && bus_addr[3:0] == 4'h1;
   assign status_write = state == CHECK && allowed && host_register && bus_write && bus_addr[3:0] == 4'h2;
   assign enable_write = state == CHECK && allowed && host_register && bus_write && bus_addr[3:0] == 4'h3;
-  assign status_clear = status_write ? host_rdata[10:0] : '0;
-  assign status = {bist_active, hold_drop, unlock, drop, averaged, held, bist_fail, bist_done, error};
+  assign status_clear = status_write ? host_rdata[11:0] : '0;
+  assign status = {locked, bist_active, hold_drop, unlock, drop, averaged, held, bist_fail, bist_done, error};
 
   always_comb begin
     case (bus_addr[2:0])
-      3'd0: local_rdata = {24'd0, 8'(LANES), 32'h564D5531};
+      3'd0: local_rdata = {16'd0, REVISION, 8'(LANES), 32'h564D5531};
       3'd1: local_rdata = {48'd0, exponent1, exponent0, 5'd0, hold_req, pipe_reset};
-      3'd2: local_rdata = {53'd0, status};
-      3'd3: local_rdata = {53'd0, irq_enable};
+      3'd2: local_rdata = {52'd0, status};
+      3'd3: local_rdata = {52'd0, irq_enable};
       3'd4: local_rdata = {45'd0, bist_active, bist_fail, bist_done, 5'd0, bist_fail_map};
       default: local_rdata = '0;
     endcase
@@ -235,12 +239,14 @@ module vmu_host #(
       drop <= 1'b0;
       unlock <= 1'b0;
       hold_drop <= 1'b0;
+      locked <= 1'b0;
     end else begin
       error <= state == CHECK && !allowed || error && !status_clear[0];
       averaged <= rev_averaged | averaged & ~status_clear[6:5];
       drop <= |drop_event || drop && !status_clear[7];
       unlock <= |unlock_event || unlock && !status_clear[8];
       hold_drop <= |hold_drop_event || hold_drop && !status_clear[9];
+      locked <= |lock_event || locked && !status_clear[11];
     end
   end
 
@@ -251,7 +257,7 @@ module vmu_host #(
       irq <= 1'b0;
     end else begin
       if (enable_write) begin
-        irq_enable <= host_rdata[10:0];
+        irq_enable <= host_rdata[11:0];
       end
       irq <= |(status & irq_enable);
     end
diff --git a/rtl/vmu_tach.sv b/rtl/vmu_tach.sv
index 140c2da..24bc1fb 100644
--- a/rtl/vmu_tach.sv
+++ b/rtl/vmu_tach.sv
@@ -21,7 +21,8 @@ module vmu_tach (
   output logic        rsp_valid,
   output logic [15:0] rsp_data,
   output logic [5:0]  drop_event,
-  output logic [5:0]  unlock_event
+  output logic [5:0]  unlock_event,
+  output logic [5:0]  lock_event
 );
 
   localparam logic [35:0] PERIOD_MIN = 36'd21845333;
@@ -60,6 +61,7 @@ module vmu_tach (
   logic [5:0]  decided;
   logic [5:0]  load;
   logic [5:0]  unlock;
+  logic [5:0]  lock;
   logic [5:0]  dropped;
   logic [1:0]  age [6];
   logic [35:0] last_edge [6];
@@ -296,6 +298,7 @@ module vmu_tach (
       assign edge_busy[S] = waiting[S] | a_edge & a_select[k] | decided[S];
       assign load[S] = ~pipe_rst & decided[S] & accepted;
       assign unlock[S] = ~pipe_rst & b_select[k] & (b_state == LOCKED) & (b_edge & ~(b_in_range & b_change_ok) | b_check & b_overdue);
+      assign lock[S] = load[S] & (b_state != LOCKED);
 
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -350,9 +353,11 @@ module vmu_tach (
     if (!rst_n) begin
       drop_event <= '0;
       unlock_event <= '0;
+      lock_event <= '0;
     end else begin
       drop_event <= dropped;
       unlock_event <= unlock;
+      lock_event <= lock;
     end
   end
 
