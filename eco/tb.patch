diff -ru a/tb/hre_model_pkg.sv b/tb/hre_model_pkg.sv
--- a/tb/hre_model_pkg.sv
+++ b/tb/hre_model_pkg.sv
@@ -17,8 +17,11 @@
   localparam int REG_DC     = 8'h07;
   localparam int REG_STATUS = 8'h08;
   localparam int REG_ERRPOW = 8'h09;
+  localparam int REG_REVISION = 8'h0A;
 
   localparam int unsigned ID_VALUE = 32'h4852_4531;
+  localparam int unsigned REVISION_VALUE = 1;
+  localparam int STATUS_CLIPPED = 5;
 
   // What a slot with a word shows at dem_valid
   localparam int OUT_STOPPED = -1;
@@ -29,6 +32,7 @@
   function automatic int unsigned reset_value(int addr);
     case (addr)
       REG_ID:     return ID_VALUE;
+      REG_REVISION: return REVISION_VALUE;
       REG_H3MASK: return 32'hFFFF_FFFF;
       REG_H5MASK: return 32'hFFFF_FFFF;
       REG_DELAY:  return 8;
@@ -236,6 +240,12 @@
     // Last sample's replicas, for reports
     int rep3_i, rep3_q, rep5_i, rep5_q, wanted_i, wanted_q;
 
+    // Last slot's saturation: clip_i and clip_q for its output, silent_clip when the slot gave
+    // no output but the entry D slots back, had it been shown, would have been saturated
+    bit clip_i;
+    bit clip_q;
+    bit silent_clip;
+
     function new();
       h3 = new();
       h5 = new();
@@ -271,6 +281,9 @@
       rep5_q = 0;
       wanted_i = 0;
       wanted_q = 0;
+      clip_i = 0;
+      clip_q = 0;
+      silent_clip = 0;
     endfunction
 
     function hre_model copy();
@@ -388,6 +401,20 @@
       return shown;
     endfunction
 
