--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -78,6 +78,7 @@
   logic [7:0]   slot_valid;
   logic [63:0]  slot_delay;
   logic [7:0]   slot_new;
+  logic         tracker_reset;
 
   // solver
   logic         bank_ready;
@@ -226,7 +227,8 @@
     .publish(publish),
     .slot_valid(slot_valid),
     .slot_delay(slot_delay),
-    .slot_new(slot_new)
+    .slot_new(slot_new),
+    .tracker_reset(tracker_reset)
   );
 
   sram_256x32 u_profile_ram (
@@ -307,6 +309,7 @@
   packet_decoder u_packet_decoder (
     .clk(clk_core),
     .reset_in(reset_tree_q),
+    .tracker_reset(tracker_reset),
     .pilot_in_valid(pilot_in_valid),
     .pilot_in_ready(pilot_in_ready),
     .pilot_in_tag(pilot_in_tag),
--- a/rtl/delay_tracker.sv
+++ b/rtl/delay_tracker.sv
@@ -28,10 +28,11 @@
   output logic        publish,
   output logic [7:0]  slot_valid,
   output logic [63:0] slot_delay,
-  output logic [7:0]  slot_new
+  output logic [7:0]  slot_new,
+  (* keep *)
+  output logic        tracker_reset
 );
 
-  (* keep *) logic tracker_reset;
   (* keep *) logic tracker_update;
   (* keep *) logic [SLOTS-1:0] slot_drop;
   (* keep *) logic [SLOTS-1:0] slot_load;
@@ -308,6 +309,20 @@
     slot_drop <= slot_valid & below;
   end
 
+  // Drop at the second miss
+  // A loaded slot clears its miss, so that a new path never inherits the miss of the path it
+  // replaces.
+  logic [SLOTS-1:0] miss;
+  logic [SLOTS-1:0] confirmed_drop;
+
+  assign confirmed_drop = slot_drop & miss;
+
+  always_ff @(posedge clk) begin
+    if (tracker_update || tracker_reset) begin
+      miss <= slot_drop & ~slot_load;
+    end
+  end
+
   // Table update
   logic [SLOTS-1:0] slot_free;
   logic [2:0] rank [SLOTS];
@@ -315,7 +330,7 @@
   logic [SLOTS-1:0] slot_swap;
   logic table_full;
 
-  assign slot_free = ~slot_valid | slot_drop;
+  assign slot_free = ~slot_valid | confirmed_drop;
   assign table_full = slot_free == '0;
 
   // We decide the load strobe one cycle before the update and register it, for the same reason
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -9,6 +9,7 @@
 (
   input  logic         clk,
   input  logic         reset_in,
+  input  logic         tracker_reset,
   input  logic         pilot_in_valid,
   output logic         pilot_in_ready,
   input  logic         pilot_in_tag,
@@ -565,11 +566,26 @@
     end
   end
 
+  // Late pilot flag
+  // A late start and a status read never meet, because each is registered one cycle after the
+  // parser takes its word. If they did, the set would win so that no event is lost.
+  logic sticky;
+
+  always_ff @(posedge clk) begin
+    if (tracker_reset) begin
+      sticky <= 1'b0;
+    end else if (pilot_start && solve_busy) begin
+      sticky <= 1'b1;
+    end else if (status_read) begin
+      sticky <= 1'b0;
+    end
+  end
+
   // Status words
 
   (* keep *) logic sticky_status_bit;
 
-  assign sticky_status_bit = 1'b0;
+  assign sticky_status_bit = sticky;
 
   assign status_words[31:0] = {8'h5C, 8'h00, frames_published_q};
   assign status_words[63:32] = {sticky_status_bit, 23'd0, slot_valid};
