diff --git a/rtl/cancel_out.sv b/rtl/cancel_out.sv
index fb7e1c3..f06055c 100644
--- a/rtl/cancel_out.sv
+++ b/rtl/cancel_out.sv
@@ -11,10 +11,35 @@ module cancel_out (
   output logic [55:0] cancel_data
 );
 
-  logic send;
+  localparam logic [3:0] HoldOffLoad = 4'd14;
+
+  logic       send;
+  logic       was_aligned;
+  logic [3:0] hold_off;
 
   // A beat still in the datapath when alignment is lost is dropped here.
-  assign send = beat_valid & aligned;
+  assign send = beat_valid & aligned & (hold_off == 4'd0);
+
+  // hold-off after alignment loss
+  // Beats are dropped in the first cycle with aligned low and the 14 after
+  // it. The last beat from before the loss arrives 13 cycles after that
+  // cycle, and the first realigned beat 18 cycles after it at the soonest.
+  // The count is loaded only at the loss and not again while unaligned,
+  // because a count running from the realignment would drop the first new
+  // beat.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      was_aligned <= 1'b0;
+      hold_off <= 4'd0;
+    end else begin
+      was_aligned <= aligned;
+      if (was_aligned && !aligned) begin
+        hold_off <= HoldOffLoad;
+      end else if (hold_off != 4'd0) begin
+        hold_off <= hold_off - 4'd1;
+      end
+    end
+  end
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff --git a/rtl/farrow.sv b/rtl/farrow.sv
index e5b8658..a3a875c 100644
--- a/rtl/farrow.sv
+++ b/rtl/farrow.sv
@@ -54,6 +54,8 @@ module farrow (
   logic [3:0]  dump_log2_clamped;
   logic [11:0] dump_mask;
   logic [11:0] next_index;
+  logic        start_below_one;
+  logic [31:0] start_position_clamped;
   logic        start_ready;
   logic        start_slot;
   logic        boundary;
@@ -132,13 +134,19 @@ module farrow (
     endcase
   end
 
+  // A START_POS below one sample is taken as exactly one sample, so that the
+  // start slot's read of k-1 stays inside the written window. Its integer bits
+  // above bit 22 are zero then and pass unchanged.
+  assign start_below_one = (start_position[31:22] == 10'd0);
+  assign start_position_clamped = {start_position[31:23], start_position[22] | start_below_one, start_below_one ? 22'd0 : start_position[21:0]};
+
   // START_POS changes only while the chain is stopped, so its written-count
   // threshold is registered; the boundary test uses the index of the coming slot
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       start_threshold <= 11'd3;
     end else begin
-      start_threshold <= {1'b0, start_position[31:22]} + 11'd3;
+      start_threshold <= {1'b0, start_position_clamped[31:22]} + 11'd3;
     end
   end
 
@@ -320,11 +328,11 @@ module farrow (
   // bank addresses of k-1 and k, with k+1 and k+2 at the next address; the
   // start slot takes START_POS directly, because the track clock may have
   // been stopped until just before it
-  assign start_h_minus_1 = start_position[22] ? start_position[31:23] : start_position[31:23] - 9'd1;
+  assign start_h_minus_1 = start_position_clamped[22] ? start_position_clamped[31:23] : start_position_clamped[31:23] - 9'd1;
 
   always_comb begin
     if (start_slot) begin
-      even_first = start_position[31:23];
+      even_first = start_position_clamped[31:23];
       odd_first = start_h_minus_1;
     end else if (adjust) begin
       even_first = prepared_even;
@@ -335,7 +343,7 @@ module farrow (
     end
   end
 
-  assign slot_position = start_slot ? start_position :
+  assign slot_position = start_slot ? start_position_clamped :
                          adjust ? {prepared_k, prepared_fraction} : position;
 
   // the position holds pos(n) for the first cycle of the slot only, and
