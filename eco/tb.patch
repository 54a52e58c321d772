--- a/tb/aude_pct_tb.sv
+++ b/tb/aude_pct_tb.sv
@@ -527,8 +527,14 @@
   bit ref_ready_checks = 0;
   bit ref_reset_seen = 0;
   bit ref_fill = 0;
+  bit ref_frozen [2] = '{0, 0};
+  int prefill_cut [2] = '{-1, -1};
   localparam int BURST_LEAD = 32;
 
+  function automatic int prefill_of(int c);
+    return prefill_cut[c] >= 0 ? prefill_cut[c] : prefill;
+  endfunction
+
   function automatic bit ref_tuser_of(int c, int m);
     return m % tuser_period == int'(chain_cfg(c, CH_TUSER_OFFSET));
   endfunction
@@ -570,18 +576,16 @@
         fail($sformatf("ref_tready is %b, core reset released at edge %0d", ref_tready, cyc_e3));
       ref_ready_seen = ref_tready;
 
-      if (ref_mode == REF_PACED && (cyc - ref_pace_start) % 3 == 0) begin
-        ref_credit[0]++;
-        ref_credit[1]++;
-      end
+      if (ref_mode == REF_PACED && (cyc - ref_pace_start) % 3 == 0)
+        for (int c = 0; c < 2; c++) if (!ref_frozen[c]) ref_credit[c]++;
 
       if (!ref_presented) begin
         case (ref_mode)
           REF_PREFILL: begin
-            if (ref_sent[0] >= prefill && ref_sent[1] >= prefill) ref_mode = REF_HOLD;
+            if (ref_sent[0] >= prefill_of(0) && ref_sent[1] >= prefill_of(1)) ref_mode = REF_HOLD;
             else begin
               ref_prefill_turn = 1 - ref_prefill_turn;
-              if (ref_sent[ref_prefill_turn] >= prefill) ref_prefill_turn = 1 - ref_prefill_turn;
+              if (ref_sent[ref_prefill_turn] >= prefill_of(ref_prefill_turn)) ref_prefill_turn = 1 - ref_prefill_turn;
               ref_present(ref_prefill_turn);
             end
           end
@@ -700,6 +704,44 @@
   longint pairs_first_cyc [2];
   int pairs_sample [2];
 
