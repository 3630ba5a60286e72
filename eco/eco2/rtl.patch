--- a/rtl/top/laurel_hrx.sv
+++ b/rtl/top/laurel_hrx.sv
@@ -172,6 +172,7 @@
     .LANES (LANES)
   ) u_config_decoder (
     .clk             (decoder_clk),
+    .free_clk        (core_clk),
     .reset_n         (core_reset_n),
     .take_valid      (take_valid),
     .take_word       (take_word),
--- a/rtl/top/laurel_hrx_config_decoder.sv
+++ b/rtl/top/laurel_hrx_config_decoder.sv
@@ -4,6 +4,7 @@
   parameter int LANES = 3
 ) (
   input  logic        clk,
+  input  logic        free_clk,
   input  logic        reset_n,
   input  logic        take_valid,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -58,6 +59,9 @@
   logic        header_user;
   logic        header_reference;
   logic        header_reserved;
+  logic        header_absent;
+  logic        header_absent_reference;
+  logic        address_absent;
   logic        write_now;
   logic        push_now;
   logic [1:0]  drops_now;
@@ -82,6 +86,12 @@
   assign header_reference = (kind == 2'd1) && (5'(take_word[3:0]) < 5'(Users));
   assign header_reserved = (kind != 2'd0) && !header_reference;
 
+  // Mark the headers for users 12 to 15
+  // The 12-user part shares the host software of the 16-user part, which
+  // writes those users too, so their discarded packets are not counted.
+  assign header_absent = (kind == 2'd0) && (header_address[11:6] == 6'b000111);
+  assign header_absent_reference = (kind == 2'd1) && (take_word[3:2] == 2'b11);
+
   // Classify the word
   assign write_now = payload && state == RegisterPacket && (address_page || address_user);
   assign push_now = payload && state == ReferencePacket && !queue_full;
@@ -92,12 +102,12 @@
       drops_now = 2'd1;
     end
     if (header) begin
-      drops_now = {1'b0, packet_open} + {1'b0, header_reserved};
+      drops_now = {1'b0, packet_open} + {1'b0, header_reserved && !header_absent_reference};
     end
     if (payload) begin
       case (state)
         Idle: drops_now = 2'd1;
-        RegisterPacket: drops_now = {1'b0, !(address_page || address_user)};
+        RegisterPacket: drops_now = {1'b0, !(address_page || address_user || address_absent)};
         ReferencePacket: drops_now = {1'b0, queue_full};
         default: drops_now = 2'd0;
       endcase
@@ -163,6 +173,18 @@
     end
   end
 
+  // Keep the class of the last header
+  // The register runs on the free clock and holds through its own mux,
+  // because it is built from a spare scan flip-flop outside the decoder's
+  // clock gate.
+  always_ff @(posedge free_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      address_absent <= 1'b0;
+    end else if (header) begin
+      address_absent <= header_absent;
+    end
+  end
+
   // Queue the chips of a reference word
   assign queue_push = push_now;
   assign queue_entry = {reference_page, reference_user, reference_index, take_word[15:0]};
