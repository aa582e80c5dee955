// Self-checking top-level testbench of the enhancer
module hre_tb;

  // The kit's cell models set a coarser precision for the files after them
  timeunit 1ns;
  timeprecision 1ps;

  import hre_model_pkg::*;
  import hre_scoreboard_pkg::*;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.518;
  bit scan_run = 0;

  // Ports
  logic        clk_core = 0;
  logic        rst_core_n = 1;
  logic        clk_adc = 0;
  logic        rst_adc_n = 1;
  logic        adc_valid = 0;
  logic [71:0] adc_data = '0;
  logic        dem_valid;
  logic [13:0] dem_i;
  logic [13:0] dem_q;
  logic        clk_ring = 0;
  logic        rst_ring_n = 1;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hre dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_adc        (clk_adc),
    .rst_adc_n      (rst_adc_n),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .dem_valid      (dem_valid),
    .dem_i          (dem_i),
    .dem_q          (dem_q),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Timing, in ps
  longint core_ps = 7518;
  longint adc_ps = 8 * 7518;
  longint ring_ps = 50000;
  longint adc_phase_ps = 0;
  longint ring_phase_ps = 0;
  longint scan_ps = 40000;
  bit adc_paused = 0;

  // Minimum reset lengths of the specification
  longint core_reset_ps = 4 * 8 * 7518;
  longint adc_reset_ps = 4 * 8 * 7518;
  longint ring_reset_ps = 4 * 50000;

  // A byte sampled at the edge that ends cycle n is on ring_out in cycle n + 2. The testbench
  // drives and samples on falling edges, so it sees the byte 2 ticks later.
  localparam int RING_FORWARD = 2;

  hre_rng rng = new(1);
  hre_scoreboard board = new(7518, 50000);

  int failures = 0;
  bit finished = 0;

  // Register file as the ring writes it
  int unsigned mirror[16];

  // $realtime is copied before the product, where Verilator 5.046 dropped its fraction
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The first failures are printed in full, the rest only counted
  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, text);
    if (failures == 20) $display("further failures are counted but not printed");
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_ps = longint'(period_ns * 1000.0);
    adc_ps = 8 * core_ps;
    core_reset_ps = 4 * adc_ps;
    adc_reset_ps = 4 * adc_ps;

    // In the scan run the testbench's clk_ring only times the ring driver and monitor
    scan_run = test_name == "scan";
    scan_mode = scan_run;
    if (scan_run) ring_ps = scan_ps;
    rng = new(longint'(seed));
    adc_phase_ps = longint'(rng.below(int'(adc_ps)));
    ring_phase_ps = longint'(rng.below(int'(ring_ps)));
    board = new(core_ps, ring_ps);
  end

  initial begin
    #0.001;
    if (scan_run) wait (0);
    forever begin
      #((core_ps / 2) / 1000.0) clk_core = 1;
      #((core_ps - core_ps / 2) / 1000.0) clk_core = 0;
    end
  end

  initial begin
    #0.001;
    if (scan_run) wait (0);
    #(adc_phase_ps / 1000.0);
    forever begin
      clk_adc = 1;
      #((adc_ps / 2) / 1000.0) clk_adc = 0;
      #((adc_ps - adc_ps / 2) / 1000.0);
      wait (!adc_paused);
    end
  end

  initial begin
    #0.001;
    #(ring_phase_ps / 1000.0);
    forever begin
      clk_ring = 1;
      #((ring_ps / 2) / 1000.0) clk_ring = 0;
      #((ring_ps - ring_ps / 2) / 1000.0);
    end
  end

  // scan_clk rises 5 ns before each falling edge of clk_ring, where the ring driver puts out
  // a byte. The monitor samples 5 ns before the next rise, so a ring clocked on the wrong
  // scan_clk edge shows its bytes a cycle early.
  initial begin
    #0.001;
    if (!scan_run) wait (0);
    forever begin
      @(posedge clk_ring);
      #((ring_ps / 2 - 5000) / 1000.0) scan_clk = 1;
      #((scan_ps / 2) / 1000.0) scan_clk = 0;
    end
  end

  // ADC source
  localparam int WORKLOAD = 2500;
  localparam int SOURCE_FILE = 0;
  localparam int SOURCE_LEAKAGE = 1;
  localparam int SOURCE_EXTREME = 2;
  localparam int SOURCE_TAGGED = 3;

  logic [71:0] workload_adc [WORKLOAD];
  logic [27:0] workload_dem [WORKLOAD];
  bit adc_on = 0;
  int adc_source = SOURCE_LEAKAGE;
  int file_next = 0;
  int previous_h5_i = 0;
  int previous_h5_q = 0;
  int gap_left = 0;
  int driven_file = -1;

  // Every clk_adc edge is an entry, so that gap slots can be named too
  longint adc_time[$];
  logic [71:0] adc_word[$];
  bit adc_gap[$];
  int adc_file[$];

  function automatic int clamp12(int value);
    return int'(saturate(longint'(value), 12));
  endfunction

  function automatic logic [71:0] pack(int wi, int wq, int h3i, int h3q, int h5i, int h5q);
    logic [11:0] field [6];
    field[0] = 12'(clamp12(wi));
    field[1] = 12'(clamp12(wq));
    field[2] = 12'(clamp12(h3i));
    field[3] = 12'(clamp12(h3q));
    field[4] = 12'(clamp12(h5i));
    field[5] = 12'(clamp12(h5q));
    return {field[5], field[4], field[3], field[2], field[1], field[0]};
  endfunction

  // Wanted channel with a small signal, a DC offset and leakage of both references
  function automatic logic [71:0] leakage_word();
    int h3i, h3q, h5i, h5q, wi, wq;
    h3i = rng.between(-1400, 1400);
    h3q = rng.between(-1400, 1400);
    h5i = rng.between(-1400, 1400);
    h5q = rng.between(-1400, 1400);
    wi = rng.between(-120, 120) + 60 + (h3i * 3) / 8 - h3q / 8 + previous_h5_i / 4;
    wq = rng.between(-120, 120) - 40 + (h3q * 3) / 8 + h3i / 8 + previous_h5_q / 4;
    previous_h5_i = h5i;
    previous_h5_q = h5q;
    return pack(wi, wq, h3i, h3q, h5i, h5q);
  endfunction

  function automatic int extreme();
    case (rng.below(4))
      0: return 2047;
      1: return -2048;
      default: return rng.between(-2048, 2047);
    endcase
  endfunction

  function automatic logic [71:0] extreme_word();
    return pack(extreme(), extreme(), extreme(), extreme(), extreme(), extreme());
  endfunction

  // Wanted I carries the word's index and wanted Q its complement
  function automatic logic [71:0] tagged_word();
    logic [11:0] tag;
    tag = 12'(adc_time.size());
    return pack(sign12(tag), sign12(~tag), rng.between(-1400, 1400), rng.between(-1400, 1400),
                rng.between(-1400, 1400), rng.between(-1400, 1400));
  endfunction

  always @(posedge clk_adc) begin
    adc_time.push_back(now_ps());
    adc_word.push_back(adc_data);
    adc_gap.push_back(!adc_valid);
    adc_file.push_back(adc_valid ? driven_file : -1);
  end

  // Words change half a clk_adc period after the edge that samples them. A gap word carries
  // junk, which the design must ignore.
  always @(negedge clk_adc) begin
    if (adc_on && adc_source == SOURCE_FILE && file_next >= WORKLOAD) adc_on = 0;
    driven_file = -1;
    if (adc_on && gap_left > 0) begin
      gap_left--;
      adc_valid <= 0;
      adc_data <= {rng.next(), rng.next(), rng.next()};
    end else if (adc_on) begin
      adc_valid <= 1;
      case (adc_source)
        SOURCE_FILE: begin
          adc_data <= workload_adc[file_next];
          driven_file = file_next;
          file_next++;
        end
        SOURCE_EXTREME: adc_data <= extreme_word();
        SOURCE_TAGGED: adc_data <= tagged_word();
        default: adc_data <= leakage_word();
      endcase
    end else begin
      adc_valid <= 0;
    end
  end

  // Output monitor
  bit judging = 0;
  bit reset_acted = 0;
  bit after_reset = 1;
  bit steady = 0;
  longint latency_min_ps = 0;
  longint latency_max_ps = 0;
  bit latency_known = 0;
  longint last_dem_ps = 0;
  int last_word = -1;
  int outputs = 0;
  int restarts = 0;
  int missing_outputs = 0;
  int first_entries = 0;
  int first_entry = -1;
  bit first_entry_armed = 0;
  string first_entry_cause = "rst_adc_n";

  // First entry after the last exact rst_adc_n release. A stream that starts there can be
  // ended by another reset before its first output, and its slots then still moved the DC
  // estimates.
  int unseen_first = -1;
  int adc_pulses = 0;
  int ring_probes = 0;
  int workload_seen = 0;
  int workload_missing = 0;
  int workload_missing_late = 0;
  longint workload_first_ps = -1;
  longint workload_last_ps = -1;

  // The entry whose slot gives this output, at 49 to 51 core cycles
  function automatic int find_word(longint dem_ps);
    longint latency;
    for (int n = adc_time.size() - 1; n >= 0; n--) begin
      latency = dem_ps - adc_time[n];
      if (latency > 51 * core_ps) return -1;
      if (latency > 49 * core_ps) return n;
    end
    return -1;
  endfunction

  // Entries between two outputs in step with the slots are slots whose delayed entry is
  // missing. If the model can't take them as such, the stream restarted in between.
  function automatic bit pass_missing(int first, int last);
    hre_hypothesis saved[$];
    saved = board.hypotheses;
    for (int n = first; n <= last; n++) begin
      if (!board.pass_slot(last_dem_ps + 8 * core_ps * (n - last_word), adc_word[n], adc_gap[n], 0)) begin
        board.hypotheses = saved;
        return 0;
      end
    end
    for (int n = first; n <= last; n++) begin
      if (adc_file[n] >= 0 && workload_first_ps >= 0) workload_missing_late++;
      if (adc_file[n] >= 0) workload_missing++;
    end
    missing_outputs += last - first + 1;
    return 1;
  endfunction

  // First output of a stream (G3, G4). The first D slots of a stream would read entries of
  // an earlier stream or of the clear, so they give no pulse. The first pulse comes in slot D
  // with the stream's first word, 8D + 49 + phi core cycles (or one more) after that word's
  // clk_adc edge, and its value names the entry as long as no replica is subtracted. A D
  // raised in idle (G4) changes only the number of silent slots.
  bit start_checking = 0;
  int starts_checked = 0;
  int raised_starts = 0;
  int stop_delay = 8;

  // Largest D written since the last output while CTRL.run was 1
  int tail_delay = 8;

  // Entry j as the output shows it without a replica, after DC removal with the given state
  function automatic int wanted_term(int j, int part, int shift, int acc);
    int x;
    x = sign12(adc_word[j][12 * part +: 12]);
    if (shift != 0) x = int'(saturate(longint'(x) - longint'(acc >>> 16), 12));
    return 4 * x;
  endfunction

  function automatic bit is_entry(int j, int seen_i, int seen_q, int shift, int acc_i, int acc_q);
    return seen_i == wanted_term(j, 0, shift, acc_i) && seen_q == wanted_term(j, 1, shift, acc_q);
  endfunction

  // Called before the model takes the output, so that the DC estimates are those that the
  // stream's first sample meets
  function automatic void follow_start(longint t, int k, bit cleared, int seen_i, int seen_q);
    hre_model m;
    int delay;
    int entry;
    int other;
    int shift;
    int mean[2];
    bit plain;
    longint latency;

    if (!start_checking) return;
    m = board.hypotheses[board.hypotheses.size() - 1].model;
    delay = int'(mirror[REG_DELAY]);
    entry = k - delay;
    shift = int'(m.regs[REG_DC] & 32'hF);
    mean = '{m.dc_acc[0], m.dc_acc[1]};
    plain = cleared || delay < WINDOW || (mirror[REG_CTRL] & 32'h6) == 0;

    latency = t - adc_time[entry] - 8 * delay * core_ps;
    if (latency <= 49 * core_ps || latency > 51 * core_ps) begin
      fail($sformatf("first pulse after the start with D = %0d carries entry %0d at 8D + %0.2f core cycles",
                     delay, entry, real'(latency) / real'(core_ps)));
      return;
    end
    if (last_word >= 0 && entry <= last_word) begin
      fail($sformatf("first pulse after the start carries entry %0d, which the stream before read in its slot (last slot %0d)",
                     entry, last_word));
      return;
    end
    if (!plain) return;
    if (is_entry(entry, seen_i, seen_q, shift, mean[0], mean[1])) begin
      starts_checked++;
      if (delay > stop_delay && !cleared) raised_starts++;
      $display("start with D = %0d: %0d silent slots, first pulse at %0.3f ns with the first word at 8D + %0.2f core cycles",
               delay, delay, real'(t) / 1000.0, real'(latency) / real'(core_ps));
      return;
    end
    other = -1;
    for (int j = entry - 8; j <= entry + 8; j++)
      if (j >= 0 && j < adc_time.size() && is_entry(j, seen_i, seen_q, shift, mean[0], mean[1]))
        other = j;
    fail($sformatf("first pulse after the start with D = %0d is (%0d,%0d), not the word of entry %0d%s",
                   delay, seen_i, seen_q, entry,
                   other < 0 ? "" : $sformatf(", but that of entry %0d", other)));
  endfunction

  // Every pulse carries entry k - D, with D in force in slot k. Entries come out in order and
  // once, and between two pulses of a stream only gap entries and the words that a lowered D
  // skips are left out. A raised D silences D2 - D1 slots and resumes with the next unread
  // word, a lowered one resumes at once. While a DELAY write may or may not have reached the
  // core, the histories of the scoreboard hold different D, and saturated outputs can leave
  // several of them open; each history is judged with its own D and its own last entry, and
  // those that break the rule are dropped. The rule is broken when no history keeps it.
  int raised_checked = 0;
  int lowered_checked = 0;
  int silent_slots = 0;

  // Judges slot k in one history and moves it on; returns why it breaks the rule, or ""
  function automatic string follow_one(hre_hypothesis h, int k, bit restart, output bit raised,
                                       output bit lowered);
    int delay;
    int delivered;
    int lost;
    bit gapped;
    string why;

    raised = 0;
    lowered = 0;
    why = "";
    delay = h.model.delay();
    delivered = k - delay;
    if (delivered <= h.last_delivered)
      why = $sformatf("slot %0d with D = %0d carries entry %0d, which came out before or was skipped (last entry out %0d)",
                      k, delay, delivered, h.last_delivered);

    if (why == "" && !restart && h.last_delivered >= 0 && delivered > h.last_delivered) begin
      lost = 0;
      gapped = 0;
      for (int n = h.last_delivered + 1; n < delivered; n++)
        if (adc_gap[n]) gapped = 1;
        else lost++;
      if (delay > h.last_delay && !gapped) begin
        if (k - last_word - 1 != delay - h.last_delay || delivered != h.last_delivered + 1)
          why = $sformatf("D raised from %0d to %0d: %0d silent slots, then entry %0d after entry %0d",
                          h.last_delay, delay, k - last_word - 1, delivered, h.last_delivered);
        else
          raised = 1;
      end else if (delay < h.last_delay && !gapped) begin
        if (k != last_word + 1 || lost != h.last_delay - delay)
          why = $sformatf("D lowered from %0d to %0d: %0d silent slots, then entry %0d after entry %0d",
                          h.last_delay, delay, k - last_word - 1, delivered, h.last_delivered);
        else
          lowered = 1;
      end else if (delay == h.last_delay && lost != 0) begin
        why = $sformatf("%0d words between entries %0d and %0d never came out", lost, h.last_delivered,
                        delivered);
      end
    end

    h.last_delivered = delivered;
    h.last_delay = delay;
    return why;
  endfunction

  function automatic void follow_delivery(int k, bit restart);
    hre_hypothesis kept[$];
    string why;
    bit raised;
    bit lowered;
    bit any_raised;
    bit any_lowered;

    any_raised = 0;
    any_lowered = 0;
    foreach (board.hypotheses[n]) begin
      why = follow_one(board.hypotheses[n], k, restart, raised, lowered);
      if (why == "") begin
        board.keep(board.hypotheses[n], kept);
        any_raised |= raised;
        any_lowered |= lowered;
      end
    end
    // With no history left, the set stays as it is, each moved on to this slot
    if (kept.size() == 0) fail(why);
    else board.hypotheses = kept;
    if (any_raised) raised_checked++;
    if (any_lowered) lowered_checked++;
    if (restart) silent_slots += board.delay_now();
  endfunction

  function automatic void take_output();
    longint t;
    longint latency;
    int k;
    bit restart;
    int seen_i;
    int seen_q;
    bit cleared;
    bit matched;
    int first;

    t = now_ps() - (core_ps - core_ps / 2);
    seen_i = int'($signed(dem_i));
    seen_q = int'($signed(dem_q));
    cleared = after_reset;

    k = find_word(t);
    if (k < 0) begin
      fail($sformatf("output (%0d,%0d) has no clk_adc edge 49 to 51 core cycles before it",
                     seen_i, seen_q));
      return;
    end
    latency = t - adc_time[k];
    if (!latency_known) begin
      latency_min_ps = latency;
      latency_max_ps = latency;
      latency_known = 1;
      $display("latency from adc_valid to dem_valid: 8D + %0.2f core cycles",
               real'(latency) / real'(core_ps));
    end
    if (latency < latency_min_ps) latency_min_ps = latency;
    if (latency > latency_max_ps) latency_max_ps = latency;
    if (latency_max_ps - latency_min_ps > core_ps)
      fail($sformatf("latency moved to %0.1f cycles, range now %0.1f to %0.1f",
                     real'(latency) / real'(core_ps), real'(latency_min_ps) / real'(core_ps),
                     real'(latency_max_ps) / real'(core_ps)));

    restart = after_reset;
    if (!after_reset) begin
      if (k <= last_word) begin
        fail($sformatf("entry %0d comes out after entry %0d, so a word was replayed", k, last_word));
        return;
      end
      if (t - last_dem_ps != 8 * core_ps * (k - last_word)) restart = 1;
      else if (k > last_word + 1) restart = !pass_missing(last_word + 1, k - 1);
      if (restart && steady)
        fail($sformatf("entry %0d after entry %0d: the outputs lost step with an unbroken ADC stream",
                       k, last_word));
    end
    if (restart) begin
      restarts++;
      $display("restart %0d at %0.3f ns: slot of entry %0d, latency 8D + %0.2f cycles, %0d ps after the last output",
               restarts, $realtime, k, real'(latency) / real'(core_ps), t - last_dem_ps);
    end
    after_reset = 0;

    if (restart) follow_start(t, k, cleared, seen_i, seen_q);
    if (restart && !cleared && board.tail_hidden(tail_delay))
      fail("the stream before this start may have ended in slots without output, which the testbench can't place");
    if (restart) begin
      if (unseen_first <= last_word) unseen_first = -1;
      matched = board.check_start(t, k, adc_time, adc_word, adc_gap, unseen_first, seen_i, seen_q);
      unseen_first = -1;
    end
    else begin
      matched = board.check(t, adc_word[k], adc_gap[k], 0, seen_i, seen_q);
    end
    if (!matched)
      fail($sformatf("output %0d (slot of entry %0d, %s) seen (%0d,%0d) expected (%0d,%0d): %s", outputs, k,
                     adc_gap[k] ? "gap" : "word", seen_i, seen_q, board.expected_i,
                     board.expected_q, board.last_report));
    follow_delivery(k, restart);

    // The silent slots of a start carry workload words too
    if (restart && test_name == "workload")
      for (int n = k - board.delay_now(); n < k; n++)
        if (n >= 0 && adc_file[n] >= 0) workload_missing++;

    if (restart && first_entry >= 0) begin
      first = k - board.delay_now();
      if (!board.delay_possible(k - first_entry))
        fail($sformatf("the first word after %s is entry %0d, not %0d", first_entry_cause, first,
                       first_entry));
      else
        first_entries++;
      first_entry = -1;
      first_entry_armed = 0;
    end

    if (test_name == "workload" && adc_file[k] >= 0) begin
      if (workload_dem[adc_file[k]][13:0] !== dem_i || workload_dem[adc_file[k]][27:14] !== dem_q)
        fail($sformatf("workload output %0d seen (%0d,%0d) file (%0d,%0d)", adc_file[k], seen_i,
                       seen_q, int'($signed(workload_dem[adc_file[k]][13:0])),
                       int'($signed(workload_dem[adc_file[k]][27:14]))));
      if (workload_first_ps < 0) workload_first_ps = t;
      workload_last_ps = t;
      workload_seen++;
    end

    stop_delay = board.delay_now();
    tail_delay = int'(mirror[REG_DELAY]);
    last_dem_ps = t;
    last_word = k;
    outputs++;
  endfunction

  longint last_pulse_ps = -1;
  longint recent_pulses[$];
  logic [13:0] held_i = '0;
  logic [13:0] held_q = '0;
  bit core_was_low = 0;

  // Reset checks start one sample after the assertion, which may fall on this very edge
  always @(negedge clk_core) begin
    if (reset_acted && !rst_core_n && core_was_low) begin
      if (dem_valid || dem_i != 0 || dem_q != 0)
        fail($sformatf("dem_valid %0b dem (%0d,%0d) while rst_core_n is asserted", dem_valid,
                       $signed(dem_i), $signed(dem_q)));
      held_i = '0;
      held_q = '0;
    end else if (reset_acted && !rst_core_n) begin
      held_i = '0;
      held_q = '0;
    end else if (reset_acted && !dem_valid && (dem_i !== held_i || dem_q !== held_q)) begin
      fail($sformatf("dem changed from (%0d,%0d) to (%0d,%0d) without dem_valid",
                     $signed(held_i), $signed(held_q), $signed(dem_i), $signed(dem_q)));
      held_i = dem_i;
      held_q = dem_q;
    end
    if (rst_core_n && dem_valid) begin
      last_pulse_ps = now_ps() - (core_ps - core_ps / 2);
      recent_pulses.push_back(last_pulse_ps);
      if (recent_pulses.size() > 32) void'(recent_pulses.pop_front());
      held_i = dem_i;
      held_q = dem_q;
      if (judging) take_output();
    end
    core_was_low = !rst_core_n;
  end

  task automatic wait_outputs(int count);
    int target;
    target = outputs + count;
    while (outputs < target && !finished) @(negedge clk_core);
  endtask

  task automatic wait_ns(real value);
    #(value);
  endtask

  // Tagged outputs. With DC removal and both cancellers off, dem is exactly 4 w(s-D), so
  // each output names its word. Words may be dropped only once drops_allowed is set, and
  // words that arrive after restart_ps must come out at the stated latency.
  bit tag_checking = 0;
  bit drops_allowed = 0;
  int tag_outputs = 0;
  int tag_last = -1;
  int dropped = 0;
  int restarted_outputs = 0;
  longint restart_ps = 0;

  function automatic void take_tagged();
    longint t;
    longint latency;
    int k;
    int delay;

    t = now_ps() - (core_ps - core_ps / 2);
    if (dem_i[1:0] != 0 || dem_q[1:0] != 0 || dem_q[13:2] != ~dem_i[13:2]) begin
      fail($sformatf("output (%0d,%0d) is not a tagged word", $signed(dem_i), $signed(dem_q)));
      return;
    end

    k = adc_time.size() - 1;
    k -= (k - int'(dem_i[13:2])) & 12'hFFF;
    if (k <= tag_last)
      fail($sformatf("word %0d comes out after word %0d, so a word was replayed or reordered",
                     k, tag_last));
    if (tag_last >= 0 && k > tag_last + 1) begin
      dropped += k - tag_last - 1;
      if (!drops_allowed || (restart_ps > 0 && adc_time[tag_last] >= restart_ps))
        fail($sformatf("words %0d to %0d were dropped", tag_last + 1, k - 1));
    end

    if (restart_ps > 0 && t > restart_ps && adc_time[k] < restart_ps)
      fail($sformatf("word %0d, taken before rst_adc_n, comes out after it", k));
    if (restart_ps > 0 && adc_time[k] >= restart_ps) begin
      delay = int'(mirror[REG_DELAY]);
      latency = t - adc_time[k] - 8 * delay * core_ps;
      if (latency <= 49 * core_ps || latency > 51 * core_ps)
        fail($sformatf("word %0d after rst_adc_n comes out at 8D + %0.2f cycles", k,
                       real'(latency) / real'(core_ps)));
      restarted_outputs++;
    end

    tag_last = k;
    tag_outputs++;
  endfunction

  always @(negedge clk_core) begin
    if (tag_checking && rst_core_n && dem_valid) take_tagged();
  end

  task automatic wait_tagged(int count);
    int target;
    target = tag_outputs + count;
    while (tag_outputs < target && !finished) @(negedge clk_core);
  endtask

  // Register ring driver and monitor
  class ring_frame;
    byte unsigned sent[6];
    byte unsigned expected[6];
    bit checked[6];
    bit write;
    bit served;
    int hop;
    int addr;
    int unsigned data;
    bit ours;
    bit accepted;
    int length = 6;
    longint tick;
    bit done;
    bit dropped;
    int unsigned seen_data;
    bit snap_checked;
    int unsigned snap_expected;
    int snap;
  endclass

  bit ring_ready = 0;
  ring_frame tx_queue[$];
  ring_frame tx_frame = null;
  ring_frame rx_queue[$];
  int rx_byte = 0;
  int unsigned rx_data = 0;
  int forward_errors = 0;
  int frames_done = 0;

  function automatic longint ring_tick();
    return (now_ps() - ring_phase_ps + ring_ps / 4) / ring_ps;
  endfunction

  function automatic void mirror_reset();
    foreach (mirror[a]) mirror[a] = reset_value(a);
  endfunction

  function automatic int unsigned register_value(int addr);
    if (addr < 16) return mirror[addr];
    return 0;
  endfunction

  function automatic bit readable(int addr);
    return addr != REG_STATUS && addr != REG_ERRPOW;
  endfunction

  function automatic ring_frame make_frame(bit write, int addr, int unsigned data, int hop,
                                           bit served);
    ring_frame f;
    f = new();
    f.write = write;
    f.served = served;
    f.hop = hop;
    f.addr = addr;
    f.data = data;
    f.ours = !served && hop == 0;
    f.sent[0] = {write, served, 6'(hop)};
    f.sent[1] = 8'(addr);
    for (int b = 0; b < 4; b++) f.sent[2 + b] = data[8 * b +: 8];
    f.expected = f.sent;
    f.checked = '{1, 1, 1, 1, 1, 1};
    if (f.ours) f.expected[0] = {write, 1'b1, 6'd0};
    else if (!served) f.expected[0] = {write, 1'b0, 6'(hop - 1)};
    f.done = 0;
    f.dropped = 0;
    return f;
  endfunction

  // Frames go out one byte per falling edge, back to back while any wait
  task automatic drive_byte(ring_frame f, int index);
    int unsigned value;
    ring_in_valid <= 1;
    ring_in_data <= f.sent[index];
    if (index == 0) begin
      f.tick = ring_tick();
      f.accepted = ring_ready;
      if (ring_ready) rx_queue.push_back(f);
      else f.dropped = 1;
    end
    if (!ring_ready) f.accepted = 0;

    // A write forwards its stored value, a read the value when byte 1 arrives
    if (index == 0 && f.ours && f.write) begin
      if (f.addr == REG_ID) value = ID_VALUE;
      else if (is_core_register(f.addr)) value = stored_value(f.addr, f.data);
      else value = 0;
      for (int b = 0; b < 4; b++) begin
        f.expected[2 + b] = value[8 * b +: 8];
        f.checked[2 + b] = readable(f.addr);
      end
    end
    if (index == 1 && f.ours && !f.write && (f.addr == REG_STATUS || f.addr == REG_ERRPOW))
      fork
        snapshot_seen(f);
      join_none
    if (index == 1 && f.ours && !f.write) begin
      value = register_value(f.addr);
      for (int b = 0; b < 4; b++) begin
        f.expected[2 + b] = value[8 * b +: 8];
        f.checked[2 + b] = readable(f.addr);
      end
    end
    if (index == 5 && f.ours && f.write && f.accepted && is_core_register(f.addr)) begin
      mirror[f.addr] = stored_value(f.addr, f.data);
      if (f.addr == REG_DELAY && mirror[REG_CTRL][0] && int'(mirror[REG_DELAY]) > tail_delay)
        tail_delay = int'(mirror[REG_DELAY]);
      board.push(f.addr, mirror[f.addr], now_ps() + ring_ps / 2, 2 * ring_ps);
    end
  endtask

  initial begin
    ring_frame f;
    forever begin
      @(negedge clk_ring);
      if (tx_queue.size() == 0) begin
        ring_in_valid <= 0;
        ring_in_data <= '0;
      end else begin
        f = tx_queue.pop_front();
        tx_frame = f;
        for (int index = 0; index < f.length; index++) begin
          if (index > 0) @(negedge clk_ring);
          drive_byte(f, index);
        end
        tx_frame = null;

        // A frame cut short is ended by a cycle with ring_in_valid low
        if (f.length < 6) begin
          @(negedge clk_ring);
          ring_in_valid <= 0;
          ring_in_data <= '0;
        end
      end
    end
  end

  bit ring_was_low = 0;

  always @(negedge clk_ring) begin
    ring_frame f;
    longint tick;
    bit was_low;
    tick = ring_tick();
    if (scan_run) #((scan_ps - 10000) / 1000.0);
    was_low = ring_was_low;
    ring_was_low = !rst_ring_n;
    if (reset_acted && !ring_out_valid && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data %02h while ring_out_valid is low", ring_out_data));
    if (reset_acted && !rst_ring_n) begin
      if (ring_out_valid && was_low) fail("ring_out_valid while rst_ring_n is asserted");
    end else if (reset_acted) begin
      f = rx_queue.size() > 0 ? rx_queue[0] : null;
      if (ring_out_valid) begin
        if (f == null) begin
          fail($sformatf("ring_out byte %02h with no frame in flight", ring_out_data));
        end else begin
          // A byte out of step is reported and still checked, so that the run goes on
          if (tick != f.tick + rx_byte + RING_FORWARD) forward_errors++;
          if (tick != f.tick + rx_byte + RING_FORWARD && forward_errors <= 3)
            fail($sformatf("ring_out byte %0d of frame to %02h came %0d ticks after it was driven, not %0d",
                           rx_byte, f.addr, tick - f.tick - rx_byte, RING_FORWARD));
          if (f.checked[rx_byte] && ring_out_data !== f.expected[rx_byte])
            fail($sformatf("ring_out byte %0d of %s to %02h (hop %0d served %0b): %02h, expected %02h",
                           rx_byte, f.write ? "write" : "read", f.addr, f.hop, f.served,
                           ring_out_data, f.expected[rx_byte]));
          if (rx_byte >= 2) rx_data[8 * (rx_byte - 2) +: 8] = ring_out_data;
          rx_byte++;
          if (rx_byte == f.length) begin
            f.seen_data = rx_data;
            if (f.snap_checked && f.seen_data !== f.snap_expected)
              fail($sformatf("register %02h reads %08h, but the snapshot it sees (%s) holds %08h",
                             f.addr, f.seen_data, snapshot_name(f.snap), f.snap_expected));
            f.done = 1;
            frames_done++;
            void'(rx_queue.pop_front());
            rx_byte = 0;
          end
        end
      end else if (f != null && tick >= f.tick + rx_byte + RING_FORWARD) begin
        fail($sformatf("ring_out byte %0d of frame to %02h missing", rx_byte, f.addr));
        void'(rx_queue.pop_front());
        f.dropped = 1;
        rx_byte = 0;
      end
    end
  end

  // Status snapshot timing. The core takes {STATUS, ERRPOW} at a clk_core edge and the ring
  // holds it from the fourth clk_ring edge after, and the next one is taken at the third
  // clk_core edge after that. Both resets restart the exchange. This follows the exchange at
  // the ports, so that reads near a reset can be checked to the exact clk_ring cycle. A
  // snapshot is named by the core cycle that took it: SNAP_ZERO for a value taken in reset
  // or one that a reset cleared, n for the n-th clk_core edge after rst_core_n was seen
  // released, SNAP_OLD for one taken before the last core reset.
  localparam int SNAP_OLD = -2;
  localparam int SNAP_ZERO = -1;

  logic [1:0] snap_core_sync = '0;
  logic [1:0] snap_ring_sync = '0;
  bit snap_core_up = 0;
  bit snap_ring_up = 0;
  logic [1:0] snap_ring_alive = '0;
  logic [1:0] snap_ack_synced = '0;
  bit snap_request = 0;
  int snap_word = SNAP_OLD;
  longint snap_word_ps = -1;
  int snap_cycle = 0;
  logic [1:0] snap_core_alive = '0;
  logic [2:0] snap_request_synced = '0;
  bit snap_ack = 0;
  int snap_held = SNAP_ZERO;
  longint snap_held_ps = -1;
  longint snap_core_edge_ps = -1;
  longint snap_unsure_until_ps = 0;
  longint ring_edge_ps = -1;

  // Edges of the two clocks at one instant leave the order of events to the simulator, so
  // the exact checks pause for a while after one
  always @(posedge clk_ring) begin
    ring_edge_ps = now_ps();
    if (ring_edge_ps == snap_core_edge_ps) snap_unsure_until_ps = now_ps() + 4000000;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snap_core_sync <= '0;
      snap_core_up <= 0;
      snap_ring_alive <= '0;
      snap_ack_synced <= '0;
      snap_request <= 0;
      snap_cycle <= 0;
    end else if (!snap_core_sync[1]) begin
      snap_core_sync <= {snap_core_sync[0], 1'b1};
    end else begin
      snap_cycle <= snap_cycle + 1;
      snap_core_up <= 1;
      snap_ring_alive <= {snap_ring_alive[0], snap_ring_up};
      snap_ack_synced <= {snap_ack_synced[0], snap_ack};
      if (!snap_ring_alive[1]) snap_request <= 0;
      else if (snap_request == snap_ack_synced[1]) snap_request <= !snap_request;
    end
  end

  // The word has no reset and follows the core whenever the exchange is idle
  always @(posedge clk_core) begin
    snap_core_edge_ps = now_ps();
    if (snap_core_edge_ps == ring_edge_ps) snap_unsure_until_ps = now_ps() + 4000000;
    if (snap_request == snap_ack_synced[1]) begin
      snap_word <= !rst_core_n || !snap_core_sync[1] ? SNAP_ZERO : snap_cycle + 1;
      snap_word_ps <= now_ps();
    end
  end

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      snap_ring_sync <= '0;
      snap_ring_up <= 0;
      snap_core_alive <= '0;
      snap_request_synced <= '0;
      snap_ack <= 0;
      snap_held <= SNAP_ZERO;
      snap_held_ps <= -1;
    end else if (!snap_ring_sync[1]) begin
      snap_ring_sync <= {snap_ring_sync[0], 1'b1};
    end else begin
      snap_ring_up <= 1;
      snap_core_alive <= {snap_core_alive[0], snap_core_up};
      snap_request_synced <= {snap_request_synced[1:0], snap_request};
      snap_ack <= snap_request_synced[2];
      if (!snap_core_alive[1]) begin
        snap_held <= SNAP_ZERO;
        snap_held_ps <= -1;
      end else if (snap_request_synced[2] != snap_ack) begin
        snap_held <= snap_word;
        snap_held_ps <= snap_word_ps;
      end
    end
  end

  // A core reset turns every snapshot taken before it into an old one
  always @(negedge rst_core_n) begin
    if (snap_word >= 0) snap_word = SNAP_OLD;
  end

  function automatic string snapshot_name(int snap);
    if (snap == SNAP_ZERO) return "cleared";
    if (snap == SNAP_OLD) return "taken before the core reset";
    return $sformatf("taken %0d clk_core edges after the core reset", snap);
  endfunction

  // The value is known while the core is in reset (0) and during the coefficient clear,
  // which starts at the first edge after the release (STATUS 01, ERRPOW 0)
  function automatic bit snapshot_known(int snap, int addr, output int unsigned value);
    value = 0;
    if (snap == SNAP_ZERO || snap == 1) return 1;
    if (snap >= 2 && snap <= 200) begin
      value = addr == REG_STATUS ? 32'h01 : 32'h00;
      return 1;
    end
    return 0;
  endfunction

  // Snapshot that a read's byte 1 sees, at the clk_ring edge after it is sampled
  task automatic snapshot_seen(ring_frame f);
    repeat (2) @(posedge clk_ring);
    f.snap = snap_held;
    f.snap_checked = !scan_run && now_ps() > snap_unsure_until_ps &&
                     snapshot_known(f.snap, f.addr, f.snap_expected);
    if (f.snap_checked) snapshot_checks++;
  endtask

  // A read of STATUS whose byte 1 is taken one clk_ring edge before the first snapshot
  // after a core reset arrives, and one right after it, so that the first arrival is seen
  // to the exact cycle.
  int snapshot_checks = 0;
  int snapshot_edges = 0;

  task automatic status_at_first_snapshot();
    ring_frame ahead;
    ring_frame behind;
    while (rst_core_n && snap_cycle < 3) @(posedge clk_core);
    if (!rst_core_n || !ring_ready || scan_run) return;
    @(posedge clk_ring);
    #0.001;
    if (tx_queue.size() != 0 || tx_frame != null || !ring_ready) return;
    ahead = make_frame(0, REG_STATUS, 0, 0, 0);
    behind = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(ahead);
    ring_post(behind);
    ring_wait(behind);
    if (ahead.snap_checked && behind.snap_checked && ahead.snap == SNAP_ZERO && behind.snap >= 2)
      snapshot_edges++;
  endtask

  task automatic ring_post(ring_frame f);
    tx_queue.push_back(f);
  endtask

  task automatic ring_wait(ring_frame f);
    while (!f.done && !f.dropped && !finished) @(negedge clk_ring);
  endtask

  task automatic ring_write(int addr, int unsigned data);
    ring_frame f = make_frame(1, addr, data, 0, 0);
    ring_post(f);
    ring_wait(f);
  endtask

  task automatic ring_read(int addr, output int unsigned value);
    ring_frame f = make_frame(0, addr, 0, 0, 0);
    ring_post(f);
    ring_wait(f);
    value = f.seen_data;
  endtask

  task automatic ring_expect(int addr, int unsigned value, string what);
    int unsigned seen;
    ring_read(addr, seen);
    if (seen !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr,
                                       seen, value));
  endtask

  // Resets
  task automatic drop_ring_frames();
    foreach (rx_queue[n]) rx_queue[n].dropped = 1;
    rx_queue.delete();
    rx_byte = 0;
  endtask

  task automatic core_reset_assert();
    rst_core_n = 0;
    first_entry = -1;
    first_entry_armed = 0;
    judging = 0;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    fork
      status_at_first_snapshot();
    join_none
    board.core_reset();
    for (int a = REG_CTRL; a <= REG_DC; a++)
      board.push(a, mirror[a], now_ps(), 4 * ring_ps);
    after_reset = 1;
    judging = 1;
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 0;
    first_entry = -1;
    first_entry_armed = 0;
    ring_ready = 0;
    drop_ring_frames();
    board.make_optional(now_ps());
    mirror_reset();
  endtask

  // The ring port takes frames from the third clk_ring edge after the release. With probe
  // set, a lone header byte is sampled at the second edge, where the node must still ignore
  // it.
  bit ring_probe = 0;

  task automatic ring_reset_release();
    rst_ring_n = 1;
    for (int a = REG_CTRL; a <= REG_DC; a++)
      board.push(a, mirror[a], now_ps(), 4 * ring_ps);
    fork
      ring_port_opens(ring_probe);
    join_none
  endtask

  task automatic ring_port_opens(bit probe);
    ring_frame f;
    @(posedge clk_ring);
    #1;
    if (probe && tx_queue.size() == 0 && tx_frame == null) begin
      f = make_frame(1, REG_BAND, 0, 0, 0);
      f.length = 1;
      ring_post(f);
      ring_probes++;
    end
    @(posedge clk_ring);
    #1;
    ring_ready = 1;
  endtask

  task automatic pulse_core_reset();
    core_reset_assert();
    #(core_reset_ps / 1000.0);
    core_reset_release();
  endtask

  // With exact set, the core streams and keeps its enable high, so the writer's first entry
  // after the release is the word of the sixth clk_adc edge
  task automatic pulse_adc_reset(bit exact = 0);
    adc_pulses++;
    rst_adc_n = 0;
    first_entry = -1;
    first_entry_armed = 0;
    #(adc_reset_ps / 1000.0);
    rst_adc_n = 1;
    if (exact)
      fork
        expect_first_entry();
      join_none
  endtask

  task automatic expect_first_entry();
    longint release_ps;
    int pulse;
    release_ps = now_ps();
    pulse = adc_pulses;
    first_entry_armed = 1;
    first_entry_cause = "rst_adc_n";
    repeat (6) @(posedge clk_adc);
    #0.001;

    // A release on a clk_adc edge leaves the count to the order of events
    if (pulse == adc_pulses && adc_time[adc_time.size() - 6] > release_ps + 1 &&
        adc_time[adc_time.size() - 7] < release_ps - 1) begin
      unseen_first = adc_time.size() - 1;
      if (first_entry_armed) first_entry = adc_time.size() - 1;
    end
  endtask

  task automatic pulse_ring_reset();
    ring_reset_assert();
    #(ring_reset_ps / 1000.0);
    ring_reset_release();
  endtask

  // Every reset together, each at its minimum length
  task automatic reset_together();
    fork
      begin
        core_reset_assert();
        #(core_reset_ps / 1000.0);
        core_reset_release();
      end
      begin
        rst_adc_n = 0;
        #(adc_reset_ps / 1000.0);
        rst_adc_n = 1;
      end
      begin
        ring_reset_assert();
        #(ring_reset_ps / 1000.0);
        ring_reset_release();
      end
    join
  endtask

  // Power-up: the design starts from any state, so nothing is judged before this
  task automatic power_up();
    mirror_reset();
    #1;
    reset_together();
    reset_acted = 1;
    wait (ring_ready);
  endtask

  task automatic wait_clear();
    int unsigned status;
    #2000;
    for (int n = 0; n < 20; n++) begin
      ring_read(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS.clear_busy still set 10 us after the reset");
  endtask

  task automatic configure(int unsigned dc, int unsigned lms, int unsigned delay,
                           int unsigned band, int unsigned h3_mask, int unsigned h5_mask,
                           int unsigned ctrl);
    ring_write(REG_DC, dc);
    ring_write(REG_LMS, lms);
    ring_write(REG_DELAY, delay);
    ring_write(REG_BAND, band);
    ring_write(REG_H3MASK, h3_mask);
    ring_write(REG_H5MASK, h5_mask);
    ring_write(REG_CTRL, ctrl);
  endtask

  // The first word after the ADC starts gives the latency reference
  task automatic start_adc(int source);
    adc_source = source;
    adc_on = 1;
  endtask

  // A register change in mid-traffic, with time for its window to close
  task automatic retune(int addr, int unsigned data);
    ring_write(addr, data);
    #1500;
  endtask

  task automatic check_power(string what);
    int unsigned value;
    ring_read(REG_ERRPOW, value);
    if (!board.power_possible(value))
      fail($sformatf("%s: ERRPOW reads %08h, model holds %08h", what, value,
                     board.power_expected()));
  endtask

  task automatic check_status(int unsigned mask, int unsigned value, string what);
    int unsigned seen;
    ring_read(REG_STATUS, seen);
    if ((seen & mask) !== value)
      fail($sformatf("%s: STATUS reads %02h, expected %02h under mask %02h", what, seen, value,
                     mask));
  endtask

  // Runs

  // Sustained workload from the vector files, all regions on (R12, S4)
  task automatic load_workload();
    int handle;
    int lines;
    string text;

    handle = $fopen("tests/cases/workload_adc.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/workload_adc.hex can't be read");
      return;
    end
    lines = 0;
    while ($fgets(text, handle) > 0) if (text.len() > 1) lines++;
    $fclose(handle);
    handle = $fopen("tests/cases/workload_dem.hex", "r");
    if (handle == 0 || lines != WORKLOAD) begin
      fail($sformatf("workload files missing or short (%0d ADC words)", lines));
      return;
    end
    $fclose(handle);
    $readmemh("tests/cases/workload_adc.hex", workload_adc);
    $readmemh("tests/cases/workload_dem.hex", workload_dem);
  endtask

  // The front end streams gap slots until the first word, so the outputs of the first words
  // whose delayed entries are those gaps are missing. The figure spans the outputs seen,
  // which must follow each other without a break.
  task automatic run_workload();
    wait_outputs(1);
    steady = 1;
    while (workload_seen + workload_missing < WORKLOAD && !finished) @(negedge clk_core);

    // The gap slots after the last word still show D outputs, so ERRPOW settles later
    #3000;
    if (workload_seen + workload_missing != WORKLOAD)
      fail($sformatf("%0d of %0d workload outputs seen and %0d missing", workload_seen, WORKLOAD,
                     workload_missing));
    if (workload_missing_late != 0)
      fail($sformatf("%0d workload outputs missing after the first one", workload_missing_late));
    $display("%0d workload outputs, the first %0d missing behind the gap slots before the first word",
             workload_seen, workload_missing);
    $display("latency with D = 24: %0.2f core cycles",
             real'(latency_min_ps + 24 * 8 * core_ps) / real'(core_ps));
    $display("FIGURE cycles_per_output %0.3f",
             real'(workload_last_ps - workload_first_ps) / real'(core_ps) / real'(workload_seen - 1));
    check_power("after the workload");
  endtask

  // Idle with every regional gate closed and the ADC still running, for idle power (S3)
  task automatic run_idle();
    wait_outputs(150);
    check_status(32'h0F, 32'h0E, "running");
    ring_write(REG_CTRL, 32'h06);
    #3000;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    check_status(32'h1F, 32'h00, "idle");
    check_power("idle");
    #20000;
    check_power("end of idle");
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    ring_write(REG_CTRL, 32'h07);
    wait_outputs(60);
  endtask

  // Retunes across the H5 edge (bands 7 and 8) and the H3 edge (15 and 16) (R2, R11, S1)
  task automatic run_retune();
    int bands[13] = '{6, 7, 8, 7, 9, 15, 16, 17, 16, 15, 8, 7, 6};
    wait_outputs(80);
    steady = 1;
    foreach (bands[n]) begin
      ring_write(REG_BAND, bands[n]);
      wait_outputs(60);
    end
    check_status(32'h0F, 32'h0E, "back in band 6");
  endtask

  // Freeze and unfreeze each canceller in mid-traffic (R1)
  task automatic run_freeze();
    wait_outputs(80);
    steady = 1;
    ring_write(REG_CTRL, 32'h0F);
    wait_outputs(60);
    ring_write(REG_CTRL, 32'h1F);
    wait_outputs(60);
    ring_write(REG_BAND, 9);
    wait_outputs(40);
    ring_write(REG_BAND, 2);
    wait_outputs(60);
    ring_write(REG_CTRL, 32'h17);
    wait_outputs(60);
    ring_write(REG_CTRL, 32'h07);
    wait_outputs(60);
  endtask

  // Band, mask and freeze writes during the clear, then every coefficient seen as zero (R3)
  task automatic run_clear();
    wait_outputs(100);
    retune(REG_BAND, 5);
    wait_outputs(60);
    retune(REG_BAND, 31);
    wait_outputs(60);

    pulse_core_reset();
    #300;
    check_status(32'h01, 32'h01, "during the clear");
    ring_write(REG_BAND, 20);
    ring_write(REG_H5MASK, 32'h0000_FFFF);
    ring_write(REG_CTRL, 32'h1F);
    wait_outputs(40);
    retune(REG_H5MASK, 32'hFFFF_FFFF);
    wait_outputs(30);
    ring_write(REG_CTRL, 32'h07);
    for (int b = 0; b < BANDS; b++) begin
      ring_write(REG_BAND, b);
      wait_outputs(45);
    end
  endtask

  // Resets in mid-traffic, each at its minimum length, alone and all together, asserted in
  // each core cycle of the four transfers between clocks (R4, S2)
  localparam int RESET_CORE = 0;
  localparam int RESET_ADC = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_ALL = 3;
  localparam int TRANSFER_WORD = 0;
  localparam int TRANSFER_ENABLE = 1;
  localparam int TRANSFER_WRITE = 2;
  localparam int TRANSFER_SNAPSHOT = 3;

  string reset_names[4] = '{"rst_core_n", "rst_adc_n", "rst_ring_n", "all resets"};
  int reset_hits[4][4];
  int first_writes[4];

  // One reset and the access in the first cycle that its port accepts after it
  task automatic reset_in_traffic(int kind, int transfer);
    reset_hits[kind][transfer]++;
    case (kind)
      RESET_CORE: pulse_core_reset();
      RESET_ADC: pulse_adc_reset(1);
      RESET_RING: begin
        ring_probe = 1;
        pulse_ring_reset();
        ring_probe = 0;
        first_ring_write(kind);
      end
      default: begin
        ring_probe = 1;
        reset_together();
        ring_probe = 0;
        first_ring_write(kind);
      end
    endcase

    // The resend must have landed before the next reset, or the open hypotheses multiply
    if (now_ps() < board.settled_ps()) #((board.settled_ps() - now_ps()) / 1000.0);
    wait_outputs(3);
  endtask

  // After rst_ring_n the register file holds CTRL.run = 0, so the frame taken at the first
  // edge that the port accepts turns the run on again
  task automatic first_ring_write(int kind);
    wait (ring_ready);
    ring_write(REG_CTRL, 32'h07);
    first_writes[kind]++;
  endtask

  task automatic snapshot_load_probe();
    longint request_ps;
    longint load_ps;
    longint edge_ps;
    @(snap_request);
    request_ps = now_ps();
    if (ring_edge_ps >= request_ps) return;
    load_ps = ring_edge_ps + 4 * ring_ps;
    edge_ps = request_ps + ((load_ps - 1 - request_ps) / core_ps) * core_ps;
    fork
      read_at_snapshot_load();
    join_none
    #((edge_ps - core_ps / 2 - now_ps()) / 1000.0);
    reset_in_traffic(RESET_CORE, TRANSFER_SNAPSHOT);
  endtask

  task automatic read_at_snapshot_load();
    ring_frame f;
    repeat (2) @(posedge clk_ring);
    #0.001;
    if (tx_queue.size() != 0 || tx_frame != null || !ring_ready) return;
    f = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(f);
  endtask

  // A random point in the middle half of a core cycle
  task automatic mid_cycle();
    #((core_ps / 4 + rng.below(int'(core_ps / 2))) / 1000.0);
  endtask

  task automatic run_resets();
    ring_frame f;
    int unsigned mu;
    wait_outputs(40);

    // FIFO word: each core cycle of a clk_adc period
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        @(posedge clk_adc);
        repeat (offset) @(posedge clk_core);
        mid_cycle();
        reset_in_traffic(kind, TRANSFER_WORD);
      end

    // FIFO enable handshake, started by a release of rst_adc_n: each core cycle of the six
    // clk_adc cycles that the writer takes to acknowledge and write
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 48; offset++) begin
        pulse_adc_reset(1);
        repeat (offset) @(posedge clk_core);
        mid_cycle();
        reset_in_traffic(kind, TRANSFER_ENABLE);
      end

    // Register write: each core cycle from the edge that takes byte 5 through the transfer
    // to the core and its acknowledge
    mu = 7;
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 48; offset++) begin
        mu = mu == 7 ? 8 : 7;
        f = make_frame(1, REG_LMS, mu, 0, 0);
        ring_post(f);
        while (tx_frame != f) @(negedge clk_ring);
        repeat (5) @(negedge clk_ring);
        @(posedge clk_ring);
        repeat (offset) @(posedge clk_core);
        mid_cycle();
        reset_in_traffic(kind, TRANSFER_WRITE);
      end

    // Status snapshot: each core cycle from one request to the next. A read takes the value
    // at the fourth clk_ring edge after the request, where the ring loads the snapshot, so a
    // core reset in the cycles before shows whether the word was already cleared.
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset < 32; offset++) begin
        @(snap_request);
        if (kind == RESET_CORE)
          fork
            read_at_snapshot_load();
          join_none
        repeat (offset) @(posedge clk_core);
        mid_cycle();
        reset_in_traffic(kind, TRANSFER_SNAPSHOT);
      end

    // rst_core_n asserted in the last clk_core cycle before the ring loads a snapshot: the
    // core clears the word at its first edge in reset, which comes before the load
    for (int n = 0; n < 16; n++) snapshot_load_probe();

    // A write and status reads while the core is in reset
    core_reset_assert();
    ring_write(REG_DC, 9);
    check_status(32'h1F, 32'h00, "in rst_core_n");
    ring_expect(REG_ERRPOW, 0, "in rst_core_n");
    core_reset_release();
    wait_outputs(20);

    // All together from a random point, and the register file seen again from the ring
    #(rng.below(60000) / 1000.0);
    reset_together();
    wait (ring_ready);
    ring_expect(REG_CTRL, 0, "first access after every reset");
    #2500;
    configure(10, 32'h0008, 8, 1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h07);
    wait_outputs(20);
    for (int a = REG_CTRL; a <= REG_DC; a++) ring_expect(a, mirror[a], "after the resets");

    foreach (reset_hits[kind])
      $display("%-11s %0d in a FIFO word, %0d in the FIFO enable, %0d in a register write, %0d in a status snapshot",
               reset_names[kind], reset_hits[kind][TRANSFER_WORD], reset_hits[kind][TRANSFER_ENABLE],
               reset_hits[kind][TRANSFER_WRITE], reset_hits[kind][TRANSFER_SNAPSHOT]);
    $display("first accesses: %0d snapshots after rst_core_n seen to the clk_ring edge, %0d first entries after rst_adc_n at the sixth clk_adc edge",
             snapshot_edges, first_entries);
    $display("first accesses: %0d frames at the third clk_ring edge after rst_ring_n alone and %0d after all resets, %0d headers ignored at the second",
             first_writes[RESET_RING], first_writes[RESET_ALL], ring_probes);
    if (first_entries == 0 || snapshot_edges == 0 || ring_probes == 0)
      fail("a first access after a reset was never checked");
  endtask

  // Stop whose write reaches the core in a given cycle of a slot. Byte 5 of a frame is
  // sampled at the clk_ring edge W, the write is sent at W + 2 and the core takes it into its
  // pending copy at the fifth clk_core edge after that. It is planned at the next boundary
  // and in force at the one after, S, so slot S - 1 reads the last word and its output at
  // 8S+12 is the last. The frame is held back until its timing lands in the wanted cycle,
  // away from a clk_core edge at the send.
  int stop_cycles[8] = '{default: 0};

  task automatic timed_stop(int cycle);
    ring_frame f;
    longint edge_ps;
    longint request_ps;
    longint first_ps;
    longint pending_ps;
    longint stop_ps;
    int landed;
    int tries;
    int words;
    bit fourth;
    bit twelfth;
    bit found;

    found = 0;
    tries = 0;
    while (tries < 400 && !found) begin
      tries++;
      @(negedge clk_ring);
      edge_ps = now_ps();
      #1;
      if (tx_queue.size() != 0 || tx_frame != null || now_ps() - last_pulse_ps > 9 * core_ps) continue;
      request_ps = edge_ps + 6 * ring_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
      first_ps = snap_core_edge_ps + ((request_ps - snap_core_edge_ps) / core_ps + 1) * core_ps;
      if (first_ps - request_ps < 300 || request_ps - (first_ps - core_ps) < 300) continue;
      pending_ps = first_ps + 4 * core_ps;
      landed = int'(((pending_ps - last_pulse_ps) / core_ps - 5) % 8);
      found = landed == cycle;
    end
    if (!found) begin
      fail($sformatf("no stop could be timed to reach the core in cycle %0d", cycle));
      ring_write(REG_CTRL, 32'h06);
      return;
    end

    f = make_frame(1, REG_CTRL, 32'h06, 0, 0);
    ring_post(f);
    stop_ps = pending_ps + (cycle == 7 ? 16 : 15 - cycle) * core_ps;
    #((stop_ps + 40 * core_ps - now_ps()) / 1000.0);
    ring_wait(f);

    words = 0;
    fourth = 0;
    twelfth = 0;
    foreach (recent_pulses[n]) begin
      if (recent_pulses[n] - 20 * core_ps >= pending_ps) words++;
      if (recent_pulses[n] == stop_ps + 4 * core_ps) fourth = 1;
      if (recent_pulses[n] == stop_ps + 12 * core_ps) twelfth = 1;
    end
    if (!fourth || !twelfth || last_pulse_ps != stop_ps + 12 * core_ps)
      fail($sformatf("stop in cycle %0d, in force at %0.3f ns: pulse at 8S+4 %0b, at 8S+12 %0b, last pulse at 8S + %0d",
                     cycle, real'(stop_ps) / 1000.0, fourth, twelfth,
                     (last_pulse_ps - stop_ps) / core_ps));
    if (words != (cycle == 7 ? 2 : 1))
      fail($sformatf("stop in cycle %0d: %0d words read after the write reached the core, expected %0d",
                     cycle, words, cycle == 7 ? 2 : 1));
    stop_cycles[cycle]++;
    $display("stop in cycle %0d, in force at %0.3f ns after %0d clk_ring periods of waiting: last pulse at 8S+12, words read after the write reached the core: %0d",
             cycle, real'(stop_ps) / 1000.0, tries, words);
  endtask

  // Idle entry and exit at random clk_adc phase, latency checked at each restart (R5, S4), with
  // each stop reaching the core in another cycle of a slot (G6). Then D is raised in idle
  // (G4), and a core reset follows at D = 200 (G3).
  task automatic run_idle_cycles();
    int restarts_before;
    wait_outputs(60);
    for (int n = 0; n < 8; n++) begin
      timed_stop(n);
      #(real'(rng.between(1500000, 3000000)) / 1000.0);
      restarts_before = restarts;
      ring_write(REG_CTRL, 32'h07);
      wait_outputs(40);
      if (restarts != restarts_before + 1) fail($sformatf("%0d restarts after idle exit %0d",
                                                 restarts - restarts_before, n));
    end
    foreach (stop_cycles[c])
      if (stop_cycles[c] == 0) fail($sformatf("no stop reached the core in cycle %0d", c));

    // With DC removal and both cancellers off, every output is four times its wanted word
    ring_write(REG_DC, 0);
    ring_write(REG_CTRL, 32'h01);
    wait_outputs(60);
    ring_write(REG_CTRL, 32'h00);
    #3000;
    ring_write(REG_DELAY, 200);
    ring_write(REG_CTRL, 32'h01);
    wait_outputs(210);

    pulse_core_reset();
    wait_outputs(210);

    $display("%0d starts checked, %0d of them after D was raised in idle, %0d silent slots",
             starts_checked, raised_starts, silent_slots);
    if (starts_checked != 11 || raised_starts != 1)
      fail("the first output of some start was not checked");
  endtask

  // The first reads after the release see 0 or the clear, and a read 1.1 us into the
  // clear sees a snapshot taken during it
  task automatic status_after_core_reset();
    longint release_ps;
    int unsigned seen;
    release_ps = now_ps();
    ring_read(REG_STATUS, seen);
    if (seen != 32'h00 && seen != 32'h01)
      fail($sformatf("first read after rst_core_n: STATUS reads %02h, expected 00 or 01", seen));
    ring_expect(REG_ERRPOW, 0, "first read after rst_core_n");
    if (now_ps() < release_ps + 1100000) #((release_ps + 1100000 - now_ps()) / 1000.0);
    check_status(32'hFF, 32'h01, "1.1 us into the clear");
    ring_expect(REG_ERRPOW, 0, "1.1 us into the clear");
  endtask

  // rst_core_n alone after configuration: outputs follow the configured D and band (R6, S1)
  task automatic run_core_reset();
    wait_outputs(50);
    retune(REG_DELAY, 150);
    retune(REG_H5MASK, ~(32'h1 << 20));
    retune(REG_BAND, 20);
    wait_outputs(40);
    pulse_core_reset();
    status_after_core_reset();
    wait_outputs(200);
    ring_expect(REG_DELAY, 150, "after rst_core_n");
    ring_expect(REG_BAND, 20, "after rst_core_n");
    check_status(32'h0F, 32'h06, "band 20 after rst_core_n");
    if (starts_checked != 2) fail($sformatf("the first outputs of %0d of 2 starts were checked", starts_checked));
  endtask

  // Saturation everywhere, leak, and changes of D including both ends (S1)
  task automatic run_saturation_delay();
    wait_outputs(220);
    steady = 1;
    retune(REG_LMS, 32'h0100);
    wait_outputs(60);
    retune(REG_DELAY, 8);
    wait_outputs(50);
    insert_gap(8);
    wait_outputs(12);
    insert_gap(1);
    wait_outputs(30);
    retune(REG_DELAY, 200);
    wait_outputs(50);
    insert_gap(3);
    retune(REG_DC, 1);
    wait_outputs(60);
    retune(REG_LMS, 32'h1F03);
    retune(REG_DELAY, 100);
    wait_outputs(50);
    retune(REG_DC, 15);
    retune(REG_DELAY, 8);
    wait_outputs(60);
    $display("D raised in run %0d times and lowered %0d times, each checked at the first word after it",
             raised_checked, lowered_checked);
    if (starts_checked != 1) fail("the first output after the start was not checked");
    if (raised_checked == 0 || lowered_checked == 0) fail("a change of D in run was not checked");
  endtask

  // Every register through the ring, then rst_ring_n alone at each clk_ring cycle of a
  // write frame and its transfer to the core (R4, S2)
  task automatic run_ring();
    int unsigned patterns[3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    int delays[10] = '{0, 3, 7, 8, 9, 100, 199, 200, 201, 255};
    ring_frame frames[$];
    ring_frame f;

    ring_expect(REG_ID, ID_VALUE, "reset");
    for (int a = REG_CTRL; a <= REG_DC; a++) ring_expect(a, reset_value(a), "reset");
    check_status(32'h1F, 32'h00, "reset");
    check_power("reset");
    for (int a = 8'h0A; a < 256; a += 53) ring_expect(a, 0, "unused address");

    foreach (patterns[p]) begin
      for (int a = 0; a < 16; a++) ring_write(a, patterns[p] ^ (a * 32'h0101_0101));
      for (int a = 0; a < 16; a++)
        if (readable(a)) ring_expect(a, register_value(a), "pattern");
    end
    ring_write(8'hC3, 32'h1234_5678);
    ring_expect(8'hC3, 0, "unused address after a write");

    // The last pattern leaves CTRL.run at 1. The stream stops here, before DELAY is raised,
    // because a stream that ends in the slots that a raised D silences leaves slots that no
    // output shows.
    ring_write(REG_CTRL, 0);
    foreach (delays[n]) begin
      ring_write(REG_DELAY, delays[n]);
      ring_expect(REG_DELAY, stored_value(REG_DELAY, delays[n]), "clamped DELAY");
    end

    // Frames for other nodes pass untouched
    ring_write(REG_BAND, 4);
    for (int hop = 1; hop < 64; hop += 9) begin
      f = make_frame(1, REG_BAND, 17, hop, 0);
      ring_post(f);
      ring_wait(f);
      f = make_frame(0, REG_BAND, 32'hDEAD_BEEF, hop, 0);
      ring_post(f);
      ring_wait(f);
    end
    f = make_frame(1, REG_BAND, 17, 0, 1);
    ring_post(f);
    ring_wait(f);
    f = make_frame(1, REG_BAND, 17, 5, 1);
    ring_post(f);
    ring_wait(f);
    f = make_frame(0, REG_BAND, 32'h0102_0304, 0, 1);
    ring_post(f);
    ring_wait(f);
    ring_expect(REG_BAND, 4, "after frames for other nodes");

    // A write cut short after byte 2 writes nothing
    f = make_frame(1, REG_BAND, 23, 0, 0);
    f.length = 3;
    f.checked[2] = 0;
    ring_post(f);
    ring_wait(f);
    ring_expect(REG_BAND, 4, "after a frame cut short");

    // Back-to-back frames, each read seeing the write just before it
    for (int n = 0; n < 12; n++) begin
      frames.push_back(make_frame(1, REG_BAND + n % 6, rng.next(), 0, 0));
      frames.push_back(make_frame(0, REG_BAND + n % 6, 0, 0, 0));
    end
    frames.push_back(make_frame(1, REG_BAND, 3, 2, 0));
    frames.push_back(make_frame(0, REG_ID, 0, 0, 0));
    foreach (frames[n]) ring_post(frames[n]);
    foreach (frames[n]) ring_wait(frames[n]);

    // The core takes the ring's values
    configure(10, 32'h0008, 9, 11, 32'hFFFF_FFFF, 32'h0000_0800, 32'h07);
    #2000;
    start_adc(SOURCE_LEAKAGE);
    wait_outputs(60);
    check_status(32'h0E, 32'h0E, "running in band 11");

    // A frame wholly inside a reset is ignored. It is cut short after byte 4 so that it
    // ends before the third clk_ring edge after the release.
    @(negedge clk_ring);
    #(ring_ps / 4000.0);
    ring_reset_assert();
    f = make_frame(1, REG_BAND, 9, 0, 0);
    f.length = 5;
    ring_post(f);
    #(ring_reset_ps / 1000.0);
    ring_reset_release();
    wait (ring_ready);
    ring_expect(REG_BAND, 0, "after a frame inside rst_ring_n");
    #2500;
    configure(10, 32'h0008, 9, 11, 32'hFFFF_FFFF, 32'h0000_0800, 32'h07);
    wait_outputs(30);

    for (int offset = 0; offset < 10; offset++) begin
      f = make_frame(1, REG_LMS, offset % 2 == 0 ? 32'h0007 : 32'h0008, 0, 0);
      ring_post(f);
      while (tx_frame != f) @(negedge clk_ring);
      repeat (offset) @(negedge clk_ring);
      #(ring_ps / 4000.0);
      ring_reset_assert();
      #(ring_reset_ps / 1000.0);
      ring_reset_release();
      wait (ring_ready);
      ring_expect(REG_BAND, 0, "first access after rst_ring_n");
      #2500;
      check_status(32'h03, 32'h00, "after the ring's registers were resent");
      configure(10, 32'h0008, 9, 11, 32'hFFFF_FFFF, 32'h0000_0800, 32'h07);
      wait_outputs(30);
    end

    ring_write(REG_CTRL, 32'h06);
    #3000;
    check_power("stopped");
    check_status(32'h1F, 32'h00, "stopped");
  endtask

  // rst_adc_n held for 20 us while adapting: nothing drifts and outputs resume at the
  // same latency (S3)
  task automatic run_adc_reset();
    int unsigned first;
    int unsigned second;
    wait_outputs(150);
    gap_series();
    rst_adc_n = 0;
    #2000;
    check_power("early in rst_adc_n");
    check_status(32'h03, 32'h00, "in rst_adc_n");
    ring_read(REG_ERRPOW, first);
    #16000;
    ring_read(REG_ERRPOW, second);
    if (first != second) fail($sformatf("ERRPOW moved from %08h to %08h with the ADC in reset",
                                        first, second));
    rst_adc_n = 1;
    fork
      expect_first_entry();
    join_none
    wait_outputs(80);
    underflow();
    overflow();
    $display("%0d first words checked against their entry, %0d silent slots", first_entries,
             silent_slots);
    if (first_entries != 2) fail("the first word after rst_adc_n or the underflow was not checked");
  endtask

  // clk_adc stops for 2 us, so the reader finds the FIFO empty and waits for a new fill of 4
  // without a flush. The first entry of the next stream is then the word of the first edge
  // after the pause.
  task automatic underflow();
    int restarts_before;
    restarts_before = restarts;
    @(negedge clk_adc);
    adc_paused = 1;
    #2000;
    first_entry = adc_time.size();
    first_entry_cause = "the underflow";
    adc_paused = 0;
    wait_outputs(40);
    if (restarts != restarts_before + 1)
      fail($sformatf("%0d restarts after the underflow", restarts - restarts_before));
  endtask

  // A gap of adc_valid low words, from the next clk_adc cycle on
  int gap_words = 0;

  task automatic insert_gap(int length);
    while (gap_left > 0) @(posedge clk_adc);
    @(posedge clk_adc);
    gap_left = length;
    gap_words += length;
    $display("gap of %0d words from entry %0d", length, adc_time.size());
  endtask

  // Gaps of 1 to 8 words in random order and at random spacing, some closer than D, so that
  // the missing outputs of one gap fall after the next. Every output keeps the latency, and
  // the gaps come out as missing outputs, word for word.
  task automatic gap_series();
    int lengths[8] = '{1, 2, 3, 4, 5, 6, 7, 8};
    int missing_before;
    int swap;
    int other;

    for (int n = 7; n > 0; n--) begin
      other = rng.below(n + 1);
      swap = lengths[n];
      lengths[n] = lengths[other];
      lengths[other] = swap;
    end

    steady = 1;
    missing_before = missing_outputs;
    gap_words = 0;
    foreach (lengths[n]) begin
      insert_gap(lengths[n]);
      check_status(32'h02, 32'h02, "through a gap");
      wait_outputs(rng.between(2, 60));
    end
    wait_outputs(int'(mirror[REG_DELAY]) + 20);
    steady = 0;
    if (missing_outputs - missing_before != gap_words)
      fail($sformatf("%0d gap words gave %0d missing outputs", gap_words,
                     missing_outputs - missing_before));
    $display("%0d gap words, %0d missing outputs, latency 8D + %0.2f to %0.2f core cycles", gap_words,
             missing_outputs - missing_before, real'(latency_min_ps) / real'(core_ps),
             real'(latency_max_ps) / real'(core_ps));
  endtask

  // FIFO overflow from a fast clk_adc, then rst_adc_n
  task automatic overflow();
    check_status(32'h10, 32'h00, "before the overflow");
    retune(REG_DC, 0);
    retune(REG_CTRL, 32'h01);
    adc_source = SOURCE_TAGGED;
    wait_outputs(20);
    tag_checking = 1;
    wait_outputs(10);
    judging = 0;

    // clk_adc runs a little faster than clk_core here, which leaves the specification's
    // clock ratio on purpose. The writer then offers about eight words per slot, so the
    // FIFO fills within a slot and drops most words, and a writer that misjudges the read
    // pointer overwrites words that are still unread. The drift of its phase against
    // clk_core reaches every alignment.
    drops_allowed = 1;
    adc_ps = core_ps - core_ps / 32;
    wait_tagged(64);
    adc_ps = 8 * core_ps;
    check_status(32'h10, 32'h10, "after the overflow");
    if (dropped == 0) fail("no word was dropped with the fast clk_adc");
    $display("%0d words dropped in the overflow", dropped);
    wait_tagged(8);

    // A snapshot may be 1 us old
    pulse_adc_reset();
    restart_ps = now_ps();
    #1000;
    check_status(32'h10, 32'h00, "after rst_adc_n");
    wait_tagged(40);
    if (restarted_outputs == 0) fail("no word taken after rst_adc_n came out");
    $display("%0d tagged outputs, %0d from words taken after rst_adc_n", tag_outputs,
             restarted_outputs);
    tag_checking = 0;
    overflow_in_idle();
  endtask

  // The front end's clock stops in idle, and STATUS.fifo_overflow with it, so a rst_adc_n in
  // idle clears the bit only when that clock starts again. It starts at the boundary where
  // CTRL.run = 1 is planned, and the bit reads 0 from the third clk_core edge after it. A
  // trial counts once a snapshot taken in the first slot after that boundary is read.
  task automatic overflow_in_idle();
    ring_frame f;
    int unsigned seen;
    longint boundary_ps;
    longint clear_ps;
    longint read_ps;
    bit hit;
    int trials;

    hit = 0;
    trials = 0;
    while (!hit && trials < 16) begin
      trials++;
      adc_ps = core_ps - core_ps / 32;
      #2000;
      adc_ps = 8 * core_ps;
      #1000;
      check_status(32'h10, 32'h10, "after an overflow");
      ring_write(REG_CTRL, 32'h06);
      #4000;
      pulse_adc_reset();
      #(real'(1000 + rng.below(400)));
      check_status(32'h10, 32'h10, "in idle after rst_adc_n, with the front end's clock stopped");

      // CTRL.run = 1: byte 5 at the edge W, the register file at W + 1, the request at W + 2,
      // the core's three synchronizer edges, cfg_valid at the fourth and the pending copy
      // at the fifth. The first boundary after that plans it.
      f = make_frame(1, REG_CTRL, 32'h07, 0, 0);
      ring_post(f);
      while (tx_frame != f) @(negedge clk_ring);
      repeat (5) @(negedge clk_ring);
      repeat (3) @(posedge clk_ring);
      repeat (6) @(posedge clk_core);
      boundary_ps = last_pulse_ps + 4 * core_ps;
      while (boundary_ps < now_ps()) boundary_ps += 8 * core_ps;
      clear_ps = boundary_ps + 3 * core_ps;

      // Read the first snapshot taken in the slot after the boundary
      while (snap_held_ps < boundary_ps) @(posedge clk_ring);
      read_ps = snap_held_ps;
      if (read_ps >= clear_ps && read_ps < boundary_ps + 11 * core_ps &&
          now_ps() > snap_unsure_until_ps) begin
        #1;
        ring_read(REG_STATUS, seen);
        if (seen[4] !== 1'b0)
          fail($sformatf("STATUS.fifo_overflow reads 1 in a snapshot taken %0d clk_core edges after the boundary that plans CTRL.run = 1",
                         (read_ps - boundary_ps) / core_ps));
        hit = 1;
      end
      #3000;
      check_status(32'h10, 32'h00, "running again after rst_adc_n in idle");
    end
    $display("STATUS.fifo_overflow after rst_adc_n in idle seen in trial %0d", trials);
    if (!hit) fail("no snapshot of the first slot after the boundary was read in 16 trials");
  endtask

  // scan_mode = 1 and scan_en = 0, so scan_clk runs every domain with the gates in their
  // functional use. The core shows the clear on it, and the ring forwards on its edges.
  task automatic run_scan();
    ring_frame frames[$];
    ring_frame f;

    #2000;
    check_status(32'h1F, 32'h01, "clear on scan_clk");
    ring_expect(REG_ERRPOW, 0, "clear on scan_clk");
    #10000;
    check_status(32'h1F, 32'h00, "after the clear on scan_clk");

    ring_expect(REG_ID, ID_VALUE, "scan_clk");
    for (int a = 0; a < 16; a++) ring_write(a, 32'hA5A5_5A5A ^ (a * 32'h0101_0101));
    for (int a = 0; a < 16; a++)
      if (readable(a)) ring_expect(a, register_value(a), "scan_clk");

    for (int hop = 1; hop < 64; hop += 21) begin
      f = make_frame(hop % 2, REG_BAND, 17, hop, 0);
      ring_post(f);
      ring_wait(f);
    end
    for (int n = 0; n < 6; n++) begin
      frames.push_back(make_frame(1, REG_CTRL + n, rng.next(), 0, 0));
      frames.push_back(make_frame(0, REG_CTRL + n, 0, 0, 0));
    end
    foreach (frames[n]) ring_post(frames[n]);
    foreach (frames[n]) ring_wait(frames[n]);

    pulse_ring_reset();
    wait (ring_ready);
    for (int a = REG_CTRL; a <= REG_DC; a++)
      ring_expect(a, reset_value(a), "after rst_ring_n on scan_clk");

    pulse_core_reset();
    #2000;
    check_status(32'h1F, 32'h01, "clear after rst_core_n on scan_clk");
  endtask

  // Settings of every run after the clear, and its ADC source
  function automatic bit run_settings(output int unsigned value[8], output int source);
    source = SOURCE_LEAKAGE;
    case (test_name)
      "workload":         value = '{0, 32'h07, 3, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 24, 32'h0008, 10};
      "idle":             value = '{0, 32'h07, 3, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 16, 32'h0008, 10};
      "retune":           value = '{0, 32'h07, 6, 32'h0000_FFFF, 32'h0000_00FF, 20, 32'h0006, 10};
      "freeze":           value = '{0, 32'h07, 2, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 12, 32'h0005, 10};
      "clear":            value = '{0, 32'h07, 20, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 8, 32'h0002, 10};
      "resets":           value = '{0, 32'h07, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 8, 32'h000A, 10};
      "idle_cycles":      value = '{0, 32'h07, 1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 8, 32'h0008, 10};
      "core_reset":       value = '{0, 32'h07, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 8, 32'h0008, 10};
      "saturation_delay": value = '{0, 32'h07, 4, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 24, 32'h0000, 0};
      "adc_reset":        value = '{0, 32'h07, 2, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 10, 32'h0006, 10};
      default:            return 0;
    endcase
    if (test_name == "workload") source = SOURCE_FILE;
    if (test_name == "saturation_delay") source = SOURCE_EXTREME;
    return 1;
  endfunction

  // Each run's body is a process of its own, which keeps the simulator's code small
  bit started = 0;
  bit body_done = 0;

  initial begin wait (started); if (test_name == "workload") begin run_workload(); body_done = 1; end end
  initial begin wait (started); if (test_name == "idle") begin run_idle(); body_done = 1; end end
  initial begin wait (started); if (test_name == "retune") begin run_retune(); body_done = 1; end end
  initial begin wait (started); if (test_name == "freeze") begin run_freeze(); body_done = 1; end end
  initial begin wait (started); if (test_name == "clear") begin run_clear(); body_done = 1; end end
  initial begin wait (started); if (test_name == "resets") begin run_resets(); body_done = 1; end end
  initial begin wait (started); if (test_name == "idle_cycles") begin run_idle_cycles(); body_done = 1; end end
  initial begin wait (started); if (test_name == "core_reset") begin run_core_reset(); body_done = 1; end end
  initial begin wait (started); if (test_name == "saturation_delay") begin run_saturation_delay(); body_done = 1; end end
  initial begin wait (started); if (test_name == "ring") begin run_ring(); body_done = 1; end end
  initial begin wait (started); if (test_name == "adc_reset") begin run_adc_reset(); body_done = 1; end end
  initial begin wait (started); if (test_name == "scan") begin run_scan(); body_done = 1; end end

  // Watchdog
  initial begin
    #3_000_000;
    fail("watchdog: the run did not finish within 3 ms");
    finished = 1;
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // Start, run and verdict
  initial begin
    int unsigned value[8];
    int source;
    bit configured;

    #0.002;
    $display("run %s, seed %0d, clk_core %0.3f ns, clk_adc phase %0.3f ns", test_name, seed,
             real'(core_ps) / 1000.0, real'(adc_phase_ps) / 1000.0);
    if (test_name == "workload") load_workload();
    configured = run_settings(value, source);
    start_checking = test_name == "idle_cycles" || test_name == "core_reset" ||
                     test_name == "saturation_delay";
    if (!configured && test_name != "ring" && !scan_run) begin
      fail($sformatf("no run named %s", test_name));
    end else begin
      power_up();

      // The ADC runs from power-up, so that the front end never streams gap slots before
      // its first word. The workload's vectors start from the first word instead.
      if (test_name != "workload" && !scan_run) start_adc(SOURCE_LEAKAGE);
      if (!scan_run) wait_clear();
      if (configured) begin
        configure(value[REG_DC], value[REG_LMS], value[REG_DELAY], value[REG_BAND],
                  value[REG_H3MASK], value[REG_H5MASK], value[REG_CTRL]);
        #2000;
        start_adc(source);
      end
      started = 1;
      wait (body_done);
    end

    #200;
    finished = 1;
    $display("%0d outputs checked, %0d ring frames, %0d restarts, latency 8D + %0.2f to %0.2f core cycles",
             outputs, frames_done, restarts, real'(latency_min_ps) / real'(core_ps),
             real'(latency_max_ps) / real'(core_ps));
    $display("%0d STATUS and ERRPOW reads checked against the exact snapshot, %0d first snapshots after a core reset seen to the cycle",
             snapshot_checks, snapshot_edges);
    $display("%0d silent slots after starts, %0d starts checked to the first word, %0d first words matched to their entry, D raised in run %0d and lowered %0d times checked",
             silent_slots, starts_checked, first_entries, raised_checked, lowered_checked);
    if (scan_run ? frames_done == 0 : outputs == 0) fail("nothing was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