+    // Whether the entry that a stale slot skips would have been saturated, as release 1.0
+    // showed it. Called after the slot's own write.
+    function bit stale_clips(int d, int c_i, int c_q);
+      int slot;
+      longint v_i;
+      longint v_q;
+      if (written - 1 - d < 0) return 0;
+      slot = (written - 1 - d) % DEPTH;
+      if (hist_missing[slot]) return 0;
+      v_i = longint'(hist_i[slot] <<< 2) - c_i;
+      v_q = longint'(hist_q[slot] <<< 2) - c_q;
+      return v_i != saturate(v_i, 14) || v_q != saturate(v_q, 14);
+    endfunction
+
     // Combiner and monitor. A slot whose delayed entry is missing or not read has no output
     // and keeps the latest error sign.
     function int combine(int shown, int w_i, int w_q, int c_i, int c_q, output int dem_i,
@@ -398,9 +425,13 @@
       sign_q[2] = sign_q[1];
       sign_i[1] = sign_i[0];
       sign_q[1] = sign_q[0];
+      clip_i = 0;
+      clip_q = 0;
       if (shown != OUT_SHOWN) return shown;
       e_i = saturate(longint'(w_i <<< 2) - c_i, 14);
       e_q = saturate(longint'(w_q <<< 2) - c_q, 14);
+      clip_i = e_i != longint'(w_i <<< 2) - c_i;
+      clip_q = e_q != longint'(w_q <<< 2) - c_q;
       dem_i = int'(e_i);
       dem_q = int'(e_q);
       sign_i[0] = e_i < 0;
@@ -444,6 +475,7 @@
 
       dem_i = 0;
       dem_q = 0;
+      silent_clip = 0;
       if (!run()) return OUT_STOPPED;
       d = delay();
       if (restart) age = 0;
@@ -515,6 +547,7 @@
       h5.contributed = contribute5;
 
       shown = delay_line(d, 0, x[0], x[1], w_i, w_q);
+      if (shown == OUT_STALE) silent_clip = stale_clips(d, c3_i + c5_i, c3_q + c5_q);
       return combine(shown, w_i, w_q, c3_i + c5_i, c3_q + c5_q, dem_i, dem_q);
     endfunction
   endclass
diff -ru a/tb/hre_scoreboard_pkg.sv b/tb/hre_scoreboard_pkg.sv
--- a/tb/hre_scoreboard_pkg.sv
+++ b/tb/hre_scoreboard_pkg.sv
@@ -46,12 +46,21 @@
     int expected_i;
     int expected_q;
 
+    // Saturation of the last checked output, in every history that shows it (all) or in
+    // some (any), and the silent slots whose skipped entry would have been saturated
+    bit clip_i_all;
+    bit clip_q_all;
+    bit clip_i_any;
+    bit clip_q_any;
+    int silent_clips;
+
     function new(longint period_ps, longint ring_ps);
       this.period_ps = period_ps;
       this.ring_ps = ring_ps;
       limit = 400;
       checked = 0;
       mismatches = 0;
+      silent_clips = 0;
       core_reset();
     endfunction
 
@@ -162,6 +171,10 @@
       expected_i = 0;
       expected_q = 0;
       last_report = "";
+      clip_i_all = 1;
+      clip_q_all = 1;
+      clip_i_any = 0;
+      clip_q_any = 0;
       foreach (grown[n]) begin
         shown = grown[n].model.step(word, gap, restart, got_i, got_q);
         if (n == grown.size() - 1) begin
@@ -175,7 +188,21 @@
                            describe(grown[n].model)};
           else last_report = describe(grown[n].model);
         end
-        if (shown == OUT_SHOWN && got_i == seen_i && got_q == seen_q) keep(grown[n], kept);
+        if (shown == OUT_SHOWN && got_i == seen_i && got_q == seen_q) begin
+          clip_i_all &= grown[n].model.clip_i;
+          clip_q_all &= grown[n].model.clip_q;
+          clip_i_any |= grown[n].model.clip_i;
+          clip_q_any |= grown[n].model.clip_q;
+          keep(grown[n], kept);
+        end
+      end
+
+      // An output that no history explains may have been saturated or not
+      if (kept.size() == 0) begin
+        clip_i_all = 0;
+        clip_q_all = 0;
+        clip_i_any = 1;
+        clip_q_any = 1;
       end
       return settle(grown, kept);
     endfunction
@@ -188,13 +215,19 @@
       int got_i;
       int got_q;
       int shown;
+      bit silent_clip;
 
+      silent_clip = 1;
       foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
       foreach (grown[n]) begin
         shown = grown[n].model.step(word, gap, restart, got_i, got_q);
-        if (shown == OUT_MISSING || shown == OUT_STALE) keep(grown[n], kept);
+        if (shown == OUT_MISSING || shown == OUT_STALE) begin
+          silent_clip &= grown[n].model.silent_clip;
+          keep(grown[n], kept);
+        end
       end
       if (kept.size() == 0) return 0;
+      if (silent_clip) silent_clips++;
       hypotheses = kept;
       return 1;
     endfunction
diff -ru a/tb/hre_tb.sv b/tb/hre_tb.sv
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -170,6 +170,7 @@
   localparam int SOURCE_LEAKAGE = 1;
   localparam int SOURCE_EXTREME = 2;
   localparam int SOURCE_TAGGED = 3;
+  localparam int SOURCE_CLIP = 4;
 
   logic [71:0] workload_adc [WORKLOAD];
   logic [27:0] workload_dem [WORKLOAD];
@@ -236,6 +237,40 @@
                 rng.between(-1400, 1400), rng.between(-1400, 1400));
   endfunction
 
+  // H3 reference at full scale on I (or on Q), with the wanted channel on the same part and
+  // of the same sign. Once H3 has adapted to a wanted level of CLIP_WANTED and is frozen, its
+  // replica is close to 4 CLIP_WANTED times that sign, so a word whose wanted part is negated
+  // comes out saturated in that part alone, at the negative limit for a positive reference
+  // and at the positive one for a negative reference. Every other word stays well inside
+  // both limits.
+  localparam int CLIP_WANTED = 1500;
+  localparam int CLIP_REFERENCE = 2047;
+  localparam int CLIP_NONE = 0;
+  localparam int CLIP_I = 1;
+  localparam int CLIP_Q = 2;
+
+  bit clip_on_q = 0;
+  int clip_sign = 1;
+  bit clip_every = 0;
+  int clip_next = CLIP_NONE;
+  bit clip_plan_armed = 0;
+
+  // Words meant to clip, by entry, and whether an unplanned clipped output fails the run
+  int clip_kind[int];
+  bit clip_quiet = 0;
+
+  function automatic logic [71:0] clip_source_word();
+    int kind;
+    int wanted;
+    if (clip_plan_armed) plan_clip_edge(adc_time.size());
+    kind = clip_every ? (clip_on_q ? CLIP_Q : CLIP_I) : clip_next;
+    if (!clip_every && kind != CLIP_NONE) clip_kind[adc_time.size()] = kind;
+    clip_next = CLIP_NONE;
+    wanted = kind == CLIP_NONE ? clip_sign * CLIP_WANTED : -clip_sign * CLIP_WANTED;
+    if (clip_on_q) return pack(0, wanted, 0, clip_sign * CLIP_REFERENCE, 0, 0);
+    return pack(wanted, 0, clip_sign * CLIP_REFERENCE, 0, 0, 0);
+  endfunction
+
   always @(posedge clk_adc) begin
     adc_time.push_back(now_ps());
     adc_word.push_back(adc_data);
@@ -262,6 +297,7 @@
         end
         SOURCE_EXTREME: adc_data <= extreme_word();
         SOURCE_TAGGED: adc_data <= tagged_word();
+        SOURCE_CLIP: adc_data <= clip_source_word();
         default: adc_data <= leakage_word();
       endcase
     end else begin
@@ -314,10 +350,13 @@
   // missing. If the model can't take them as such, the stream restarted in between.
   function automatic bit pass_missing(int first, int last);
     hre_hypothesis saved[$];
+    int silent_clips;
     saved = board.hypotheses;
+    silent_clips = board.silent_clips;
     for (int n = first; n <= last; n++) begin
       if (!board.pass_slot(last_dem_ps + 8 * core_ps * (n - last_word), adc_word[n], adc_gap[n], 0)) begin
         board.hypotheses = saved;
+        board.silent_clips = silent_clips;
         return 0;
       end
     end
@@ -557,6 +596,11 @@
       fail($sformatf("output %0d (slot of entry %0d, %s) seen (%0d,%0d) expected (%0d,%0d): %s", outputs, k,
                      adc_gap[k] ? "gap" : "word", seen_i, seen_q, board.expected_i,
                      board.expected_q, board.last_report));
+    if (board.clip_i_any || board.clip_q_any) note_clip(t, board.clip_i_all || board.clip_q_all);
+    if (clip_kind.exists(k - board.delay_now())) planned_clip(k - board.delay_now(), t);
+    else if (clip_quiet && (board.clip_i_any || board.clip_q_any))
+      fail($sformatf("output of entry %0d (%0d,%0d) is saturated, but no word was meant to clip",
+                     k - board.delay_now(), seen_i, seen_q));
     follow_delivery(k, restart);
 
     // The silent slots of a start carry workload words too
@@ -622,6 +666,7 @@
       held_i = dem_i;
       held_q = dem_q;
       if (judging) take_output();
+      else if (reset_acted) note_unjudged(last_pulse_ps);
     end
     core_was_low = !rst_core_n;
   end
@@ -695,6 +740,91 @@
     while (tag_outputs < target && !finished) @(negedge clk_core);
   endtask
 
+  // Clipped flag, STATUS.clipped, as the stimulus sets and clears it. A saturated output sets
+  // it at the clk_core edge that raises its dem_valid, a CTRL value clears it at the edge at
+  // which the core takes it, and a core reset clears it at once. A clip and a clear at one
+  // edge leave it set. The clear's edge is known exactly for a timed write and otherwise lies
+  // in a window from the edge that samples byte 5 to the latest delivery that the scoreboard
+  // allows. Outputs that no history places may have been saturated.
+  longint clip_ps[$];
+  bit clip_sure[$];
+  longint clear_from_ps[$];
+  longint clear_to_ps[$];
+  bit clear_sure[$];
+  int clipped_outputs = 0;
+  int clipped_reads[2] = '{0, 0};
+
+  function automatic void note_clip(longint edge_ps, bit sure);
+    clip_ps.push_back(edge_ps);
+    clip_sure.push_back(sure);
+    if (sure) clipped_outputs++;
+  endfunction
+
+  function automatic void note_unjudged(longint edge_ps);
+    if (tag_checking && (mirror[REG_CTRL] & 32'h6) == 0) return;
+    note_clip(edge_ps, 0);
+  endfunction
+
+  function automatic void note_clear(longint from_ps, longint to_ps);
+    clear_from_ps.push_back(from_ps);
+    clear_to_ps.push_back(to_ps);
+    clear_sure.push_back(1);
+  endfunction
+
+  // A ring reset may lose a CTRL value still on its way to the core
+  function automatic void clears_unsure(longint reset_ps);
+    foreach (clear_to_ps[n])
+      if (clear_to_ps[n] > reset_ps) clear_sure[n] = 0;
+  endfunction
+
+  // The flag in every snapshot taken at a clk_core edge from lo to hi: 0, 1, or -1 where the
+  // stimulus leaves it open. A snapshot shows what the edges before its own did.
+  function automatic int clipped_between(longint lo, longint hi);
+    longint last_clip;
+    longint last_sure;
+    last_clip = -1;
+    last_sure = -1;
+    foreach (clip_ps[n]) begin
+      if (clip_ps[n] < hi && clip_ps[n] > last_clip) last_clip = clip_ps[n];
+      if (clip_sure[n] && clip_ps[n] < lo && clip_ps[n] > last_sure) last_sure = clip_ps[n];
+    end
+    if (last_clip < 0) return 0;
+
+    // Cleared after the last clip, before the first snapshot
+    foreach (clear_from_ps[n])
+      if (clear_sure[n] && clear_from_ps[n] > last_clip && clear_to_ps[n] < lo) return 0;
+
+    // Set, with no clear that may come after it and before the last snapshot
+    if (last_sure < 0) return -1;
+    foreach (clear_from_ps[n])
+      if (clear_from_ps[n] < hi && clear_to_ps[n] > last_sure) return -1;
+    return 1;
+  endfunction
+
+  // A planned word comes out saturated in the part that it was meant for and in no other, and
+  // a word planned next to a clear comes out at the edge that the plan counted on
+  int planned_clips = 0;
+  int plan_entry = -1;
+  longint plan_clip_ps = -1;
+  longint plan_clear_ps = -1;
+  longint plan_post_ps = -1;
+  int plan_offset = 0;
+
+  function automatic void planned_clip(int k, longint t);
+    bit on_i;
+    on_i = clip_kind[k] == CLIP_I;
+    if (board.clip_i_all != on_i || board.clip_i_any != on_i || board.clip_q_all == on_i ||
+        board.clip_q_any == on_i)
+      fail($sformatf("entry %0d was meant to clip in %s alone, but the model saturates I %0b%0b, Q %0b%0b (all, any)",
+                     k, on_i ? "I" : "Q", board.clip_i_all, board.clip_i_any, board.clip_q_all,
+                     board.clip_q_any));
+    if (k == plan_entry && t != plan_clip_ps)
+      fail($sformatf("the output of entry %0d came at %0.3f ns, not at %0.3f ns as planned", k,
+                     real'(t) / 1000.0, real'(plan_clip_ps) / 1000.0));
+    clip_kind.delete(k);
+    planned_clips++;
+  endfunction
+
   // Register ring driver and monitor
   class ring_frame;
     byte unsigned sent[6];
@@ -715,6 +845,10 @@
     bit snap_checked;
     int unsigned snap_expected;
     int snap;
+    longint snap_ps;
+    longint read_ps;
+    bit snap_exact;
+    longint clear_ps = -1;
   endclass
 
   bit ring_ready = 0;
@@ -780,9 +914,8 @@
 
     // A write forwards its stored value, a read the value when byte 1 arrives
     if (index == 0 && f.ours && f.write) begin
-      if (f.addr == REG_ID) value = ID_VALUE;
-      else if (is_core_register(f.addr)) value = stored_value(f.addr, f.data);
-      else value = 0;
+      if (is_core_register(f.addr)) value = stored_value(f.addr, f.data);
+      else value = register_value(f.addr);
       for (int b = 0; b < 4; b++) begin
         f.expected[2 + b] = value[8 * b +: 8];
         f.checked[2 + b] = readable(f.addr);
@@ -804,6 +937,9 @@
       if (f.addr == REG_DELAY && mirror[REG_CTRL][0] && int'(mirror[REG_DELAY]) > tail_delay)
         tail_delay = int'(mirror[REG_DELAY]);
       board.push(f.addr, mirror[f.addr], now_ps() + ring_ps / 2, 2 * ring_ps);
+      if (f.addr == REG_CTRL && f.clear_ps >= 0) note_clear(f.clear_ps, f.clear_ps);
+      else if (f.addr == REG_CTRL)
+        note_clear(now_ps() + ring_ps / 2, board.writes[board.writes.size() - 1].latest_ps);
     end
   endtask
 
@@ -869,6 +1005,7 @@
             if (f.snap_checked && f.seen_data !== f.snap_expected)
               fail($sformatf("register %02h reads %08h, but the snapshot it sees (%s) holds %08h",
                              f.addr, f.seen_data, snapshot_name(f.snap), f.snap_expected));
+            if (f.ours && !f.write && f.addr == REG_STATUS) judge_clipped(f);
             f.done = 1;
             frames_done++;
             void'(rx_queue.pop_front());
@@ -1003,11 +1140,31 @@
   task automatic snapshot_seen(ring_frame f);
     repeat (2) @(posedge clk_ring);
     f.snap = snap_held;
-    f.snap_checked = !scan_run && now_ps() > snap_unsure_until_ps &&
-                     snapshot_known(f.snap, f.addr, f.snap_expected);
+    f.snap_ps = snap_held_ps;
+    f.read_ps = now_ps();
+    f.snap_exact = !scan_run && now_ps() > snap_unsure_until_ps;
+    f.snap_checked = f.snap_exact && snapshot_known(f.snap, f.addr, f.snap_expected);
     if (f.snap_checked) snapshot_checks++;
   endtask
 
+  // STATUS.clipped of a completed read against the flag that the stimulus gives. Where the
+  // snapshot's edge is not known exactly, only a flag that stays 0 over the last 2 us is
+  // judged, because a cleared snapshot reads 0 too.
+  function automatic void judge_clipped(ring_frame f);
+    int known;
+    if (f.snap_exact && f.snap == SNAP_ZERO) known = 0;
+    else if (f.snap_exact) known = clipped_between(f.snap_ps, f.snap_ps);
+    else begin
+      known = clipped_between(f.read_ps - 2000000, f.read_ps);
+      if (known == 1) known = -1;
+    end
+    if (known < 0) return;
+    clipped_reads[known]++;
+    if (f.seen_data[STATUS_CLIPPED] !== known[0])
+      fail($sformatf("STATUS reads %02h, but clipped is %0d in the snapshot (%s, %0.3f ns)", f.seen_data,
+                     known, snapshot_name(f.snap), real'(f.snap_ps) / 1000.0));
+  endfunction
+
   // A read of STATUS whose byte 1 is taken one clk_ring edge before the first snapshot
   // after a core reset arrives, and one right after it, so that the first arrival is seen
   // to the exact cycle.
@@ -1068,6 +1225,7 @@
 
   task automatic core_reset_assert();
     rst_core_n = 0;
+    note_clear(now_ps(), now_ps());
     first_entry = -1;
     first_entry_armed = 0;
     judging = 0;
@@ -1081,6 +1239,7 @@
     board.core_reset();
     for (int a = REG_CTRL; a <= REG_DC; a++)
       board.push(a, mirror[a], now_ps(), 4 * ring_ps);
+    note_clear(now_ps(), board.writes[0].latest_ps);
     after_reset = 1;
     judging = 1;
   endtask
@@ -1092,6 +1251,7 @@
     ring_ready = 0;
     drop_ring_frames();
     board.make_optional(now_ps());
+    clears_unsure(now_ps());
     mirror_reset();
   endtask
 
@@ -1104,6 +1264,7 @@
     rst_ring_n = 1;
     for (int a = REG_CTRL; a <= REG_DC; a++)
       board.push(a, mirror[a], now_ps(), 4 * ring_ps);
+    note_clear(now_ps(), board.writes[board.writes.size() - 7].latest_ps);
     fork
       ring_port_opens(ring_probe);
     join_none
@@ -1302,11 +1463,11 @@
   // Idle with every regional gate closed and the ADC still running, for idle power (S3)
   task automatic run_idle();
     wait_outputs(150);
-    check_status(32'h0F, 32'h0E, "running");
+    check_status(32'h2F, 32'h0E, "running");
     ring_write(REG_CTRL, 32'h06);
     #3000;
     $display("FIGURE idle_start_ns %0d", longint'($realtime));
-    check_status(32'h1F, 32'h00, "idle");
+    check_status(32'h3F, 32'h00, "idle");
     check_power("idle");
     #20000;
     check_power("end of idle");
@@ -1324,7 +1485,7 @@
       ring_write(REG_BAND, bands[n]);
       wait_outputs(60);
     end
-    check_status(32'h0F, 32'h0E, "back in band 6");
+    check_status(32'h2F, 32'h0E, "back in band 6");
   endtask
 
   // Freeze and unfreeze each canceller in mid-traffic (R1)
@@ -1355,7 +1516,7 @@
 
     pulse_core_reset();
     #300;
-    check_status(32'h01, 32'h01, "during the clear");
+    check_status(32'h21, 32'h01, "during the clear");
     ring_write(REG_BAND, 20);
     ring_write(REG_H5MASK, 32'h0000_FFFF);
     ring_write(REG_CTRL, 32'h1F);
@@ -1509,8 +1670,9 @@
     // A write and status reads while the core is in reset
     core_reset_assert();
     ring_write(REG_DC, 9);
-    check_status(32'h1F, 32'h00, "in rst_core_n");
+    check_status(32'h3F, 32'h00, "in rst_core_n");
     ring_expect(REG_ERRPOW, 0, "in rst_core_n");
+    ring_expect(REG_REVISION, REVISION_VALUE, "in rst_core_n");
     core_reset_release();
     wait_outputs(20);
 
@@ -1536,19 +1698,28 @@
       fail("a first access after a reset was never checked");
   endtask
 
-  // Stop whose write reaches the core in a given cycle of a slot. Byte 5 of a frame is
-  // sampled at the clk_ring edge W, the write is sent at W + 2 and the core takes it into its
-  // pending copy at the fifth clk_core edge after that. It is planned at the next boundary
-  // and in force at the one after, S, so slot S - 1 reads the last word and its output at
-  // 8S+12 is the last. The frame is held back until its timing lands in the wanted cycle,
-  // away from a clk_core edge at the send.
+  // Edge at which the core takes a write into its pending copy, for a frame posted just after
+  // the falling clk_ring edge fall_ps, with the sender idle. Byte 5 is sampled at the clk_ring
+  // edge W, the write is sent at W + 2 and taken at the fifth clk_core edge after that. A send
+  // within 300 ps of a clk_core edge gives -1.
+  function automatic longint pending_edge(longint fall_ps);
+    longint request_ps;
+    longint first_ps;
+    request_ps = fall_ps + 6 * ring_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
+    first_ps = snap_core_edge_ps + ((request_ps - snap_core_edge_ps) / core_ps + 1) * core_ps;
+    if (first_ps - request_ps < 300 || request_ps - (first_ps - core_ps) < 300) return -1;
+    return first_ps + 4 * core_ps;
+  endfunction
+
+  // Stop whose write reaches the core in a given cycle of a slot. It is planned at the next
+  // boundary and in force at the one after, S, so slot S - 1 reads the last word and its
+  // output at 8S+12 is the last. The frame is held back until its timing lands in the wanted
+  // cycle, away from a clk_core edge at the send.
   int stop_cycles[8] = '{default: 0};
 
   task automatic timed_stop(int cycle);
     ring_frame f;
     longint edge_ps;
-    longint request_ps;
-    longint first_ps;
     longint pending_ps;
     longint stop_ps;
     int landed;
@@ -1566,10 +1737,8 @@
       edge_ps = now_ps();
       #1;
       if (tx_queue.size() != 0 || tx_frame != null || now_ps() - last_pulse_ps > 9 * core_ps) continue;
-      request_ps = edge_ps + 6 * ring_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
-      first_ps = snap_core_edge_ps + ((request_ps - snap_core_edge_ps) / core_ps + 1) * core_ps;
-      if (first_ps - request_ps < 300 || request_ps - (first_ps - core_ps) < 300) continue;
-      pending_ps = first_ps + 4 * core_ps;
+      pending_ps = pending_edge(edge_ps);
+      if (pending_ps < 0) continue;
       landed = int'(((pending_ps - last_pulse_ps) / core_ps - 5) % 8);
       found = landed == cycle;
     end
@@ -1669,7 +1838,7 @@
     wait_outputs(200);
     ring_expect(REG_DELAY, 150, "after rst_core_n");
     ring_expect(REG_BAND, 20, "after rst_core_n");
-    check_status(32'h0F, 32'h06, "band 20 after rst_core_n");
+    check_status(32'h2F, 32'h06, "band 20 after rst_core_n");
     if (starts_checked != 2) fail($sformatf("the first outputs of %0d of 2 starts were checked", starts_checked));
   endtask
 
@@ -1700,6 +1869,265 @@
              raised_checked, lowered_checked);
     if (starts_checked != 1) fail("the first output after the start was not checked");
     if (raised_checked == 0 || lowered_checked == 0) fail("a change of D in run was not checked");
+    run_clipped();
+  endtask
+
+  // Called as each clip word is driven: when a falling clk_ring edge ahead gives a pending
+  // edge plan_offset clk_core edges from the edge that will raise dem_valid for this word, D
+  // slots on, the word is made to clip in I and the CTRL write is planned for that edge
+  function automatic void plan_clip_edge(int k);
+    longint clip_edge;
+    longint fall;
+    if (last_word < 0 || now_ps() - last_pulse_ps > 9 * core_ps) return;
+    clip_edge = adc_time[adc_time.size() - 1] + adc_ps + 8 * board.delay_now() * core_ps +
+                last_dem_ps - adc_time[last_word];
+    fall = ring_edge_ps + ring_ps / 2;
+    while (fall < now_ps() + 5000) fall += ring_ps;
+    for (; fall + 8 * ring_ps < clip_edge; fall += ring_ps)
+      if (pending_edge(fall) == clip_edge + plan_offset * core_ps) begin
+        clip_plan_armed = 0;
+        clip_next = CLIP_I;
+        plan_entry = k;
+        plan_clip_ps = clip_edge;
+        plan_clear_ps = clip_edge + plan_offset * core_ps;
+        plan_post_ps = fall;
+        return;
+      end
+  endfunction
+
+  // A write of CTRL with its own value whose clear lands offset clk_core edges after the edge
+  // that raises dem_valid for a word saturated in I
+  task automatic clear_at_clip(int offset);
+    ring_frame f;
+    longint deadline_ps;
+    plan_offset = offset;
+    plan_entry = -1;
+    clip_plan_armed = 1;
+    deadline_ps = now_ps() + 400 * adc_ps;
+    while (clip_plan_armed && now_ps() < deadline_ps) #1;
+    if (clip_plan_armed) begin
+      clip_plan_armed = 0;
+      fail($sformatf("no CTRL write could be timed %0d clk_core edges after a clipped output", offset));
+      return;
+    end
+    #((plan_post_ps - now_ps()) / 1000.0 + 1);
+    if (tx_queue.size() != 0 || tx_frame != null)
+      fail("the ring was busy at the falling edge planned for the CTRL write");
+    f = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
+    f.clear_ps = plan_clear_ps;
+    ring_post(f);
+    ring_wait(f);
+  endtask
+
+  // A CTRL write whose pending edge is known, posted after a falling clk_ring edge with the
+  // ring and the sender idle
+  task automatic timed_ctrl_write(int unsigned value);
+    ring_frame f;
+    longint fall;
+    longint pending;
+    pending = -1;
+    while (pending < 0) begin
+      @(negedge clk_ring);
+      fall = now_ps();
+      #1;
+      if (tx_queue.size() == 0 && tx_frame == null && board.sender_free_ps < fall)
+        pending = pending_edge(fall);
+    end
+    f = make_frame(1, REG_CTRL, value, 0, 0);
+    f.clear_ps = pending;
+    ring_post(f);
+    ring_wait(f);
+  endtask
+
+  // While every output clips, a clear one edge after a clipped output and a read of the first
+  // snapshot taken after it, if that one falls before the next clipped output
+  task automatic clear_between_clips(output bit seen);
+    ring_frame f;
+    longint fall;
+    longint pending;
+    seen = 0;
+    pending = -1;
+    while (pending < 0) begin
+      @(negedge clk_ring);
+      fall = now_ps();
+      #1;
+      if (tx_queue.size() != 0 || tx_frame != null || board.sender_free_ps >= fall) continue;
+      pending = pending_edge(fall);
+      if (pending >= 0 && (pending - last_pulse_ps) % (8 * core_ps) != core_ps) pending = -1;
+    end
+    f = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
+    f.clear_ps = pending;
+    ring_post(f);
+    ring_wait(f);
+
+    while (snap_held_ps <= pending && now_ps() < pending + 2000000) @(posedge clk_ring);
+    if (snap_held_ps <= pending || snap_held_ps > pending + 7 * core_ps || now_ps() <= snap_unsure_until_ps)
+      return;
+    #1;
+    f = make_frame(0, REG_STATUS, 0, 0, 0);
+    ring_post(f);
+    ring_wait(f);
+    seen = f.snap_exact && f.snap_ps > pending && f.snap_ps <= pending + 7 * core_ps;
+  endtask
+
+  // A write of CTRL with its own value, and a read of STATUS whose byte 1 is sampled 11
+  // clk_ring periods after byte 5 of the write, the earliest read that the interface promises
+  // to show the clear. Byte 5 is sampled at fall + 6.5 periods and byte 1 of the read,
+  // posted after the fifteenth falling edge, at fall + 17.5.
+  task automatic clear_and_read(int unsigned mask, int unsigned value, string what);
+    ring_frame write;
+    ring_frame read;
+    longint fall;
+    fall = -1;
+    while (fall < 0) begin
+      @(negedge clk_ring);
+      #1;
+      if (tx_queue.size() == 0 && tx_frame == null && board.sender_free_ps < now_ps()) fall = now_ps() - 1000;
+    end
+    write = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
+    write.clear_ps = pending_edge(fall);
+    ring_post(write);
+    repeat (15) @(negedge clk_ring);
+    #1;
+    read = make_frame(0, REG_STATUS, 0, 0, 0);
+    ring_post(read);
+    ring_wait(read);
+    if ((read.seen_data & mask) !== value)
+      fail($sformatf("%s: STATUS reads %02h, expected %02h under mask %02h", what, read.seen_data, value, mask));
+  endtask
+
+  task automatic wait_planned(int count);
+    int target;
+    target = planned_clips + count;
+    while (planned_clips < target && !finished) @(negedge clk_core);
+  endtask
+
+  // STATUS.clipped: the first clip after a core reset, saturation in I alone and in Q alone,
+  // a write of CTRL with its own value while clipping goes on, in a gap, in idle and in the
+  // slots that a raised D keeps silent, a clear next to the edge of a clipped output, and a
+  // ring reset. H3 is trained on the clip source and then frozen.
+  task automatic run_clipped();
+    int trials;
+    int silent_before;
+    bit seen;
+
+    // Core reset, then H3 trained on the clip source and frozen
+    check_status(32'h20, 32'h20, "after saturated outputs");
+    core_reset_assert();
+    adc_source = SOURCE_CLIP;
+    configure(0, 32'h0006, 8, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h03);
+    check_status(32'h3F, 32'h00, "in rst_core_n");
+    core_reset_release();
+    clip_quiet = 1;
+    wait_clear();
+    wait_outputs(200);
+    timed_ctrl_write(32'h0B);
+    wait_outputs(20);
+    check_status(32'h3F, 32'h06, "H3 trained and frozen, no output clipped since rst_core_n");
+
+    // One output saturated in one part alone, at each limit of I and Q. The first is the
+    // first output to clip after the core reset, since 4w stays within 14 bits while the
+    // coefficients are 0.
+    for (int n = 0; n < 4; n++) begin
+      clip_on_q = n >= 2;
+      clip_sign = n % 2 == 0 ? 1 : -1;
+      wait_outputs(40);
+      check_status(32'h3F, 32'h06, "before one output clips");
+      clip_next = clip_on_q ? CLIP_Q : CLIP_I;
+      wait_planned(1);
+      #1500;
+      check_status(32'h3F, 32'h26, $sformatf("one output clipped in %s alone, at %0d",
+                                             clip_on_q ? "Q" : "I", clip_sign > 0 ? -8192 : 8191));
+      clear_and_read(32'h3F, 32'h06, "11 clk_ring periods after a write of CTRL with its own value");
+    end
+    clip_on_q = 0;
+    clip_sign = 1;
+    wait_outputs(40);
+
+    // A clear one edge before, at and one edge after the edge that raises dem_valid for a
+    // clipped output. Only the clear after it leaves the flag at 0.
+    for (int offset = -1; offset <= 1; offset++) begin
+      clear_at_clip(offset);
+      #1500;
+      check_status(32'h20, offset <= 0 ? 32'h20 : 32'h00,
+                   $sformatf("clear %0d clk_core edges after the edge of a clipped output", offset));
+      timed_ctrl_write(32'h0B);
+      #1500;
+    end
+    check_status(32'h20, 32'h00, "after the clears at the edge of a clip");
+
+    // Every output clips. A clear holds only until the next clipped output, and the stream
+    // goes on.
+    clip_quiet = 0;
+    clip_every = 1;
+    wait_outputs(30);
+    check_status(32'h20, 32'h20, "while every output clips");
+    ring_write(REG_CTRL, 32'h0B);
+    #1500;
+    check_status(32'h20, 32'h20, "cleared while every output clips");
+    trials = 0;
+    seen = 0;
+    while (!seen && trials < 24) begin
+      trials++;
+      clear_between_clips(seen);
+      #500;
+    end
+    if (!seen) fail("no snapshot between a clear and the next clipped output was read in 24 trials");
+
+    // A gap: its slots and the first slots after it give no saturated output
+    insert_gap(48);
+    repeat (32) @(posedge clk_core);
+    ring_write(REG_CTRL, 32'h0B);
+    #1000;
+    check_status(32'h20, 32'h00, "cleared in a gap");
+    wait_outputs(40);
+    #1500;
+    check_status(32'h20, 32'h20, "clipping again after the gap");
+
+    // Idle: the last outputs after the stop still clip, and a write of CTRL with its value
+    // clears the flag with every gate closed
+    steady = 0;
+    timed_ctrl_write(32'h0A);
+    #3000;
+    check_status(32'h3F, 32'h20, "idle after clipped outputs");
+    ring_write(REG_CTRL, 32'h0A);
+    #1500;
+    check_status(32'h3F, 32'h00, "cleared in idle");
+
+    // rst_ring_n in idle with the flag set: the resend of CTRL clears it
+    timed_ctrl_write(32'h0B);
+    wait_outputs(40);
+    timed_ctrl_write(32'h0A);
+    #3000;
+    check_status(32'h3F, 32'h20, "idle before rst_ring_n");
+    pulse_ring_reset();
+    wait (ring_ready);
+    ring_expect(REG_REVISION, REVISION_VALUE, "first access after rst_ring_n");
+    #2000;
+    check_status(32'h3F, 32'h00, "after rst_ring_n and the resend of CTRL");
+    configure(0, 32'h0006, 8, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0B);
+    wait_outputs(240);
+    steady = 1;
+
+    // D raised from 8 to 200: the 192 slots that it keeps silent hold saturated values, which
+    // must not set the flag after a clear
+    silent_before = board.silent_clips;
+    ring_write(REG_DELAY, 200);
+    #3000;
+    timed_ctrl_write(32'h0B);
+    #1500;
+    check_status(32'h20, 32'h00, "cleared in the slots that a raised D keeps silent");
+    #3000;
+    check_status(32'h20, 32'h00, "later in those slots");
+    wait_outputs(2);
+    #1500;
+    check_status(32'h20, 32'h20, "the first outputs after the silent slots clip");
+
+    $display("STATUS.clipped: %0d planned clips, a snapshot between a clear and the next clip read in trial %0d, %0d silent slots with a saturated value",
+             planned_clips, trials, board.silent_clips - silent_before);
+    if (planned_clips != 7) fail($sformatf("%0d of 7 planned clips came out", planned_clips));
+    if (board.silent_clips - silent_before < 150)
+      fail($sformatf("only %0d silent slots held a saturated value", board.silent_clips - silent_before));
   endtask
 
   // Every register through the ring, then rst_ring_n alone at each clk_ring cycle of a
@@ -1712,9 +2140,11 @@
 
     ring_expect(REG_ID, ID_VALUE, "reset");
     for (int a = REG_CTRL; a <= REG_DC; a++) ring_expect(a, reset_value(a), "reset");
-    check_status(32'h1F, 32'h00, "reset");
+    check_status(32'h3F, 32'h00, "reset");
     check_power("reset");
-    for (int a = 8'h0A; a < 256; a += 53) ring_expect(a, 0, "unused address");
+    ring_expect(REG_REVISION, REVISION_VALUE, "revision");
+    for (int a = 8'h0B; a < 256; a += 53) ring_expect(a, 0, "unused address");
+    ring_expect(8'hFF, 0, "last unused address");
 
     foreach (patterns[p]) begin
       for (int a = 0; a < 16; a++) ring_write(a, patterns[p] ^ (a * 32'h0101_0101));
@@ -1723,6 +2153,8 @@
     end
     ring_write(8'hC3, 32'h1234_5678);
     ring_expect(8'hC3, 0, "unused address after a write");
+    ring_write(REG_REVISION, 32'h0000_0000);
+    ring_expect(REG_REVISION, REVISION_VALUE, "revision after a write");
 
     // The last pattern leaves CTRL.run at 1. The stream stops here, before DELAY is raised,
     // because a stream that ends in the slots that a raised D silences leaves slots that no
@@ -1777,7 +2209,7 @@
     #2000;
     start_adc(SOURCE_LEAKAGE);
     wait_outputs(60);
-    check_status(32'h0E, 32'h0E, "running in band 11");
+    check_status(32'h2E, 32'h0E, "running in band 11");
 
     // A frame wholly inside a reset is ignored. It is cut short after byte 4 so that it
     // ends before the third clk_ring edge after the release.
@@ -1807,7 +2239,7 @@
       wait (ring_ready);
       ring_expect(REG_BAND, 0, "first access after rst_ring_n");
       #2500;
-      check_status(32'h03, 32'h00, "after the ring's registers were resent");
+      check_status(32'h23, 32'h00, "after the ring's registers were resent");
       configure(10, 32'h0008, 9, 11, 32'hFFFF_FFFF, 32'h0000_0800, 32'h07);
       wait_outputs(30);
     end
@@ -1815,7 +2247,7 @@
     ring_write(REG_CTRL, 32'h06);
     #3000;
     check_power("stopped");
-    check_status(32'h1F, 32'h00, "stopped");
+    check_status(32'h3F, 32'h00, "stopped");
   endtask
 
   // rst_adc_n held for 20 us while adapting: nothing drifts and outputs resume at the
@@ -1828,7 +2260,7 @@
     rst_adc_n = 0;
     #2000;
     check_power("early in rst_adc_n");
-    check_status(32'h03, 32'h00, "in rst_adc_n");
+    check_status(32'h23, 32'h00, "in rst_adc_n");
     ring_read(REG_ERRPOW, first);
     #16000;
     ring_read(REG_ERRPOW, second);
@@ -1895,7 +2327,7 @@
     gap_words = 0;
     foreach (lengths[n]) begin
       insert_gap(lengths[n]);
-      check_status(32'h02, 32'h02, "through a gap");
+      check_status(32'h22, 32'h02, "through a gap");
       wait_outputs(rng.between(2, 60));
     end
     wait_outputs(int'(mirror[REG_DELAY]) + 20);
@@ -1910,7 +2342,7 @@
 
   // FIFO overflow from a fast clk_adc, then rst_adc_n
   task automatic overflow();
-    check_status(32'h10, 32'h00, "before the overflow");
+    check_status(32'h30, 32'h00, "before the overflow");
     retune(REG_DC, 0);
     retune(REG_CTRL, 32'h01);
     adc_source = SOURCE_TAGGED;
@@ -1928,7 +2360,7 @@
     adc_ps = core_ps - core_ps / 32;
     wait_tagged(64);
     adc_ps = 8 * core_ps;
-    check_status(32'h10, 32'h10, "after the overflow");
+    check_status(32'h30, 32'h10, "after the overflow");
     if (dropped == 0) fail("no word was dropped with the fast clk_adc");
     $display("%0d words dropped in the overflow", dropped);
     wait_tagged(8);
@@ -1937,7 +2369,7 @@
     pulse_adc_reset();
     restart_ps = now_ps();
     #1000;
-    check_status(32'h10, 32'h00, "after rst_adc_n");
+    check_status(32'h30, 32'h00, "after rst_adc_n");
     wait_tagged(40);
     if (restarted_outputs == 0) fail("no word taken after rst_adc_n came out");
     $display("%0d tagged outputs, %0d from words taken after rst_adc_n", tag_outputs,
@@ -2013,10 +2445,10 @@
     ring_frame f;
 
     #2000;
-    check_status(32'h1F, 32'h01, "clear on scan_clk");
+    check_status(32'h3F, 32'h01, "clear on scan_clk");
     ring_expect(REG_ERRPOW, 0, "clear on scan_clk");
     #10000;
-    check_status(32'h1F, 32'h00, "after the clear on scan_clk");
+    check_status(32'h3F, 32'h00, "after the clear on scan_clk");
 
     ring_expect(REG_ID, ID_VALUE, "scan_clk");
     for (int a = 0; a < 16; a++) ring_write(a, 32'hA5A5_5A5A ^ (a * 32'h0101_0101));
@@ -2042,7 +2474,7 @@
 
     pulse_core_reset();
     #2000;
-    check_status(32'h1F, 32'h01, "clear after rst_core_n on scan_clk");
+    check_status(32'h3F, 32'h01, "clear after rst_core_n on scan_clk");
   endtask
 
   // Settings of every run after the clear, and its ADC source
@@ -2109,6 +2541,7 @@
       fail($sformatf("no run named %s", test_name));
     end else begin
       power_up();
+      ring_expect(REG_REVISION, REVISION_VALUE, "first read after power-up");
 
       // The ADC runs from power-up, so that the front end never streams gap slots before
       // its first word. The workload's vectors start from the first word instead.
@@ -2133,6 +2566,8 @@
              snapshot_checks, snapshot_edges);
     $display("%0d silent slots after starts, %0d starts checked to the first word, %0d first words matched to their entry, D raised in run %0d and lowered %0d times checked",
              silent_slots, starts_checked, first_entries, raised_checked, lowered_checked);
+    $display("%0d clipped outputs, STATUS.clipped checked in %0d reads at 0 and %0d at 1",
+             clipped_outputs, clipped_reads[0], clipped_reads[1]);
     if (scan_run ? frames_done == 0 : outputs == 0) fail("nothing was checked");
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, failures);
