--- a/rtl/channel_estimator.sv
+++ b/rtl/channel_estimator.sv
@@ -78,6 +78,7 @@
   logic [7:0]   slot_valid;
   logic [63:0]  slot_delay;
   logic [7:0]   slot_new;
+  logic         tracker_reset;
 
   // solver
   logic         bank_ready;
@@ -120,6 +121,7 @@
   logic [4:0]   gain_shift;
   logic         status_request;
   logic [255:0] status_words;
+  logic         snapshot_load;
 
   // phasor table
   logic         phasor_enable;
@@ -226,7 +228,8 @@
     .publish(publish),
     .slot_valid(slot_valid),
     .slot_delay(slot_delay),
-    .slot_new(slot_new)
+    .slot_new(slot_new),
+    .tracker_reset(tracker_reset)
   );
 
   sram_256x32 u_profile_ram (
@@ -295,6 +298,7 @@
     .phasor_read_data(phasor_read_data),
     .status_request(status_request),
     .status_words(status_words),
+    .snapshot_load(snapshot_load),
     .response_busy(response_busy),
     .status_sent(status_sent),
     .response_out_valid(response_out_valid),
@@ -307,6 +311,7 @@
   packet_decoder u_packet_decoder (
     .clk(clk_core),
     .reset_in(reset_tree_q),
+    .tracker_reset(tracker_reset),
     .pilot_in_valid(pilot_in_valid),
     .pilot_in_ready(pilot_in_ready),
     .pilot_in_tag(pilot_in_tag),
@@ -345,7 +350,8 @@
     .gain_shift(gain_shift),
     .status_request(status_request),
     .status_words(status_words),
-    .status_sent(status_sent)
+    .status_sent(status_sent),
+    .snapshot_load(snapshot_load)
   );
 
   sram_256x32 u_pilot_ram (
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
@@ -302,10 +303,27 @@
 
   assign replace = list_valid[0] && {1'b0, list_power[0]} > limit;
 
+  // Drop at the second miss
+  // The miss gates the drop term ahead of its register, so the selection logic behind the
+  // register is as in A0. A loaded slot clears its miss, so that a new path never inherits the
+  // miss of the path it replaces. The miss is written only at a publication. After a reset
+  // the slots stay invalid up to the first publication, which writes 0, so a stale miss
+  // gates nothing.
+  logic [SLOTS-1:0] drop_term;
+  logic [SLOTS-1:0] miss;
+
+  assign drop_term = slot_valid & below;
+
   // We register the drop term so that synthesis cannot fold it into the selection logic, which
   // must read this net alone.
   always_ff @(posedge clk) begin
-    slot_drop <= slot_valid & below;
+    slot_drop <= drop_term & miss;
+  end
+
+  always_ff @(posedge clk) begin
+    if (tracker_update) begin
+      miss <= drop_term & ~slot_load;
+    end
   end
 
   // Table update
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
@@ -47,7 +48,8 @@
   output logic [4:0]   gain_shift,
   output logic         status_request,
   output logic [255:0] status_words,
-  input  logic         status_sent
+  input  logic         status_sent,
+  input  logic         snapshot_load
 );
 
   localparam int FIFO_DEPTH = 4;
@@ -565,11 +567,30 @@
     end
   end
 
+  // Late pilot flag
+  // A start is late while the previous frame's bank is held, whether its solve runs or still
+  // waits. The flag clears at the snapshot rather than at the read, because the snapshot can come
+  // several cycles after its read. A set in the same cycle as a snapshot wins.
+  logic previous_held;
+  logic sticky;
+
+  assign previous_held = bank_held_q[~fill_bank_q];
+
+  always_ff @(posedge clk) begin
+    if (tracker_reset) begin
+      sticky <= 1'b0;
+    end else if (pilot_start && previous_held) begin
+      sticky <= 1'b1;
+    end else if (snapshot_load) begin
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
--- a/rtl/response_generator.sv
+++ b/rtl/response_generator.sv
@@ -19,6 +19,7 @@
   input  logic [23:0]  phasor_read_data,
   input  logic         status_request,
   input  logic [255:0] status_words,
+  output logic         snapshot_load,
   output logic         response_busy,
   output logic         status_sent,
   output logic         response_out_valid,
@@ -150,7 +151,6 @@
   logic        start_frame;
   logic        issue;
   logic        reserve;
-  logic        snapshot_load;
   logic        fifo_empty;
   logic        out_load;
 
