// Output checker that follows every timing of a register write that the specification allows
package hre_scoreboard_pkg;

  import hre_model_pkg::*;

  // A register value on its way from the ring to the core
  class hre_write;
    int addr;
    int unsigned data;
    longint sent_ps;
    longint latest_ps;
    bit optional;
  endclass

  // One history of when the pending writes reached the core
  // A history also carries the last entry that came out under it and the D of that slot, so
  // that the order of entries is judged with the D that this history has in force.
  class hre_hypothesis;
    hre_model model;
    int next;
    int last_delivered = -1;
    int last_delay = 0;

    function hre_hypothesis copy();
      hre_hypothesis h = new();
      h.model = model.copy();
      h.next = next;
      h.last_delivered = last_delivered;
      h.last_delay = last_delay;
      return h;
    endfunction
  endclass

  class hre_scoreboard;
    hre_write writes[$];
    hre_hypothesis hypotheses[$];
    longint period_ps;
    longint ring_ps;
    longint sender_free_ps;
    int limit;
    int checked;
    int mismatches;
    string last_report;

    // Expected values of the last failing sample
    int expected_i;
    int expected_q;

    // Saturation of the last checked output, in every history that shows it (all) or in
    // some (any), and the silent slots whose skipped entry would have been saturated
    bit clip_i_all;
    bit clip_q_all;
    bit clip_i_any;
    bit clip_q_any;
    int silent_clips;

    function new(longint period_ps, longint ring_ps);
      this.period_ps = period_ps;
      this.ring_ps = ring_ps;
      limit = 400;
      checked = 0;
      mismatches = 0;
      silent_clips = 0;
      core_reset();
    endfunction

    // The order of entries holds across a core reset, so the last entry out is carried over
    function void core_reset();
      hre_hypothesis h = new();
      h.model = new();
      h.next = 0;
      foreach (hypotheses[n])
        if (hypotheses[n].last_delivered > h.last_delivered) begin
          h.last_delivered = hypotheses[n].last_delivered;
          h.last_delay = hypotheses[n].last_delay;
        end
      writes.delete();
      hypotheses.delete();
      hypotheses.push_back(h);
      sender_free_ps = 0;
    endfunction

    // The ring sends one register at a time, each transfer taking at most 6 clk_ring
    // periods, and the core applies it at the next slot boundary. lead_ps is the time
    // before the sender can start: 2 periods after a write, 4 after a reset release.
    function void push(int addr, int unsigned data, longint sent_ps, longint lead_ps);
      hre_write w = new();
      w.addr = addr;
      w.data = data;
      w.sent_ps = sent_ps;
      if (sender_free_ps < sent_ps + lead_ps) sender_free_ps = sent_ps + lead_ps;
      sender_free_ps += 6 * ring_ps;
      w.latest_ps = sender_free_ps + 16 * period_ps;
      w.optional = 0;
      writes.push_back(w);
    endfunction

    // Writes not yet applied everywhere may have been lost in a ring reset
    function void make_optional(longint from_ps);
      foreach (writes[n])
        if (writes[n].latest_ps > from_ps) writes[n].optional = 1;
    endfunction

    function void apply(hre_hypothesis h, bit skip);
      hre_write w = writes[h.next];
      if (!skip) h.model.write(w.addr, w.data);
      h.next++;
    endfunction

    // Every hypothesis that h can turn into before the slot whose output shows at dem_ps
    function void expand(hre_hypothesis h, longint dem_ps, ref hre_hypothesis result[$]);
      hre_hypothesis other;
      longint early_ps;
      longint late_ps;
      int due;

      // A write sent after the slot's head can't reach it, and one whose window ended
      // well before it must have. The slot's head is 19 cycles ahead of dem_valid, so
      // both bounds carry a few cycles of margin.
      early_ps = dem_ps - 8 * period_ps;
      late_ps = dem_ps - 30 * period_ps;

      due = -1;
      foreach (writes[n])
        if (n >= h.next && writes[n].latest_ps <= late_ps) due = n;

      while (h.next <= due) begin
        if (writes[h.next].optional) begin
          other = h.copy();
          apply(other, 1);
          expand(other, dem_ps, result);
        end
        apply(h, 0);
      end

      while (h.next < writes.size() && writes[h.next].sent_ps <= early_ps) begin
        other = h.copy();
        result.push_back(other);
        if (writes[h.next].optional) begin
          other = h.copy();
          apply(other, 1);
          expand(other, dem_ps, result);
        end
        apply(h, 0);
      end
      result.push_back(h);
    endfunction

    function string describe(hre_model m);
      string setting;
      string terms;
      setting = $sformatf("band %0d D %0d ctrl %02h h3 on %0b contrib %0b adapt %0b h5 on %0b contrib %0b adapt %0b",
                          m.band(), m.delay(), m.regs[REG_CTRL], m.h3.on, m.h3.contributed,
                          m.h3.adapted, m.h5.on, m.h5.contributed, m.h5.adapted);
      terms = $sformatf("w (%0d,%0d) h3 (%0d,%0d) h5 (%0d,%0d)", m.wanted_i, m.wanted_q, m.rep3_i,
                        m.rep3_q, m.rep5_i, m.rep5_q);
      return {setting, ", ", terms};
    endfunction

    // Checks one output; returns 0 and fills last_report when no hypothesis explains it
    function bit check(longint dem_ps, logic [71:0] word, bit gap, bit restart, int seen_i,
                       int seen_q);
      hre_hypothesis grown[$];
      hre_hypothesis kept[$];
      int got_i;
      int got_q;
      int shown;

      foreach (hypotheses[n]) expand(hypotheses[n], dem_ps, grown);

      expected_i = 0;
      expected_q = 0;
      last_report = "";
      clip_i_all = 1;
      clip_q_all = 1;
      clip_i_any = 0;
      clip_q_any = 0;
      foreach (grown[n]) begin
        shown = grown[n].model.step(word, gap, restart, got_i, got_q);
        if (n == grown.size() - 1) begin
          expected_i = got_i;
          expected_q = got_q;
          if (shown == OUT_STOPPED) last_report = "no slot may carry a word (CTRL.run 0)";
          else if (shown == OUT_MISSING) last_report = {"no output expected, the delayed entry is missing, ",
                                                        describe(grown[n].model)};
          else if (shown == OUT_STALE)
            last_report = {$sformatf("no output expected, the stream is %0d slots old, ", grown[n].model.age - 1),
                           describe(grown[n].model)};
          else last_report = describe(grown[n].model);
        end
        if (shown == OUT_SHOWN && got_i == seen_i && got_q == seen_q) begin
          clip_i_all &= grown[n].model.clip_i;
          clip_q_all &= grown[n].model.clip_q;
          clip_i_any |= grown[n].model.clip_i;
          clip_q_any |= grown[n].model.clip_q;
          keep(grown[n], kept);
        end
      end

      // An output that no history explains may have been saturated or not
      if (kept.size() == 0) begin
        clip_i_all = 0;
        clip_q_all = 0;
        clip_i_any = 1;
        clip_q_any = 1;
      end
      return settle(grown, kept);
    endfunction

    // A slot with a word whose output must be missing. Hypotheses that expect an output are
    // dropped. When none is left the set stays as it was and 0 is returned.
    function bit pass_slot(longint dem_ps, logic [71:0] word, bit gap, bit restart);
      hre_hypothesis grown[$];
      hre_hypothesis kept[$];
      int got_i;
      int got_q;
      int shown;
      bit silent_clip;

      silent_clip = 1;
      foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
      foreach (grown[n]) begin
        shown = grown[n].model.step(word, gap, restart, got_i, got_q);
        if (shown == OUT_MISSING || shown == OUT_STALE) begin
          silent_clip &= grown[n].model.silent_clip;
          keep(grown[n], kept);
        end
      end
      if (kept.size() == 0) return 0;
      if (silent_clip) silent_clips++;
      hypotheses = kept;
      return 1;
    endfunction

    // A slot of a stream that no output shows
    function bit pass_unseen(longint dem_ps, logic [71:0] word, bit gap);
      hre_hypothesis grown[$];
      hre_hypothesis kept[$];
      foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
      foreach (grown[n])
        if (grown[n].model.unseen_step(word, gap)) keep(grown[n], kept);
      if (kept.size() == 0) return 0;
      hypotheses = kept;
      return 1;
    endfunction

    // First output of a stream, in slot k. The stream started D slots before it, for some D
    // that a hypothesis holds or a pending write brings, and those D slots had no output.
    // Gap slots before that start are left out, since they change nothing that a later slot
    // of the stream reads. With unseen set, an earlier stream may have started at that entry
    // and ended before its first output. A slot's time is that of its entry's clk_adc edge
    // plus the latency seen in slot k.
    function bit check_start(longint dem_ps, int k, ref longint times[$], ref logic [71:0] words[$],
                             ref bit gaps[$], input int unseen, input int seen_i, input int seen_q);
      hre_hypothesis saved[$];
      hre_hypothesis found[$];
      int delays[$];
      int first;
      int longest;
      bit ok;

      foreach (hypotheses[n]) begin
        delays.push_back(hypotheses[n].model.delay());
        foreach (writes[m])
          if (m >= hypotheses[n].next && writes[m].addr == REG_DELAY) delays.push_back(int'(writes[m].data));
      end
      delays = delays.unique();

      saved = hypotheses;
      foreach (delays[c]) begin
        first = k - delays[c];
        if (first < 0) continue;
        longest = 0;
        if (unseen >= 0 && unseen < first) longest = first - unseen < delays[c] ? first - unseen : delays[c] - 1;
        for (int length = 0; length <= longest; length++) begin
          hypotheses = saved;
          ok = 1;
          for (int n = unseen; n < unseen + length && ok; n++)
            ok = pass_unseen(dem_ps - times[k] + times[n], words[n], gaps[n]);
          for (int n = first; n < k && ok; n++)
            ok = pass_slot(dem_ps - times[k] + times[n], words[n], gaps[n], n == first);
          if (ok && explains(dem_ps, words[k], gaps[k], seen_i, seen_q))
            foreach (hypotheses[h]) keep(hypotheses[h], found);
        end
      end

      // With no start that explains the silence, the model starts the stream in slot k
      // itself, so that the report names the rule that the output breaks
      if (found.size() == 0) begin
        hypotheses = saved;
        return check(dem_ps, words[k], gaps[k], 1, seen_i, seen_q);
      end
      hypotheses = found;
      return check(dem_ps, words[k], gaps[k], 0, seen_i, seen_q);
    endfunction

    // Whether some hypothesis shows this output, leaving the set as it is
    function bit explains(longint dem_ps, logic [71:0] word, bit gap, int seen_i, int seen_q);
      hre_hypothesis grown[$];
      int got_i;
      int got_q;
      foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
      foreach (grown[n])
        if (grown[n].model.step(word, gap, 0, got_i, got_q) == OUT_SHOWN && got_i == seen_i &&
            got_q == seen_q) return 1;
      return 0;
    endfunction

    function void keep(hre_hypothesis h, ref hre_hypothesis kept[$]);
      foreach (kept[m])
        if (kept[m].next == h.next && kept[m].last_delivered == h.last_delivered &&
            kept[m].last_delay == h.last_delay && kept[m].model.same_as(h.model)) return;
      kept.push_back(h);
    endfunction

    function bit settle(hre_hypothesis grown[$], hre_hypothesis kept[$]);
      checked++;
      if (kept.size() == 0) begin
        mismatches++;
        last_report = $sformatf("%s (%0d hypotheses)", last_report, grown.size());
        hypotheses.delete();
        hypotheses.push_back(grown[grown.size() - 1]);
        return 0;
      end
      if (kept.size() > limit) begin
        last_report = $sformatf("%0d open hypotheses, more than the testbench follows", kept.size());
        hypotheses.delete();
        hypotheses.push_back(kept[kept.size() - 1]);
        return 0;
      end
      hypotheses = kept;
      prune();
      return 1;
    endfunction

    // Writes that every hypothesis has passed are dropped
    function void prune();
      int passed;
      passed = hypotheses[0].next;
      foreach (hypotheses[n])
        if (hypotheses[n].next < passed) passed = hypotheses[n].next;
      if (passed < 64) return;
      writes = writes[passed:$];
      foreach (hypotheses[n]) hypotheses[n].next -= passed;
    endfunction

    // Time after which every write sent so far has reached the core
    function longint settled_ps();
      return sender_free_ps + 40 * period_ps;
    endfunction

    // Slots after the last output that would give none, so that a stream ending there leaves
    // slots that no output places. D is the larger of the model's and the one last written.
    function bit tail_hidden(int written_delay);
      hre_model m;
      int d;
      m = hypotheses[hypotheses.size() - 1].model;
      d = m.delay() > written_delay ? m.delay() : written_delay;
      if (d > m.age) return 1;
      return m.hist_missing[(m.written - d) % DEPTH];
    endfunction

    // Whether some history has D in force at the last output
    function bit delay_possible(int delay);
      foreach (hypotheses[n])
        if (hypotheses[n].model.delay() == delay) return 1;
      return 0;
    endfunction

    // D in force at the last output, in the last history
    function int delay_now();
      return hypotheses[hypotheses.size() - 1].model.delay();
    endfunction

    // Error power that some hypothesis holds
    function bit power_possible(int unsigned value);
      foreach (hypotheses[n])
        if (hypotheses[n].model.power == value) return 1;
      return 0;
    endfunction

    function int unsigned power_expected();
      return hypotheses[hypotheses.size() - 1].model.power;
    endfunction
  endclass

endpackage
