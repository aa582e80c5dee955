diff -ruN a/tb/hre_model_pkg.sv b/tb/hre_model_pkg.sv
--- a/tb/hre_model_pkg.sv
+++ b/tb/hre_model_pkg.sv
@@ -24,6 +24,7 @@
   localparam int OUT_STOPPED = -1;
   localparam int OUT_MISSING = 0;
   localparam int OUT_SHOWN   = 1;
+  localparam int OUT_STALE   = 2;
 
   function automatic int unsigned reset_value(int addr);
     case (addr)
@@ -221,6 +222,7 @@
     int hist_q[];
     bit hist_missing[];
     int written;
+    int age;
     bit after_gap;
     int last_band;
     int last_delay;
@@ -253,6 +255,7 @@
         hist_missing[n] = 0;
       end
       written = 0;
+      age = 0;
       after_gap = 0;
       last_band = 0;
       last_delay = 8;
@@ -278,6 +281,7 @@
       m.hist_q = hist_q;
       m.hist_missing = hist_missing;
       m.written = written;
+      m.age = age;
       m.after_gap = after_gap;
       m.last_band = last_band;
       m.last_delay = last_delay;
@@ -290,15 +294,19 @@
       return m;
     endfunction
 
+    // Entries are compared from the newest back, and only those that a later slot can still
+    // read, the last A written. Two histories that differ in older entries or in their
+    // count behave alike.
     function bit same_as(hre_model o);
-      if (regs != o.regs || written != o.written || fresh != o.fresh) return 0;
-      if (after_gap != o.after_gap) return 0;
+      if (regs != o.regs || fresh != o.fresh) return 0;
+      if (after_gap != o.after_gap || age != o.age) return 0;
       if (last_band != o.last_band || last_delay != o.last_delay || power != o.power) return 0;
       if (dc_acc != o.dc_acc || sign_i != o.sign_i || sign_q != o.sign_q) return 0;
       if (!h3.same_as(o.h3) || !h5.same_as(o.h5)) return 0;
-      for (int n = 0; n < DEPTH; n++)
-        if (hist_i[n] != o.hist_i[n] || hist_q[n] != o.hist_q[n] ||
-            hist_missing[n] != o.hist_missing[n]) return 0;
+      for (int n = 1; n <= age; n++)
+        if (hist_i[(written - n) % DEPTH] != o.hist_i[(o.written - n) % DEPTH] ||
+            hist_q[(written - n) % DEPTH] != o.hist_q[(o.written - n) % DEPTH] ||
+            hist_missing[(written - n) % DEPTH] != o.hist_missing[(o.written - n) % DEPTH]) return 0;
       return 1;
     endfunction
 
@@ -353,18 +361,23 @@
       c.on = on;
     endfunction
 
-    // Delay line: the entry D slots back, then this slot's own entry
-    function bit delay_line(int d, bit missing, int x_i, int x_q, output int w_i, output int w_q);
+    // Delay line: the entry D slots back, then this slot's own entry. The entry is read only
+    // when the stream is at least D slots old, so that no entry of an earlier stream, of the
+    // clear or of a raised D comes out.
+    function int delay_line(int d, bit missing, int x_i, int x_q, output int w_i, output int w_q);
       int slot;
-      bit present;
+      int shown;
       w_i = 0;
       w_q = 0;
-      present = 1;
-      if (written >= d) begin
+      shown = OUT_STALE;
+      if (d <= age) begin
         slot = (written - d) % DEPTH;
         w_i = hist_i[slot];
         w_q = hist_q[slot];
-        present = !hist_missing[slot];
+        shown = hist_missing[slot] ? OUT_MISSING : OUT_SHOWN;
+        age = d;
+      end else begin
+        age++;
       end
       hist_i[written % DEPTH] = missing ? 0 : x_i;
       hist_q[written % DEPTH] = missing ? 0 : x_q;
@@ -372,12 +385,12 @@
       written++;
       wanted_i = w_i;
       wanted_q = w_q;
-      return present;
+      return shown;
     endfunction
 
