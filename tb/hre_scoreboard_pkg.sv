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
  class hre_hypothesis;
    hre_model model;
    int next;

    function hre_hypothesis copy();
      hre_hypothesis h = new();
      h.model = model.copy();
      h.next = next;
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

    function new(longint period_ps, longint ring_ps);
      this.period_ps = period_ps;
      this.ring_ps = ring_ps;
      limit = 400;
      checked = 0;
      mismatches = 0;
      core_reset();
    endfunction

    function void core_reset();
      hre_hypothesis h = new();
      h.model = new();
      h.next = 0;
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
      foreach (grown[n]) begin
        shown = grown[n].model.step(word, gap, restart, got_i, got_q);
        if (n == grown.size() - 1) begin
          expected_i = got_i;
          expected_q = got_q;
          if (shown == OUT_STOPPED) last_report = "no slot may carry a word (CTRL.run 0)";
          else if (shown == OUT_MISSING) last_report = {"no output expected, the delayed entry is missing, ",
                                                        describe(grown[n].model)};
          else last_report = describe(grown[n].model);
        end
        if (shown == OUT_SHOWN && got_i == seen_i && got_q == seen_q) keep(grown[n], kept);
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

      foreach (hypotheses[n]) expand(hypotheses[n].copy(), dem_ps, grown);
      foreach (grown[n])
        if (grown[n].model.step(word, gap, restart, got_i, got_q) == OUT_MISSING) keep(grown[n], kept);
      if (kept.size() == 0) return 0;
      hypotheses = kept;
      return 1;
    endfunction

    function void keep(hre_hypothesis h, ref hre_hypothesis kept[$]);
      foreach (kept[m])
        if (kept[m].next == h.next && kept[m].model.same_as(h.model)) return;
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

    // Missing entries among the last D written, whose slots no output would show after a
    // restart
    function bit delay_line_gapped();
      hre_model m;
      m = hypotheses[hypotheses.size() - 1].model;
      for (int n = 1; n <= m.delay() && n <= m.written; n++)
        if (m.hist_missing[(m.written - n) % DEPTH]) return 1;
      return 0;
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
