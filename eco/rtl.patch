diff --git a/rtl/aude_pct.sv b/rtl/aude_pct.sv
--- a/rtl/aude_pct.sv
+++ b/rtl/aude_pct.sv
@@ -215,6 +215,7 @@
   logic [1:0]       lag_clock_enable;
   logic [1:0]       running;
   logic [1:0]       chain_start;
+  logic [1:0]       chain_starting;
   logic [1:0]       slot_run;
   logic [1:0]       slot_first;
   logic [1:0]       steer_apply;
@@ -350,6 +351,7 @@
     .group_done_event(group_done),
     .dump_event(dump_pulse),
     .steer_write(steer_write),
+    .chain_starting(chain_starting),
     .position(boundary_position),
     .active_step(active_step),
     .active_frequency(active_frequency),
@@ -542,6 +544,7 @@
     .dump_pulse(dump_pulse[0]),
     .running(running[0]),
     .chain_start(chain_start[0]),
+    .starting(chain_starting[0]),
     .slot_run(slot_run[0]),
     .slot_first(slot_first[0]),
     .steer_apply(steer_apply[0]),
@@ -602,6 +605,7 @@
     .clk(track_clk[0]),
     .rst_n(core_rst_sync_n),
     .running(running[0]),
+    .chain_enable(chain_enable[0]),
     .chain_start(chain_start[0]),
     .record_valid(record_valid[0]),
     .record_pair(record_pair[0]),
@@ -627,6 +631,7 @@
     .clk(track_clk[0]),
     .rst_n(core_rst_sync_n),
     .start(chain_start[0]),
+    .chain_enable(chain_enable[0]),
     .dump(dump_pulse[0]),
     .dump_valid(dump_valid[0]),
     .early_re(early_re[0]),
@@ -742,6 +747,7 @@
     .dump_pulse(dump_pulse[1]),
     .running(running[1]),
     .chain_start(chain_start[1]),
+    .starting(chain_starting[1]),
     .slot_run(slot_run[1]),
     .slot_first(slot_first[1]),
     .steer_apply(steer_apply[1]),
@@ -802,6 +808,7 @@
     .clk(track_clk[1]),
     .rst_n(core_rst_sync_n),
     .running(running[1]),
+    .chain_enable(chain_enable[1]),
     .chain_start(chain_start[1]),
     .record_valid(record_valid[1]),
     .record_pair(record_pair[1]),
@@ -827,6 +834,7 @@
     .clk(track_clk[1]),
     .rst_n(core_rst_sync_n),
     .start(chain_start[1]),
+    .chain_enable(chain_enable[1]),
     .dump(dump_pulse[1]),
     .dump_valid(dump_valid[1]),
     .early_re(early_re[1]),
diff --git a/rtl/cancel_out.sv b/rtl/cancel_out.sv
--- a/rtl/cancel_out.sv
+++ b/rtl/cancel_out.sv
@@ -11,10 +11,35 @@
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
diff --git a/rtl/discriminator.sv b/rtl/discriminator.sv
--- a/rtl/discriminator.sv
+++ b/rtl/discriminator.sv
@@ -2,6 +2,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               start,
+  input  logic               chain_enable,
   input  logic               dump,
   input  logic               dump_valid,
   input  logic signed [31:0] early_re,
@@ -139,7 +140,7 @@
       absolute_re <= '0;
       absolute_im <= '0;
     end else if (dump) begin
-      busy <= 1'b1;
+      busy <= chain_enable;
       count <= 5'd0;
       held_valid <= dump_valid;
       absolute_re <= absolute(early_re);
@@ -185,7 +186,8 @@
         end
       end
 
-      if (count == FINISH) begin
+      // a stop drops the dump, so that it is not finished when the track clock restarts
+      if (count == FINISH || !chain_enable) begin
         busy <= 1'b0;
       end
     end
diff --git a/rtl/farrow.sv b/rtl/farrow.sv
--- a/rtl/farrow.sv
+++ b/rtl/farrow.sv
@@ -22,6 +22,7 @@
 
   output logic        running,
   output logic        chain_start,
+  output logic        starting,
   output logic        slot_run,
   output logic        slot_first,
   output logic        steer_apply,
@@ -54,6 +55,8 @@
   logic [3:0]  dump_log2_clamped;
   logic [11:0] dump_mask;
   logic [11:0] next_index;
+  logic        start_below_one;
+  logic [31:0] start_position_clamped;
   logic        start_ready;
   logic        start_slot;
   logic        boundary;
@@ -132,13 +135,19 @@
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
 
@@ -197,6 +206,11 @@
   assign chain_start = start_pulse & running;
   assign read_enable = read_pulse & running;
 
