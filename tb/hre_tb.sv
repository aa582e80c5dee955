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
  bit workload_stimulus = 0;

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
  longint ring_start_ps = 1;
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
    workload_stimulus = test_name == "workload" || test_name == "workload_frozen";
    scan_mode = scan_run;
    if (scan_run) ring_ps = scan_ps;
    rng = new(longint'(seed));
    adc_phase_ps = longint'(rng.below(int'(adc_ps)));
    ring_phase_ps = longint'(rng.below(int'(ring_ps)));
    ring_start_ps = 1 + ring_phase_ps;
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
  localparam int SOURCE_CLIP = 4;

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

  // H3 reference at full scale on I (or on Q), with the wanted channel on the same part and
  // of the same sign. Once H3 has adapted to a wanted level of CLIP_WANTED and is frozen, its
  // replica is close to 4 CLIP_WANTED times that sign, so a word whose wanted part is negated
  // comes out saturated in that part alone, at the negative limit for a positive reference
  // and at the positive one for a negative reference. Every other word stays well inside
  // both limits.
  localparam int CLIP_WANTED = 1500;
  localparam int CLIP_REFERENCE = 2047;
  localparam int CLIP_NONE = 0;
  localparam int CLIP_I = 1;
  localparam int CLIP_Q = 2;

  bit clip_on_q = 0;
  int clip_sign = 1;
  bit clip_every = 0;
  int clip_next = CLIP_NONE;
  bit clip_plan_armed = 0;

  // Words meant to clip, by entry, and whether an unplanned clipped output fails the run
  int clip_kind[int];
  bit clip_quiet = 0;

  function automatic logic [71:0] clip_source_word();
    int kind;
    int wanted;
    if (clip_plan_armed) plan_clip_edge(adc_time.size());
    kind = clip_every ? (clip_on_q ? CLIP_Q : CLIP_I) : clip_next;
    if (!clip_every && kind != CLIP_NONE) clip_kind[adc_time.size()] = kind;
    clip_next = CLIP_NONE;
    wanted = kind == CLIP_NONE ? clip_sign * CLIP_WANTED : -clip_sign * CLIP_WANTED;
    if (clip_on_q) return pack(0, wanted, 0, clip_sign * CLIP_REFERENCE, 0, 0);
    return pack(wanted, 0, clip_sign * CLIP_REFERENCE, 0, 0, 0);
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
        SOURCE_CLIP: adc_data <= clip_source_word();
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
  int first_entry_kind = -1;
  int entry_firsts[4];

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

  // Frozen workload: outputs from the freeze write on follow the model alone, because the
  // vector file holds the adapting outputs
  longint freeze_post_ps = -1;
  int frozen_outputs = 0;
  int frozen_differ = 0;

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
    int silent_clips;
    saved = board.hypotheses;
    silent_clips = board.silent_clips;
    for (int n = first; n <= last; n++) begin
      if (!board.pass_slot(last_dem_ps + 8 * core_ps * (n - last_word), adc_word[n], adc_gap[n], 0)) begin
        board.hypotheses = saved;
        board.silent_clips = silent_clips;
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
    // The register file's shift, since a DC written in idle reaches the core before the start
    // but not yet the histories, which apply it at the first output
    shift = int'(mirror[REG_DC] & 32'hF);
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
    if (board.clip_i_any || board.clip_q_any) note_clip(t, board.clip_i_all || board.clip_q_all);
    if (clip_kind.exists(k - board.delay_now())) planned_clip(k - board.delay_now(), t);
    else if (clip_quiet && (board.clip_i_any || board.clip_q_any))
      fail($sformatf("output of entry %0d (%0d,%0d) is saturated, but no word was meant to clip",
                     k - board.delay_now(), seen_i, seen_q));
    follow_delivery(k, restart);

    // The silent slots of a start carry workload words too
    if (restart && workload_stimulus)
      for (int n = k - board.delay_now(); n < k; n++)
        if (n >= 0 && adc_file[n] >= 0) workload_missing++;

    if (restart && first_entry >= 0) begin
      first = k - board.delay_now();
      if (!board.delay_possible(k - first_entry))
        fail($sformatf("the first word after %s is entry %0d, not %0d", first_entry_cause, first,
                       first_entry));
      else begin
        first_entries++;
        if (first_entry_kind >= 0) entry_firsts[first_entry_kind]++;
      end
      first_entry = -1;
      first_entry_armed = 0;
      first_entry_kind = -1;
    end

    if (workload_stimulus && adc_file[k] >= 0) begin
      if (freeze_post_ps >= 0 && t >= freeze_post_ps) begin
        frozen_outputs++;
        if (workload_dem[adc_file[k]][13:0] !== dem_i || workload_dem[adc_file[k]][27:14] !== dem_q)
          frozen_differ++;
      end else if (workload_dem[adc_file[k]][13:0] !== dem_i || workload_dem[adc_file[k]][27:14] !== dem_q) begin
        fail($sformatf("workload output %0d seen (%0d,%0d) file (%0d,%0d)", adc_file[k], seen_i,
                       seen_q, int'($signed(workload_dem[adc_file[k]][13:0])),
                       int'($signed(workload_dem[adc_file[k]][27:14]))));
      end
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
      else if (reset_acted) note_unjudged(last_pulse_ps);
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

  // Clipped flag, STATUS.clipped, as the stimulus sets and clears it. A saturated output sets
  // it at the clk_core edge that raises its dem_valid, a CTRL value clears it at the edge at
  // which the core takes it, and a core reset clears it at once. A clip and a clear at one
  // edge leave it set. The clear's edge is known exactly for a timed write and otherwise lies
  // in a window from the edge that samples byte 5 to the latest delivery that the scoreboard
  // allows. Outputs that no history places may have been saturated.
  longint clip_ps[$];
  bit clip_sure[$];
  longint clear_from_ps[$];
  longint clear_to_ps[$];
  bit clear_sure[$];
  int clipped_outputs = 0;
  int clipped_reads[2] = '{0, 0};

  function automatic void note_clip(longint edge_ps, bit sure);
    clip_ps.push_back(edge_ps);
    clip_sure.push_back(sure);
    if (sure) clipped_outputs++;
  endfunction

  function automatic void note_unjudged(longint edge_ps);
    if (tag_checking && (mirror[REG_CTRL] & 32'h6) == 0) return;
    note_clip(edge_ps, 0);
  endfunction

  function automatic void note_clear(longint from_ps, longint to_ps);
    clear_from_ps.push_back(from_ps);
    clear_to_ps.push_back(to_ps);
    clear_sure.push_back(1);
  endfunction

  // A ring reset may lose a CTRL value still on its way to the core
  function automatic void clears_unsure(longint reset_ps);
    foreach (clear_to_ps[n])
      if (clear_to_ps[n] > reset_ps) clear_sure[n] = 0;
  endfunction

  // The flag in every snapshot taken at a clk_core edge from lo to hi: 0, 1, or -1 where the
  // stimulus leaves it open. A snapshot shows what the edges before its own did.
  function automatic int clipped_between(longint lo, longint hi);
    longint last_clip;
    longint last_sure;
    last_clip = -1;
    last_sure = -1;
    foreach (clip_ps[n]) begin
      if (clip_ps[n] < hi && clip_ps[n] > last_clip) last_clip = clip_ps[n];
      if (clip_sure[n] && clip_ps[n] < lo && clip_ps[n] > last_sure) last_sure = clip_ps[n];
    end
    if (last_clip < 0) return 0;

    // Cleared after the last clip, before the first snapshot
    foreach (clear_from_ps[n])
      if (clear_sure[n] && clear_from_ps[n] > last_clip && clear_to_ps[n] < lo) return 0;

    // Set, with no clear that may come after it and before the last snapshot
    if (last_sure < 0) return -1;
    foreach (clear_from_ps[n])
      if (clear_from_ps[n] < hi && clear_to_ps[n] > last_sure) return -1;
    return 1;
  endfunction

  // A planned word comes out saturated in the part that it was meant for and in no other, and
  // a word planned next to a clear comes out at the edge that the plan counted on. While the
  // poller runs, its clips are kept apart.
  int planned_clips = 0;
  bit polling = 0;
  longint poll_clip_ps[$];
  int plan_entry = -1;
  longint plan_clip_ps = -1;
  longint plan_clear_ps = -1;
  longint plan_post_ps = -1;
  int plan_offset = 0;

  function automatic void planned_clip(int k, longint t);
    bit on_i;
    on_i = clip_kind[k] == CLIP_I;
    if (board.clip_i_all != on_i || board.clip_i_any != on_i || board.clip_q_all == on_i ||
        board.clip_q_any == on_i)
      fail($sformatf("entry %0d was meant to clip in %s alone, but the model saturates I %0b%0b, Q %0b%0b (all, any)",
                     k, on_i ? "I" : "Q", board.clip_i_all, board.clip_i_any, board.clip_q_all,
                     board.clip_q_any));
    if (k == plan_entry && t != plan_clip_ps)
      fail($sformatf("the output of entry %0d came at %0.3f ns, not at %0.3f ns as planned", k,
                     real'(t) / 1000.0, real'(plan_clip_ps) / 1000.0));
    clip_kind.delete(k);
    if (polling) poll_clip_ps.push_back(t);
    else planned_clips++;
  endfunction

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
    longint snap_ps;
    longint read_ps;
    bit snap_exact;
    longint clear_ps = -1;
    bit no_gap;
    bit optional;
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
      if (ring_ready || f.optional) rx_queue.push_back(f);
      else f.dropped = 1;
    end
    if (!ring_ready) f.accepted = 0;

    // A write forwards its stored value, a read the value when byte 1 arrives
    if (index == 0 && f.ours && f.write) begin
      if (is_core_register(f.addr)) value = stored_value(f.addr, f.data);
      else value = register_value(f.addr);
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
      if (f.addr == REG_CTRL && f.clear_ps >= 0) note_clear(f.clear_ps, f.clear_ps);
      else if (f.addr == REG_CTRL)
        note_clear(now_ps() + ring_ps / 2, board.writes[board.writes.size() - 1].latest_ps);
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
        if (f.length < 6 && !f.no_gap) begin
          @(negedge clk_ring);
          ring_in_valid <= 0;
          ring_in_data <= '0;
        end
      end
    end
  end

  // Every output is 0 from the fall of its reset. The testbench drives the resets, so 1 ps
  // after the fall is free of races.
  always @(negedge rst_core_n) begin
    #0.001;
    if (reset_acted && (dem_valid !== 1'b0 || dem_i !== '0 || dem_q !== '0))
      fail($sformatf("dem_valid %b dem (%0d,%0d) just after rst_core_n fell", dem_valid, $signed(dem_i),
                     $signed(dem_q)));
  end

  always @(negedge rst_ring_n) begin
    #0.001;
    if (reset_acted && (ring_out_valid !== 1'b0 || ring_out_data !== '0))
      fail($sformatf("ring_out_valid %b data %02h just after rst_ring_n fell", ring_out_valid, ring_out_data));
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
            if (f.ours && !f.write && f.addr == REG_STATUS) judge_clipped(f);
            f.done = 1;
            frames_done++;
            void'(rx_queue.pop_front());
            rx_byte = 0;
          end
        end
      end else if (f != null && f.optional && tick >= f.tick + RING_FORWARD) begin
        void'(rx_queue.pop_front());
        f.dropped = 1;
        rx_byte = 0;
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
    f.snap_ps = snap_held_ps;
    f.read_ps = now_ps();
    f.snap_exact = !scan_run && now_ps() > snap_unsure_until_ps;
    f.snap_checked = f.snap_exact && snapshot_known(f.snap, f.addr, f.snap_expected);
    if (f.snap_checked) snapshot_checks++;
  endtask

  // STATUS.clipped of a completed read against the flag that the stimulus gives. Where the
  // snapshot's edge is not known exactly, only a flag that stays 0 over the last 2 us is
  // judged, because a cleared snapshot reads 0 too.
  function automatic void judge_clipped(ring_frame f);
    int known;
    if (f.snap_exact && f.snap == SNAP_ZERO) known = 0;
    else if (f.snap_exact) known = clipped_between(f.snap_ps, f.snap_ps);
    else begin
      known = clipped_between(f.read_ps - 2000000, f.read_ps);
      if (known == 1) known = -1;
    end
    if (known < 0) return;
    clipped_reads[known]++;
    if (f.seen_data[STATUS_CLIPPED] !== known[0])
      fail($sformatf("STATUS reads %02h, but clipped is %0d in the snapshot (%s, %0.3f ns)", f.seen_data,
                     known, snapshot_name(f.snap), real'(f.snap_ps) / 1000.0));
  endfunction

  // A read of STATUS whose byte 1 is taken one clk_ring edge before the first snapshot
  // after a core reset arrives, and one right after it, so that the first arrival is seen
  // to the exact cycle.
  int snapshot_checks = 0;
  int snapshot_edges = 0;
  int first_snapshots[4];

  task automatic status_at_first_snapshot(int kind);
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
    if (ahead.snap_checked && behind.snap_checked && ahead.snap == SNAP_ZERO && behind.snap >= 2) begin
      snapshot_edges++;
      if (kind >= 0) first_snapshots[kind]++;
    end
  endtask

  // The first load after rst_core_n alone, to its clk_ring edge. The ring loads the first
  // snapshot at the fourth clk_ring edge after the request rises. A read that takes its value
  // at that edge still sees 0, and one that takes it an edge later sees STATUS 0x01. The two
  // take turns.
  int first_loads[2] = '{0, 0};
  int first_load_turn = 0;

  task automatic first_load_probe();
    ring_frame f;
    longint request_ps;
    longint load_ps;
    int late;
    late = first_load_turn % 2;
    first_load_turn++;
    @(posedge snap_request or negedge rst_core_n);
    if (!rst_core_n || !ring_ready || scan_run) return;
    request_ps = now_ps();
    if (ring_edge_ps >= request_ps) return;
    load_ps = ring_edge_ps + 4 * ring_ps;
    repeat (1 + late) @(posedge clk_ring);
    #0.001;
    if (tx_queue.size() != 0 || tx_frame != null || !ring_ready) return;
    f = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(f);
    ring_wait(f);
    if (!f.done || !f.snap_checked) return;
    if (late ? f.snap >= 2 && f.read_ps == load_ps + ring_ps : f.snap == SNAP_ZERO && f.read_ps == load_ps)
      first_loads[late]++;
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
    note_clear(now_ps(), now_ps());
    first_entry = -1;
    first_entry_armed = 0;
    judging = 0;
  endtask

  int core_alone_releases = 0;

  task automatic core_reset_release(int kind = -1);
    rst_core_n = 1;

    // A release on an edge may be counted from it, which moves the exchange by one edge
    if (on_core_edge(now_ps())) snap_unsure_until_ps = now_ps() + 4000000;

    core_alone_releases += kind == RESET_CORE;
    fork
      if (kind == RESET_CORE && core_alone_releases % 2 == 0) first_load_probe();
      else status_at_first_snapshot(kind);
    join_none
    board.core_reset();
    for (int a = REG_CTRL; a <= REG_DC; a++)
      board.push(a, mirror[a], now_ps(), 4 * ring_ps);
    note_clear(now_ps(), board.writes[0].latest_ps);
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
    clears_unsure(now_ps());
    mirror_reset();
  endtask

  // The ring port takes frames from the third clk_ring edge after the release. With probe
  // set, a lone header byte is sampled at the second edge, where the node must still ignore
  // it, and the first frame may follow it at the third with no gap.
  //
  // A release inside the synchronizer's recovery and removal window of an edge may be
  // counted from that edge, and the header is then served. The synchronizer's flops are
  // sg13g2_sdfrbpq_1, with recovery 0.20 ns and removal -0.17 ns in the kit's slow Liberty
  // (1.08 V, 125 C, smallest slews), so the window is about 0.03 ns wide at the flop. Where
  // it lies against the port edge depends on the insertion delays of clk_ring and of the
  // reset net, which RTL and the zero-delay netlist leave out. We therefore take the window
  // as the instant of the edge itself, where the order of events decides. There the header
  // ends with a gap and may be served or ignored, and the first frame comes at the fourth
  // edge.
  int ring_headers[4];
  int ring_firsts[4];
  int edge_releases = 0;
  int edge_firsts = 0;
  bit ring_on_edge = 0;
  int edge_counts[2] = '{0, 0};
  longint ring_third_tick = -1;
  ring_frame ring_header = null;

  function automatic bit on_ring_edge(longint t);
    return t >= ring_start_ps && (t - ring_start_ps) % ring_ps == 0;
  endfunction

  function automatic bit on_core_edge(longint t);
    return t >= 1 + core_ps / 2 && (t - 1 - core_ps / 2) % core_ps == 0;
  endfunction

  task automatic ring_reset_release(bit probe = 0);
    rst_ring_n = 1;
    for (int a = REG_CTRL; a <= REG_DC; a++)
      board.push(a, mirror[a], now_ps(), 4 * ring_ps);
    note_clear(now_ps(), board.writes[board.writes.size() - 7].latest_ps);
    if (on_ring_edge(now_ps())) snap_unsure_until_ps = now_ps() + 4000000;
    ring_header = null;
    ring_third_tick = -1;
    fork
      ring_port_opens(probe);
    join_none
  endtask

  task automatic ring_port_opens(bit probe);
    ring_frame f;
    longint release_ps;
    bit on_edge;
    string seen;
    f = null;
    release_ps = now_ps();
    on_edge = !scan_run && on_ring_edge(release_ps);
    ring_on_edge = on_edge;
    @(posedge clk_ring);
    if (now_ps() == release_ps) @(posedge clk_ring);
    #1;
    if (probe && tx_queue.size() == 0 && tx_frame == null) begin
      f = make_frame(1, REG_BAND, 0, 0, 0);
      f.length = 1;
      f.no_gap = !on_edge;
      f.optional = on_edge;
      ring_post(f);
      ring_header = f;
      ring_probes++;
    end
    ring_third_tick = ring_tick() + 1;
    @(posedge clk_ring);
    #1;
    ring_ready = 1;
    if (!on_edge || f == null) return;

    // Count that the design took, once the header's slot on ring_out has passed
    edge_releases++;
    while (!f.done && !f.dropped && !finished) @(negedge clk_ring);
    edge_counts[f.done ? 0 : 1]++;
    seen = f.done ? "served, so the port counted from the edge of the release" :
                    "ignored, so the port counted from the next edge";
    $display("rst_ring_n released on a clk_ring edge at %0.3f ns: header at the second edge %s",
             real'(release_ps) / 1000.0, seen);
  endtask

  task automatic pulse_core_reset(int kind = -1);
    core_reset_assert();
    #(core_reset_ps / 1000.0);
    core_reset_release(kind);
  endtask

  // With exact set, the core streams and keeps its enable high, so the writer's first entry
  // after the release is the word of the sixth clk_adc edge
  task automatic pulse_adc_reset(bit exact = 0, int kind = -1);
    adc_pulses++;
    rst_adc_n = 0;
    first_entry = -1;
    first_entry_armed = 0;
    #(adc_reset_ps / 1000.0);
    rst_adc_n = 1;
    if (exact)
      fork
        expect_first_entry(kind);
      join_none
  endtask

  task automatic expect_first_entry(int kind = -1);
    longint release_ps;
    int pulse;
    release_ps = now_ps();
    pulse = adc_pulses;
    first_entry_armed = 1;
    first_entry_cause = "rst_adc_n";
    first_entry_kind = kind;
    repeat (6) @(posedge clk_adc);
    #0.001;

    // A release on a clk_adc edge leaves the count to the order of events
    if (pulse == adc_pulses && adc_time[adc_time.size() - 6] > release_ps + 1 &&
        adc_time[adc_time.size() - 7] < release_ps - 1) begin
      unseen_first = adc_time.size() - 1;
      if (first_entry_armed) first_entry = adc_time.size() - 1;
    end
  endtask

  task automatic pulse_ring_reset(bit probe = 0);
    ring_reset_assert();
    #(ring_reset_ps / 1000.0);
    ring_reset_release(probe);
  endtask

  // Every reset together, each at its minimum length
  task automatic reset_together(bit probe = 0, int kind = -1);
    fork
      begin
        core_reset_assert();
        #(core_reset_ps / 1000.0);
        core_reset_release(kind);
      end
      begin
        rst_adc_n = 0;
        #(adc_reset_ps / 1000.0);
        rst_adc_n = 1;
      end
      begin
        ring_reset_assert();
        #(ring_reset_ps / 1000.0);
        ring_reset_release(probe);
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
  //
  // With frozen set, both cancellers are frozen once converged, for the frozen power state.
  // We take the workload as converged once 1,900 outputs are out: by the model, ERRPOW (a
  // 256-sample average) falls from 58e6 near output 700 to 33.8e6 at 1,900 and 30.4e6 at the
  // end, and moves by under 1% over the 200 outputs after 1,900. The window starts
  // five slots after the latest delivery of the freeze, which covers the plan at the next
  // boundary and the three slots that the update gates take to close, and it ends at the
  // last workload output.
  localparam int FREEZE_AT = 1900;
  localparam int FREEZE_SETTLING_SLOTS = 5;

  task automatic run_workload(bit frozen = 0);
    longint frozen_start_ps;
    wait_outputs(1);
    steady = 1;
    frozen_start_ps = -1;
    if (frozen) begin
      while (workload_seen < FREEZE_AT && !finished) @(negedge clk_core);
      freeze_post_ps = now_ps();
      ring_write(REG_CTRL, 32'h1F);
      frozen_start_ps = board.writes[board.writes.size() - 1].latest_ps +
                        FREEZE_SETTLING_SLOTS * 8 * core_ps;
    end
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
    if (!frozen)
      $display("FIGURE cycles_per_output %0.3f",
               real'(workload_last_ps - workload_first_ps) / real'(core_ps) / real'(workload_seen - 1));
    check_power("after the workload");
    if (!frozen) return;

    $display("%0d of %0d outputs after the freeze differ from the adapting vectors", frozen_differ,
             frozen_outputs);
    if (frozen_differ == 0) fail("no output after the freeze differs from the adapting vectors");
    if (workload_last_ps - frozen_start_ps < 200 * 8 * core_ps)
      fail("the frozen window is shorter than 200 slots");
    $display("FIGURE frozen_start_ns %0.1f", real'(frozen_start_ps) / 1000.0);
    $display("FIGURE frozen_end_ns %0.1f", real'(workload_last_ps) / 1000.0);
  endtask

  // Idle with every regional gate closed and the ADC still running, for idle power (S3)
  task automatic run_idle();
    wait_outputs(150);
    check_status(32'h2F, 32'h0E, "running");
    ring_write(REG_CTRL, 32'h06);
    #3000;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    check_status(32'h3F, 32'h00, "idle");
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
    check_status(32'h2F, 32'h0E, "back in band 6");

    // Mask writes that drop band 6 from each canceller, then restore it
    ring_write(REG_H5MASK, 32'h0000_003F);
    wait_outputs(40);
    ring_write(REG_H3MASK, 32'h0000_003F);
    wait_outputs(40);
    ring_write(REG_H3MASK, 32'h0000_FFFF);
    ring_write(REG_H5MASK, 32'h0000_00FF);
    wait_outputs(60);
    check_status(32'h2F, 32'h0E, "band 6 with both masks restored");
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

    // One CTRL write that freezes a canceller and turns it off
    ring_write(REG_CTRL, 32'h0D);
    wait_outputs(40);
    ring_write(REG_CTRL, 32'h07);
    wait_outputs(40);
    ring_write(REG_CTRL, 32'h13);
    wait_outputs(40);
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
    check_status(32'h21, 32'h01, "during the clear");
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

  // One reset and the access in the first cycle that its port accepts after it
  task automatic reset_in_traffic(int kind, int transfer);
    reset_hits[kind][transfer]++;
    case (kind)
      RESET_CORE: pulse_core_reset(kind);
      RESET_ADC: pulse_adc_reset(1, kind);
      RESET_RING: begin
        pulse_ring_reset(1);
        first_ring_write(kind);
      end
      default: begin
        reset_together(1, kind);
        first_ring_write(kind);
      end
    endcase
    settle_after_reset();
  endtask

  // The resend must have landed before the next reset, or the open hypotheses multiply
  task automatic settle_after_reset();
    if (now_ps() < board.settled_ps()) #((board.settled_ps() - now_ps()) / 1000.0);
    wait_outputs(3);
  endtask

  // rst_ring_n asserted on a clk_ring edge, so that its release falls on one too
  task automatic ring_release_on_edge(int kind, bit probe = 1);
    @(posedge clk_ring);
    if (kind == RESET_RING) pulse_ring_reset(probe);
    else reset_together(probe, kind);
    first_ring_write(kind);
    settle_after_reset();
  endtask

  // After rst_ring_n the register file holds CTRL.run = 0, so the frame taken at the first
  // edge that the port accepts turns the run on again. A header posted at the second edge
  // counts as ignored once this frame has come through.
  //
  // After every other rst_ring_n alone the first frame is a read of STATUS instead, which the
  // ring must answer with 0 until it loads the first snapshot after the release.
  int ring_alone_releases = 0;
  int ring_status_firsts = 0;

  task automatic first_ring_write(int kind);
    ring_frame header;
    ring_frame read;
    ring_frame f;
    ring_frame first;
    bit on_edge;
    read = null;
    wait (ring_ready);
    header = ring_header;
    on_edge = ring_on_edge;
    if (kind == RESET_RING) ring_alone_releases++;
    if (kind == RESET_RING && ring_alone_releases % 2 == 0) begin
      read = make_frame(0, REG_STATUS, 0, 0, 0);
      ring_post(read);
    end
    f = make_frame(1, REG_CTRL, 32'h07, 0, 0);
    ring_post(f);
    ring_wait(f);
    first = read != null ? read : f;
    if (first.done && first.tick == ring_third_tick) begin
      ring_firsts[kind]++;
      if (on_edge) edge_firsts++;
      if (read != null && read.snap_checked && read.snap == SNAP_ZERO) ring_status_firsts++;
    end
    if (f.done && header != null && !header.optional) ring_headers[kind]++;
  endtask

  // With rising set, only a rising request is taken. A rising probe is judged once its
  // STATUS read took its value at the clk_ring edge after the load and was checked against
  // the cleared word.
  int rising_probes = 0;
  int rising_judged = 0;

  task automatic snapshot_load_probe(bit rising = 0);
    ring_frame f;
    longint request_ps;
    longint load_ps;
    longint edge_ps;
    if (rising) @(posedge snap_request);
    else @(snap_request);
    rising_probes += rising;
    request_ps = now_ps();
    if (ring_edge_ps >= request_ps) return;
    load_ps = ring_edge_ps + 4 * ring_ps;
    edge_ps = request_ps + ((load_ps - 1 - request_ps) / core_ps) * core_ps;
    f = make_frame(0, REG_STATUS, 0, 0, 0);
    fork
      read_at_snapshot_load(f);
    join_none
    #((edge_ps - core_ps / 2 - now_ps()) / 1000.0);
    reset_in_traffic(RESET_CORE, TRANSFER_SNAPSHOT);
    if (!rising) return;
    if (f.done && f.snap_checked && f.snap == SNAP_ZERO && f.read_ps == load_ps + ring_ps)
      rising_judged++;
  endtask

  task automatic read_at_snapshot_load(ring_frame f);
    repeat (2) @(posedge clk_ring);
    #0.001;
    if (tx_queue.size() != 0 || tx_frame != null || !ring_ready) return;
    ring_post(f);
  endtask

  // A random point in the middle half of a core cycle
  task automatic mid_cycle();
    #((core_ps / 4 + rng.below(int'(core_ps / 2))) / 1000.0);
  endtask

  task automatic run_resets();
    ring_frame f;
    int unsigned mu;
    int edges_before;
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
            read_at_snapshot_load(make_frame(0, REG_STATUS, 0, 0, 0));
          join_none
        repeat (offset) @(posedge clk_core);
        mid_cycle();
        reset_in_traffic(kind, TRANSFER_SNAPSHOT);
      end

    // rst_core_n asserted in the last clk_core cycle before the ring loads a snapshot: the
    // core clears the word at its first edge in reset, which comes before the load
    for (int n = 0; n < 16; n++) snapshot_load_probe();

    // The same on a rising request alone. Only a request that has just risen keeps the
    // exchange busy at that edge, so a request flop that missed the reset would leave the
    // old word for the load.
    for (int n = 0; n < 16; n++) snapshot_load_probe(1);

    // rst_ring_n released exactly on a clk_ring edge, alone and with the other resets
    edges_before = edge_releases;
    ring_release_on_edge(RESET_RING);
    ring_release_on_edge(RESET_ALL);
    if (edge_releases != edges_before + 2)
      fail($sformatf("%0d of 2 releases of rst_ring_n on a clk_ring edge were followed by a header",
                     edge_releases - edges_before));

    // The same without a header: the frame at the third edge is served whichever edge counts
    edges_before = edge_firsts;
    ring_release_on_edge(RESET_RING, 0);
    if (edge_firsts != edges_before + 1)
      fail("the first frame after a release of rst_ring_n on a clk_ring edge was not served at the third edge");

    // A write and status reads while the core is in reset
    core_reset_assert();
    ring_write(REG_DC, 9);
    check_status(32'h3F, 32'h00, "in rst_core_n");
    ring_expect(REG_ERRPOW, 0, "in rst_core_n");
    ring_expect(REG_REVISION, REVISION_VALUE, "in rst_core_n");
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
    $display("first accesses after rst_core_n alone: %0d first snapshots seen to the clk_ring edge",
             first_snapshots[RESET_CORE]);
    $display("first accesses after rst_adc_n alone: %0d first entries at the sixth clk_adc edge",
             entry_firsts[RESET_ADC]);
    $display("first accesses after rst_ring_n alone: %0d frames at the third clk_ring edge, %0d headers ignored at the second",
             ring_firsts[RESET_RING], ring_headers[RESET_RING]);
    $display("first accesses after all resets: %0d first snapshots seen to the clk_ring edge, %0d frames at the third clk_ring edge, %0d headers ignored at the second",
             first_snapshots[RESET_ALL], ring_firsts[RESET_ALL], ring_headers[RESET_ALL]);
    $display("first accesses after rst_core_n alone: the first load pinned %0d times by a read at the load edge (0) and %0d times one edge later (01)",
             first_loads[0], first_loads[1]);
    $display("first accesses after rst_ring_n alone: %0d reads of STATUS at the third clk_ring edge seen as 0",
             ring_status_firsts);
    $display("%0d of %0d load probes on a rising request judged at the load", rising_judged, rising_probes);
    $display("%0d releases of rst_ring_n on a clk_ring edge: %0d counted from that edge, %0d from the next, %0d first frames served at the third edge",
             edge_releases, edge_counts[0], edge_counts[1], edge_firsts);
    if (first_entries == 0 || snapshot_edges == 0 || ring_probes == 0)
      fail("a first access after a reset was never checked");
    if (first_snapshots[RESET_CORE] == 0 || entry_firsts[RESET_ADC] == 0 ||
        ring_firsts[RESET_RING] == 0 || ring_headers[RESET_RING] == 0)
      fail("a first access after a reset alone was never checked");
    if (first_loads[0] == 0 || first_loads[1] == 0 || ring_status_firsts == 0)
      fail("the first load after rst_core_n alone or the first STATUS read after rst_ring_n alone was never judged");

    // A probe goes unjudged where clock edges coincide or the ring is busy, which happens in a
    // few of the 16 at most
    if (2 * rising_judged < rising_probes)
      fail($sformatf("only %0d of %0d load probes on a rising request were judged", rising_judged, rising_probes));
  endtask

  // Edge at which the core takes a write into its pending copy, for a frame posted just after
  // the falling clk_ring edge fall_ps, with the sender idle. Byte 5 is sampled at the clk_ring
  // edge W, the write is sent at W + 2 and taken at the fifth clk_core edge after that. A send
  // within 300 ps of a clk_core edge gives -1.
  function automatic longint pending_edge(longint fall_ps);
    longint request_ps;
    longint first_ps;
    request_ps = fall_ps + 6 * ring_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
    first_ps = snap_core_edge_ps + ((request_ps - snap_core_edge_ps) / core_ps + 1) * core_ps;
    if (first_ps - request_ps < 300 || request_ps - (first_ps - core_ps) < 300) return -1;
    return first_ps + 4 * core_ps;
  endfunction

  // Stop whose write reaches the core in a given cycle of a slot. It is planned at the next
  // boundary and in force at the one after, S, so slot S - 1 reads the last word and its
  // output at 8S+12 is the last. The frame is held back until its timing lands in the wanted
  // cycle, away from a clk_core edge at the send.
  int stop_cycles[8] = '{default: 0};

  task automatic timed_stop(int cycle);
    ring_frame f;
    longint edge_ps;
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
      pending_ps = pending_edge(edge_ps);
      if (pending_ps < 0) continue;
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

  int inflight_seen[2] = '{0, 0};
  int inflight_after = 0;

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
    check_status(32'h2F, 32'h06, "band 20 after rst_core_n");
    if (starts_checked != 2) fail($sformatf("the first outputs of %0d of 2 starts were checked", starts_checked));

    ring_write(REG_DELAY, 8);
    ring_write(REG_H5MASK, 32'hFFFF_FFFF);
    wait_outputs(30);
    for (int n = 0; n < 16; n++) snapshot_in_flight(n % 2 == 0 ? 0 : 1 + (n / 2) % 7);
    $display("snapshot load in flight at rst_core_n: %0d reads of the old snapshot, %0d of 0, %0d reads from the third clk_ring edge at 0",
             inflight_seen[1], inflight_seen[0], inflight_after);
    if (inflight_seen[0] == 0 || inflight_seen[1] == 0 || inflight_after == 0)
      fail("a snapshot load in flight at rst_core_n was never judged with both outcomes");

    for (int round = 0; round < 2; round++)
      for (int order = 0; order < 7; order++) reset_order(order, round == 1);
    order_summary();

    for (int n = 0; n < 8; n++) release_pair(n % 2, n % 2 == 0 ? RESET_CORE : RESET_ADC, pair_spread(n / 2));
    release_pair(2, RESET_CORE, longint'(rng.below(95000)));
    release_pair(2, RESET_RING, longint'(rng.below(95000)));
    release_pair(3, RESET_RING, 0);
    release_pair(3, RESET_ADC, 0);
    pair_summary();
  endtask

  // Snapshot load in flight at a core reset. The ring loads the snapshot taken at edge C at
  // the fourth clk_ring edge after C (L). With rst_core_n falling in the clk_core cycle that
  // ends after L, the load comes before the core's first edge in reset and still takes the
  // old word. With the fall one to seven cycles earlier the core has overwritten the word by
  // L, and the read returns 0. A second read takes its value after the third clk_ring edge
  // after the fall, where the ring must hold 0.
  task automatic snapshot_in_flight(int cycles_before);
    ring_frame at_load;
    ring_frame later;
    int unsigned old_status;
    longint request_ps;
    longint load_ps;
    longint edge_ps;
    longint fall_ps;
    int expected;
    bit posted;

    ring_read(REG_STATUS, old_status);
    @(snap_request);
    request_ps = now_ps();
    if (ring_edge_ps >= request_ps) return;
    load_ps = ring_edge_ps + 4 * ring_ps;
    edge_ps = request_ps + ((load_ps - 1 - request_ps) / core_ps) * core_ps;
    if (load_ps - edge_ps < 4 || edge_ps + core_ps - load_ps < 4) return;
    if (cycles_before == 0) fall_ps = edge_ps + 1 + rng.below(int'(load_ps - edge_ps - 2));
    else fall_ps = edge_ps - cycles_before * core_ps + 1 + rng.below(int'(core_ps - 2));
    expected = cycles_before == 0 ? SNAP_OLD : SNAP_ZERO;

    // Byte 1 of the first read is sampled at L, so it takes the word that L loads
    repeat (2) @(posedge clk_ring);
    #0.001;
    posted = tx_queue.size() == 0 && tx_frame == null && ring_ready;
    at_load = make_frame(0, REG_STATUS, 0, 0, 0);
    later = make_frame(0, REG_STATUS, 0, 0, 0);
    if (posted) begin
      ring_post(at_load);
      ring_post(later);
    end
    #((fall_ps - now_ps()) / 1000.0);
    core_reset_assert();
    #(core_reset_ps / 1000.0);
    core_reset_release();
    if (posted) ring_wait(later);

    if (posted && at_load.done && at_load.snap_exact && at_load.read_ps == load_ps + ring_ps &&
        at_load.snap == expected) begin
      inflight_seen[cycles_before == 0]++;
      if (cycles_before == 0 && (at_load.seen_data == 0 || at_load.seen_data != old_status))
        fail($sformatf("rst_core_n fell %0.3f ns before the load of a snapshot in flight, ahead of the next clk_core edge: STATUS reads %02h, the old snapshot holds %02h",
                       real'(load_ps - fall_ps) / 1000.0, at_load.seen_data, old_status));
      if (cycles_before != 0 && at_load.seen_data != 0)
        fail($sformatf("rst_core_n fell %0d clk_core cycles before the load of a snapshot in flight: STATUS reads %02h, expected 0",
                       cycles_before, at_load.seen_data));
    end
    if (posted && later.done && later.snap_exact && later.snap == SNAP_ZERO) begin
      inflight_after++;
      if (later.seen_data != 0)
        fail($sformatf("a read taken %0d clk_ring periods after rst_core_n fell reads STATUS %02h, expected 0",
                       (later.read_ps - fall_ps) / ring_ps, later.seen_data));
    end
    settle_after_reset();
  endtask

  // The three resets at their minimum lengths, released in each of the six orders and
  // together, from a random start state in mid-traffic (T8). Every order ends with the
  // register file's reset values and the block idle. A header-only frame sampled at the first
  // clk_ring edge after the ring's release must be ignored, and the write at the third edge
  // (a D other than 8, or a DC shift other than 10) must be served and must reach the core,
  // through the resend after the core's release where the core is still in reset. A write of
  // CTRL.run then starts the block, whose first pulse follows the start and D silent slots at
  // the stated latency, with every output against the model. The first pulse against the
  // clear is judged in release_pair, where the resent CTRL.run = 1 starts the block.
  string order_names[7] = '{"core, ADC, ring", "core, ring, ADC", "ADC, core, ring", "ADC, ring, core",
                            "ring, core, ADC", "ring, ADC, core", "together"};
  int order_kinds[6][3] = '{'{RESET_CORE, RESET_ADC, RESET_RING}, '{RESET_CORE, RESET_RING, RESET_ADC},
                           '{RESET_ADC, RESET_CORE, RESET_RING}, '{RESET_ADC, RESET_RING, RESET_CORE},
                           '{RESET_RING, RESET_CORE, RESET_ADC}, '{RESET_RING, RESET_ADC, RESET_CORE}};
  int order_cases[7] = '{default: 0};
  int order_e1_headers = 0;
  int order_inflight = 0;
  int order_core_later = 0;
  longint order_release_ps[3];

  task automatic release_in_order(int kind, longint assert_ps, longint length_ps);
    #((assert_ps - now_ps()) / 1000.0);
    case (kind)
      RESET_CORE: core_reset_assert();
      RESET_RING: begin
        if (tx_frame != null) order_inflight++;
        ring_reset_assert();
        tx_queue.delete();
      end
      default: begin
        adc_pulses++;
        rst_adc_n = 0;
        first_entry = -1;
        first_entry_armed = 0;
      end
    endcase
    #(length_ps / 1000.0);
    order_release_ps[kind] = now_ps();
    case (kind)
      RESET_CORE: core_reset_release(RESET_ALL);
      RESET_RING: ring_reset_release(0);
      default: rst_adc_n = 1;
    endcase
  endtask

  // A lone header on the falling clk_ring edge before the first rising edge after the release
  task automatic header_at_first_edge(longint release_ps);
    longint first_ps;
    ring_frame f;
    first_ps = ring_start_ps + ((release_ps - ring_start_ps) / ring_ps + 1) * ring_ps;
    #((first_ps - ring_ps / 2 - 1 - now_ps()) / 1000.0);
    if (tx_queue.size() != 0 || tx_frame != null) return;
    f = make_frame(1, REG_BAND, 0, 0, 0);
    f.length = 1;
    ring_post(f);
    order_e1_headers++;
  endtask

  task automatic reset_order(int order, bit core_late);
    int unsigned settings[8];
    int unsigned ctrl;
    int kinds[3];
    longint length[3];
    longint release_at[3];
    longint assert_at[3];
    longint first_ps;
    longint ring_fall_ps;
    longint base_ps;
    longint shift_ps;
    longint fall_ps;
    ring_frame inflight;
    ring_frame write;
    int restarts_before;
    int starts_before;

    // Random start state
    settings[REG_DC] = rng.below(13);
    settings[REG_LMS] = rng.between(4, 10) | (rng.below(2) == 0 ? 0 : rng.between(8, 16) << 8);
    settings[REG_DELAY] = rng.between(8, 40);
    settings[REG_BAND] = rng.below(32);
    settings[REG_H3MASK] = rng.next();
    settings[REG_H5MASK] = rng.next();
    settings[REG_CTRL] = 1 | rng.below(4) << 1 | (rng.below(4) == 0 ? rng.below(4) << 3 : 0);
    // Written in idle, where the scoreboard need not follow when each one lands
    ring_write(REG_CTRL, 32'h00);
    #3000;
    for (int a = REG_DC; a > REG_CTRL; a--) ring_write(a, settings[a]);
    ring_write(REG_CTRL, settings[REG_CTRL]);
    if (now_ps() < board.settled_ps()) #((board.settled_ps() - now_ps()) / 1000.0);
    wait_outputs(int'(settings[REG_DELAY]) + rng.between(5, 60));

    // Releases spread over less than the shortest reset, so that all three overlap. With
    // core_late set, a core reset that follows the ring's is released 8 to 10 clk_ring periods
    // after it, so that the write at the third edge reaches the register file while the core
    // is in reset.
    length[RESET_CORE] = core_reset_ps;
    length[RESET_ADC] = adc_reset_ps;
    length[RESET_RING] = ring_reset_ps;
    if (order == 6) kinds = '{RESET_CORE, RESET_ADC, RESET_RING};
    else kinds = order_kinds[order];
    release_at[kinds[0]] = 0;
    for (int n = 1; n < 3; n++) begin
      release_at[kinds[n]] = release_at[kinds[n - 1]];
      if (order != 6) release_at[kinds[n]] += 1000 + rng.below(94000);
      if (core_late && kinds[n] == RESET_CORE && release_at[RESET_CORE] > release_at[RESET_RING] &&
          release_at[RESET_CORE] < release_at[RESET_RING] + 8 * ring_ps)
        release_at[RESET_CORE] = release_at[RESET_RING] + 8 * ring_ps + rng.below(2 * int'(ring_ps));
    end
    foreach (assert_at[k]) assert_at[k] = release_at[k] - length[k];
    first_ps = assert_at[0];
    foreach (assert_at[k]) if (assert_at[k] < first_ps) first_ps = assert_at[k];

    // A write frame in flight when rst_ring_n falls, with its tail inside the reset
    @(negedge clk_ring);
    inflight = make_frame(1, REG_LMS, rng.between(4, 10), 0, 0);
    ring_post(inflight);
    ring_fall_ps = now_ps() + (1 + rng.below(4)) * ring_ps + 2000 + rng.below(int'(ring_ps) - 4000);
    base_ps = ring_fall_ps - (assert_at[RESET_RING] - first_ps);
    while (base_ps < now_ps() + 1000) begin
      base_ps += ring_ps;
      ring_fall_ps += ring_ps;
    end

    // A release exactly on a clock edge is moved off it
    shift_ps = 0;
    while (on_ring_edge(base_ps + shift_ps + release_at[RESET_RING] - first_ps) ||
           on_core_edge(base_ps + shift_ps + release_at[RESET_CORE] - first_ps))
      shift_ps += 1000;
    base_ps += shift_ps;
    foreach (assert_at[k]) begin
      assert_at[k] += base_ps - first_ps;
      release_at[k] += base_ps - first_ps;
    end
    fall_ps = assert_at[RESET_CORE];

    restarts_before = restarts;
    starts_before = starts_checked;
    if (order % 2 == 0) write = make_frame(1, REG_DELAY, rng.between(9, 48), 0, 0);
    else write = make_frame(1, REG_DC, (10 + rng.between(1, 15)) % 16, 0, 0);
    fork
      release_in_order(RESET_CORE, assert_at[RESET_CORE], length[RESET_CORE]);
      release_in_order(RESET_ADC, assert_at[RESET_ADC], length[RESET_ADC]);
      header_at_first_edge(release_at[RESET_RING]);

      // First frame from the third clk_ring edge: a write of D or of the DC shift
      begin
        release_in_order(RESET_RING, assert_at[RESET_RING], length[RESET_RING]);
        wait (ring_ready);
        ring_post(write);
        ring_wait(write);
      end
    join
    if (!write.done || write.tick != ring_third_tick)
      fail($sformatf("resets released in the order %s: the write at the third clk_ring edge after rst_ring_n was not served",
                     order_names[order]));
    if (ring_start_ps + (write.tick + 5) * ring_ps > fall_ps &&
        ring_start_ps + (write.tick + 5) * ring_ps < order_release_ps[RESET_CORE])
      order_core_later++;

    // Idle with the register file's values, which the resend has brought to the core
    if (now_ps() < board.settled_ps()) #((board.settled_ps() - now_ps()) / 1000.0);
    #2000;
    if (last_pulse_ps > fall_ps)
      fail($sformatf("resets released in the order %s: dem_valid at %0.3f ns, after rst_core_n fell and with CTRL.run = 0 resent",
                     order_names[order], real'(last_pulse_ps) / 1000.0));
    check_status(32'h0F, 32'h00, $sformatf("idle after the resets in the order %s", order_names[order]));
    for (int a = REG_CTRL; a <= REG_DC; a++)
      ring_expect(a, mirror[a], $sformatf("after the resets in the order %s", order_names[order]));

    // Start with the resent values and the new D or DC shift
    ctrl = 1 | rng.below(4) << 1;
    ring_write(REG_CTRL, ctrl);
    wait_outputs(20);
    if (restarts != restarts_before + 1 || starts_checked != starts_before + 1)
      fail($sformatf("resets released in the order %s: %0d starts, %0d checked to the first word, expected one",
                     order_names[order], restarts - restarts_before, starts_checked - starts_before));
    else
      order_cases[order]++;
  endtask

  task automatic order_summary();
    $display("reset orders: %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s, %0d %s",
             order_cases[0], order_names[0], order_cases[1], order_names[1], order_cases[2], order_names[2],
             order_cases[3], order_names[3], order_cases[4], order_names[4], order_cases[5], order_names[5],
             order_cases[6], order_names[6]);
    $display("reset orders: %0d headers ignored at the first clk_ring edge, %0d writes in flight at the fall of rst_ring_n, %0d writes made while the core was still in reset",
             order_e1_headers, order_inflight, order_core_later);
    foreach (order_cases[n])
      if (order_cases[n] == 0) fail($sformatf("the resets released in the order %s were never judged", order_names[n]));
    if (order_e1_headers == 0 || order_inflight == 0 || order_core_later == 0)
      fail("no reset order had a header at the first clk_ring edge, a frame in flight or a write while the core was in reset");
  endtask

  // Two resets at their minimum lengths with the third domain running, from a random start
  // state with CTRL.run = 1. With the ring running, the core's release resends the configured
  // values and the block starts again by itself: one start, its first pulse after the clear
  // and D silent slots, carrying a word sampled after both releases. With the ring among the
  // pair, the register file's reset values stop the block, and it is started by a write.
  string pair_names[4] = '{"core, then ADC", "ADC, then core", "core and ring", "ADC and ring"};
  int pair_cases[4] = '{default: 0};
  int pair_waits = 0;
  int pair_in_clear = 0;

  task automatic release_pair(int pair, int first, longint spread_ps);
    int unsigned settings[8];
    int kinds[2];
    int second;
    longint release_at[3];
    longint assert_at[3];
    longint base_ps;
    longint fall_ps;
    longint first_pulse_ps;
    longint clear_end_ps;
    longint adc_length_ps;
    int restarts_at_fall;
    int starts_before;
    int delay;
    int slot;
    int entry;
    int after_adc;
    bit with_core;
    bit with_ring;
    ring_frame write;
    string name;

    name = pair_names[pair];
    with_core = pair != 3;
    with_ring = pair >= 2;
    case (pair)
      0, 1: kinds = '{RESET_CORE, RESET_ADC};
      2: kinds = '{RESET_CORE, RESET_RING};
      default: kinds = '{RESET_ADC, RESET_RING};
    endcase
    second = kinds[0] == first ? kinds[1] : kinds[0];

    // Random start state
    settings[REG_DC] = rng.below(13);
    settings[REG_LMS] = rng.between(4, 10) | (rng.below(2) == 0 ? 0 : rng.between(8, 16) << 8);
    settings[REG_DELAY] = rng.between(8, 40);
    settings[REG_BAND] = rng.below(32);
    settings[REG_H3MASK] = rng.next();
    settings[REG_H5MASK] = rng.next();
    settings[REG_CTRL] = 1 | rng.below(4) << 1;
    ring_write(REG_CTRL, 32'h00);
    #3000;
    for (int a = REG_DC; a > REG_CTRL; a--) ring_write(a, settings[a]);
    ring_write(REG_CTRL, settings[REG_CTRL]);
    if (now_ps() < board.settled_ps()) #((board.settled_ps() - now_ps()) / 1000.0);
    wait_outputs(int'(settings[REG_DELAY]) + rng.between(5, 40));
    delay = int'(mirror[REG_DELAY]);

    // A stream that the resent CTRL.run = 0 or rst_adc_n ends in slots without output can't
    // be placed by the scoreboard. With the ring first, rst_adc_n therefore falls once the
    // stop is in force and the last outputs are out, and with the ADC first, rst_ring_n
    // falls once the restarted stream has given outputs.
    if (pair == 3 && first == RESET_RING) spread_ps = adc_reset_ps + 800000 + rng.below(400000);
    if (pair == 3 && first == RESET_ADC)
      spread_ps = 10 * adc_ps + (8 * delay + 60) * core_ps + ring_reset_ps + 300000 + rng.below(400000);

    // An ADC reset released long after the core's is held from the core's fall, so that it
    // covers the start. One that fell after the start would end a stream before its first
    // output, as rst_adc_n alone does.
    release_at[first] = 0;
    release_at[second] = spread_ps;
    release_at[3 - kinds[0] - kinds[1]] = 0;
    adc_length_ps = adc_reset_ps;
    if (pair == 0 && spread_ps > (2 + 8 * 33) * core_ps + adc_reset_ps) adc_length_ps = spread_ps + core_reset_ps;
    assert_at[RESET_CORE] = release_at[RESET_CORE] - core_reset_ps;
    assert_at[RESET_ADC] = release_at[RESET_ADC] - adc_length_ps;
    assert_at[RESET_RING] = release_at[RESET_RING] - ring_reset_ps;
    base_ps = now_ps() + 1000 + rng.below(int'(ring_ps));
    foreach (kinds[n]) if (base_ps + assert_at[kinds[n]] < now_ps() + 1000) base_ps = now_ps() + 1000 - assert_at[kinds[n]];
    while ((with_ring && on_ring_edge(base_ps + release_at[RESET_RING])) ||
           (with_core && on_core_edge(base_ps + release_at[RESET_CORE])))
      base_ps += 1000;
    foreach (release_at[k]) begin
      release_at[k] += base_ps;
      assert_at[k] += base_ps;
    end
    fall_ps = assert_at[RESET_CORE];
    $display("resets %s released %0.3f ns apart, the first at %0.3f ns, D = %0d", name,
             real'(spread_ps) / 1000.0, real'(base_ps) / 1000.0, delay);

    restarts_at_fall = restarts;
    starts_before = starts_checked;
    // Without a core reset the restart is judged against the stream before it, which a D
    // changed in idle would hide, so the ADC and ring pair writes the DC shift
    if (pair != 3 && rng.below(2) == 0) write = make_frame(1, REG_DELAY, rng.between(9, 48), 0, 0);
    else write = make_frame(1, REG_DC, (10 + rng.between(1, 15)) % 16, 0, 0);
    fork
      if (with_core) release_in_order(RESET_CORE, assert_at[RESET_CORE], core_reset_ps);
      if (pair != 2) release_in_order(RESET_ADC, assert_at[RESET_ADC], adc_length_ps);
      if (with_core) begin
        #((fall_ps - now_ps()) / 1000.0);
        restarts_at_fall = restarts;
        starts_before = starts_checked;
      end
      if (with_ring) header_at_first_edge(release_at[RESET_RING]);

      // First frame from the third clk_ring edge
      if (with_ring) begin
        release_in_order(RESET_RING, assert_at[RESET_RING], ring_reset_ps);
        wait (ring_ready);
        ring_post(write);
        ring_wait(write);
        if (!write.done || write.tick != ring_third_tick)
          fail($sformatf("resets %s: the write at the third clk_ring edge after rst_ring_n was not served", name));
      end
    join

    if (!with_ring) begin
      wait_outputs(20);

      // One start after the core's release, whose first pulse carries a word that the ADC
      // sampled after the clear and after its first edge out of reset
      if (restarts != restarts_at_fall + 1 || starts_checked != starts_before + 1)
        fail($sformatf("resets %s with CTRL.run = 1: %0d starts, %0d checked to the first word, expected one",
                       name, restarts - restarts_at_fall, starts_checked - starts_before));
      first_pulse_ps = -1;
      foreach (recent_pulses[n])
        if (first_pulse_ps < 0 && recent_pulses[n] > fall_ps) first_pulse_ps = recent_pulses[n];
      clear_end_ps = order_release_ps[RESET_CORE] + 256 * core_ps;
      slot = find_word(first_pulse_ps);
      entry = slot - delay;
      after_adc = 0;
      while (after_adc < adc_time.size() && adc_time[after_adc] <= order_release_ps[RESET_ADC]) after_adc++;
      if (first_pulse_ps < clear_end_ps + (8 * delay + 49) * core_ps)
        fail($sformatf("resets %s: first dem_valid at %0.3f ns, %0.1f core cycles after rst_core_n rose, before the clear and %0d silent slots",
                       name, real'(first_pulse_ps) / 1000.0,
                       real'(first_pulse_ps - order_release_ps[RESET_CORE]) / real'(core_ps), delay));
      else if (slot < 0 || entry < 0)
        fail($sformatf("resets %s: no ADC word for the first dem_valid at %0.3f ns", name, real'(first_pulse_ps) / 1000.0));
      else if (adc_time[entry] <= clear_end_ps || entry <= after_adc)
        fail($sformatf("resets %s: the first output carries the word of %0.3f ns, before the clear ended at %0.3f ns or at the first clk_adc edge after rst_adc_n rose at %0.3f ns",
                       name, real'(adc_time[entry]) / 1000.0, real'(clear_end_ps) / 1000.0,
                       real'(order_release_ps[RESET_ADC]) / 1000.0));
      else begin
        pair_cases[pair]++;
        if (order_release_ps[RESET_ADC] > order_release_ps[RESET_CORE] + (2 + 8 * 33) * core_ps) pair_waits++;
        else if (order_release_ps[RESET_ADC] > order_release_ps[RESET_CORE]) pair_in_clear++;
      end

      // The resent values are those of the register file, and the block streams with them
      check_status(32'h03, 32'h02, $sformatf("streaming after the resets %s", name));
      for (int a = REG_CTRL; a <= REG_DC; a++) ring_expect(a, mirror[a], $sformatf("after the resets %s", name));
      return;
    end

    // Idle with the resent reset values
    if (now_ps() < board.settled_ps()) #((board.settled_ps() - now_ps()) / 1000.0);
    #2000;
    if (with_core && last_pulse_ps > fall_ps)
      fail($sformatf("resets %s: dem_valid at %0.3f ns, after rst_core_n fell and with CTRL.run = 0 resent",
                     name, real'(last_pulse_ps) / 1000.0));
    check_status(32'h0F, 32'h00, $sformatf("idle after the resets %s", name));
    for (int a = REG_CTRL; a <= REG_DC; a++) ring_expect(a, mirror[a], $sformatf("after the resets %s", name));

    // Started by a write, at the stated latency
    restarts_at_fall = restarts;
    starts_before = starts_checked;
    ring_write(REG_CTRL, 1 | rng.below(4) << 1);
    wait_outputs(20);
    if (restarts != restarts_at_fall + 1 || (with_core && starts_checked != starts_before + 1))
      fail($sformatf("resets %s: %0d starts after the write of CTRL.run, %0d checked to the first word, expected one",
                     name, restarts - restarts_at_fall, starts_checked - starts_before));
    else
      pair_cases[pair]++;
  endtask

  // Spreads: overlapping, the second released during the clear, just after boundary 33, and
  // up to 1.5 us after it
  function automatic longint pair_spread(int range);
    if (range == 0) return longint'(rng.below(95000));
    if (range == 1) return 300000 + longint'(rng.below(int'(250 * core_ps) - 300000));
    if (range == 2) return (2 + 8 * 33) * core_ps + 1000 + longint'(rng.below(int'(adc_reset_ps) - 21000));
    return (2 + 8 * 33) * core_ps + 200000 + longint'(rng.below(1300000));
  endfunction

  task automatic pair_summary();
    $display("reset pairs: %0d %s, %0d %s, %0d %s, %0d %s; the ADC released during the clear %0d times and after boundary 33 %0d times",
             pair_cases[0], pair_names[0], pair_cases[1], pair_names[1], pair_cases[2], pair_names[2],
             pair_cases[3], pair_names[3], pair_in_clear, pair_waits);
    foreach (pair_cases[n])
      if (pair_cases[n] == 0) fail($sformatf("the resets %s were never judged", pair_names[n]));
    if (pair_waits == 0 || pair_in_clear == 0)
      fail("rst_adc_n was never released during the clear and after boundary 33 of a core reset");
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
    run_clipped();
  endtask

  // Called as each clip word is driven: when a falling clk_ring edge ahead gives a pending
  // edge plan_offset clk_core edges from the edge that will raise dem_valid for this word, D
  // slots on, the word is made to clip in I and the CTRL write is planned for that edge
  function automatic void plan_clip_edge(int k);
    longint clip_edge;
    longint fall;
    if (last_word < 0 || now_ps() - last_pulse_ps > 9 * core_ps) return;
    clip_edge = adc_time[adc_time.size() - 1] + adc_ps + 8 * board.delay_now() * core_ps +
                last_dem_ps - adc_time[last_word];
    fall = ring_edge_ps + ring_ps / 2;
    while (fall < now_ps() + 5000) fall += ring_ps;
    for (; fall + 8 * ring_ps < clip_edge; fall += ring_ps)
      if (pending_edge(fall) == clip_edge + plan_offset * core_ps) begin
        clip_plan_armed = 0;
        clip_next = CLIP_I;
        plan_entry = k;
        plan_clip_ps = clip_edge;
        plan_clear_ps = clip_edge + plan_offset * core_ps;
        plan_post_ps = fall;
        return;
      end
  endfunction

  // A write of CTRL with its own value whose clear lands offset clk_core edges after the edge
  // that raises dem_valid for a word saturated in I
  task automatic clear_at_clip(int offset);
    ring_frame f;
    longint deadline_ps;
    plan_offset = offset;
    plan_entry = -1;
    clip_plan_armed = 1;
    deadline_ps = now_ps() + 400 * adc_ps;
    while (clip_plan_armed && now_ps() < deadline_ps) #1;
    if (clip_plan_armed) begin
      clip_plan_armed = 0;
      fail($sformatf("no CTRL write could be timed %0d clk_core edges after a clipped output", offset));
      return;
    end
    #((plan_post_ps - now_ps()) / 1000.0 + 1);
    if (tx_queue.size() != 0 || tx_frame != null)
      fail("the ring was busy at the falling edge planned for the CTRL write");
    f = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
    f.clear_ps = plan_clear_ps;
    ring_post(f);
    ring_wait(f);
  endtask

  // A CTRL write whose pending edge is known, posted after a falling clk_ring edge with the
  // ring and the sender idle
  task automatic timed_ctrl_write(int unsigned value);
    ring_frame f;
    longint fall;
    longint pending;
    pending = -1;
    while (pending < 0) begin
      @(negedge clk_ring);
      fall = now_ps();
      #1;
      if (tx_queue.size() == 0 && tx_frame == null && board.sender_free_ps < fall)
        pending = pending_edge(fall);
    end
    f = make_frame(1, REG_CTRL, value, 0, 0);
    f.clear_ps = pending;
    ring_post(f);
    ring_wait(f);
  endtask

  // While every output clips, a clear one edge after a clipped output and a read of the first
  // snapshot taken after it, if that one falls before the next clipped output
  task automatic clear_between_clips(output bit seen);
    ring_frame f;
    longint fall;
    longint pending;
    seen = 0;
    pending = -1;
    while (pending < 0) begin
      @(negedge clk_ring);
      fall = now_ps();
      #1;
      if (tx_queue.size() != 0 || tx_frame != null || board.sender_free_ps >= fall) continue;
      pending = pending_edge(fall);
      if (pending >= 0 && (pending - last_pulse_ps) % (8 * core_ps) != core_ps) pending = -1;
    end
    f = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
    f.clear_ps = pending;
    ring_post(f);
    ring_wait(f);

    while (snap_held_ps <= pending && now_ps() < pending + 2000000) @(posedge clk_ring);
    if (snap_held_ps <= pending || snap_held_ps > pending + 7 * core_ps || now_ps() <= snap_unsure_until_ps)
      return;
    #1;
    f = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(f);
    ring_wait(f);
    seen = f.snap_exact && f.snap_ps > pending && f.snap_ps <= pending + 7 * core_ps;
  endtask

  // A write of CTRL with its own value, and a read of STATUS whose byte 1 is sampled 11
  // clk_ring periods after byte 5 of the write, the earliest read that the interface promises
  // to show the clear. Byte 5 is sampled at fall + 6.5 periods and byte 1 of the read,
  // posted after the fifteenth falling edge, at fall + 17.5.
  task automatic clear_and_read(int unsigned mask, int unsigned value, string what);
    ring_frame write;
    ring_frame read;
    longint fall;
    fall = -1;
    while (fall < 0) begin
      @(negedge clk_ring);
      #1;
      if (tx_queue.size() == 0 && tx_frame == null && board.sender_free_ps < now_ps()) fall = now_ps() - 1000;
    end
    write = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
    write.clear_ps = pending_edge(fall);
    ring_post(write);
    repeat (15) @(negedge clk_ring);
    #1;
    read = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(read);
    ring_wait(read);
    if ((read.seen_data & mask) !== value)
      fail($sformatf("%s: STATUS reads %02h, expected %02h under mask %02h", what, read.seen_data, value, mask));
  endtask

  task automatic wait_planned(int count);
    int target;
    target = planned_clips + count;
    while (planned_clips < target && !finished) @(negedge clk_core);
  endtask

  // Clipped words at random while the poller runs: single words, bursts of consecutive words
  // and long quiet spells. A pause skips words without ending the loop.
  bit clip_pattern_on = 0;
  bit clip_pattern_paused = 0;

  task automatic clip_pattern();
    int quiet;
    int burst;
    while (clip_pattern_on) begin
      quiet = rng.below(5) == 0 ? rng.between(100, 400) : rng.between(1, 40);
      repeat (quiet) @(posedge clk_adc);
      burst = rng.below(3) == 0 ? rng.between(2, 12) : 1;
      repeat (burst) begin
        @(posedge clk_adc);
        if (clip_pattern_on && !clip_pattern_paused) clip_next = CLIP_I;
      end
    end
  endtask

  // Read-back poller, as firmware follows the interface: it reads STATUS, and only after a
  // read of 1 it reads CTRL, writes that value back and sends its next read of STATUS so that
  // byte 1 is sampled 11 clk_ring periods or more after byte 5 of the write. It never writes
  // CTRL otherwise. Writes of H5_MASK with its own value stand for other firmware, and they
  // must leave the flag alone. A read whose snapshot edge is left open by coincident clock
  // edges is not judged, and the poller does not act on it.
  //
  // Before some clears the poller reads STATUS again, or writes H5_MASK and reads again once
  // the write has reached the core. No clear lies between, so both reads must show 1, which
  // catches a design whose read or other writes clear the flag.
  longint poll_snap_ps[$];
  bit poll_seen[$];
  longint poll_clear_ps[$];
  int poll_clear_read[$];
  longint poll_mask_ps[$];
  int poll_mask_read[$];
  int poll_unsure = 0;
  int poll_mask_writes = 0;
  int poll_rereads = 0;
  int poll_mask_decisive = 0;
  int poll_offsets[5] = '{default: 0};
  int poll_shown = 0;
  int poll_at_edge = 0;
  int poll_erased = 0;
  int poll_before_edge = 0;
  int poll_lost = 0;
  int poll_unexplained = 0;

  task automatic poll_read(longint not_before_ps, output bit seen, output bit exact);
    ring_frame f;
    do @(negedge clk_ring); while (now_ps() < not_before_ps);
    #1;
    f = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(f);
    ring_wait(f);
    seen = f.seen_data[STATUS_CLIPPED];
    exact = f.snap_exact && f.snap != SNAP_ZERO;
    if (!exact) begin
      poll_unsure++;
      return;
    end
    poll_snap_ps.push_back(f.snap_ps);
    poll_seen.push_back(seen);
  endtask

  // Half of the clears are timed -2 to 2 clk_core edges from a clipped output, the rest come
  // after a random wait. Either way the clearing edge is known exactly. clear_at_clip writes
  // the mirror's CTRL, which is the value that the read of CTRL has just returned. A timed
  // clear pauses the clip pattern until the next read, so that no later clip hides whether
  // the clip next to the clearing edge survived.
  task automatic poll_clear(bit timed, output longint fall);
    ring_frame f;
    longint pending;
    int unsigned ctrl;
    int offset;

    ring_read(REG_CTRL, ctrl);
    if (timed) begin
      clip_pattern_paused = 1;
      offset = poll_offsets.sum() % 5 - 2;
      clear_at_clip(offset);
      poll_offsets[offset + 2]++;
      fall = plan_post_ps;
      pending = plan_clear_ps;
    end else begin
      repeat (rng.below(6)) @(negedge clk_ring);
      pending = -1;
      while (pending < 0) begin
        @(negedge clk_ring);
        fall = now_ps();
        #1;
        if (tx_queue.size() == 0 && tx_frame == null && board.sender_free_ps < fall)
          pending = pending_edge(fall);
      end
      f = make_frame(1, REG_CTRL, ctrl, 0, 0);
      f.clear_ps = pending;
      ring_post(f);
      ring_wait(f);
    end
    poll_clear_ps.push_back(pending);
    poll_clear_read.push_back(poll_seen.size() - 1);
  endtask

  // A snapshot taken at clk_core edge C shows the flag as the edges before C left it. A clip
  // at edge t is erased by a clearing edge e only where t < e, because a clip at the clearing
  // edge itself wins. With e the first clearing edge after t, the first read whose snapshot
  // has t < C <= e must therefore read 1 (shown). Where no read falls there, e erased the
  // clip. The poller makes e only after a read of 1, whose snapshot then lies at or before t,
  // so that read already showed the period as clipped (erased after a read of 1). This
  // covers a clip one edge before e. A clip with neither is lost. Conversely, a read of 1
  // needs a clip at some t < C with no clearing edge in t < e < C.
  function automatic void poll_judge();
    longint t;
    int clear;
    int read;
    bit found;

    foreach (poll_clip_ps[n]) begin
      t = poll_clip_ps[n];
      clear = -1;
      foreach (poll_clear_ps[c])
        if (clear < 0 && poll_clear_ps[c] > t) clear = c;
      read = -1;
      foreach (poll_snap_ps[r])
        if (read < 0 && poll_snap_ps[r] > t) read = r;

      if (read >= 0 && (clear < 0 || poll_snap_ps[read] <= poll_clear_ps[clear])) begin
        if (poll_seen[read]) begin
          poll_shown++;
        end else begin
          poll_lost++;
          fail($sformatf("clip at %0.3f ns lost: the first read after it, of a snapshot taken at %0.3f ns, reads clipped 0",
                         real'(t) / 1000.0, real'(poll_snap_ps[read]) / 1000.0));
        end
      end else if (clear >= 0) begin
        read = poll_clear_read[clear];
        if (read >= 0 && poll_seen[read] && poll_snap_ps[read] <= t) begin
          poll_erased++;
        end else begin
          poll_lost++;
          fail($sformatf("clip at %0.3f ns erased by the clear at %0.3f ns, which no read of 1 before it covers",
                         real'(t) / 1000.0, real'(poll_clear_ps[clear]) / 1000.0));
        end
      end else begin
        poll_lost++;
        fail($sformatf("clip at %0.3f ns: no read and no clear after it", real'(t) / 1000.0));
      end
    end

    foreach (poll_snap_ps[r]) begin
      if (!poll_seen[r]) continue;
      found = 0;
      foreach (poll_clip_ps[n]) begin
        if (poll_clip_ps[n] >= poll_snap_ps[r]) continue;
        found = 1;
        foreach (poll_clear_ps[c])
          if (poll_clear_ps[c] > poll_clip_ps[n] && poll_clear_ps[c] < poll_snap_ps[r]) found = 0;
        if (found) break;
      end
      if (!found) begin
        poll_unexplained++;
        fail($sformatf("read of a snapshot taken at %0.3f ns shows clipped 1, but no clip came after the last clearing edge",
                       real'(poll_snap_ps[r]) / 1000.0));
      end
    end

    // A clip at the clearing edge must show in the next read, and one a single edge before it
    // must not. Either counts only where no other clip lies between it and that read's
    // snapshot, since any later clip would read 1 as well.
    foreach (poll_clear_ps[c]) begin
      read = poll_clear_read[c] + 1;
      if (read >= poll_snap_ps.size()) continue;
      foreach (poll_clip_ps[n]) begin
        t = poll_clip_ps[n];
        if (t != poll_clear_ps[c] && t + core_ps != poll_clear_ps[c]) continue;
        found = 0;
        foreach (poll_clip_ps[m])
          if (poll_clip_ps[m] > t && poll_clip_ps[m] < poll_snap_ps[read]) found = 1;
        if (found) continue;
        if (t == poll_clear_ps[c] && poll_seen[read]) poll_at_edge++;
        else if (t == poll_clear_ps[c])
          fail($sformatf("clip at the clearing edge %0.3f ns does not show in the next read, of a snapshot taken at %0.3f ns",
                         real'(t) / 1000.0, real'(poll_snap_ps[read]) / 1000.0));
        else if (!poll_seen[read]) poll_before_edge++;
        else
          fail($sformatf("clip at %0.3f ns, one edge before the clear, still shows in the next read, of a snapshot taken at %0.3f ns",
                         real'(t) / 1000.0, real'(poll_snap_ps[read]) / 1000.0));
      end
    end

    // An H5_MASK write decides only where no clip came between it and the read after it
    foreach (poll_mask_read[w]) begin
      found = 0;
      foreach (poll_clip_ps[n])
        if (poll_clip_ps[n] >= poll_mask_ps[w] && poll_clip_ps[n] < poll_snap_ps[poll_mask_read[w]]) found = 1;
      if (!found) poll_mask_decisive++;
    end

    // Guards the poller's own timing. A read after a clear that returns an older snapshot
    // would leave the judgement above without a read between the clears.
    foreach (poll_clear_read[c]) begin
      read = poll_clear_read[c] + 1;
      if (read < poll_snap_ps.size() && poll_snap_ps[read] <= poll_clear_ps[c])
        fail($sformatf("the read after the clear at %0.3f ns returns a snapshot taken at %0.3f ns, before it",
                       real'(poll_clear_ps[c]) / 1000.0, real'(poll_snap_ps[read]) / 1000.0));
    end
  endfunction

  // A second read after a read of 1, with no clear between, must read 1 again. It is judged
  // where its snapshot is exact and later than the first read's.
  task automatic poll_read_again(longint not_before_ps, string what, output bit judged);
    longint first_ps;
    bit seen;
    bit exact;
    first_ps = poll_snap_ps[poll_snap_ps.size() - 1];
    poll_read(not_before_ps, seen, exact);
    if (!seen) fail($sformatf("STATUS.clipped reads 0 %s, with no clear since a read of 1", what));
    judged = exact && poll_snap_ps[poll_snap_ps.size() - 1] > first_ps;
  endtask

  task automatic poll_clipped(longint length_ps);
    ring_frame f;
    longint until_ps;
    longint next_ps;
    longint fall;
    bit seen;
    bit exact;
    int drain;
    int ones;
    int choice;
    bit judged;

    polling = 1;
    clip_pattern_on = 1;
    fork
      clip_pattern();
    join_none
    until_ps = now_ps() + length_ps;
    next_ps = 0;
    drain = 0;
    while (drain < 40) begin
      poll_read(next_ps, seen, exact);
      clip_pattern_paused = 0;
      next_ps = now_ps() + rng.below(4) * ring_ps;

      // Drain: every clipped word has come out and a later snapshot reads 0
      if (now_ps() >= until_ps) begin
        clip_pattern_on = 0;
        drain++;
        if (exact && !seen && clip_kind.size() == 0 &&
            (poll_clip_ps.size() == 0 || poll_snap_ps[poll_snap_ps.size() - 1] > poll_clip_ps[poll_clip_ps.size() - 1]))
          break;
      end

      if (exact && seen) begin
        choice = rng.below(6);

        // Read again, 0 to 11 clk_ring periods later
        if (choice < 2) begin
          poll_read_again(now_ps() + rng.below(12) * ring_ps, "when read again", judged);
          poll_rereads += judged;
        end

        // H5_MASK with its own value once every clip already driven has come out, then a read
        // whose byte 1 is sampled 15 clk_ring periods after byte 5 of the write
        if (choice == 2 || choice == 3) begin
          clip_pattern_paused = 1;
          while (clip_kind.size() != 0) @(negedge clk_ring);
          @(negedge clk_ring);
          fall = now_ps();
          #1;
          f = make_frame(1, REG_H5MASK, mirror[REG_H5MASK], 0, 0);
          ring_post(f);
          ring_wait(f);
          poll_mask_writes++;
          poll_read_again(fall + 19 * ring_ps, "after a write of H5_MASK", judged);
          if (judged) begin
            poll_mask_ps.push_back(fall);
            poll_mask_read.push_back(poll_snap_ps.size() - 1);
          end
          clip_pattern_paused = 0;
        end

        poll_clear(clip_pattern_on && rng.below(2) == 0, fall);
        next_ps = fall + (15 + rng.below(3)) * ring_ps;
      end else if (clip_pattern_on && rng.below(10) == 0) begin
        @(negedge clk_ring);
        fall = now_ps();
        #1;
        f = make_frame(1, REG_H5MASK, mirror[REG_H5MASK], 0, 0);
        ring_post(f);
        ring_wait(f);
        poll_mask_writes++;
        next_ps = fall + 15 * ring_ps;
      end
    end
    if (drain >= 40) fail("the poller found no read of 0 after the last clip");
    polling = 0;

    poll_judge();
    ones = 0;
    foreach (poll_seen[r]) ones += poll_seen[r];
    $display("STATUS.clipped polled: %0d clips planned, %0d reads judged (%0d of 1, %0d more at coincident edges), %0d clears (timed -2 to 2 edges from a clip %0d %0d %0d %0d %0d times), %0d H5_MASK writes",
             poll_clip_ps.size(), poll_snap_ps.size(), ones, poll_unsure, poll_clear_ps.size(),
             poll_offsets[0], poll_offsets[1], poll_offsets[2], poll_offsets[3], poll_offsets[4],
             poll_mask_writes);
    $display("STATUS.clipped polled: %0d clips shown by a later read, %0d erased after a read of 1, %0d lost, %0d reads of 1 with no clip since the last clear",
             poll_shown, poll_erased, poll_lost, poll_unexplained);
    $display("STATUS.clipped polled: decided by the next read alone, %0d clips at a clearing edge and %0d one edge before it, %0d reads of 1 read again and %0d after an H5_MASK write",
             poll_at_edge, poll_before_edge, poll_rereads, poll_mask_decisive);
    if (poll_clip_ps.size() == 0 || poll_clear_ps.size() == 0)
      fail("the poller met no clip or made no clear");
    if (poll_at_edge == 0 || poll_before_edge == 0)
      fail("no clip at a clearing edge or one edge before it was decided by the next read");
    if (poll_mask_writes == 0) fail("the poller made no write of another register");
    if (poll_rereads == 0) fail("no read of 1 was read again before the clear");
    if (poll_mask_decisive == 0) fail("no H5_MASK write between a read of 1 and the clear was decided by the next read");
  endtask

  int ring_clip_first[2] = '{0, 0};
  int ring_clip_late[2] = '{0, 0};
  int ctrl_across[4] = '{default: 0};

  // STATUS.clipped: the first clip after a core reset, saturation in I alone and in Q alone,
  // a write of CTRL with its own value while clipping goes on, in a gap, in idle and in the
  // slots that a raised D keeps silent, a clear next to the edge of a clipped output, a
  // firmware poller, and a ring reset. H3 is trained on the clip source and then frozen.
  task automatic run_clipped();
    int trials;
    longint trials_end_ps;
    int silent_before;
    int planned_before;
    bit seen;
    longint rise_ps;
    longint sample_ps;
    longint fall;
    ring_frame early_read;

    // Core reset, then H3 trained on the clip source and frozen
    check_status(32'h20, 32'h20, "after saturated outputs");
    core_reset_assert();
    adc_source = SOURCE_CLIP;
    configure(0, 32'h0006, 8, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h03);
    check_status(32'h3F, 32'h00, "in rst_core_n");
    core_reset_release();
    clip_quiet = 1;
    wait_clear();
    wait_outputs(200);
    timed_ctrl_write(32'h0B);
    wait_outputs(20);
    check_status(32'h3F, 32'h06, "H3 trained and frozen, no output clipped since rst_core_n");

    // One output saturated in one part alone, at each limit of I and Q. The first is the
    // first output to clip after the core reset, since 4w stays within 14 bits while the
    // coefficients are 0.
    for (int n = 0; n < 4; n++) begin
      clip_on_q = n >= 2;
      clip_sign = n % 2 == 0 ? 1 : -1;
      wait_outputs(40);
      check_status(32'h3F, 32'h06, "before one output clips");
      clip_next = clip_on_q ? CLIP_Q : CLIP_I;
      wait_planned(1);
      #1500;
      check_status(32'h3F, 32'h26, $sformatf("one output clipped in %s alone, at %0d",
                                             clip_on_q ? "Q" : "I", clip_sign > 0 ? -8192 : 8191));
      clear_and_read(32'h3F, 32'h06, "11 clk_ring periods after a write of CTRL with its own value");
    end
    clip_on_q = 0;
    clip_sign = 1;
    wait_outputs(40);

    // A clear one edge before, at and one edge after the edge that raises dem_valid for a
    // clipped output. Only the clear after it leaves the flag at 0.
    for (int offset = -1; offset <= 1; offset++) begin
      clear_at_clip(offset);
      #1500;
      check_status(32'h20, offset <= 0 ? 32'h20 : 32'h00,
                   $sformatf("clear %0d clk_core edges after the edge of a clipped output", offset));
      timed_ctrl_write(32'h0B);
      #1500;
    end
    check_status(32'h20, 32'h00, "after the clears at the edge of a clip");

    // Firmware polls by the read-back procedure while words clip at random
    poll_clipped(250000000);

    // Every output clips. A clear holds only until the next clipped output, and the stream
    // goes on.
    clip_quiet = 0;
    clip_every = 1;
    wait_outputs(30);
    check_status(32'h20, 32'h20, "while every output clips");
    ring_write(REG_CTRL, 32'h0B);
    #1500;
    check_status(32'h20, 32'h20, "cleared while every output clips");

    // At 6.666 ns, 16 clk_ring periods are 80 ps longer than 15 slots, so the alignment of
    // the clear, the slot and the snapshot exchange moves by half a core cycle every 33 us
    // and by a whole cycle every 67 us. Half of the alignments have no snapshot in the
    // window, so the trials go on for 150 us.
    trials = 0;
    seen = 0;
    trials_end_ps = now_ps() + 150000000;
    while (!seen && (trials < 24 || now_ps() < trials_end_ps)) begin
      trials++;
      clear_between_clips(seen);
      #500;
    end
    if (!seen)
      fail($sformatf("no snapshot between a clear and the next clipped output was read in %0d trials", trials));

    // A gap: its slots and the first slots after it give no saturated output
    insert_gap(48);
    repeat (32) @(posedge clk_core);
    ring_write(REG_CTRL, 32'h0B);
    #1000;
    check_status(32'h20, 32'h00, "cleared in a gap");
    wait_outputs(40);
    #1500;
    check_status(32'h20, 32'h20, "clipping again after the gap");

    // Idle: the last outputs after the stop still clip, and a write of CTRL with its value
    // clears the flag with every gate closed
    steady = 0;
    timed_ctrl_write(32'h0A);
    #3000;
    check_status(32'h3F, 32'h20, "idle after clipped outputs");
    #1000;
    check_status(32'h3F, 32'h20, "idle after clipped outputs, read again with no write between");
    ring_write(REG_CTRL, 32'h0A);
    #1500;
    check_status(32'h3F, 32'h00, "cleared in idle");

    // rst_ring_n in idle with the flag set: the resend of CTRL clears it
    timed_ctrl_write(32'h0B);
    wait_outputs(40);
    timed_ctrl_write(32'h0A);
    #3000;
    check_status(32'h3F, 32'h20, "idle before rst_ring_n");
    pulse_ring_reset();
    rise_ps = now_ps();
    wait (ring_ready);
    ring_expect(REG_REVISION, REVISION_VALUE, "first access after rst_ring_n");

    // The earliest read that must show the resend's clear, byte 1 sampled at the first
    // clk_ring edge 16 periods after the rise. The block has been idle for 3 us, so no
    // output can set the flag again.
    sample_ps = ring_edge_ps;
    while (sample_ps < rise_ps + 16 * ring_ps) sample_ps += ring_ps;
    do @(negedge clk_ring); while (now_ps() < sample_ps - 5 * ring_ps / 2);
    fall = now_ps();
    #1;
    early_read = make_frame(0, REG_STATUS, 0, 0, 0);
    if (fall == sample_ps - 5 * ring_ps / 2 && tx_queue.size() == 0 && tx_frame == null) begin
      ring_post(early_read);
      ring_wait(early_read);
    end
    if (!early_read.done || early_read.read_ps != sample_ps + ring_ps)
      fail("no STATUS read had byte 1 sampled 16 clk_ring periods after rst_ring_n rose");
    else if (early_read.seen_data[STATUS_CLIPPED] !== 1'b0)
      fail($sformatf("16 clk_ring periods after rst_ring_n rose, STATUS reads %02h with clipped still set (%s)",
                     early_read.seen_data, snapshot_name(early_read.snap)));
    #2000;
    check_status(32'h3F, 32'h00, "after rst_ring_n and the resend of CTRL");
    configure(0, 32'h0006, 8, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0B);
    wait_outputs(240);

    // A CTRL write in flight at the fall. Its planned clips are left out of the count below.
    planned_before = planned_clips;
    for (int n = 0; n < 9; n++) ring_reset_streaming(0, 1, n % 3);
    planned_clips = planned_before;
    $display("CTRL write in flight at rst_ring_n while streaming: %0d falls before the send kept clipped, %0d between the send and the take kept it and %0d cleared it, %0d after the take cleared it",
             ctrl_across[0], ctrl_across[1], ctrl_across[2], ctrl_across[3]);
    if (ctrl_across[0] == 0 || ctrl_across[1] + ctrl_across[2] == 0 || ctrl_across[3] == 0)
      fail("a CTRL write in flight at rst_ring_n was not judged before the send, in flight and after the take");

    // rst_ring_n while the block streams with the flag set
    for (int n = 0; n < 6; n++) ring_reset_streaming(n >= 3, n % 3 != 0);
    $display("STATUS.clipped around rst_ring_n while streaming: first snapshot after the rise judged %0d and %0d times, later reads %0d and %0d times (one clip before the fall, every output clipping)",
             ring_clip_first[0], ring_clip_first[1], ring_clip_late[0], ring_clip_late[1]);
    if (ring_clip_first[0] == 0 || ring_clip_first[1] == 0 || ring_clip_late[0] == 0 || ring_clip_late[1] == 0)
      fail("STATUS.clipped around rst_ring_n while streaming was not judged in every case");
    steady = 1;

    // D raised from 8 to 200: the 192 slots that it keeps silent hold saturated values, which
    // must not set the flag after a clear
    silent_before = board.silent_clips;
    ring_write(REG_DELAY, 200);
    #3000;
    timed_ctrl_write(32'h0B);
    #1500;
    check_status(32'h20, 32'h00, "cleared in the slots that a raised D keeps silent");
    #3000;
    check_status(32'h20, 32'h00, "later in those slots");
    wait_outputs(2);
    #1500;
    check_status(32'h20, 32'h20, "the first outputs after the silent slots clip");

    $display("STATUS.clipped: %0d planned clips, a snapshot between a clear and the next clip read in trial %0d, %0d silent slots with a saturated value",
             planned_clips, trials, board.silent_clips - silent_before);
    $display("STATUS.clipped: read 16 clk_ring periods after rst_ring_n rose as %02h, snapshot %s",
             early_read.seen_data, snapshot_name(early_read.snap));
    if (planned_clips != 10) fail($sformatf("%0d of 10 planned clips came out", planned_clips));
    if (board.silent_clips - silent_before < 150)
      fail($sformatf("only %0d silent slots held a saturated value", board.silent_clips - silent_before));
  endtask

  // STATUS.clipped around rst_ring_n while the block streams, with the flag set before the
  // fall by one planned clip or by every output. A read is in flight at the fall. After the
  // rise, either the frame at the third clk_ring edge reads STATUS, which must read 0 since no
  // snapshot has arrived, or a read returns the first snapshot after the rise, which must still
  // show the flag where it was taken before the resent CTRL can reach the core. The ring runs
  // from its third clk_ring edge after the rise, its own two-stage synchronizer shows it the
  // core from the fourth, and the core takes a value at the fifth clk_core edge after the
  // send, so the clear comes four core periods after the fourth edge at the earliest. A read
  // whose byte 1 is sampled 16 clk_ring periods or more after the rise shows the clear,
  // unless the outputs that still follow the resent CTRL.run = 0 clip. With every output
  // clipping they do, and a read 3 us later must show the flag where a clipped output came
  // more than 8 clk_ring periods after the rise, the latest that CTRL reaches the core.
  //
  // With in_flight at 0 to 2, a CTRL write of the value CTRL holds is on its way at the fall
  // instead of a read. The fall comes before the send at W + 2 (the flag must still show in
  // the first snapshot after the rise), between the send and the core's take (either
  // outcome), or after the take (cleared).
  task automatic ring_reset_streaming(bit every, bit first_snapshot, int in_flight = -1);
    ring_frame across;
    ring_frame f;
    longint rise_ps;
    longint send_ps;
    longint take_ps;
    longint fall_ps;
    longint earliest_clear_ps;
    longint sample_ps;
    longint last_clip_ps;
    string what;

    what = every ? "every output clipping" : "one clip before the fall";
    clip_every = every;
    wait_outputs(20);
    timed_ctrl_write(32'h0B);
    if (!every) begin
      #1500;
      check_status(32'h20, 32'h00, "cleared before a planned clip");
      clip_next = CLIP_I;
      wait_planned(1);
    end
    #1500;
    check_status(32'h20, 32'h20, $sformatf("streaming with %s, before rst_ring_n", what));

    // A read or a CTRL write in flight at the fall
    if (in_flight < 0) begin
      @(negedge clk_ring);
      across = make_frame(0, REG_STATUS, 0, 0, 0);
      ring_post(across);
      repeat (2) @(negedge clk_ring);
      #(ring_ps / 4000.0);
    end else begin
      take_ps = -1;
      while (take_ps < 0) begin
        @(negedge clk_ring);
        fall_ps = now_ps();
        #1;
        if (tx_queue.size() == 0 && tx_frame == null && board.sender_free_ps < fall_ps)
          take_ps = pending_edge(fall_ps);
      end
      send_ps = fall_ps + 6 * ring_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
      across = make_frame(1, REG_CTRL, mirror[REG_CTRL], 0, 0);
      across.clear_ps = take_ps;
      ring_post(across);
      case (in_flight)
        0: fall_ps = send_ps - 2 * ring_ps + 2000 + rng.below(int'(2 * ring_ps) - 3000);
        1: fall_ps = send_ps + 1000 + rng.below(int'(take_ps - send_ps) - 2000);
        default: fall_ps = take_ps + 1000 + rng.below(int'(ring_ps));
      endcase
      #((fall_ps - now_ps()) / 1000.0);
    end
    pulse_ring_reset();
    rise_ps = now_ps();
    earliest_clear_ps = ring_start_ps + ((rise_ps - ring_start_ps) / ring_ps + 4) * ring_ps + 4 * core_ps;
    wait (ring_ready);

    if (!first_snapshot) begin
      f = make_frame(0, REG_STATUS, 0, 0, 0);
      ring_post(f);
      ring_wait(f);
      if (!f.done || f.tick != ring_third_tick)
        fail($sformatf("streaming with %s: the read at the third clk_ring edge after rst_ring_n was not served", what));
      else if (f.seen_data != 0)
        fail($sformatf("streaming with %s: STATUS reads %02h at the third clk_ring edge after rst_ring_n, before any snapshot",
                       what, f.seen_data));
    end else begin
      while (snap_held_ps <= rise_ps && now_ps() < rise_ps + 2000000) @(posedge clk_ring);
      #1;
      f = make_frame(0, REG_STATUS, 0, 0, 0);
      ring_post(f);
      ring_wait(f);
      if (in_flight >= 0 && f.done && f.snap_exact && f.snap_ps > rise_ps && f.snap_ps < earliest_clear_ps) begin
        case (in_flight)
          0: ctrl_across[0]++;
          1: ctrl_across[f.seen_data[STATUS_CLIPPED] ? 1 : 2]++;
          default: ctrl_across[3]++;
        endcase
        if (in_flight == 0 && f.seen_data[STATUS_CLIPPED] !== 1'b1)
          fail($sformatf("rst_ring_n fell %0.3f ns before the send of a CTRL write: the first snapshot after the rise reads STATUS %02h, so the write was taken",
                         real'(send_ps - fall_ps) / 1000.0, f.seen_data));
        if (in_flight == 2 && f.seen_data[STATUS_CLIPPED] !== 1'b0)
          fail($sformatf("rst_ring_n fell %0.3f ns after the core took a CTRL write: the first snapshot after the rise reads STATUS %02h, with clipped still set",
                         real'(fall_ps - take_ps) / 1000.0, f.seen_data));
      end else if (in_flight < 0 && f.done && f.snap_exact && f.snap_ps > rise_ps && f.snap_ps < earliest_clear_ps) begin
        ring_clip_first[every]++;
        if (f.seen_data[STATUS_CLIPPED] !== 1'b1)
          fail($sformatf("streaming with %s: the first snapshot after rst_ring_n, taken %0.3f ns after the rise and before the resent CTRL can reach the core, reads STATUS %02h",
                         what, real'(f.snap_ps - rise_ps) / 1000.0, f.seen_data));
      end
    end

    // Byte 1 sampled 16 clk_ring periods or more after the rise
    sample_ps = ring_start_ps + ((rise_ps + 16 * ring_ps - ring_start_ps - 1) / ring_ps + 1) * ring_ps;
    do @(negedge clk_ring); while (now_ps() < sample_ps - 5 * ring_ps / 2 || tx_queue.size() != 0 || tx_frame != null);
    #1;
    f = make_frame(0, REG_STATUS, 0, 0, 0);
    ring_post(f);
    ring_wait(f);
    last_clip_ps = clip_ps.size() > 0 ? clip_ps[clip_ps.size() - 1] : -1;
    if (!every && f.seen_data[STATUS_CLIPPED] !== 1'b0)
      fail($sformatf("streaming with %s: STATUS reads %02h %0d clk_ring periods after rst_ring_n rose, with clipped still set",
                     what, f.seen_data, (f.read_ps - ring_ps - rise_ps) / ring_ps));
    if (!every) ring_clip_late[0]++;
    if (every && f.snap_exact && last_clip_ps > rise_ps + 8 * ring_ps && last_clip_ps < f.snap_ps) begin
      ring_clip_late[1]++;
      if (f.seen_data[STATUS_CLIPPED] !== 1'b1)
        fail($sformatf("streaming with %s: STATUS reads %02h %0d clk_ring periods after rst_ring_n rose, although an output after the resent CTRL clipped",
                       what, f.seen_data, (f.read_ps - ring_ps - rise_ps) / ring_ps));
    end

    // Idle since the resent CTRL.run = 0. A clip within 8 clk_ring periods of the rise may
    // come before or after the clear.
    #3000;
    last_clip_ps = clip_ps.size() > 0 ? clip_ps[clip_ps.size() - 1] : -1;
    if (!every) begin
      check_status(32'h3F, 32'h00, $sformatf("idle after rst_ring_n with %s", what));
    end else if (last_clip_ps > rise_ps + 8 * ring_ps) begin
      ring_clip_late[1]++;
      check_status(32'h3F, 32'h20, "idle after rst_ring_n, the last outputs clipped");
    end else begin
      check_status(32'h1F, 32'h00, $sformatf("idle after rst_ring_n with %s", what));
    end

    configure(0, 32'h0006, 8, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0B);
    wait_outputs(40);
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
    check_status(32'h3F, 32'h00, "reset");
    check_power("reset");
    ring_expect(REG_REVISION, REVISION_VALUE, "revision");
    for (int a = 8'h0B; a < 256; a += 53) ring_expect(a, 0, "unused address");
    ring_expect(8'hFF, 0, "last unused address");

    foreach (patterns[p]) begin
      for (int a = 0; a < 16; a++) ring_write(a, patterns[p] ^ (a * 32'h0101_0101));
      for (int a = 0; a < 16; a++)
        if (readable(a)) ring_expect(a, register_value(a), "pattern");
    end
    ring_write(8'hC3, 32'h1234_5678);
    ring_expect(8'hC3, 0, "unused address after a write");
    ring_write(REG_REVISION, 32'h0000_0000);
    ring_expect(REG_REVISION, REVISION_VALUE, "revision after a write");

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
    check_status(32'h2E, 32'h0E, "running in band 11");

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
      check_status(32'h23, 32'h00, "after the ring's registers were resent");
      configure(10, 32'h0008, 9, 11, 32'hFFFF_FFFF, 32'h0000_0800, 32'h07);
      wait_outputs(30);
    end

    ring_write(REG_CTRL, 32'h06);
    #3000;
    check_power("stopped");
    check_status(32'h3F, 32'h00, "stopped");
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
    check_status(32'h23, 32'h00, "in rst_adc_n");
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
      check_status(32'h22, 32'h02, "through a gap");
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
    check_status(32'h30, 32'h00, "before the overflow");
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
    check_status(32'h30, 32'h10, "after the overflow");
    if (dropped == 0) fail("no word was dropped with the fast clk_adc");
    $display("%0d words dropped in the overflow", dropped);
    wait_tagged(8);

    // A snapshot may be 1 us old
    pulse_adc_reset();
    restart_ps = now_ps();
    #1000;
    check_status(32'h30, 32'h00, "after rst_adc_n");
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
    check_status(32'h3F, 32'h01, "clear on scan_clk");
    ring_expect(REG_ERRPOW, 0, "clear on scan_clk");
    #10000;
    check_status(32'h3F, 32'h00, "after the clear on scan_clk");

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
    check_status(32'h3F, 32'h01, "clear after rst_core_n on scan_clk");
  endtask

  // Settings of every run after the clear, and its ADC source
  function automatic bit run_settings(output int unsigned value[8], output int source);
    source = SOURCE_LEAKAGE;
    case (test_name)
      "workload":         value = '{0, 32'h07, 3, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 24, 32'h0008, 10};
      "workload_frozen":  value = '{0, 32'h07, 3, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 24, 32'h0008, 10};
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
    if (workload_stimulus) source = SOURCE_FILE;
    if (test_name == "saturation_delay") source = SOURCE_EXTREME;
    return 1;
  endfunction

  // Each run's body is a process of its own, which keeps the simulator's code small
  bit started = 0;
  bit body_done = 0;

  initial begin wait (started); if (test_name == "workload") begin run_workload(); body_done = 1; end end
  initial begin wait (started); if (test_name == "workload_frozen") begin run_workload(1); body_done = 1; end end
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
    if (workload_stimulus) load_workload();
    configured = run_settings(value, source);
    start_checking = test_name == "idle_cycles" || test_name == "core_reset" ||
                     test_name == "saturation_delay";
    if (!configured && test_name != "ring" && !scan_run) begin
      fail($sformatf("no run named %s", test_name));
    end else begin
      power_up();
      ring_expect(REG_REVISION, REVISION_VALUE, "first read after power-up");

      // The ADC runs from power-up, so that the front end never streams gap slots before
      // its first word. The workload's vectors start from the first word instead.
      if (!workload_stimulus && !scan_run) start_adc(SOURCE_LEAKAGE);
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
    $display("%0d clipped outputs, STATUS.clipped checked in %0d reads at 0 and %0d at 1",
             clipped_outputs, clipped_reads[0], clipped_reads[1]);
    if (scan_run ? frames_done == 0 : outputs == 0) fail("nothing was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