+  // a chain restarted below one sample runs at a step of exactly one sample and at frequency 0, so the
+  // replica of its slot n is reference word 1 + n, rotated at phase 0 (sine T[0] = 101, cosine T[255] = 32767)
+  localparam logic [31:0] LOW_START_POS = 32'h0020_0000;
+  localparam logic [31:0] ONE_SAMPLE = 32'h0040_0000;
+  bit pairs_replica [2] = '{0, 0};
+  int replicas_checked = 0;
+
+  function automatic logic [15:0] sat16(longint value);
+    if (value > 32767) return 16'h7FFF;
+    if (value < -32768) return 16'h8000;
+    return 16'(value);
+  endfunction
+
+  function automatic logic [31:0] replica_at_phase0(logic [31:0] word);
+    longint fi;
+    longint fq;
+    fi = longint'(signed'(word[31:16]));
+    fq = longint'(signed'(word[15:0]));
+    return {sat16((fi * 32767 - fq * 101 + 16384) >>> 15), sat16((fi * 101 + fq * 32767 + 16384) >>> 15)};
+  endfunction
+
+  // the start slot must have met int(one sample) + 3 = 4 written samples, and the marked pair of lane
+  // sample 0, one frame earlier, only the 3 that the bench held the chain's reference at
+  task automatic check_low_start(int c);
+    longint first_cycle;
+    int written;
+    int written_at_zero;
+    first_cycle = cyc - 15;
+    written = ref_count_at(c, first_cycle - 3);
+    written_at_zero = ref_count_at(c, first_cycle - 3 * longint'(pairs_first[c]) + 6);
+    if (pairs_first[c] != frame_period)
+      fail($sformatf("chain %0d with START_POS %08h started on lane sample %0d with %0d samples written, expected lane sample %0d, the first marker after 4 were written",
+                     c, LOW_START_POS, pairs_first[c], ref_count_at(c, first_cycle + 3), frame_period));
+    if (written < 4 || written_at_zero != 3)
+      fail($sformatf("bench timing: chain %0d had %0d samples at lane sample 0 and %0d at its start", c, written_at_zero,
+                     written));
+  endtask
+
   task automatic pairs_beat(int c, logic [55:0] data);
     if (pairs_first[c] < 0) begin
       for (int k = 0; k < case_slots && k < 4096 && pairs_first[c] < 0; k += frame_period)
@@ -707,6 +749,7 @@
       if (pairs_first[c] < 0) fail($sformatf("chain %0d first beat %014h carries no frame-marked lane sample", c, data));
       pairs_first_cyc[c] = cyc;
       pairs_sample[c] = pairs_first[c];
+      if (pairs_replica[c]) check_low_start(c);
     end else begin
       pairs_sample[c]++;
       if (cyc - mon_last_cyc[c] != 3) fail($sformatf("chain %0d beat %0d cycles after the last", c, cyc - mon_last_cyc[c]));
@@ -714,6 +757,16 @@
         fail($sformatf("chain %0d beat %014h, expected the pair of lane sample %0d (%06h)", c, data, pairs_sample[c],
                        beat(c, pairs_sample[c])[55:32]));
     end
+    if (pairs_replica[c]) begin
+      int n;
+      logic [31:0] expected;
+      n = pairs_sample[c] - pairs_first[c];
+      expected = replica_at_phase0(ref_word(c, 1 + n));
+      if (data[31:0] !== expected)
+        fail($sformatf("chain %0d slot %0d after a start at START_POS %08h has replica %08h, expected %08h from reference sample %0d",
+                       c, n, LOW_START_POS, data[31:0], expected, 1 + n));
+      replicas_checked++;
+    end
     mon_last_cyc[c] = cyc;
     mon_last_data[c] = data;
     mon_beats[c]++;
@@ -1253,18 +1306,25 @@
     return n < 0 ? -1 : n / dump_length(c);
   endfunction
 
+  // a lag engine restarted where the case repeats the start of one of its groups follows the case
+  // lag_shift slots later, and its group count differs from the case's by group_offset. Its peak is
+  // left unchecked from the restart until the group that follows has ended.
+  int lag_shift [2] = '{0, 0};
+  int group_offset [2] = '{0, 0};
+  bit peak_held [2] = '{0, 0};
+
   function automatic logic [31:0] expected_peak(int c, int n, output logic [31:0] power, output bit settled);
     int d;
     int d_late;
-    d = dump_at_slot(c, n - 40) - 1;
-    d_late = dump_at_slot(c, n + 40) - 1;
-    settled = d == d_late;
+    d = dump_at_slot(c, n - lag_shift[c] - 40) - 1;
+    d_late = dump_at_slot(c, n - lag_shift[c] + 40) - 1;
+    settled = d == d_late && !peak_held[c];
     if (d < 0) begin
       power = 0;
       return 0;
     end
     power = dump_word(c, d, D_PEAK_POWER);
-    return dump_word(c, d, D_PEAK);
+    return dump_word(c, d, D_PEAK) + {16'(group_offset[c]), 16'd0};
   endfunction
 
   task automatic check_status(logic [31:0] value, longint lo, longint hi);
@@ -1292,6 +1352,9 @@
           expected[8 * c + 6] = peak_lo[31:16] > groups_seen[c];
           if (peak_lo[31:16] != peak_hi[31:16] || !settled) mask[8 * c + 6] = 0;
         end
+      end else if (mon_state[c] == MON_PAIRS && pairs_replica[c]) begin
+        if (pairs_first[c] >= 0 && lo > pairs_first_cyc[c] + 24) expected[8 * c +: 2] = 2'b11;
+        else mask[8 * c +: 2] = 0;
       end
     end
     expected[19:16] = ~lane_rst_n;
@@ -1491,6 +1554,9 @@
     end
   endtask
 
+  // the group that a failing word or peak belongs to, where a test names it
+  string lag_context = "";
+
   // a lag word must be the one of the last pass closed before the read, or either of two when a
   // pass closes inside the read window
   task automatic check_lag_word(int c, int lag, logic [31:0] value, longint lo, longint hi);
@@ -1509,7 +1575,7 @@
       int first;
       int close;
       first = int'(lag_record(c, p, 1));
-      close = int'(lag_record(c, p, 0));
+      close = int'(lag_record(c, p, 0)) + lag_shift[c];
       if (lag < first || lag >= first + int'(lag_record(c, p, 2))) continue;
       if (close <= n_lo) begin
         earlier = lag_record(c, p, 4 + lag - first);
@@ -1522,7 +1588,8 @@
     if (have_before && value == earlier) matched = 1;
     if (!have_before && !any) return;
     if (!matched)
-      fail($sformatf("chain %0d LAG_DATA[%0d] %08h, expected %08h", c, lag, value, have_before ? earlier : 32'hx));
+      fail($sformatf("chain %0d LAG_DATA[%0d] %08h%s, expected %08h", c, lag, value, lag_context,
+                     have_before ? earlier : 32'hx));
     lag_words_checked++;
   endtask
 
@@ -1876,6 +1943,8 @@
   always @(negedge core_rst_n) begin
     if (clocks_on) begin
       mon_state = '{MON_OFF, MON_OFF};
+      pairs_replica = '{0, 0};
+      ref_frozen = '{0, 0};
       lane_idle = '{default: 1};
       ref_restart();
       ref_reset_seen = 1;
@@ -2082,6 +2151,217 @@
     finish_run(0, 1);
   endtask
 
+  // restart after a core reset: chain 0 as in the case, chain 1 with START_POS below one sample, open
+  // loop and without its lag engine, whose host rule a start at one sample would break. The reference of
+  // chain 1 stays at 3 samples while the marked pair of lane sample 0 passes, so the chain must wait for
+  // the next marker and start there at one sample.
+  task automatic restart_low_start();
+    longint deadline;
+    write_reg(chain_reg(1, O_START_POS), LOW_START_POS);
+    write_reg(chain_reg(1, O_STEP), ONE_SAMPLE);
+    write_reg(chain_reg(1, O_FREQ), 32'h0);
+    write_reg(chain_reg(1, O_RATE), 32'h0);
+    write_reg(R_CTRL, cfg(CFG_CTRL) & ~32'h0000_0028);
+    wait (ref_mode == REF_HOLD);
+    if (ref_sent[1] != 3) fail($sformatf("bench: chain 1 holds %0d reference samples before its restart", ref_sent[1]));
+    repeat (12) @(negedge lane_clk[0]);
+    mon_state = '{MON_ARMED, MON_PAIRS};
+    mon_in_gap = '{0, 0};
+    pairs_first[1] = -1;
+    pairs_replica[1] = 1;
+    foreach (delay_lead_ok[c, lead]) delay_lead_ok[c][lead] = 1;
+    ref_frozen[1] = 1;
+    ref_start_paced();
+    lane_go_ps = now_ps();
+    lane_idle = '{default: 0};
+    lane_epoch++;
+    deadline = cyc + 400;
+    while (mon_state[0] != MON_RUN && cyc <= deadline) @(negedge core_clk);
+    if (cyc > deadline) fail("chain 0 did not start from lane sample 0");
+    for (int n = 0; n < 4; n++) mark_skip_until[n] = cyc + 3 * frame_period;
+
+    // the fourth sample of chain 1 once its marked pair of lane sample 0 has passed
+    repeat (45) @(negedge core_clk);
+    ref_frozen[1] = 0;
+    prefill_cut[1] = -1;
+    deadline = cyc + 3 * frame_period + 200;
+    while (pairs_first[1] < 0 && cyc <= deadline) @(negedge core_clk);
+    if (pairs_first[1] < 0) fail($sformatf("chain 1 did not start with START_POS %08h", LOW_START_POS));
+
+    // POS takes one sample at the start, and START_POS reads as written
+    rd_addr[0] = chain_reg(1, O_START_POS);
+    rd_addr[1] = chain_reg(1, O_POS);
+    read_batch(2);
+    if (rd_data[0] !== LOW_START_POS || rd_data[1] !== ONE_SAMPLE)
+      fail($sformatf("chain 1 START_POS %08h POS %08h after a start at START_POS %08h, expected %08h %08h", rd_data[0],
+                     rd_data[1], LOW_START_POS, LOW_START_POS, ONE_SAMPLE));
+    $display("chain 1 restarted at START_POS %08h on lane sample %0d, POS %08h", LOW_START_POS, pairs_first[1], rd_data[1]);
+  endtask
+
+  // core resets swept across the end of a read. The node completes a read at the ring edge at which it
+  // sees the acknowledge through its synchroniser, and in a frame that returns data not before bytes 3
+  // to 6 have left, which puts that edge five ring cycles after the request edge. A reset within two ring
+  // periods before it may drop the read or let it complete with the held data, an earlier one drops it
+  // and a later one finds it completed. Without returned data the acknowledge alone sets the edge, three
+  // to five cycles after the request, so either outcome is accepted over a wider band there.
+  int reset_read_outcomes [3][2] = '{default: '{default: 0}};
+
+  task automatic reset_read_trial(int trial, bit returns_data, bit lag_word, longint delay_ps);
+    ring_result_t r;
+    logic [31:0] held;
+    logic [31:0] value;
+    longint access;
+    longint request_ps;
+    int band;
+    bit completed;
+
+    // the word that the read in flight carries
+    if (lag_word) begin
+      write_reg(chain_reg(1, O_LAG_ADDR), 32'(trial));
+      rd_addr[0] = chain_reg(1, O_LAG_DATA);
+      read_batch(1);
+      held = rd_data[0];
+      write_reg(chain_reg(1, O_LAG_ADDR), 32'(trial));
+    end else begin
+      held = 32'h5A00_0000 | 32'(trial);
+      write_reg(chain_reg(1, O_START_POS), held);
+    end
+    if (returns_data) ring_read(R_ID, value, access);
+
+    hook_reset = 1;
+    hook_byte = -1;
+    hook_delay_ns = real'(delay_ps) / 1000.0;
+    ring_read(chain_reg(1, lag_word ? O_LAG_DATA : O_START_POS), value, access);
+    request_ps = frm_request_ps;
+    while (core_rst_n) @(negedge core_clk);
+    repeat (12) @(negedge ring_clk);
+    @(posedge ring_clk);
+    @(negedge core_clk);
+    #2000 core_rst_n = 1;
+    repeat (4) @(negedge ring_clk);
+    last_was_lag_read = 0;
+    node_frame(8'h00, R_ID, rand32(), r);
+    check_acceptance(r, "read after a core reset across a read");
+    completed = r.rdata_valid && r.rdata === held;
+    if (!completed && (r.rdata_valid || r.rdata !== 0))
+      fail($sformatf("read after a core reset %0d ps after the request of a read of %08h returned %08h, rdata_valid %b",
+                     delay_ps, held, r.rdata, r.rdata_valid));
+    last_was_read = 1;
+    last_read_is_id = 1;
+
+    // nothing replayed after the reset: a LAG_DATA read performed again would step LAG_ADDR
+    rd_addr[0] = chain_reg(1, O_LAG_ADDR);
+    rd_addr[1] = chain_reg(1, O_START_POS);
+    read_batch(2);
+    if (rd_data[0] !== 0 || rd_data[1] !== 0)
+      fail($sformatf("LAG_ADDR1 %08h START_POS1 %08h after a core reset across a read", rd_data[0], rd_data[1]));
+
+    if (request_ps < 0) fail("bench: no request edge recorded for the read");
+    if (returns_data) band = delay_ps < 3 * RING_PERIOD_PS - 1000 ? 0 : delay_ps > 5 * RING_PERIOD_PS + 1000 ? 2 : 1;
+    else band = delay_ps < RING_PERIOD_PS - 1000 ? 0 : delay_ps > 5 * RING_PERIOD_PS + 1000 ? 2 : 1;
+    if (band == 0 && completed || band == 2 && !completed)
+      fail($sformatf("%s read %s with the core reset %0d ps after its request, outside the window of either outcome",
+                     returns_data ? "returning" : "plain", completed ? "completed" : "dropped", delay_ps));
+    reset_read_outcomes[band][completed]++;
+  endtask
+
+  task automatic reset_read_sweep();
+    for (int t = 0; t < 32; t++) begin
+      bit returns_data;
+      bit lag_word;
+      longint delay;
+      returns_data = t % 2 == 1;
+      lag_word = (t / 2) % 2 == 1;
+      if (returns_data) delay = 2 * RING_PERIOD_PS + (t / 4) * RING_PERIOD_PS / 2 + rand_below(int'(RING_PERIOD_PS / 2));
+      else delay = RING_PERIOD_PS / 2 + (t / 4) * 5 * RING_PERIOD_PS / 8 + rand_below(int'(5 * RING_PERIOD_PS / 8));
+      reset_read_trial(t, returns_data, lag_word, delay);
+    end
+    $display("core resets across a read, dropped and completed: before the window %0d/%0d, in it %0d/%0d, after it %0d/%0d",
+             reset_read_outcomes[0][0], reset_read_outcomes[0][1], reset_read_outcomes[1][0], reset_read_outcomes[1][1],
+             reset_read_outcomes[2][0], reset_read_outcomes[2][1]);
+    if (reset_read_outcomes[1][0] + reset_read_outcomes[1][1] < 8) fail("fewer than 8 core resets fell in the window of a read");
+  endtask
+
+  // STATUS.lane_in_reset rises at the third core edge after laneN_rst_n falls, or at the fourth after a
+  // late sample. A read of TIME gives the core cycle in which a read is performed for a request edge at a
+  // given phase of the core clock. A STATUS read whose request edge has the same phase 40 ring cycles
+  // later then returns the bit as it stands after the j-th core edge that follows the lane reset.
+  int lane_status_ones [6] = '{default: 0};
+
+  function automatic longint core_edge_after(longint t);
+    return (t - core_offset_ps) / period_ps + 1;
+  endfunction
+
+  task automatic lane_fall_at(int n, longint t);
+    wait_until_ps(t);
+    lane_rst_n[n] = 0;
+    lane_change_cyc[n] = cyc;
+  endtask
+
+  task automatic lane_status_trial(int n, int j);
+    longint first;
+    longint start;
+    longint best;
+    longint request_ps;
+    longint time_edge;
+    longint status_edge;
+    longint fall_ps;
+    logic [31:0] value;
+    longint access;
+    int spacing;
+
+    // frames 20 ring cycles apart keep the phase of their request edges
+    spacing = node_spacing;
+    node_spacing = 20;
+    first = ring_falls + 2 > ring_next_start ? ring_falls + 2 : ring_next_start;
+    start = first;
+    best = period_ps;
+    for (longint f = first; f < first + 5; f++) begin
+      longint distance;
+      distance = (ring_offset_ps + (f + 3) * RING_PERIOD_PS - core_offset_ps) % period_ps - period_ps / 2;
+      if (distance < 0) distance = -distance;
+      if (distance < best) begin
+        best = distance;
+        start = f;
+      end
+    end
+    while (ring_falls < start - 1) @(negedge ring_clk);
+    request_ps = ring_offset_ps + (start + 3) * RING_PERIOD_PS;
+    ring_read(R_TIME, value, access);
+    if (frm_request_ps != request_ps) fail("bench timing: TIME read off its request edge");
+    ring_read(R_ID, value, access);
+    time_edge = cyc_e3 + longint'(value) - 1;
+    if (time_edge - core_edge_after(request_ps) < 1 || time_edge - core_edge_after(request_ps) > 12)
+      fail($sformatf("TIME %0d read for a request at core edge %0d", value, core_edge_after(request_ps)));
+
+    status_edge = time_edge + core_edge_after(request_ps + 40 * RING_PERIOD_PS) - core_edge_after(request_ps);
+    fall_ps = core_edge_ps(status_edge - j + 1) - period_ps / 2;
+    if (fall_ps <= now_ps()) fail("bench timing: the lane reset cannot be aimed");
+    fork
+      lane_fall_at(n, fall_ps);
+    join_none
+    ring_read(R_STATUS, value, access);
+    if (frm_request_ps != request_ps + 40 * RING_PERIOD_PS) fail("bench timing: STATUS read off its request edge");
+    ring_read(R_ID, value, access);
+    node_spacing = spacing;
+    if (value[16 + n] !== 1'b0 && j <= 2 || value[16 + n] !== 1'b1 && j >= 4
+        || (value & 32'h00FF_7F7F & ~(32'h1 << (16 + n))) !== 0)
+      fail($sformatf("STATUS %08h read after core edge %0d from the fall of lane%0d_rst_n, lane_in_reset expected %s", value,
+                     j, n, j <= 2 ? "0" : j >= 4 ? "1" : "0 or 1"));
+    lane_status_ones[j] += value[16 + n];
+
+    @(negedge lane_clk[n]);
+    #2000 lane_rst_n[n] = 1;
+    lane_change_cyc[n] = cyc;
+    repeat (60) @(negedge core_clk);
+  endtask
+
+  task automatic lane_status_sweep();
+    for (int t = 0; t < 20; t++) lane_status_trial(t % 4, 1 + t / 4);
+    $display("lane_in_reset read as 1 after core edges 1 to 5 from the lane reset: %0d %0d %0d %0d %0d of 4",
+             lane_status_ones[1], lane_status_ones[2], lane_status_ones[3], lane_status_ones[4], lane_status_ones[5]);
+  endtask
+
   // core reset in mid-traffic, twice: a read in flight at the first, a write at the second
   task automatic test_core_reset();
     ring_result_t r;
@@ -2136,13 +2416,19 @@
     read_batch(2);
     check_wptr(0, rd_data[0], rd_lo[0], rd_hi[0]);
     check_wptr(1, rd_data[1], rd_lo[1], rd_hi[1]);
+    reset_read_sweep();
+    lane_status_sweep();
 
-    // the chains start again from lane sample 0 and give the same beats
+    // chain 0 starts again from lane sample 0 and gives the same beats
+    prefill_cut[1] = 3;
+    ref_mode = REF_PREFILL;
     configure_chains(0);
-    start_chains();
+    restart_low_start();
     mon_spacing_valid = 1;
     run_until(3 * dump_length(0) - 150);
     collect_slips();
+    if (replicas_checked < 1000) fail($sformatf("only %0d replicas of chain 1 checked after its restart", replicas_checked));
+    $display("chain 1 replicas checked after its start below one sample: %0d", replicas_checked);
 
     // write in flight is dropped, and a frame with byte 1 at the fourth ring edge after release is accepted
     hook_reset = 1;
@@ -2455,6 +2741,12 @@
     end
   endtask
 
+  function automatic int group_dumps(int c);
+    int sweeps;
+    sweeps = chain_cfg(c, CH_DUMP_CFG)[31:28] == 0 ? 16 : int'(chain_cfg(c, CH_DUMP_CFG)[31:28]);
+    return sweeps * ((256 + int'(cfg(CFG_LAGS)) - 1) / int'(cfg(CFG_LAGS)));
+  endfunction
+
   // the peak and its power at the end of group g of chain c against the model
   task automatic group_check(int c, int g, int want_lag);
     int end_slot;
@@ -2462,20 +2754,253 @@
     logic [31:0] power;
     logic [31:0] expected;
     bit settled;
-    end_slot = g * int'(chain_cfg(c, CH_DUMP_CFG)[31:28] == 0 ? 16 : chain_cfg(c, CH_DUMP_CFG)[31:28])
-               * ((256 + int'(cfg(CFG_LAGS)) - 1) / int'(cfg(CFG_LAGS))) * dump_length(c);
+    end_slot = g * group_dumps(c) * dump_length(c) + lag_shift[c];
     run_until(end_slot + slot_now(0) - slot_now(c) + 60);
     rd_addr[0] = chain_reg(c, O_PEAK);
     rd_addr[1] = chain_reg(c, O_PEAK_POWER);
     read_batch(2);
     expected = expected_peak(c, slot_at(c, rd_lo[0]), power, settled);
-    if (!settled || expected[31:16] != g) fail($sformatf("bench timing: chain %0d group %0d check at slot %0d", c, g, slot_now(c)));
+    if (!settled || expected[31:16] != 16'(g + group_offset[c]))
+      fail($sformatf("bench timing: chain %0d group %0d check at slot %0d", c, g, slot_now(c)));
     if (rd_data[0] !== expected || rd_data[1] !== power || expected[7:0] != want_lag)
       fail($sformatf("chain %0d group %0d PEAK %08h PEAK_POWER %08h, expected %08h %08h with the echo at lag %0d", c, g,
                      rd_data[0], rd_data[1], expected, power, want_lag));
     $display("chain %0d group %0d: peak lag %0d, power %0d", c, g, rd_data[0][7:0], rd_data[1]);
   endtask
 
+  // accesses aimed at one core cycle. The ring clock is stretched once while the ring is idle, so that
+  // the request edge falls halfway between two core edges, from where the core performs the access a
+  // fixed number of cycles later. A TIME read with its request edge 40 ring cycles earlier, at the same
+  // phase of the core clock within 64 ps, measures that number. Its frame starts 43 ring cycles ahead
+  // of the aimed request edge, and the ID read that returns its value 20 cycles after it.
+  longint access_latency = -1;
+
+  task automatic ring_rise_at(longint edge_ps, output longint rise);
+    longint shift;
+    while (tx_req || tx_pos < 7 || drv_pos >= 0) @(negedge ring_clk);
+    @(negedge ring_clk);
+    #(RING_PERIOD_PS / 4);
+    shift = (edge_ps - ring_offset_ps) % RING_PERIOD_PS;
+    if (shift < 0) shift += RING_PERIOD_PS;
+    ring_offset_ps += shift;
+    rise = (edge_ps - ring_offset_ps) / RING_PERIOD_PS;
+  endtask
+
+  task automatic measure_latency(longint rise, int spacing, output longint latency);
+    logic [31:0] value;
+    longint access;
+    if (rise - 3 <= ring_falls + 1 || rise - 3 < ring_next_start)
+      fail("bench timing: no room for a TIME read ahead of an aimed access");
+    node_spacing = 20;
+    while (ring_falls < rise - 4) @(negedge ring_clk);
+    ring_read(R_TIME, value, access);
+    if (frm_request_ps != ring_offset_ps + rise * RING_PERIOD_PS) fail("bench timing: TIME read off its request edge");
+    node_spacing = spacing;
+    ring_read(R_ID, value, access);
+    latency = cyc_e3 + longint'(value) - 1 - core_edge_after(ring_offset_ps + rise * RING_PERIOD_PS);
+  endtask
+
+  task automatic aimed_access(bit write, logic [7:0] addr, logic [31:0] data, longint target);
+    longint rise;
+    longint latency;
+    logic [31:0] value;
+    longint access;
+    int lead;
+    int spacing;
+    lead = write ? 7 : 3;
+    spacing = node_spacing;
+    if (access_latency < 0) begin
+      ring_rise_at(core_edge_ps(cyc + 150) - period_ps / 2, rise);
+      measure_latency(rise, RING_SPACING, access_latency);
+    end
+    ring_rise_at(core_edge_ps(target - access_latency) - period_ps / 2, rise);
+    measure_latency(rise - 40, 23 - lead, latency);
+    if (latency != access_latency)
+      fail($sformatf("bench timing: an access performed %0d cycles after its request edge, earlier %0d", latency,
+                     access_latency));
+    if (write) write_reg(addr, data);
+    else ring_read(addr, value, access);
+    node_spacing = spacing;
+    if (frm_request_ps != ring_offset_ps + rise * RING_PERIOD_PS || core_edge_after(frm_request_ps) + access_latency != target)
+      fail($sformatf("bench timing: access to %02h aimed at cycle %0d has its request edge at %0d ps", addr, target,
+                     frm_request_ps));
+  endtask
+
+  // lag engine restarts that must begin a group at the next boundary. The engine's input registers
+  // run on the lag clock, so the last sample that they take before the clock stops is held until it
+  // runs again. Both sequences stop the clock right after the edge that takes a boundary sample, in
+  // cycle s + 15 of the boundary slot whose first cycle is s. A LAG_DATA read performed in s + 9 runs
+  // the clock from s + 11 to s + 15, and lag_en cleared from s - (2L - 6) lets the readout of the
+  // discarded pass run it just as long. Each access is aimed at its cycle, because a read one cycle
+  // off, or a clear two cycles off, leaves no boundary sample behind.
+  localparam int LAG_READ_CYCLE = 9;
+
+  // the group of the case whose start, and the group after it, chain c repeats from dump d, or -1. A
+  // periodic case repeats itself every period on either side of the slot at which the echo moves.
+  function automatic int repeated_group(int c, int d, bit in_place);
+    longint span;
+    longint first;
+    longint switch_slot;
+    span = longint'(group_dumps(c)) * dump_length(c);
+    first = longint'(d) * dump_length(c);
+    switch_slot = longint'(chain_cfg(c, CH_SWITCH));
+    for (int g = 0; (g + 2) * group_dumps(c) <= int'(chain_cfg(c, CH_DUMPS)); g++) begin
+      longint start;
+      bit after;
+      start = g * span;
+      after = first >= switch_slot;
+      if (first != start && (in_place || case_period == 0 || (first - start) % case_period != 0)) continue;
+      if (after != start >= switch_slot || !after && (first + 2 * span > switch_slot || start + 2 * span > switch_slot))
+        continue;
+      return g;
+    end
+    return -1;
+  endfunction
+
+  // the groups counted so far, read from the case away from a dump boundary
+  task automatic groups_counted(int c, output int count);
+    logic [31:0] peak;
+    logic [31:0] power;
+    bit settled;
+    peak = expected_peak(c, slot_now(c), power, settled);
+    if (!settled) begin
+      wait_slots(c, slot_now(c) + 100);
+      peak = expected_peak(c, slot_now(c), power, settled);
+    end
+    if (!settled) fail($sformatf("bench timing: no group count of chain %0d at slot %0d", c, slot_now(c)));
+    count = int'(peak[31:16]);
+  endtask
+
+  function automatic longint boundary_cycle(int c, int dump);
+    return mon_c0[c] - 15 + 3 * longint'(dump) * dump_length(c);
+  endfunction
+
+  // the readout of a discarded pass starts once the pass's last reference word is answered, and a
+  // reference read that meets a write to its bank waits a cycle. Chain c's reference pauses for the 40
+  // cycles before the boundary, so that no write delays that answer. A pause lowers the window delay
+  // and changes no result.
+  task automatic reference_pause(int c, longint from, longint to);
+    while (cyc < from) @(negedge core_clk);
+    ref_frozen[c] = 1;
+    while (cyc < to) @(negedge core_clk);
+    ref_frozen[c] = 0;
+  endtask
+
+  // lag_en cleared by a write performed in s - (2L - 5), so that it is 0 from s - (2L - 6) on, while a
+  // pass runs up to boundary slot (dump - 1) * N. It is set again about 200 cycles later.
+  task automatic lag_cleared_at_boundary(int c, int dump);
+    longint first_cycle;
+    longint cleared;
+    longint performed;
+    first_cycle = boundary_cycle(c, dump - 1);
+    cleared = first_cycle - (2 * longint'(cfg(CFG_LAGS)) - 6);
+    fork
+      reference_pause(c, first_cycle - 40, first_cycle);
+    join_none
+    aimed_access(1, R_CTRL, cfg(CFG_CTRL) & ~(32'h10 << c), cleared - 1);
+    while (cyc < first_cycle + 150) @(negedge core_clk);
+    write_reg(R_CTRL, cfg(CFG_CTRL));
+    performed = core_edge_after(frm_request_ps) + access_latency;
+    if (performed < first_cycle + 65 || performed > first_cycle + 415)
+      fail($sformatf("bench timing: lag_en set again %0d cycles after boundary slot %0d began", performed - first_cycle,
+                     (dump - 1) * dump_length(c)));
+    $display("chain %0d lag_en 0 from cycle s - %0d of boundary slot %0d, and 1 again from s + %0d", c,
+             first_cycle - cleared, (dump - 1) * dump_length(c), performed + 1 - first_cycle);
+  endtask
+
+  // with lag_en at 0, a LAG_DATA read performed in s + 9 of boundary slot (dump - 3) * N, and lag_en set
+  // again about 1,800 cycles later, in the middle of dump - 1
+  task automatic lag_read_at_boundary(int c, int dump);
+    longint first_cycle;
+    longint middle;
+    longint performed;
+    first_cycle = boundary_cycle(c, dump - 3);
+    aimed_access(0, chain_reg(c, O_LAG_DATA), 0, first_cycle + LAG_READ_CYCLE);
+    while (cyc < first_cycle + 1800) @(negedge core_clk);
+    write_reg(R_CTRL, cfg(CFG_CTRL));
+    performed = core_edge_after(frm_request_ps) + access_latency;
+    middle = boundary_cycle(c, dump - 1);
+    if (performed < middle + 60 || performed > middle + 3 * dump_length(c) - 60)
+      fail($sformatf("bench timing: lag_en set again %0d cycles into dump %0d", performed - middle, dump - 1));
+    $display("chain %0d LAG_DATA read in cycle s + %0d of boundary slot %0d, and lag_en 1 again %0d cycles later", c,
+             LAG_READ_CYCLE, (dump - 3) * dump_length(c), performed + 1 - first_cycle - LAG_READ_CYCLE);
+  endtask
+
+  // pass 0 as soon as it is written, then the peak at the end of the group and every word after it
+  task automatic restarted_group(int c, int dump, int model, int count, string what);
+    logic [31:0] expected;
+    logic [31:0] power;
+    logic [31:0] peak [2];
+    bit settled;
+    int checked;
+    lag_shift[c] = (dump - model * group_dumps(c)) * dump_length(c);
+    group_offset[c] = count - model;
+    lag_context = {" in the group after ", what};
+    $display("chain %0d group from slot %0d after %s, against group %0d of the case from slot %0d", c,
+             dump * dump_length(c), what, model, model * group_dumps(c) * dump_length(c));
+    checked = lag_words_checked;
+    run_until((dump + 1) * dump_length(c) + 60 + slot_now(0) - slot_now(c));
+    write_reg(chain_reg(c, O_LAG_ADDR), 0);
+    for (int i = 0; i < int'(cfg(CFG_LAGS)); i++) rd_addr[i] = chain_reg(c, O_LAG_DATA);
+    read_batch(int'(cfg(CFG_LAGS)));
+    for (int i = 0; i < int'(cfg(CFG_LAGS)); i++) check_lag_word(c, i, rd_data[i], rd_lo[i], rd_hi[i]);
+
+    run_until((dump + group_dumps(c)) * dump_length(c) + 60 + slot_now(0) - slot_now(c));
+    peak_held[c] = 0;
+    rd_addr[0] = chain_reg(c, O_PEAK);
+    rd_addr[1] = chain_reg(c, O_PEAK_POWER);
+    read_batch(2);
+    expected = expected_peak(c, slot_at(c, rd_lo[0]), power, settled);
+    if (!settled || expected[31:16] != count + 1)
+      fail($sformatf("bench timing: chain %0d peak read at slot %0d", c, slot_now(c)));
+    peak = '{rd_data[0], rd_data[1]};
+    if (peak[0] !== expected || peak[1] !== power)
+      fail($sformatf("chain %0d PEAK %08h PEAK_POWER %08h%s, expected %08h %08h", c, peak[0], peak[1], lag_context,
+                     expected, power));
+
+    write_reg(chain_reg(c, O_LAG_ADDR), 0);
+    lag_start[c] = 0;
+    lag_next[c] = 0;
+    lag_reading = 1;
+    while (lag_next[c] < 256) run_until(slot_now(0) + 600);
+    lag_reading = 0;
+    lag_context = "";
+    if (lag_words_checked - checked != 256 + int'(cfg(CFG_LAGS)))
+      fail($sformatf("only %0d lag words of chain %0d checked after %s", lag_words_checked - checked, c, what));
+    $display("chain %0d group after %s: peak lag %0d, power %0d, %0d lag words", c, what, peak[0][7:0], peak[1],
+             lag_words_checked - checked);
+  endtask
+
+  task automatic lag_restarts(int c);
+    int dump;
+    int model;
+    int count;
+
+    // lag_en cleared just before a boundary
+    dump = slot_now(c) / dump_length(c) + 3;
+    while (repeated_group(c, dump, 0) < 0 && dump < int'(chain_cfg(c, CH_DUMPS))) dump++;
+    model = repeated_group(c, dump, 0);
+    if (model < 0) fail($sformatf("bench: chain %0d repeats no group of the case after slot %0d", c, slot_now(c)));
+    groups_counted(c, count);
+    peak_held[c] = 1;
+    lag_cleared_at_boundary(c, dump);
+    restarted_group(c, dump, model, count, "lag_en cleared just before a boundary");
+
+    // a LAG_DATA read with lag_en at 0. This group begins where the case's own does, so the case's
+    // groups follow it.
+    dump = slot_now(c) / dump_length(c) + 6;
+    while (repeated_group(c, dump, 1) < 0 && dump < int'(chain_cfg(c, CH_DUMPS))) dump++;
+    model = repeated_group(c, dump, 1);
+    if (model < 0) fail($sformatf("bench: no group of the case begins on chain %0d after slot %0d", c, slot_now(c)));
+    groups_counted(c, count);
+    peak_held[c] = 1;
+    wait_slots(c, (slot_now(c) / dump_length(c) + 1) * dump_length(c) + dump_length(c) / 2);
+    write_reg(R_CTRL, cfg(CFG_CTRL) & ~(32'h10 << c));
+    run_until((dump - 4) * dump_length(c) + slot_now(0) - slot_now(c));
+    lag_read_at_boundary(c, dump);
+    restarted_group(c, dump, model, count, "a LAG_DATA read with lag_en at 0");
+  endtask
+
   // lag groups from restart to the largest group, with ring resets across register and LAG_DATA accesses
   task automatic test_groups();
     int passes;
@@ -2503,6 +3028,7 @@
     group_check(1, 3, 60);
     lag_reading = 0;
     group_check(1, 4, 60);
+    lag_restarts(1);
 
     // the words of chain 0 around its echo through the last sweep of its group of 16, then its peak
     run_until(15 * sweep + 300);
@@ -2918,6 +3444,7 @@
       "doppler": cycle_limit = 450000;
       "groups": cycle_limit = 560000;
       "lane_reset": cycle_limit = 60000;
+      "core_reset": cycle_limit = 80000;
       default: cycle_limit = 40000;
     endcase
     while (cyc < cycle_limit) @(negedge core_clk);
--- a/tb/aude_pct_stress_tb.sv
+++ b/tb/aude_pct_stress_tb.sv
@@ -185,12 +185,13 @@
   int lane_sample [4] = '{default: 0};
   int lane_skew [4] = '{default: 0};
   longint lane_rises [4] = '{default: 0};
+  int extra_mark [4] = '{default: -1};
 
   task automatic lane_present(int n);
     int s;
     s = lane_sample[n] + lane_skew[n];
     lane_data[n] = n % 2 == 0 ? lane_i(s) : lane_q(s);
-    lane_frame[n] = s % FRAME == 0;
+    lane_frame[n] = s % FRAME == 0 || s == extra_mark[n];
   endtask
 
   task automatic lane_driver(int n);
@@ -372,7 +373,81 @@
   int resume_sample [2] = '{-1, -1};
   logic [55:0] held_data [2] = '{default: 0};
 
+  // chain 0 against chain 1 through a slip, a lane reset or a cleared lane_en of chain 0. Chain 1 runs on
+  // the same lane edges and data, so chain 0 must repeat its beats cycle for cycle until the event and
+  // again from the marked pair on which it realigns. In between it sends no beat later than the last
+  // cycle in which a beat may still leave.
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+  int trial_kind = 0;
+  string trial_what = "";
+  int trial_slip = -1;
+  longint trial_event = NEVER;
+  longint trial_loss = NEVER;
+  int trial_resume [2] = '{-1, -1};
+  int trial_resumed = -1;
+  int trial_dropped = 0;
+  int dropped_beats = 0;
+
+  function automatic int sample_step(int from, int to);
+    return int'(signed'(12'(to - from)));
+  endfunction
+
+  task automatic trial_compare();
+    int x0;
+    int x1;
+    longint now;
+    now = now_cycle();
+    x0 = sample_of_i[cancel0_data[55:44]];
+    x1 = sample_of_i[cancel1_data[55:44]];
+    if (cancel1_valid !== 1'b1) begin
+      if (cancel0_valid === 1'b1) fail($sformatf("%s: chain 0 beat of lane sample %0d without a beat of chain 1", trial_what, x0));
+      return;
+    end
+
+    // in a slip trial the aligner leaves ALIGNED at the edge that pops the pair of the extra marker, and
+    // the beat that leaves in the next cycle is that of the pair popped 15 cycles earlier
+    if (trial_kind == 1 && trial_event == NEVER && sample_step(trial_slip, x1) == -5) begin
+      trial_event = now;
+      trial_loss = now;
+    end
+
+    if (now < trial_event || trial_resumed >= 0) begin
+      if (cancel0_valid !== 1'b1 || cancel0_data !== cancel1_data)
+        fail($sformatf("%s: chain 0 %b %014h where chain 1 sends lane sample %0d (%014h)", trial_what, cancel0_valid,
+                       cancel0_data, x1, cancel1_data));
+      if (trial_resumed >= 0 && sample_step(trial_resumed, x1) >= 8) begin
+        trial_kind = 0;
+        dropped_beats += trial_dropped;
+      end
+      return;
+    end
+    if (now <= trial_loss) begin
+      if (cancel0_valid === 1'b1 && cancel0_data !== cancel1_data)
+        fail($sformatf("%s: chain 0 beat %014h where chain 1 sends %014h", trial_what, cancel0_data, cancel1_data));
+      return;
+    end
+
+    // from the realigned pair on, every beat must leave
+    if (x1 == trial_resume[0] || x1 == trial_resume[1]) begin
+      if (cancel0_valid === 1'b1 && cancel0_data === cancel1_data) begin
+        trial_resumed = x1;
+        return;
+      end
+      if (x1 == trial_resume[1] || cancel0_valid === 1'b1)
+        fail($sformatf("%s: chain 0 %b %014h on the realigned pair of lane sample %0d, chain 1 %014h", trial_what,
+                       cancel0_valid, cancel0_data, x1, cancel1_data));
+    end
+    if (cancel0_valid === 1'b1) begin
+      if (trial_kind == 1 && sample_step(trial_slip, x0) < 0)
+        fail($sformatf("%s: chain 0 sent the beat of lane sample %0d, from before its slip at sample %0d, %0d cycles after the last one that may leave",
+                       trial_what, x0, trial_slip, now - trial_loss));
+      else fail($sformatf("%s: chain 0 beat of lane sample %0d before it realigned", trial_what, x0));
+    end
+    trial_dropped++;
+  endtask
+
   task automatic beat_sample();
+    if (trial_kind != 0 && core_rst_n) trial_compare();
     for (int c = 0; c < 2; c++) begin
       logic valid;
       logic [55:0] data;
@@ -432,6 +507,7 @@
   logic [31:0] frame_rdata = 0;
   int refusals = 0;
   int ring_release_falls = 0;
+  int byte6_sample = 0;
 
   always @(negedge ring_clk) begin
     if (!ring_rst_n) ring_release_falls = 0;
@@ -453,6 +529,11 @@
       if (j < 7) begin
         ring_in_data = sent[j];
         ring_in_frame = j == 0;
+        if (j == 6) byte6_sample = lane_sample[0];
+        if (j == 6 && trial_kind == 3 && trial_event == NEVER) begin
+          trial_event = now_cycle() + 2;
+          trial_loss = now_cycle() + 16;
+        end
       end else begin
         ring_in_data = 8'(rand32());
         ring_in_frame = 0;
@@ -1155,6 +1236,121 @@
     checks++;
   endtask
 
+  // slips followed at once by a frame marker: an extra marker on one lane of chain 0, two or three samples
+  // ahead of a regular one, makes the chain slip as it pops that pair. Three samples ahead, the regular
+  // marker realigns it nine cycles later, while the last beats from before the slip are still in its
+  // datapath. Two samples ahead, it realigns six cycles later when the marked word arrives after the
+  // flush, and otherwise on the next marker.
+  int fast_realigns = 0;
+
+  function automatic int marker_from(int s);
+    return (s + FRAME - 1) / FRAME * FRAME;
+  endfunction
+
+  task automatic trial_setup(int kind, string what);
+    trial_what = what;
+    trial_event = NEVER;
+    trial_loss = NEVER;
+    trial_resume = '{-1, -1};
+    trial_resumed = -1;
+    trial_dropped = 0;
+    mirror = 0;
+    trial_kind = kind;
+  endtask
+
+  task automatic trial_end(longint limit);
+    longint deadline;
+    deadline = now_cycle() + limit;
+    while (trial_kind != 0 && now_cycle() < deadline) #(period_ps);
+    if (trial_kind != 0) fail({trial_what, ": chain 0 did not realign"});
+    mirror = 1;
+    checks++;
+  endtask
+
+  task automatic slip_trial(int t, int lane, int ahead);
+    int marker;
+    marker = marker_from(lane_sample[0] + 13);
+    trial_setup(1, $sformatf("slip trial %0d (lane %0d, marker %0d samples ahead)", t, lane, ahead));
+    trial_slip = (marker - ahead) % 4096;
+    trial_resume[0] = marker % 4096;
+    trial_resume[1] = (ahead == 3 ? marker : marker + FRAME) % 4096;
+    extra_mark[lane] = marker - ahead;
+    trial_end(3 * (marker - lane_sample[0] + FRAME + 40));
+    extra_mark[lane] = -1;
+    if (ahead == 2 && trial_resumed == trial_resume[0]) fast_realigns++;
+  endtask
+
+  // a lane reset and a cleared lane_en of chain 0 stop its beats at once, and it realigns on the first
+  // marked pair after the lane is back
+  task automatic lane_reset_trial();
+    while (lane_sample[1] % FRAME != 5) #(period_ps);
+    #(rand_below(int'(period_ps)));
+    trial_setup(2, "lane reset trial");
+    trial_event = now_cycle() + 1;
+    trial_loss = trial_event + 6;
+    lane_rst_n[1] = 0;
+    #(300000);
+    do @(negedge lane_clk[1]); while ((lane_sample[1] + 5) % FRAME != 0);
+    #(lane_period_ps[1] / 4);
+    trial_resume[0] = (lane_sample[1] + 5) % 4096;
+    trial_resume[1] = trial_resume[0];
+    lane_rst_n[1] = 1;
+    trial_end(3 * 4 * FRAME);
+  endtask
+
+  task automatic lane_enable_trial();
+    trial_setup(3, "lane_en trial");
+    frame_due = 0;
+    write_reg(R_CTRL, 32'h0E03);
+    wait_cycles(3 * 2 * FRAME);
+
+    // byte 6 of the enabling write falls early in a frame, so that one marker follows every lane word
+    // that can come first
+    while (lane_sample[0] % FRAME != 7) #(period_ps);
+    write_reg(R_CTRL, 32'h0F03);
+    trial_resume[0] = marker_from(byte6_sample + 2) % 4096;
+    trial_resume[1] = marker_from(byte6_sample + 10) % 4096;
+    trial_end(3 * 4 * FRAME);
+  endtask
+
+  task automatic test_slip();
+    logic [31:0] slips [2];
+
+    core_run = 1;
+    lanes_start(random_phase(), random_phase(), random_phase(), random_phase());
+    power_on();
+    mirrored_start(32'h0F03, 32'd8 << 22, 32'h1380_0008, 400);
+    wait_cycles(3 * 2 * FRAME);
+    rd_addr[0] = chain_reg(0, O_SLIPS);
+    rd_addr[1] = chain_reg(1, O_SLIPS);
+    read_regs(2);
+    slips = '{rd_val[0], rd_val[1]};
+
+    // four trials at each of six lane phases
+    for (int t = 0; t < 24; t++) begin
+      if (t % 4 == 0) begin
+        longint phase;
+        phase = 1500 + 3000 * (t / 4 % 2) + period_ps * (t / 8);
+        mirrored_lanes(phase, phase + 2000, 3 * period_ps);
+        wait_cycles(3 * 3 * FRAME);
+      end
+      slip_trial(t, t / 2 % 2, 2 + t % 2);
+    end
+    lane_reset_trial();
+    lane_enable_trial();
+
+    // each extra marker is one slip of chain 0 alone
+    rd_addr[0] = chain_reg(0, O_SLIPS);
+    rd_addr[1] = chain_reg(1, O_SLIPS);
+    rd_addr[2] = R_STATUS;
+    read_regs(3);
+    expect_equal((rd_val[0] - slips[0]) - (rd_val[1] - slips[1]), 24, "SLIPS of chain 0 beyond those of chain 1");
+    expect_equal(rd_val[2] & 32'h00FF_0303, 32'h0000_0303, "STATUS after the slip trials");
+    if (fast_realigns == 0) fail("no slip two samples ahead of a marker realigned on that marker");
+    $display("slip trials 24 (%0d of 12 two samples ahead realigned on that marker), lane reset and lane_en trials 1 each: chain 0 left out %0d beats that chain 1 sent",
+             fast_realigns, dropped_beats);
+  endtask
+
   task automatic run_tests();
     case (test_name)
       "fifo": test_fifo();
@@ -1162,6 +1358,7 @@
       "testmode": test_testmode();
       "kreset": test_kreset();
       "stop": test_stop();
+      "slip": test_slip();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
