diff --git a/rtl/top/laurel_hrx.sv b/rtl/top/laurel_hrx.sv
index 2b7d993..d416260 100644
--- a/rtl/top/laurel_hrx.sv
+++ b/rtl/top/laurel_hrx.sv
@@ -52,6 +52,8 @@ module laurel_hrx #(
   logic [15:0] sets_flagged;
   logic [15:0] sets_dropped;
   logic [15:0] packets_dropped;
+  logic        status0_cut;
+  logic        status1_cut;
 
   // Configuration
   logic        queue_full;
@@ -149,6 +151,7 @@ module laurel_hrx #(
     .take_valid      (take_valid),
     .take_word       (take_word),
     .stream_closed   (stream_closed),
+    .status1_cut     (status1_cut),
     .queue_full      (queue_full),
     .queue_push      (queue_push),
     .queue_entry     (queue_entry),
@@ -199,6 +202,8 @@ module laurel_hrx #(
     .framed     (framed),
     .take_valid (take_valid),
     .take_word  (take_word),
+    .status0_cut (status0_cut),
+    .status1_cut (status1_cut),
     .framing    (framing),
     .received   (sets_received),
     .flagged    (sets_flagged),
@@ -438,7 +443,9 @@ module laurel_hrx #(
     .phases          (phases),
     .report_valid    (report_valid),
     .report_last     (report_last),
-    .report_data     (report_data)
+    .report_data     (report_data),
+    .status0_cut     (status0_cut),
+    .status1_cut     (status1_cut)
   );
 
   // The top's own chains are stitched in layout
diff --git a/rtl/top/laurel_hrx_config_decoder.sv b/rtl/top/laurel_hrx_config_decoder.sv
index 0246e63..6a2e74b 100644
--- a/rtl/top/laurel_hrx_config_decoder.sv
+++ b/rtl/top/laurel_hrx_config_decoder.sv
@@ -10,6 +10,7 @@ module laurel_hrx_config_decoder #(
   input  logic [31:0] take_word,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        stream_closed,
+  input  logic        status1_cut,
   input  logic        queue_full,
   output logic        queue_push,
   output logic [26:0] queue_entry,
@@ -60,6 +61,7 @@ module laurel_hrx_config_decoder #(
   logic        write_now;
   logic        push_now;
   logic [1:0]  drops_now;
+  logic [16:0] drops_sum;
 
   logic [3:0]  hold_select;
   logic [5:0]  hold_addr;
@@ -165,12 +167,20 @@ module laurel_hrx_config_decoder #(
   assign queue_push = push_now;
   assign queue_entry = {reference_page, reference_user, reference_index, take_word[15:0]};
 
-  // Count dropped packets
+  // Count dropped packets of each report interval
+  // The cut restarts the count with the drops of its own cycle, and a full
+  // count holds at 65,535.
+  assign drops_sum = {1'b0, packets_dropped} + {15'd0, drops_now};
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       packets_dropped <= '0;
+    end else if (status1_cut) begin
+      packets_dropped <= {14'd0, drops_now};
+    end else if (drops_sum[16]) begin
+      packets_dropped <= '1;
     end else begin
-      packets_dropped <= packets_dropped + {14'd0, drops_now};
+      packets_dropped <= drops_sum[15:0];
     end
   end
 
diff --git a/rtl/top/laurel_hrx_report.sv b/rtl/top/laurel_hrx_report.sv
index 4db8a2a..a5782bc 100644
--- a/rtl/top/laurel_hrx_report.sv
+++ b/rtl/top/laurel_hrx_report.sv
@@ -21,7 +21,9 @@ module laurel_hrx_report #(
   input  logic [6:0][15:0] phases,
   output logic             report_valid,
   output logic             report_last,
-  output logic [31:0]      report_data
+  output logic [31:0]      report_data,
+  output logic             status0_cut,
+  output logic             status1_cut
 );
 
   // Each word is registered one cycle ahead of the cycle it is due in.
@@ -56,6 +58,10 @@ module laurel_hrx_report #(
   assign last_now = readout_on && period == LastUserPeriod && cycle == LastCycle;
   assign word_now = header_now || user_now || status_now || last_now;
 
+  // Cut the counts where their status word captures them
+  assign status0_cut = status_now;
+  assign status1_cut = last_now;
+
   // Assemble the user block
   // Every field of a user that was not found reads zero except its number.
   always_comb begin
diff --git a/rtl/top/laurel_hrx_sample_sets.sv b/rtl/top/laurel_hrx_sample_sets.sv
index 1369731..cb28127 100644
--- a/rtl/top/laurel_hrx_sample_sets.sv
+++ b/rtl/top/laurel_hrx_sample_sets.sv
@@ -10,6 +10,8 @@ module laurel_hrx_sample_sets (
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] take_word,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic        status0_cut,
+  input  logic        status1_cut,
   output logic        framing,
   output logic [15:0] received,
   output logic [15:0] flagged,
@@ -91,20 +93,29 @@ module laurel_hrx_sample_sets (
     end
   end
 
-  // Count the outcomes
+  // Count the outcomes of each report interval
+  // A cut restarts a count with the outcome of its own cycle, and a full
+  // count holds at 65,535.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       received <= '0;
       flagged <= '0;
       dropped <= '0;
     end else begin
-      if (received_now) begin
-        received <= received + 16'd1;
+      if (status0_cut) begin
+        received <= {15'd0, received_now};
+        flagged <= {15'd0, flagged_now};
+      end else begin
+        if (received_now && received != 16'hffff) begin
+          received <= received + 16'd1;
+        end
+        if (flagged_now && flagged != 16'hffff) begin
+          flagged <= flagged + 16'd1;
+        end
       end
-      if (flagged_now) begin
-        flagged <= flagged + 16'd1;
-      end
-      if (dropped_now) begin
+      if (status1_cut) begin
+        dropped <= {15'd0, dropped_now};
+      end else if (dropped_now && dropped != 16'hffff) begin
         dropped <= dropped + 16'd1;
       end
     end