+  // a kalman write pulse in the start slot's first two cycles comes from an update
+  // that ran across the start, so it is dropped here and in STEER_TIME; kalman
+  // drops the third cycle's write itself
+  assign starting = start_slot | chain_start;
+
   // pending steering
   assign host_step_clamped = (host_step < {9'd0, StepMin}) ? StepMin :
                              (host_step > {9'd0, StepMax}) ? StepMax : host_step[22:0];
@@ -210,7 +224,7 @@
       arrived_adj <= '0;
       arrived_step <= '0;
     end else begin
-      steer_arrived <= steer_write;
+      steer_arrived <= steer_write & ~starting;
       if (steer_write) begin
         arrived_adj <= steer_adj[22:0];
         arrived_step <= steer_step[22:0];
@@ -320,11 +334,11 @@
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
@@ -335,7 +349,7 @@
     end
   end
 
-  assign slot_position = start_slot ? start_position :
+  assign slot_position = start_slot ? start_position_clamped :
                          adjust ? {prepared_k, prepared_fraction} : position;
 
   // the position holds pos(n) for the first cycle of the slot only, and
@@ -370,7 +384,9 @@
 
   // window delay, against the write pointer of the slot's first cycle; the
   // difference is taken in the second cycle of the slot and the status pulses
-  // in the third, since they only set sticky flags
+  // in the third, since they only set sticky flags. run_2 is cleared at the
+  // last edge before the track clock stops, because a stale run_2 would raise
+  // a status pulse from the old window delay in the cycle after a restart.
   assign delay_now = slot_write_pointer - position[31:22];
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -384,7 +400,7 @@
       if (slot_run) begin
         slot_write_pointer <= write_pointer;
       end
-      run_2 <= run_1;
+      run_2 <= run_1 & chain_enable;
       if (run_1) begin
         window_delay <= delay_now;
       end
diff --git a/rtl/kalman.sv b/rtl/kalman.sv
--- a/rtl/kalman.sv
+++ b/rtl/kalman.sv
@@ -849,7 +849,7 @@
       steer_write <= '0;
     end else begin
       steer_write <= '0;
-      if (busy && word.op == OP_WRITE && track_en[chain] && !reset_pending[chain])
+      if (busy && word.op == OP_WRITE && track_en[chain] && !reset_pending[chain] && !chain_start[chain])
         steer_write[chain] <= 1'b1;
 
       if (busy && word.op == OP_CLEAR)
diff --git a/rtl/lag_engine.sv b/rtl/lag_engine.sv
--- a/rtl/lag_engine.sv
+++ b/rtl/lag_engine.sv
@@ -46,6 +46,9 @@
   logic busy;
   logic read_pending;
   logic read_accept;
+  logic enable_next;
+
+  assign enable_next = lag_enable | lag_read_request | read_pending | busy;
 
   // request capture and gate enable, ungated
   // the LAG_DATA request is a one-cycle pulse, so it is held here while the gate is off
@@ -55,7 +58,7 @@
       clock_enable <= 1'b0;
     end else begin
       read_pending <= lag_read_request | (read_pending & ~(read_accept & clock_enable));
-      clock_enable <= lag_enable | lag_read_request | read_pending | busy;
+      clock_enable <= enable_next;
     end
   end
 
@@ -71,6 +74,9 @@
   logic        reply_valid_q;
   logic [1:0]  reply_sign_q;
 
+  // a sample is taken only when the next edge passes the gate, because one taken by the last
+  // edge before the gate closes would still read as new when it opens again. A reply needs no
+  // such care, since its queue entry keeps the gate open.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       sample_valid_q <= 1'b0;
@@ -84,7 +90,7 @@
       reply_valid_q <= 1'b0;
       reply_sign_q <= '0;
     end else begin
-      sample_valid_q <= sample_valid;
+      sample_valid_q <= sample_valid & enable_next;
       sample_first_q <= sample_first;
       sample_pair_q <= sample_pair;
       sample_i_q <= sample_i;
diff --git a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -47,6 +47,7 @@
   input  logic [1:0]       group_done_event,
   input  logic [1:0]       dump_event,
   input  logic [1:0]       steer_write,
+  input  logic [1:0]       chain_starting,
   input  logic [1:0][31:0] position,
   input  logic [1:0][31:0] active_step,
   input  logic [1:0][31:0] active_frequency,
@@ -329,7 +330,7 @@
         if (dump_event[chain]) begin
           dump_time[chain] <= time_count;
         end
-        if (steer_write[chain]) begin
+        if (steer_write[chain] && !chain_starting[chain]) begin
           steer_time[chain] <= time_count;
         end
       end
diff --git a/rtl/track_correlator.sv b/rtl/track_correlator.sv
--- a/rtl/track_correlator.sv
+++ b/rtl/track_correlator.sv
@@ -3,6 +3,7 @@
   input  logic        rst_n,
 
   input  logic        running,
+  input  logic        chain_enable,
   input  logic        chain_start,
   input  logic        record_valid,
   input  logic        record_pair,
@@ -128,15 +129,17 @@
     end
   end
 
+  // the term steps are cleared by the last edge before the track clock stops,
+  // since stale steps would hand over a dump in the first cycles of a restart
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step_early <= 1'b0;
       step_prompt <= 1'b0;
       step_late <= 1'b0;
     end else begin
-      step_early <= record_valid & ~chain_start;
-      step_prompt <= step_early;
-      step_late <= step_prompt;
+      step_early <= record_valid & ~chain_start & chain_enable;
+      step_prompt <= step_early & chain_enable;
+      step_late <= step_prompt & chain_enable;
     end
   end
 
@@ -175,7 +178,7 @@
       product_1 <= ref_i * sample_sum;
       product_2 <= ref_difference * sample_q;
       product_3 <= ref_sum * sample_i;
-      product_tag <= {valid_now & (step_early | step_prompt | step_late), first_now, last_now, pair_now, step_late};
+      product_tag <= {valid_now & (step_early | step_prompt | step_late) & chain_enable, first_now, last_now, pair_now, step_late};
     end
   end
 