-    // Combiner and monitor. A slot whose delayed entry is missing has no output and keeps
-    // the latest error sign.
-    function int combine(bit present, int w_i, int w_q, int c_i, int c_q, output int dem_i,
+    // Combiner and monitor. A slot whose delayed entry is missing or not read has no output
+    // and keeps the latest error sign.
+    function int combine(int shown, int w_i, int w_q, int c_i, int c_q, output int dem_i,
                          output int dem_q);
       longint e_i, e_q;
       int unsigned e2;
@@ -385,7 +398,7 @@
       sign_q[2] = sign_q[1];
       sign_i[1] = sign_i[0];
       sign_q[1] = sign_q[0];
-      if (!present) return OUT_MISSING;
+      if (shown != OUT_SHOWN) return shown;
       e_i = saturate(longint'(w_i <<< 2) - c_i, 14);
       e_q = saturate(longint'(w_q <<< 2) - c_q, 14);
       dem_i = int'(e_i);
@@ -397,8 +410,19 @@
       return OUT_SHOWN;
     endfunction
 
+    // A slot of a stream that ended before its first output. Of all that such a slot
+    // changes, only the DC estimates can reach a later output: the next stream restarts the
+    // sample counts, refills the windows before they are used and never reads this entry.
+    function bit unseen_step(logic [71:0] word, bit gap);
+      if (!run()) return 0;
+      if (gap) return 1;
+      for (int n = 0; n < 6; n++) void'(dc_remove(n, sign12(word[12 * n +: 12])));
+      return 1;
+    endfunction
+
     // One slot with a word, a sample or a gap (adc_valid low). Returns OUT_SHOWN with the
-    // output, OUT_MISSING for a slot without dem_valid, or OUT_STOPPED while CTRL.run is 0.
+    // output, OUT_MISSING or OUT_STALE for a slot without dem_valid, or OUT_STOPPED while
+    // CTRL.run is 0. With restart set the slot is the first of a stream.
     function int step(logic [71:0] word, bit gap, bit restart, output int dem_i,
                       output int dem_q);
       int x[6];
@@ -416,12 +440,13 @@
       bit contribute5;
       int c3_i, c3_q, c5_i, c5_q;
       int w_i, w_q;
-      bit present;
+      int shown;
 
       dem_i = 0;
       dem_q = 0;
       if (!run()) return OUT_STOPPED;
       d = delay();
+      if (restart) age = 0;
 
       // Gap slot: windows, DC estimates and coefficients hold, the cancellers do not run
       if (gap) begin
@@ -436,8 +461,8 @@
         rep3_q = 0;
         rep5_i = 0;
         rep5_q = 0;
-        present = delay_line(d, 1, 0, 0, w_i, w_q);
-        return combine(present, w_i, w_q, 0, 0, dem_i, dem_q);
+        shown = delay_line(d, 1, 0, 0, w_i, w_q);
+        return combine(shown, w_i, w_q, 0, 0, dem_i, dem_q);
       end
 
       b = band();
@@ -489,8 +514,8 @@
       h3.contributed = contribute3;
       h5.contributed = contribute5;
 
-      present = delay_line(d, 0, x[0], x[1], w_i, w_q);
-      return combine(present, w_i, w_q, c3_i + c5_i, c3_q + c5_q, dem_i, dem_q);
+      shown = delay_line(d, 0, x[0], x[1], w_i, w_q);
+      return combine(shown, w_i, w_q, c3_i + c5_i, c3_q + c5_q, dem_i, dem_q);
     endfunction
   endclass
 
diff -ruN a/tb/hre_scoreboard_pkg.sv b/tb/hre_scoreboard_pkg.sv
--- a/tb/hre_scoreboard_pkg.sv
+++ b/tb/hre_scoreboard_pkg.sv
@@ -13,14 +13,20 @@
   endclass
 
   // One history of when the pending writes reached the core
+  // A history also carries the last entry that came out under it and the D of that slot, so
+  // that the order of entries is judged with the D that this history has in force.
   class hre_hypothesis;
     hre_model model;
     int next;
+    int last_delivered = -1;
+    int last_delay = 0;
 
     function hre_hypothesis copy();
       hre_hypothesis h = new();
       h.model = model.copy();
       h.next = next;
+      h.last_delivered = last_delivered;
+      h.last_delay = last_delay;
       return h;
     endfunction
   endclass
@@ -49,10 +55,16 @@
       core_reset();
     endfunction
 
+    // The order of entries holds across a core reset, so the last entry out is carried over
     function void core_reset();
       hre_hypothesis h = new();
       h.model = new();
       h.next = 0;
+      foreach (hypotheses[n])
+        if (hypotheses[n].last_delivered > h.last_delivered) begin
+          h.last_delivered = hypotheses[n].last_delivered;
+          h.last_delay = hypotheses[n].last_delay;
+        end
       writes.delete();
       hypotheses.delete();
       hypotheses.push_back(h);
@@ -158,6 +170,9 @@
           if (shown == OUT_STOPPED) last_report = "no slot may carry a word (CTRL.run 0)";
           else if (shown == OUT_MISSING) last_report = {"no output expected, the delayed entry is missing, ",
                                                         describe(grown[n].model)};
+          else if (shown == OUT_STALE)
+            last_report = {$sformatf("no output expected, the stream is %0d slots old, ", grown[n].model.age - 1),
+                           describe(grown[n].model)};
           else last_report = describe(grown[n].model);
         end
         if (shown == OUT_SHOWN && got_i == seen_i && got_q == seen_q) keep(grown[n], kept);
@@ -172,18 +187,96 @@
       hre_hypothesis kept[$];
       int got_i;
       int got_q;
+      int shown;
+
+      foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
+      foreach (grown[n]) begin
+        shown = grown[n].model.step(word, gap, restart, got_i, got_q);
+        if (shown == OUT_MISSING || shown == OUT_STALE) keep(grown[n], kept);
+      end
+      if (kept.size() == 0) return 0;
+      hypotheses = kept;
+      return 1;
+    endfunction
 
+    // A slot of a stream that no output shows
+    function bit pass_unseen(longint dem_ps, logic [71:0] word, bit gap);
+      hre_hypothesis grown[$];
+      hre_hypothesis kept[$];
       foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
       foreach (grown[n])
-        if (grown[n].model.step(word, gap, restart, got_i, got_q) == OUT_MISSING) keep(grown[n], kept);
+        if (grown[n].model.unseen_step(word, gap)) keep(grown[n], kept);
       if (kept.size() == 0) return 0;
       hypotheses = kept;
       return 1;
     endfunction
 
+    // First output of a stream, in slot k. The stream started D slots before it, for some D
+    // that a hypothesis holds or a pending write brings, and those D slots had no output.
+    // Gap slots before that start are left out, since they change nothing that a later slot
+    // of the stream reads. With unseen set, an earlier stream may have started at that entry
+    // and ended before its first output. A slot's time is that of its entry's clk_adc edge
+    // plus the latency seen in slot k.
+    function bit check_start(longint dem_ps, int k, ref longint times[$], ref logic [71:0] words[$],
+                             ref bit gaps[$], input int unseen, input int seen_i, input int seen_q);
+      hre_hypothesis saved[$];
+      hre_hypothesis found[$];
+      int delays[$];
+      int first;
+      int longest;
+      bit ok;
+
+      foreach (hypotheses[n]) begin
+        delays.push_back(hypotheses[n].model.delay());
+        foreach (writes[m])
+          if (m >= hypotheses[n].next && writes[m].addr == REG_DELAY) delays.push_back(int'(writes[m].data));
+      end
+      delays = delays.unique();
+
+      saved = hypotheses;
+      foreach (delays[c]) begin
+        first = k - delays[c];
+        if (first < 0) continue;
+        longest = 0;
+        if (unseen >= 0 && unseen < first) longest = first - unseen < delays[c] ? first - unseen : delays[c] - 1;
+        for (int length = 0; length <= longest; length++) begin
+          hypotheses = saved;
+          ok = 1;
+          for (int n = unseen; n < unseen + length && ok; n++)
+            ok = pass_unseen(dem_ps - times[k] + times[n], words[n], gaps[n]);
+          for (int n = first; n < k && ok; n++)
+            ok = pass_slot(dem_ps - times[k] + times[n], words[n], gaps[n], n == first);
+          if (ok && explains(dem_ps, words[k], gaps[k], seen_i, seen_q))
+            foreach (hypotheses[h]) keep(hypotheses[h], found);
+        end
+      end
+
+      // With no start that explains the silence, the model starts the stream in slot k
+      // itself, so that the report names the rule that the output breaks
+      if (found.size() == 0) begin
+        hypotheses = saved;
+        return check(dem_ps, words[k], gaps[k], 1, seen_i, seen_q);
+      end
+      hypotheses = found;
+      return check(dem_ps, words[k], gaps[k], 0, seen_i, seen_q);
+    endfunction
+
+    // Whether some hypothesis shows this output, leaving the set as it is
+    function bit explains(longint dem_ps, logic [71:0] word, bit gap, int seen_i, int seen_q);
+      hre_hypothesis grown[$];
+      int got_i;
+      int got_q;
+      foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
+      foreach (grown[n])
+        if (grown[n].model.step(word, gap, 0, got_i, got_q) == OUT_SHOWN && got_i == seen_i &&
+            got_q == seen_q) return 1;
+      return 0;
+    endfunction
+
     function void keep(hre_hypothesis h, ref hre_hypothesis kept[$]);
       foreach (kept[m])
-        if (kept[m].next == h.next && kept[m].model.same_as(h.model)) return;
+        if (kept[m].next == h.next && kept[m].last_delivered == h.last_delivered &&
+            kept[m].last_delay == h.last_delay && kept[m].model.same_as(h.model)) return;
       kept.push_back(h);
     endfunction
 
@@ -223,16 +316,29 @@
       return sender_free_ps + 40 * period_ps;
     endfunction
 
-    // Missing entries among the last D written, whose slots no output would show after a
-    // restart
-    function bit delay_line_gapped();
+    // Slots after the last output that would give none, so that a stream ending there leaves
+    // slots that no output places. D is the larger of the model's and the one last written.
+    function bit tail_hidden(int written_delay);
       hre_model m;
+      int d;
       m = hypotheses[hypotheses.size() - 1].model;
-      for (int n = 1; n <= m.delay() && n <= m.written; n++)
-        if (m.hist_missing[(m.written - n) % DEPTH]) return 1;
+      d = m.delay() > written_delay ? m.delay() : written_delay;
+      if (d > m.age) return 1;
+      return m.hist_missing[(m.written - d) % DEPTH];
+    endfunction
+
+    // Whether some history has D in force at the last output
+    function bit delay_possible(int delay);
+      foreach (hypotheses[n])
+        if (hypotheses[n].model.delay() == delay) return 1;
       return 0;
     endfunction
 
+    // D in force at the last output, in the last history
+    function int delay_now();
+      return hypotheses[hypotheses.size() - 1].model.delay();
+    endfunction
+
     // Error power that some hypothesis holds
     function bit power_possible(int unsigned value);
       foreach (hypotheses[n])
diff -ruN a/tb/hre_tb.sv b/tb/hre_tb.sv
--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -66,6 +66,7 @@
   longint adc_phase_ps = 0;
   longint ring_phase_ps = 0;
   longint scan_ps = 40000;
+  bit adc_paused = 0;
 
   // Minimum reset lengths of the specification
   longint core_reset_ps = 4 * 8 * 7518;
@@ -136,6 +137,7 @@
       clk_adc = 1;
       #((adc_ps / 2) / 1000.0) clk_adc = 0;
       #((adc_ps - adc_ps / 2) / 1000.0);
+      wait (!adc_paused);
     end
   end
 
@@ -283,6 +285,12 @@
   int first_entries = 0;
   int first_entry = -1;
   bit first_entry_armed = 0;
+  string first_entry_cause = "rst_adc_n";
+
+  // First entry after the last exact rst_adc_n release. A stream that starts there can be
+  // ended by another reset before its first output, and its slots then still moved the DC
+  // estimates.
+  int unseen_first = -1;
   int adc_pulses = 0;
   int ring_probes = 0;
   int workload_seen = 0;
@@ -321,33 +329,18 @@
     return 1;
   endfunction
 
-  // First outputs of a stream (G3). Outputs 0 to D - 1 carry the entries held in the delay
-  // line, or zeros after a core reset, one per slot from 49 + phi core cycles (or one more)
-  // after the first entry's clk_adc edge. Output D is the first new word, and its value names
-  // that entry as long as no replica is subtracted. With plain_stream set, every output
-  // before the stop was four times its wanted word, so the held entries are known too, and
-  // after D was raised in idle (G4) the first ones must repeat outputs from before the stop.
+  // First output of a stream (G3, G4). The first D slots of a stream would read entries of
+  // an earlier stream or of the clear, so they give no pulse. The first pulse comes in slot D
+  // with the stream's first word, 8D + 49 + phi core cycles (or one more) after that word's
+  // clk_adc edge, and its value names the entry as long as no replica is subtracted. A D
+  // raised in idle (G4) changes only the number of silent slots.
   bit start_checking = 0;
-  bit plain_stream = 0;
-  int start_output = -1;
-  int start_entry = 0;
-  int start_delay = 0;
-  int start_stop_entry = 0;
-  int start_old_delay = 0;
-  longint start_ps = 0;
-  bit start_cleared = 0;
-  bit start_plain = 0;
-  bit start_held_known = 0;
-  int start_shift = 0;
-  int start_mean[2] = '{0, 0};
   int starts_checked = 0;
-  int held_checked = 0;
-  int repeats_checked = 0;
-  int output_delay = 8;
-  int recent_i[$];
-  int recent_q[$];
-  int stop_i[$];
-  int stop_q[$];
+  int raised_starts = 0;
+  int stop_delay = 8;
+
+  // Largest D written since the last output while CTRL.run was 1
+  int tail_delay = 8;
 
   // Entry j as the output shows it without a replica, after DC removal with the given state
   function automatic int wanted_term(int j, int part, int shift, int acc);
@@ -361,86 +354,138 @@
     return seen_i == wanted_term(j, 0, shift, acc_i) && seen_q == wanted_term(j, 1, shift, acc_q);
   endfunction
 
-  function automatic void follow_start(longint t, int k, bit restart, bit cleared, int seen_i,
-                                       int seen_q);
+  // Called before the model takes the output, so that the DC estimates are those that the
+  // stream's first sample meets
+  function automatic void follow_start(longint t, int k, bit cleared, int seen_i, int seen_q);
     hre_model m;
-    int n;
+    int delay;
     int entry;
-    int earlier;
     int other;
+    int shift;
+    int mean[2];
+    bit plain;
+    longint latency;
 
-    if (restart) begin
-      start_output = start_checking ? 0 : -1;
-      if (!start_checking) return;
-      m = board.hypotheses[board.hypotheses.size() - 1].model;
-      start_ps = t;
-      start_entry = k;
-      start_delay = int'(mirror[REG_DELAY]);
-      start_cleared = cleared;
-      start_shift = int'(m.regs[REG_DC] & 32'hF);
-      start_mean = '{m.dc_acc[0], m.dc_acc[1]};
-      start_plain = cleared || start_delay < WINDOW || (mirror[REG_CTRL] & 32'h6) == 0;
-      start_held_known = plain_stream && !cleared;
-      start_stop_entry = last_word;
-      start_old_delay = output_delay;
-      stop_i = recent_i;
-      stop_q = recent_q;
-    end else if (start_output >= 0) begin
-      start_output++;
-    end
-    if (start_output < 0) return;
-    n = start_output;
-
-    if (t != start_ps + 8 * core_ps * n) begin
-      fail($sformatf("output %0d after the start came %0d ps after the first, not in the next slots",
-                     n, t - start_ps));
-      start_output = -1;
+    if (!start_checking) return;
+    m = board.hypotheses[board.hypotheses.size() - 1].model;
+    delay = int'(mirror[REG_DELAY]);
+    entry = k - delay;
+    shift = int'(m.regs[REG_DC] & 32'hF);
+    mean = '{m.dc_acc[0], m.dc_acc[1]};
+    plain = cleared || delay < WINDOW || (mirror[REG_CTRL] & 32'h6) == 0;
+
+    latency = t - adc_time[entry] - 8 * delay * core_ps;
+    if (latency <= 49 * core_ps || latency > 51 * core_ps) begin
+      fail($sformatf("first pulse after the start with D = %0d carries entry %0d at 8D + %0.2f core cycles",
+                     delay, entry, real'(latency) / real'(core_ps)));
       return;
     end
-
-    // Held or cleared entries
-    if (n < start_delay) begin
-      if (start_cleared && (seen_i != 0 || seen_q != 0))
-        fail($sformatf("output %0d after a core reset is (%0d,%0d), not a cleared entry", n, seen_i,
-                       seen_q));
-      if (start_held_known) begin
-        entry = start_stop_entry - start_delay + 1 + n;
-        if (!is_entry(entry, seen_i, seen_q, 0, 0, 0))
-          fail($sformatf("output %0d after the start (%0d,%0d) is not the held entry %0d", n, seen_i,
-                         seen_q, entry));
-        held_checked++;
-        earlier = stop_i.size() - (start_delay - start_old_delay) + n;
-        if (n < start_delay - start_old_delay) begin
-          if (earlier < 0 || stop_i[earlier] != seen_i || stop_q[earlier] != seen_q)
-            fail($sformatf("output %0d after D was raised from %0d to %0d in idle does not repeat the output of entry %0d",
-                           n, start_old_delay, start_delay, entry));
-          repeats_checked++;
-        end
-      end
+    if (last_word >= 0 && entry <= last_word) begin
+      fail($sformatf("first pulse after the start carries entry %0d, which the stream before read in its slot (last slot %0d)",
+                     entry, last_word));
       return;
     end
-
-    // First new word
-    start_output = -1;
-    if (!start_plain) return;
-    if (is_entry(start_entry, seen_i, seen_q, start_shift, start_mean[0], start_mean[1])) begin
+    if (!plain) return;
+    if (is_entry(entry, seen_i, seen_q, shift, mean[0], mean[1])) begin
       starts_checked++;
-      $display("start at %0.3f ns with D = %0d: first pulse %0.2f core cycles after the first entry, first new word at 8D + %0.2f",
-               real'(start_ps) / 1000.0, start_delay,
-               real'(start_ps - adc_time[start_entry]) / real'(core_ps),
-               real'(t - adc_time[start_entry] - 8 * start_delay * core_ps) / real'(core_ps));
+      if (delay > stop_delay && !cleared) raised_starts++;
+      $display("start with D = %0d: %0d silent slots, first pulse at %0.3f ns with the first word at 8D + %0.2f core cycles",
+               delay, delay, real'(t) / 1000.0, real'(latency) / real'(core_ps));
       return;
     end
     other = -1;
-    for (int j = start_entry - 8; j <= start_entry + 8; j++)
-      if (j >= 0 && j < adc_time.size() && is_entry(j, seen_i, seen_q, start_shift, start_mean[0], start_mean[1]))
+    for (int j = entry - 8; j <= entry + 8; j++)
+      if (j >= 0 && j < adc_time.size() && is_entry(j, seen_i, seen_q, shift, mean[0], mean[1]))
         other = j;
-    fail($sformatf("output %0d after the start (%0d,%0d) is not the word of entry %0d, whose clk_adc edge is %0.2f core cycles before the first pulse%s",
-                   n, seen_i, seen_q, start_entry,
-                   real'(start_ps - adc_time[start_entry]) / real'(core_ps),
+    fail($sformatf("first pulse after the start with D = %0d is (%0d,%0d), not the word of entry %0d%s",
+                   delay, seen_i, seen_q, entry,
                    other < 0 ? "" : $sformatf(", but that of entry %0d", other)));
   endfunction
 
+  // Every pulse carries entry k - D, with D in force in slot k. Entries come out in order and
+  // once, and between two pulses of a stream only gap entries and the words that a lowered D
+  // skips are left out. A raised D silences D2 - D1 slots and resumes with the next unread
+  // word, a lowered one resumes at once. While a DELAY write may or may not have reached the
+  // core, the histories of the scoreboard hold different D, and saturated outputs can leave
+  // several of them open; each history is judged with its own D and its own last entry, and
+  // those that break the rule are dropped. The rule is broken when no history keeps it.
+  int raised_checked = 0;
+  int lowered_checked = 0;
+  int silent_slots = 0;
+
+  // Judges slot k in one history and moves it on; returns why it breaks the rule, or ""
+  function automatic string follow_one(hre_hypothesis h, int k, bit restart, output bit raised,
+                                       output bit lowered);
+    int delay;
+    int delivered;
+    int lost;
+    bit gapped;
+    string why;
+
+    raised = 0;
+    lowered = 0;
+    why = "";
+    delay = h.model.delay();
+    delivered = k - delay;
+    if (delivered <= h.last_delivered)
+      why = $sformatf("slot %0d with D = %0d carries entry %0d, which came out before or was skipped (last entry out %0d)",
+                      k, delay, delivered, h.last_delivered);
+
+    if (why == "" && !restart && h.last_delivered >= 0 && delivered > h.last_delivered) begin
+      lost = 0;
+      gapped = 0;
+      for (int n = h.last_delivered + 1; n < delivered; n++)
+        if (adc_gap[n]) gapped = 1;
+        else lost++;
+      if (delay > h.last_delay && !gapped) begin
+        if (k - last_word - 1 != delay - h.last_delay || delivered != h.last_delivered + 1)
+          why = $sformatf("D raised from %0d to %0d: %0d silent slots, then entry %0d after entry %0d",
+                          h.last_delay, delay, k - last_word - 1, delivered, h.last_delivered);
+        else
+          raised = 1;
+      end else if (delay < h.last_delay && !gapped) begin
+        if (k != last_word + 1 || lost != h.last_delay - delay)
+          why = $sformatf("D lowered from %0d to %0d: %0d silent slots, then entry %0d after entry %0d",
+                          h.last_delay, delay, k - last_word - 1, delivered, h.last_delivered);
+        else
+          lowered = 1;
+      end else if (delay == h.last_delay && lost != 0) begin
+        why = $sformatf("%0d words between entries %0d and %0d never came out", lost, h.last_delivered,
+                        delivered);
+      end
+    end
+
+    h.last_delivered = delivered;
+    h.last_delay = delay;
+    return why;
+  endfunction
+
+  function automatic void follow_delivery(int k, bit restart);
+    hre_hypothesis kept[$];
+    string why;
+    bit raised;
+    bit lowered;
+    bit any_raised;
+    bit any_lowered;
+
+    any_raised = 0;
+    any_lowered = 0;
+    foreach (board.hypotheses[n]) begin
+      why = follow_one(board.hypotheses[n], k, restart, raised, lowered);
+      if (why == "") begin
+        board.keep(board.hypotheses[n], kept);
+        any_raised |= raised;
+        any_lowered |= lowered;
+      end
+    end
+    // With no history left, the set stays as it is, each moved on to this slot
+    if (kept.size() == 0) fail(why);
+    else board.hypotheses = kept;
+    if (any_raised) raised_checked++;
+    if (any_lowered) lowered_checked++;
+    if (restart) silent_slots += board.delay_now();
+  endfunction
+
   function automatic void take_output();
     longint t;
     longint latency;
@@ -449,6 +494,8 @@
     int seen_i;
     int seen_q;
     bit cleared;
+    bit matched;
+    int first;
 
     t = now_ps() - (core_ps - core_ps / 2);
     seen_i = int'($signed(dem_i));
@@ -488,29 +535,45 @@
         fail($sformatf("entry %0d after entry %0d: the outputs lost step with an unbroken ADC stream",
                        k, last_word));
     end
-    if (restart && first_entry >= 0) begin
-      if (k != first_entry)
-        fail($sformatf("the first entry after rst_adc_n is %0d, not %0d of the sixth clk_adc edge after the release",
-                       k, first_entry));
-      else
-        first_entries++;
-      first_entry = -1;
-      first_entry_armed = 0;
-    end
     if (restart) begin
       restarts++;
-      $display("restart %0d at %0.3f ns: entry %0d, latency 8D + %0.2f cycles, %0d ps after the last output",
+      $display("restart %0d at %0.3f ns: slot of entry %0d, latency 8D + %0.2f cycles, %0d ps after the last output",
                restarts, $realtime, k, real'(latency) / real'(core_ps), t - last_dem_ps);
     end
     after_reset = 0;
 
-    follow_start(t, k, restart, cleared, seen_i, seen_q);
-    if (restart && board.delay_line_gapped())
-      fail("the front end restarted with missing entries in the delay line, which the testbench can't place");
-    if (!board.check(t, adc_word[k], adc_gap[k], restart, seen_i, seen_q))
-      fail($sformatf("output %0d (entry %0d, %s) seen (%0d,%0d) expected (%0d,%0d): %s", outputs, k,
+    if (restart) follow_start(t, k, cleared, seen_i, seen_q);
+    if (restart && !cleared && board.tail_hidden(tail_delay))
+      fail("the stream before this start may have ended in slots without output, which the testbench can't place");
+    if (restart) begin
+      if (unseen_first <= last_word) unseen_first = -1;
+      matched = board.check_start(t, k, adc_time, adc_word, adc_gap, unseen_first, seen_i, seen_q);
+      unseen_first = -1;
+    end
+    else begin
+      matched = board.check(t, adc_word[k], adc_gap[k], 0, seen_i, seen_q);
+    end
+    if (!matched)
+      fail($sformatf("output %0d (slot of entry %0d, %s) seen (%0d,%0d) expected (%0d,%0d): %s", outputs, k,
                      adc_gap[k] ? "gap" : "word", seen_i, seen_q, board.expected_i,
                      board.expected_q, board.last_report));
+    follow_delivery(k, restart);
+
+    // The silent slots of a start carry workload words too
+    if (restart && test_name == "workload")
+      for (int n = k - board.delay_now(); n < k; n++)
+        if (n >= 0 && adc_file[n] >= 0) workload_missing++;
+
+    if (restart && first_entry >= 0) begin
+      first = k - board.delay_now();
+      if (!board.delay_possible(k - first_entry))
+        fail($sformatf("the first word after %s is entry %0d, not %0d", first_entry_cause, first,
+                       first_entry));
+      else
+        first_entries++;
+      first_entry = -1;
+      first_entry_armed = 0;
+    end
 
     if (test_name == "workload" && adc_file[k] >= 0) begin
       if (workload_dem[adc_file[k]][13:0] !== dem_i || workload_dem[adc_file[k]][27:14] !== dem_q)
@@ -522,14 +585,8 @@
       workload_seen++;
     end
 
-    recent_i.push_back(seen_i);
-    recent_q.push_back(seen_q);
-    if (recent_i.size() > 256) begin
-      void'(recent_i.pop_front());
-      void'(recent_q.pop_front());
-    end
-    output_delay = int'(mirror[REG_DELAY]);
-
+    stop_delay = board.delay_now();
+    tail_delay = int'(mirror[REG_DELAY]);
     last_dem_ps = t;
     last_word = k;
     outputs++;
@@ -613,6 +670,8 @@
         fail($sformatf("words %0d to %0d were dropped", tag_last + 1, k - 1));
     end
 
+    if (restart_ps > 0 && t > restart_ps && adc_time[k] < restart_ps)
+      fail($sformatf("word %0d, taken before rst_adc_n, comes out after it", k));
     if (restart_ps > 0 && adc_time[k] >= restart_ps) begin
       delay = int'(mirror[REG_DELAY]);
       latency = t - adc_time[k] - 8 * delay * core_ps;
@@ -742,6 +801,8 @@
     end
     if (index == 5 && f.ours && f.write && f.accepted && is_core_register(f.addr)) begin
       mirror[f.addr] = stored_value(f.addr, f.data);
+      if (f.addr == REG_DELAY && mirror[REG_CTRL][0] && int'(mirror[REG_DELAY]) > tail_delay)
+        tail_delay = int'(mirror[REG_DELAY]);
       board.push(f.addr, mirror[f.addr], now_ps() + ring_ps / 2, 2 * ring_ps);
     end
   endtask
@@ -1090,13 +1151,16 @@
     release_ps = now_ps();
     pulse = adc_pulses;
     first_entry_armed = 1;
+    first_entry_cause = "rst_adc_n";
     repeat (6) @(posedge clk_adc);
     #0.001;
 
     // A release on a clk_adc edge leaves the count to the order of events
-    if (first_entry_armed && pulse == adc_pulses && adc_time[adc_time.size() - 6] > release_ps + 1 &&
-        adc_time[adc_time.size() - 7] < release_ps - 1)
-      first_entry = adc_time.size() - 1;
+    if (pulse == adc_pulses && adc_time[adc_time.size() - 6] > release_ps + 1 &&
+        adc_time[adc_time.size() - 7] < release_ps - 1) begin
+      unseen_first = adc_time.size() - 1;
+      if (first_entry_armed) first_entry = adc_time.size() - 1;
+    end
   endtask
 
   task automatic pulse_ring_reset();
@@ -1217,7 +1281,6 @@
   task automatic run_workload();
     wait_outputs(1);
     steady = 1;
-    wait_outputs(WORKLOAD);
     while (workload_seen + workload_missing < WORKLOAD && !finished) @(negedge clk_core);
 
     // The gap slots after the last word still show D outputs, so ERRPOW settles later
@@ -1563,8 +1626,7 @@
     // With DC removal and both cancellers off, every output is four times its wanted word
     ring_write(REG_DC, 0);
     ring_write(REG_CTRL, 32'h01);
-    wait_outputs(230);
-    plain_stream = 1;
+    wait_outputs(60);
     ring_write(REG_CTRL, 32'h00);
     #3000;
     ring_write(REG_DELAY, 200);
@@ -1574,10 +1636,10 @@
     pulse_core_reset();
     wait_outputs(210);
 
-    $display("%0d starts checked, %0d held entries, %0d of them repeated after D was raised in idle",
-             starts_checked, held_checked, repeats_checked);
-    if (starts_checked != 11 || held_checked != 200 || repeats_checked != 192)
-      fail("the first outputs of some start were not checked");
+    $display("%0d starts checked, %0d of them after D was raised in idle, %0d silent slots",
+             starts_checked, raised_starts, silent_slots);
+    if (starts_checked != 11 || raised_starts != 1)
+      fail("the first output of some start was not checked");
   endtask
 
   // The first reads after the release see 0 or the clear, and a read 1.1 us into the
@@ -1634,7 +1696,10 @@
     retune(REG_DC, 15);
     retune(REG_DELAY, 8);
     wait_outputs(60);
-    if (starts_checked != 1) fail("the first outputs after the start were not checked");
+    $display("D raised in run %0d times and lowered %0d times, each checked at the first word after it",
+             raised_checked, lowered_checked);
+    if (starts_checked != 1) fail("the first output after the start was not checked");
+    if (raised_checked == 0 || lowered_checked == 0) fail("a change of D in run was not checked");
   endtask
 
   // Every register through the ring, then rst_ring_n alone at each clk_ring cycle of a
@@ -1659,13 +1724,16 @@
     ring_write(8'hC3, 32'h1234_5678);
     ring_expect(8'hC3, 0, "unused address after a write");
 
+    // The last pattern leaves CTRL.run at 1. The stream stops here, before DELAY is raised,
+    // because a stream that ends in the slots that a raised D silences leaves slots that no
+    // output shows.
+    ring_write(REG_CTRL, 0);
     foreach (delays[n]) begin
       ring_write(REG_DELAY, delays[n]);
       ring_expect(REG_DELAY, stored_value(REG_DELAY, delays[n]), "clamped DELAY");
     end
 
     // Frames for other nodes pass untouched
-    ring_write(REG_CTRL, 0);
     ring_write(REG_BAND, 4);
     for (int hop = 1; hop < 64; hop += 9) begin
       f = make_frame(1, REG_BAND, 17, hop, 0);
@@ -1767,8 +1835,32 @@
     if (first != second) fail($sformatf("ERRPOW moved from %08h to %08h with the ADC in reset",
                                         first, second));
     rst_adc_n = 1;
+    fork
+      expect_first_entry();
+    join_none
     wait_outputs(80);
+    underflow();
     overflow();
+    $display("%0d first words checked against their entry, %0d silent slots", first_entries,
+             silent_slots);
+    if (first_entries != 2) fail("the first word after rst_adc_n or the underflow was not checked");
+  endtask
+
+  // clk_adc stops for 2 us, so the reader finds the FIFO empty and waits for a new fill of 4
+  // without a flush. The first entry of the next stream is then the word of the first edge
+  // after the pause.
+  task automatic underflow();
+    int restarts_before;
+    restarts_before = restarts;
+    @(negedge clk_adc);
+    adc_paused = 1;
+    #2000;
+    first_entry = adc_time.size();
+    first_entry_cause = "the underflow";
+    adc_paused = 0;
+    wait_outputs(40);
+    if (restarts != restarts_before + 1)
+      fail($sformatf("%0d restarts after the underflow", restarts - restarts_before));
   endtask
 
   // A gap of adc_valid low words, from the next clk_adc cycle on
@@ -2039,6 +2131,8 @@
              real'(latency_max_ps) / real'(core_ps));
     $display("%0d STATUS and ERRPOW reads checked against the exact snapshot, %0d first snapshots after a core reset seen to the cycle",
              snapshot_checks, snapshot_edges);
+    $display("%0d silent slots after starts, %0d starts checked to the first word, %0d first words matched to their entry, D raised in run %0d and lowered %0d times checked",
+             silent_slots, starts_checked, first_entries, raised_checked, lowered_checked);
     if (scan_run ? frames_done == 0 : outputs == 0) fail("nothing was checked");
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, failures);
