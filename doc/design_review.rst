============================
Hairstreak-HRE design review
============================

The plan was reviewed before design work by reviewers who had no part in
it, and a second review of the plan followed. R1 to R14 are the findings of
the first ("Hairstreak-HRE design review of the first plan") and S1 to S4
the cases of the second. Two later changes of the architecture got the same
review, in which a reviewer with only the requirements and the
specification worked cases through the change. V1 to V5 are the findings on
the two-stage LMS update and G1 to G11 those on the ADC gaps. E1 to E7 are
those on the output rule of release 1.1 (see Review of the release 1.1
output rule), M1 to M14 those on the spare cells of release 2.0 (see
Review of the release 2.0 spare cells), and N1 to N14 those on the change
in metal of release 2.1 (see Review of release 2.1). L1 is a finding on
the layout of release 2.0. K1 to K3 are the plan's own findings on the
150 MHz speed grade and F1 to F11 those of its review (see Review of the
150 MHz speed grade). T1 to T13 are the findings on the testbench of
release 3.1 (see Review of the release 3.1 testbench). Each fix is part of
the specification or the testbench. P1 is a
finding of the first synthesis. Testbench runs are named as in the
testbench, the model's self-checks by what they check, and layout and
sign-off runs as in the run table.

Besides the runs named below, the testbench has a scan run, which holds
``scan_mode`` at 1 and ``scan_en`` at 0 with scan_clk on every clock. In it
the core runs the clear, the ring forwards frames on scan_clk's edges, and
the ring and core resets are applied and checked. The adc_reset run ends
with an overflow test. In it clk_adc runs on purpose far faster than its
specified 8 core periods, a little faster than clk_core, until the FIFO
drops words. The test then checks that STATUS.fifo_overflow is set, that
``rst_adc_n`` clears it and that words are taken again after the release.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The multipliers took their coefficient from the update register
       behind the update gate. A freeze left one pair's value there, so
       every frozen slot used it for all taps and half a slot's writes were
       lost.
     - serious
     - Read registers, operand register and port A's enable and address run
       on the regional gate. A frozen canceller uses the stored coefficients
       and writes nothing.
     - freeze
   * - R2
     - A retune across the H5 mask edge closed its gate at the boundary, so
       the slot in flight lost most of its pairs and kept four writes
       pending until the gate reopened.
     - serious
     - Changes act at the head of the pipeline. The combiner takes 0 from
       the change, and the gates close two slots later after the last write
       and replica.
     - retune
   * - R3
     - A band write during the clear turned H5 off and closed its gate, so
       most of its RAM kept power-up contents, and the LMS wrote back a word
       read just before the clear reached it.
     - serious
     - All gates open during the clear, the LMS writes nothing and register
       changes wait for its end.
     - clear
   * - R4
     - A reset of one domain left the crossings inconsistent: a FIFO fill of
       12 in 8 words, a register write taken from a ring in reset, and an
       ADC side writing into a reader in reset.
     - serious
     - Either side's reset resets the whole crossing, each side releasing
       through its own synchronizer.
     - resets, adc_reset with its overflow test, scan
   * - R5
     - The front-end enable reached the ADC side two to three clk_adc cycles
       late, so each idle episode could move the fill by a word and the
       latency by 8 cycles.
     - serious
     - On every start the reader waits for the writer's acknowledge and
       restarts at the same fill. Latency is specified from ``adc_valid`` to
       ``dem_valid``.
     - idle_cycles
   * - R6
     - After a core reset alone the core ran with reset values while the
       register file still held the configured D and band.
     - serious
     - The ring resends every core register after ``rst_core_n``, applied
       after the clear.
     - core_reset
   * - R7
     - Rotated H3 RAMs turned their Metal4 supply bars parallel to the Metal5
       straps, which could not reach them.
     - serious
     - Every RAM lies R0 or MX, with a Metal5 macro grid over the pin-side
       supply bands.
     - floorplan check in CI (RAM orientations, 52.1% utilization on
       route-5), grid and macros of sign-off run full-1 (pass)
   * - R8
     - With OCV, a late 2.70 ns leaf against an early arrival at a 2.2 ns
       leaf gave 0.64 ns of skew.
     - serious
     - Skew is late against early with shared-path credit, and late
       arrivals stay within 0.45 ns, RAM pins included.
     - clock report on route-5 (skew 0.452 ns, insertion 2.601 ns)
   * - R9
     - Update flops behind both a regional and an update gate reached
       2.80 ns of insertion delay.
     - serious
     - The update gates sit at the hub with their own branches, and the
       budget sums to 2.45 ns, 2.57 ns derated.
     - trunk report on route-5 (gates 0.87 ns late at their CLK pins,
       region spreads 0.02 to 0.19 ns), clock report on route-5 (insertion
       2.601 ns)
   * - R10
     - The block took the whole 2% IR-drop limit, although the top level's
       drop adds to it.
     - serious
     - 1.5% for the block from its TopMetal1 pins and 0.5% for the top
       level, fed only at the TopMetal2 crossings.
     - ir of sign-off run full-1, fed at 418 VDD and 410 VSS points at the
       TopMetal2 crossings (0.13% at the typical corner)
   * - R11
     - The first slots after a retune adapted the new band with errors
       formed on the old band's coefficients.
     - minor
     - A sign is valid only after a clean history (see S1), and slots
       without a valid sign write nothing.
     - retune
   * - R12
     - Two error signs were live at an update unit within one slot.
     - minor
     - Each canceller copies the sign in cycle 1 of the slot and holds it
       for the slot.
     - workload
   * - R13
     - The H5 RAM rows are 1,405.7 um wide against a 1,400.4 um far leg.
     - minor
     - The H5 block runs into the corner quarter (about 44 um, with its
       columns 60 um apart), and the ring node lies east of it.
     - floorplan check in CI (route-5)
   * - R14
     - Idle power was to be taken at the typical corner, against a target
       stated at the slow corner.
     - minor
     - Idle and full load are both taken at the slow corner, and typical is
       reported too.
     - idle-power script, with activity from idle and workload (5.9% at
       the slow and at the typical corner)
   * - S1
     - With D = 200, a retune let errors from 20 to 199 samples after it
       count as valid, although their wanted term still came from the old
       band. About 180 updates per tap pulled the stored set away. After a
       core reset the same happened on cleared delay-line words.
     - serious
     - A sign is valid only when the error was formed at least
       ``D + TAPS + 4`` samples after the last restart event (reset, clear,
       front-end restart, band or D change, turn-on).
     - retune, core_reset, saturation_delay
   * - S2
     - ``rst_ring_n`` alone cleared the core's copy of the request toggle
       asynchronously, and a core edge in that window took a false register
       write. ``rst_adc_n`` moved the read side's pointer under running
       logic in the same way.
     - serious
     - A foreign reset's assertion is synchronized into the running domain,
       which blocks its strobes first and then clears its own crossing flops
       synchronously. The registers are resent after ``rst_ring_n`` as
       well.
     - resets, ring, scan
   * - S3
     - With ``rst_adc_n`` held for 100 us, about 1,660 empty slots kept
       shifting the window and adapting, so the converged set drifted or
       leaked away.
     - serious
     - A slot without a sample changes no state. Windows, delay line,
       coefficients and monitor hold and ``dem_valid`` stays low.
     - adc_reset, idle
   * - S4
     - With a free-running slot counter, the pointer synchronizer decided
       whether reading began one slot earlier or later, so latency differed
       by a sample between restarts at the same setting.
     - serious
     - The slot counter restarts exactly 2 cycles after the synchronized
       fill event, leaving one core cycle of uncertainty.
     - idle_cycles, workload
   * - P1
     - The synthesized block has 42,441 cells (run place-1), and 43,857 in
       sign-off run full-1, against the requirements' figure of about
       31,000. ``TAPS`` = 12 gives 41,485 and 16 gives 42,353 on one
       revision, so no ``TAPS`` from 12 to 16 comes near the figure. The cancellers (about 15,900 cells each) and the
       front end (5,706) are well over their shares.
     - serious
     - Closed. The count measured at ``TAPS`` = 16 is the block's planned
       size ("Hairstreak-HRE specification", Sizing), with each unit's share
       as measured. ``TAPS`` stays at 16, because 12 would save 2% of the
       cells and cancel less. The outline is fixed in the floorplan.
     - cell count of each synthesis

Mutants
=======

Sign-off run full-1 caught 21 of the 30 mutants. The overflow test, the
scan run and a check of STATUS and ERRPOW right after a core reset raised
this to 23, against a bar of 26. Of the seven survivors, four act only on
clock-gate enables or on the timing of the core reset synchronizer, which
no port shows (10, 15, 20 and 27). The other three change nothing at the
ports in legal operation. Survivor 5 lets the FIR accumulator add in the
idle cycles after the replica is taken, 13 inverts an output-unit pipeline
bit that is read only in slot cycle 3, and 17 clears the status request
one core cycle after the reset. They are listed as pending for sign-off.

Review of the two-stage LMS change
==================================

After the LMS update was split into two stages, a third review read only
the requirements and the specification. V1 to V5 are its findings. In
every case the RTL was already right, and the fix is that the specification
now states what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The specification did not say how the FIR's samples and stored
       coefficients get from their capture at ``8s+j+3`` to the operands at
       ``8s+j+5``, and its wording put them behind the update gate. If they
       were there, a freeze at ``S`` would corrupt every output from
       ``S + 1``.
     - serious
     - The pipeline table now lists the FIR capture and delay registers on
       the regional gate, and the operand mux steered by the pair's own
       adapt bit.
     - freeze, outputs against the model
   * - V2
     - The width of the first update stage was not stated. A 32-bit sum
       wraps, for example ``c = 2^31 - 1`` with a step of +2^18 and
       ``L = 20`` lands near the negative rail.
     - serious
     - The sum ``c + step`` is 33 bits and is saturated to 32 bits only in
       the second stage.
     - the model's self-checks and its saturation arithmetic. An RTL
       accumulator at a rail is not covered by a directed test.
   * - V3
     - Pairs 5 to 7 run their first stage in cycles 0 to 2 of the next
       slot, so a leak copied in cycle 2 could have met them with the next
       slot's value.
     - minor
     - The copies of the signs, ``mu`` and the leak are each held until the
       same edge of the next running slot, so every pair uses its own
       slot's settings. Pair 7 meets the leak with no margin.
     - not covered by a directed test (saturation_delay changes the leak
       once while adapting)
   * - V4
     - The table gave pair 0's update reads as positions 3 and 4, and the
       text named them taps 3 and 4, where pair 0 updates taps 0 and 1 from
       positions 2 and 3 before the shift.
     - minor
     - Table and text corrected.
     - workload, outputs against the model
   * - V5
     - "Used three of the five spare cycles" did not follow from the
       figures. The sign moved from ``8s+21`` to ``8s+22`` against a last
       useful arrival at ``8s+24``.
     - minor
     - The spare is stated as two cycles, one fewer than before the change.
     - workload, outputs against the model

The review also left four points open, and the RTL settles them. The
delay-line read of slot ``S - 1`` at ``8S+2`` uses the address formed in
slot ``S - 1`` with its own D, so a change of D at ``S`` does not reach it.
``w(s-D)`` is held by the delay-line RAM's output and the flops at its pins
until the combiner takes it at ``8s+18``. The adapt bit travels with each
pair, and port B is not read during the clear. The specification,
Pipeline and LMS schedule, states all four.

Review of the ADC-gap change
============================

The change turns a word with ``adc_valid`` low into a gap slot that
advances the delay line, so that the latency stays fixed across gaps. A
reviewer with only the requirements, the specification and the interface
worked cases through it, and G1 to G11 are the findings. None of them
changes the RTL or the model. Each fix states in the documents what the
design does, and G5 and G8 give the reason for keeping the design as it is.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The text held every state in a gap slot and in a slot without a
       word. Yet for a gap slot ``g`` after adapting slots, pairs 3 to 7 of
       slot ``g - 1`` write port A at ``8g`` to ``8g+4`` and the output of
       slot ``g - 2`` comes at ``8g+4``. After a stop at ``S`` the outputs
       of ``S - 2`` and ``S - 1`` come at ``8S+4`` and ``8S+12``. Strobes
       qualified with the current slot's word would cut off part of an
       update and lose the last outputs before a stop.
     - serious
     - Such a slot starts no work of its own, and the work of earlier slots
       completes as the pipeline table states, each pair and output
       carrying its own valid and adapt bits. The specification gives the
       gap and stop examples.
     - gap checks in the workload and adc_reset runs, outputs against the
       model, and the timed stops of the idle_cycles run, which check the
       pulses at ``8S+4`` and ``8S+12``
   * - G2
     - With ``D = 24`` and gap slots 100 and 101, pulses continue in slots
       100 and 101 and are missing in 124 and 125, against "every 8 cycles
       while the stream has no gap". After ``rst_adc_n`` the slots already
       read still pulse and write the error power, against "no pulse while
       a reset holds the ADC side".
     - minor
     - The interface states that a gap removes the pulses ``D`` slots after
       it, and that the slots already read complete after a stop, an
       ADC-side reset or an underflow.
     - gap checks in the workload and adc_reset runs
   * - G3
     - The first pulse after a start comes from the first slot, 49 + phi
       cycles after the first entry, and carries a held or cleared entry,
       against "the first output follows at the stated latency".
     - minor
     - The first ``D`` outputs after a start carry held or cleared entries
       and start 49 + phi cycles after the first entry. The first new word
       follows at the stated latency.
     - the start checks of the idle_cycles, core_reset and
       saturation_delay runs, after every start at ``D`` = 8, 24, 150 and
       200. The first ``D`` outputs come one per slot from 49 + phi cycles
       after the first entry, zero after a core reset, and output ``D`` is
       the first new word.
   * - G4
     - "Every word with ``adc_valid`` high appears once" fails after a
       stop, which flushes the words not read by slot ``S - 1``, after
       ``rst_adc_n``, which discards three or four entries, after a change
       of D while running, which skips or repeats ``|D2 - D1|`` words, and
       after D is raised in idle, which repeats words.
     - minor
     - The interface lists these cases with the words affected and what
       the ports show.
     - the model's checks that a change of D reads the new delay at once
       and that a word taken while run is 0 changes nothing, the adc_reset
       run, and the idle_cycles run, which raises D from 8 to 200 in idle
       and checks that the first 192 outputs after the start repeat the
       last 192 before the stop
   * - G5
     - A clk_adc 100 ppm fast fills the FIFO within about 0.6 ms, and the
       dropped entries start no restart, so windows and delay line lose
       their alignment.
     - minor
     - None. clk_adc comes from the reference of clk_core, so the ratio is
       exactly 8 and an offset is a clock fault, which
       STATUS.fifo_overflow reports. The specification derives the phase
       margin at the fill of 4, 8 core cycles early and 25 late.
     - the overflow test of the adc_reset run
   * - G6
     - The decision in cycle 7 was said to use CTRL.run in force, which
       still holds 1 at the last decision before a stop at ``S``. Slot
       ``S`` would then read a word, against the last pulse at ``8S+12``.
     - minor
     - The decision uses the planned copy, which is in force in the next
       slot.
     - the timed stops of the idle_cycles run, whose writes reach the
       core in each cycle of a slot. Each stop has its last pulse at
       ``8S+12`` and none at ``8S+20``.
   * - G7
     - One sample count was restarted by all six events, but contribution
       ignored band and D changes. With ``D = 24``, gap slots 100 and 101
       and a band change in force at 110, the rule gives contribution from
       slot 122 and a single count 130.
     - minor
     - Two counts, the contribution count (clear, front-end restart, gap,
       turn-on) and the adaptation count (all six events), named wherever
       the text counted samples, the gap example included.
     - the model's checks that a change of D stops adaptation only, that a
       retune keeps contributing and that a gap restarts both counts
   * - G8
     - Entries held in the delay line across a stop, an ADC-side reset or a
       stopped clk_adc come out after the next start, later than the fixed
       latency of the requirements.
     - minor
     - None in release 1.0. A stop or an interruption of the ADC stream
       ends the stream whose latency the requirements fix, and every word
       taken while the front end streams keeps it. Release 1.1 closes the
       case with the stream age (see Review of the release 1.1 output
       rule).
     - the model's gap alignment check, which restarts the front end three
       times, and the gap checks in the adc_reset run
   * - G9
     - The interface's idle exit waited for "a fill of 4 words", while the
       specification counts 4 entries whatever their marker.
     - minor
     - "4 entries, counted whether ``adc_valid`` is high or low".
     - the model's gap alignment check with gaps at the start, and the gap
       checks in the workload and adc_reset runs
   * - G10
     - DELAY was described as a delay in samples, but D counts slots with a
       word, gaps included.
     - note
     - DELAY is given in ADC periods (slots with a word), gaps included.
     - the model's gap alignment check at ``D`` = 8, 24 and 200
   * - G11
     - The restart table did not say what happens when an event is in
       force at a gap slot, for example a band change in the gap.
     - note
     - The count restarts at the first sample slot that the canceller runs
       after the event, so the latest event decides. The interface has a
       row for a gap against a setting change.
     - the model's check of a band change, a change of D and a turn-on,
       alone and together, in force at a gap slot

The reviewer also worked these cases and found no fault: gaps of 1, 4, 5
and 8 words at ``D`` = 8 and 200, the ``D = 24`` example, two gaps within
``TAPS + 4`` samples, a gap longer than ``D``, a gap at the start, a gap
together with a band change, a change of D, a turn-on, a turn-off or a
freeze, the clear, a stop and restart with gaps, a gap with ``rst_adc_n``,
the FIFO at exactly 8 to 1 in every phase (a constant wait of 30 to 32
cycles with neither underflow nor overflow, and the latency of
``8D + 49 + phi``), the LMS sign pipeline and the coefficient RAM ports
across a gap, one delay-line write and one read per slot with a word, the
error-power monitor, the held DC estimates, and the spacing between the
last word and the next start.

Review of the release 1.1 output rule
=====================================

Release 1.1 lets a slot output only an unread entry of its own stream, by
an 8-bit stream age in ``u_out`` ("Hairstreak-HRE specification", Current
stream). A reviewer with only the requirements and the changed specification worked
the stop in each of the 8 slot phases, ``rst_adc_n`` in mid-stream, an
underflow, D raised and lowered in run and a second change of D during a
raise, D changed in idle, ``rst_core_n`` with the clear, and gaps before,
during and after each of them. The reviewer also ran the rule over 20,000
random slot sequences in a scratch script and found no read of an older
stream or of the clear, no entry read twice, and no age above 200. The
faults were all in the text around the rule.

The testbench runs named below are those of the patch of release 1.1,
which checks at every stream start that the first pulse carries the first
unread word of the stream at ``8D + 49 + phi`` (or one more), that entries
come out in order and each exactly once, that a raised D silences exactly
``D2 - D1`` slots and a lowered one skips exactly ``D1 - D2`` words, and
that ``dem_i`` and ``dem_q`` hold through every slot without ``dem_valid``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The listed results of the rule assumed that the age equals the old
       D. With D raised from 24 to 30 at slot 110 and to 40 at slot 113,
       the age is 27 at slot 113, slots 110 to 125 are silent and slot 126
       outputs w(86), while the text predicted w(83) in slot 123, a word
       that came out in slot 107. A raise or lowering in the first D slots
       of a stream was wrong in the same way.
     - moderate
     - The results are stated in terms of the age A in slot S: a new D at
       most A outputs w(S - D) at once and skips the older unread entries,
       a larger one silences ``D - A`` slots and then outputs w(S - A).
       The specification gives the 24, 30, 40 example.
     - the model's random runs against a slot-index oracle, and the order
       check of every pulse in the saturation_delay, core_reset and ring
       runs
   * - E2
     - The release 1.1 section said that only ``dem_valid`` changes, but a
       silent slot also drops its ``err_valid`` and error-power update, so
       ERRPOW after a start or a raise differs from release 1.0.
     - moderate
     - The section says so. The LMS is unaffected, because its sign-valid
       rule never uses those slots.
     - the ERRPOW reads against the model after the workload, in idle and
       after the resets
   * - E3
     - Nothing said whether the eight new flops are scanned, so the scan
       shift simulation could not be written from the specification.
     - moderate
     - They are plain flops on no chain. The eight chains, their order and
       the STIL of release 1.0 stay as they are.
     - the scan-shift script on the ECO layout (8 chains of 712 and 713)
   * - E4
     - The sizing sentence gave 192 as the count the age must reach after
       a raise from 8 to 200. That is the number of silent slots, and the
       age climbs to 200.
     - minor
     - The age never exceeds the D in force, at most 200, so it takes
       8 bits.
     - the model's random runs, which check that the age stays at or
       below 200
   * - E5
     - The sample-valid rule still said that a model stepping once per
       slot with a word equals the hardware, and the gap example said that
       every word appears once. Neither holds across a stream end.
     - minor
     - The model is also told where each stream ends, and the gap example
       says "until the stream ends".
     - the model's check of a stream start after each kind of
       interruption
   * - E6
     - The output condition said "present and belongs to the current
       stream", which also fits the entries that a raised D silences.
     - minor
     - "present and current (see Current stream)".
     - the saturation_delay run's raise of D
   * - E7
     - The boundary at which a write in cycle 7 of a slot is planned was
       not stated, and the sizing figures did not say that they are those
       of release 1.0.
     - minor
     - Both are stated.
     - the timed stops of the idle_cycles run, one in each cycle of a slot

The reviewer also worked these cases and found no fault: a stop in cycles
0 to 6 of a slot and the restart, ``rst_adc_n`` in mid-stream with a read
already committed, an underflow and the late word that restarts the
stream, D raised from 24 to 30 and from 8 to 200, lowered from 30 to 20
and from 24 to 20, D changed in idle, ``rst_core_n`` with the clear, gap
entries at the start, at slot ``S + D`` and unread at a stop, the LMS sign
rule after a raise (adaptation resumes at slot 163 with ``e(160)``), the
age against the delay line's pointers, the latency of ``8D + 49 + phi``,
and the added cells (67 cells, 8 of them flops, in ``u_out``).

The testbench patch was seen to fail on the release 1.0 RTL in eleven of
its twelve runs (the scan run has no ADC traffic): held entries after a
stop, ``rst_adc_n`` and an underflow, repeats after a raised D, and the
zeros after ``rst_core_n`` each fail a named check (run record eco1-1). A
mutant of the release 1.1 RTL that loads ``dem_i`` and ``dem_q`` in silent
slots failed nine runs, and one that reads a lowered D's entry a slot late
failed the saturation_delay run.


Review of the release 2.0 spare cells
=====================================

Release 2.0 lays the 1.1 function out anew with every functional flop on
the chains and spare cells in every region ("Hairstreak-HRE
specification", Spare cells and Release 2.0). A reviewer with only the
requirements and those changed sections worked a change of ECO 1's size in
each region, a spare flop taken into use on a leaf, a spare group in the
path of a chain or the trunk, the fold-in's effect on the chains and on
each check, the tie-offs and the arithmetic. The reviewer also timed a
tied-off spare flop in the static timer, which reports its clock pin as
unclocked.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The quantity rule counts cells over a whole region, but the cells of
       one change come from many groups. ECO 1 replayed in the output
       region needs the inverters of all its groups, and in the H5 region
       those of 28 groups, so its wires reach well past the 150 um of one
       group.
     - serious
     - The 150 um rule is for one group, the kit for a small fix. A change
       of ECO 1's size draws on several groups, nearest first, and the
       specification now says so and gives the distance within which the
       groups hold the whole change: 341 to 569 um for half the registers
       of a region and 574 to 1,157 um for all of them. Such a change is
       timed by its own sign-off, as ECO 1 was.
     - the floorplan check, which reports that distance for each region
   * - M2
     - A spare flop hung on the nearest leaf with room can land under
       another region's gate. An H3 register clocked from an H5 leaf
       stops in the bands where H5 is gated off, and no timing check sees
       it.
     - serious
     - The new leaf must hang in the subtree of the same regional gate and
       update gate as the registers that the flop works with.
     - a future change's gated runs of the testbench on its netlist; the
       specification's steps
   * - M3
     - Only clk_core leaves were covered, and the nearest reset net could
       be another domain's.
     - moderate
     - The steps now name clk_adc and clk_ring too, and the flop takes
       the reset tree of its own domain.
     - the crossing check of a future change's sign-off
   * - M4
     - The steps left a used spare flop off the chains, against the rule
       that every functional flop is scanned.
     - moderate
     - The change stitches it into one Q-to-SCD link of a chain of its own
       clock tree, takes SCE from a scan-enable net with room and writes
       the STIL again. The chain grows by one.
     - the scan-shift script and the chain check of a future change
   * - M5
     - With the reset synchronizers on the chains, a 0 shifted through the
       core synchronizer could reset the chains in mid-shift.
     - none
     - No fault: in scan mode the synchronizers pass the raw reset port
       (Resets), as in release 1.0, whose chains held them too.
     - the scan-shift script through all eight chains
   * - M6
     - The area left out the tie cells (3 to 6 a group), so about 15,000
       um2 was low, and the text said one of each kind in H3, where 26
       groups hold fewer than 28 inverters.
     - moderate
     - The specification gives the counts and area of the release 2.0
       layout with the ties, and the per-region make-up of a group.
     - the spare stage's summary and the floorplan check
   * - M7
     - CI stopped at placement, before the spare stage, so the band and
       the spare rule would first be seen at sign-off.
     - moderate
     - CI runs the spare stage, and its equivalence, early sign-off and
       floorplan check read the layout with the spares.
     - make ci
   * - M8
     - Free sites next to the trunk corridor and the gate hub could be
       taken by fixed spares before the clock stage, which then moves its
       buffers and changes the branch delays.
     - moderate
     - The stage keeps out of the RAM halos and the blockages, and the
       clock stage legalizes the trunk and hub buffers around the fixed
       spares. On the 2.0 netlist the branch delays moved by at most 25 ps
       against a layout without spares, and insertion and skew stay within
       their targets.
     - the clock stage's branch delays with and without spares, and the
       clock report (run record route-11)
   * - M9
     - A tied-off spare flop is an unclocked register to the timer, and
       the chain and equivalence checks find flops with no match.
     - moderate
     - The project's checks name the spares and count them. Sign-off's
       own checks are read as they come.
     - sign-off run full-8 (constrained, equiv, structure and gatesim
       pass with the spares), the scan-shift script and the chain check
   * - M10
     - A metal change cannot add an antenna diode, and a long new wire to
       a spare input may need one.
     - moderate
     - Every group holds an antenna diode (``sg13g2_antennanp``) with its
       pin open.
     - the floorplan check (one diode a group)
   * - M11
     - A ``buf2`` fed from a reset net that already has 8 loads takes it
       to 9.
     - minor
     - The buffer takes one of the old loads with the new flop.
     - a future change's fanout check
   * - M12
     - A cover radius just below 150 um lets a packed group break the
       rule at its far cells.
     - minor
     - The stage tries one cell of each kind around every candidate
       centre and plans each group to reach 145 um with its real cells,
       then measures the rule on the placed cells and adds groups until it
       holds (worst 144.9 um on the routed 2.0 layout).
     - the floorplan check
   * - M13
     - A metal change has little for hold repair.
     - minor
     - Hold is repaired with the group's ``buf2`` or an inverter pair.
     - a future change's hold check at the fast corner
   * - M14
     - An ``a22oi`` with one inverter gives an inverted mux.
     - minor
     - A true mux takes two inverters, and the specification says so.
     - the mapping table

The reviewer also worked these cases and found no fault: the mapping of
ECO 1's kinds onto the mix and its counts (99 cells), the quantity rule in
every region, the chain arithmetic (4 x 713 + 4 x 714 = 5,708), the
fanout limit of 8 for ties and leaves, the tie-offs (no floating input, no
contention, no toggling clock or reset), the unknown Q of a spare flop in
the four-state run (it drives nothing), the leakage of the spares, LVS and
DRC of cells with open outputs, equivalence at the outputs, chains
stitched before the spare stage, and the pins, outline and LEF of release
1.0 with a new STIL description.

Review of release 2.1
=====================

Release 2.1 adds STATUS.clipped and REVISION as a change in metal on the
routed 2.0 layout ("Hairstreak-HRE specification", Release 2.1, and
"Hairstreak-HRE interface", Clipped outputs). A reviewer with only the
requirements and the changed sections worked a clip in I alone and in Q
alone at both limits, a clipped value in a silent slot, the first output
after each reset, a clear one edge before, at and after a clipped word,
the bit through snapshots across a core and a ring reset, the REVISION
read, the firmware wait after the clearing write, a spare flop on a
clk_core and on a clk_ring leaf, the new flop on the chains, hold at the
fast corner, a region whose spares of one kind run out and the ceiling on
the nets routed again. The reviewer also searched every wiring of the
listed cells over the nets as the text named them. N10 to N14 were asked
as questions, and the answer went into the text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The table named the tapped saturation nets in true form ("I below
       -8192"). With those, the listed nand2 and inv compute "both below",
       a clip at -8193 in I alone is missed, and no wiring of the six cells
       gives the flag's next state.
     - serious
     - None in the layout: the nets are the complements ("not (I below
       -8192)", "not (delivered and I above 8191)"), and the table now
       names them so and gives each gate's function. The wiring is the
       one that the equivalence proof covers.
     - sign-off's equivalence check of the changed layout against the
       patched RTL (run full-11), and the saturation_delay run at -8193
       in I alone and in Q alone
   * - N2
     - As N1 for REVISION: with "the 2.0 next state of frame_value[0]" in
       true form, no wiring of the six cells returns 1 for a read of
       0x0A.
     - serious
     - The tapped net is the complement, the output of the gate ahead of
       the inverter that drove the data input, and the table says so.
     - the equivalence check (run full-11), and every run's read of
       REVISION
   * - N3
     - "No clip is lost" is false for the polling example: a clip after
       the snapshot that the read returned and before the clearing edge
       is erased, and the next read shows 0.
     - moderate
     - The interface states the window and has firmware write CTRL only
       after it read clipped as 1. The claims now say only that a clip at
       the clearing edge still shows.
     - the saturation_delay run's clears one edge before, at and after a
       clipped output
   * - N4
     - "Write CTRL with the value that it last wrote" after a ring reset
       restarts the block with the register file's reset values of BAND,
       DELAY, LMS and DC.
     - moderate
     - Firmware reads CTRL and writes that value back, and restores its
       settings after a ring reset before it polls again.
     - the text alone: the testbench clears with the value that it wrote,
       and no run follows the read-back procedure
   * - N5
     - The text named one group made incomplete. Every H3 group holds one
       o21ai and one buf2, so h3_20 and h3_12 are incomplete too, and the
       plan's spread rule and regional counts no longer hold.
     - moderate
     - The specification names the four groups, gives the 167 registers
       without a whole group, and says that after a change the spread
       rule and the counts are figures for the next change, with seq
       drawing on neighbouring regions.
     - the floorplan check with the spares in use (spares left)
   * - N6
     - The ceiling seemed to count the old next state of frame_value[0]
       twice, as read and as unloaded.
     - minor
     - They are two nets: the new o21ai reads the complement ahead of the
       inverter, and the inverter's output loses its load. The text says
       so, and the stage lists the 53 nets by name.
     - sign-off's goal on nets_rerouted (53 of at most 53, run full-11)
   * - N7
     - "Saves a tie cell in most groups" (2.0 text): the H3 and H5 groups
       need 4 ties either way.
     - minor
     - Reworded: the 23 groups of the front end, output and sequencer
       regions save one.
     - the floorplan check's tie count (321)
   * - N8
     - A CTRL value in flight when rst_ring_n falls can clear the flag in
       the reset, and the register table left out the resend.
     - minor
     - Reworded in Snapshot timing and the register table.
     - the resets run's ring reset with the flag set
   * - N9
     - The spare-flop rule puts a clk_core flop under its neighbours'
       gate, but clipped takes data from the output unit and sits on the
       free clock. No idle-power figure was given after the change.
     - minor
     - The rule names the exception for a flag that must act while its
       neighbours stop. Idle power after the change is 5.9% of full load.
     - the idle run's clear in idle, and the idle-power script
   * - N10
     - Question: can a stale ``set`` with the output gate closed set the
       flag without a pulse and keep it from clearing?
     - question
     - No: the slot's history bit is cleared when its output registers,
       before the gate closes. The specification says so.
     - the saturation_delay run's clear in idle (it caught mutant 16,
       which leaves the history bit set)
   * - N11
     - Question: is ``4w`` within -8192 to 8188 after a core reset?
     - question
     - Yes, the DC removal limits w to 12 bits; the interface says so.
     - the reference model's saturation self-checks
   * - N12
     - Question: in which mode is the hold figure, and what of the reset's
       removal?
     - question
     - 0.265 ns on the chain link from clipped, in both modes; sign-off's
       slack check covers recovery and removal.
     - sign-off's slack check (run full-11)
   * - N13
     - Question: what of the spare flop passed over?
     - question
     - It stays unused and listed; the next change must expect its pins
       blocked, and the specification says so.
     - ``hre_spares_left.tsv``
   * - N14
     - Question: the REVISION term sets frame_value[0] on every frame
       whose byte 1 is 0x0A, writes too.
     - question
     - As in the RTL: frame_value takes the read value of every frame, and
       a write to 0x0A forwards 1, what a read returns.
     - the scan run's write to 0x0A

The reviewer also worked these cases and found no fault: the limits of
the set rule (8191 and -8192 set nothing, 8192 and -8193 set), the silent
slots, the first output after rst_adc_n and rst_ring_n, the outcome of a
clear one edge before, at and after a clipped word, the snapshots across
both resets and the 16-period read after a ring reset, REVISION in every
reset, the 11 and 15 clk_ring periods of the firmware wait (with about
40 ns to spare), the clk_core leaf's fanout, reset and clock figures (no
clk_ring flop is needed), the chain lengths and the lockup latches, and
the counts of the spare plan.

Layout of release 2.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Release 2.0 closes with +0.31 ns on the H3 RAM reads and on
       ``u_h5.wr_zero`` into the H5 RAMs, where 1.0 had +0.74 ns on its
       RAM reads, and the repairs strung the clear flag through 14
       ``buf_1`` and 8 hold buffers. The cause was not known.
     - moderate
     - Placement left two H3 read registers behind their RAM and built the
       flag's 128 loads as one chain whose head carries the near pins'
       hold buffers; the spares cost about 0.25 ns on the flag and nothing
       on the reads, and other seeds give 0.81 to 0.92 ns and 0.17 to
       1.96 ns. The next full layout places the read registers at their
       ``B_DOUT`` pins and holds the flag mid-block (1.32 to 1.40 ns and
       1.79 to 1.94 ns over three draws). The metal change does not touch
       it, and no RTL changes.
     - run record g1-ram-paths


Review of the 150 MHz speed grade
=================================

Release 3.0 closes the function of release 2.1 at 150 MHz on one new
layout ("Hairstreak-HRE specification", Speed grade and Release 3.0). K1 to
K3 are the findings S1 to S3 of the plan's own review of the grade
("Hairstreak-HRE design review of the first plan", Review of the 150 MHz
speed grade), renamed because S1 to S4 are taken here. The changed sections
of the specification and the interface then went to one reviewer, who had
only those sections, the requirements and the kit's Liberty, recomputed the
budgets at 6.666 ns and worked the cases through. F1 to F11 are that
review's findings. It found no serious fault, seven moderate and four
minor. Sign-off run full-13 is the whole sign-off at 150 MHz of the first
3.0 layout (run route-13), and the fixes to the placement and clock stages
(F1 and F2) came after it, in run route-14, whose whole sign-offs are
full-14 at 150 MHz and full-15 at 133 MHz.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Pair 7 reads at ``8s+8`` and accumulates at ``8s+15``, so
       ``rep_valid`` comes at ``8s+16`` and the combiner fills ``8s+16`` to
       ``8s+19``. One more FIR or update stage moves ``dem_valid`` to
       ``8s+21`` and the latency to ``8D + 50 + phi``, which the
       idle_cycles run catches. With both placement fixes the FIR and
       update paths of release 2.0 are 0.12 to 0.40 ns short at 6.666 ns.
     - serious
     - No stage is added without a cycle freed elsewhere, so ``dem_valid``
       stays at ``8s+20`` and the error sign at ``8s+22``. The plan took
       the cycle from the combiner alone, and F7 gives both ways. The
       layout closed with the pipeline of release 2.1.
     - the locked testbench at 6.666 ns on RTL and netlist in the 150 MHz
       sign-off, and setup at 150 MHz (full-13, +0.513 ns)
   * - K2
     - With the worst read's register at 2.156 ns and the latest sink at
       2.451 ns, clocking a RAM 0.3 ns ahead of its read registers gives
       about 0.67 ns of skew. Delaying the registers instead costs their
       paths into update stage 1.
     - moderate
     - No RAM clock comes later than its read registers, and a lead counts
       in the skew. F2 sets the lead's window and limit.
     - the clock report's RAM-lead section and its skew check at 150 MHz
       (full-13)
   * - K3
     - The worst setup path of release 1.0 ran from ``scan_in[3]`` into a
       FIFO word flop on clk_adc, with 0.663 ns against a core period of
       7.518 ns, which is -0.19 ns at 6.666 ns.
     - moderate
     - Every chain starts on the clk_core flop nearest its ``scan_in`` pin,
       within 300 um of it, and never on a spare, a synchronizer's first
       stage or a flop of another clock. No exception is needed.
     - setup in ``func`` at 150 MHz (full-13), and the chain-head rule of
       the CI floorplan and scan check
   * - F1
     - Only the coefficient RAMs' read registers were put at their pins
       and held. The delay line's read had the least slack of release
       1.0's RAM reads, 1.189 ns at 7.518 ns or 0.34 ns at 6.666 ns, and a
       register drawn toward the combiner, as ``read_qo[22]`` was in 2.0,
       would lose about 1 ns and end near -0.6 ns.
     - moderate
     - The placement stage also puts the delay line's read registers beside
       its ``A_DOUT`` pins and holds them, and removes the buffers between
       in both cases. The CI floorplan check fails when a read register of
       any of the nine RAMs lies more than 40 um from its pin.
     - the CI floorplan check (281 registers, worst 35.1 um on route-14),
       and setup at 150 MHz from ``A_CLK`` to the read registers in
       sign-off (full-14)
   * - F2
     - The lead had a floor only and three ceilings in the text: about
       0.2 ns, at most 0.16 ns, and only the 0.45 ns spread. With the
       latest sink at 2.70 ns and the registers at 2.25 ns, a RAM padded to
       0.16 ns ahead arrives at 2.09 ns late and 1.89 ns early, for
       2.70 - 1.89 - 0.07 = 0.74 ns of skew. A RAM that already led by
       0.30 ns was left alone, for about 0.67 ns on the 2.0 tree.
     - moderate
     - The clock stage keeps every RAM's lead at 0.08 to 0.16 ns by its
       placement estimate, padding back those with more and moving those
       with less up the tree. The clock report fails a RAM later than its
       first read register or more than 0.2 ns ahead, and checks the
       0.6 ns skew with shared-path credit. Every section gives that one
       figure.
     - the clock report's RAM-lead section and skew check, at both grades
       (route-14: leads 0.062 to 0.143 ns, skew 0.430 ns)
   * - F3
     - REVISION reads 1 in 3.0 as in 2.1, so software cannot tell a 3.0
       part from a 2.1 part, which would not run at 150 MHz: its layout at
       6.666 ns would have -0.40 to -0.12 ns on the FIR and update paths
       and -0.54 ns on the clear and on ``read_qo[22]``.
     - moderate
     - None in the register map. Release 3.0 keeps the map of 2.1 with
       REVISION at 1, as the release requires. The interface says that
       REVISION tells 2.1 and later from 2.0 and earlier but not the grade,
       that 2.1 and earlier are 133 MHz parts, and that a top level that
       must know the grade reads it from its own identification.
     - every testbench run's read of REVISION, at both periods; the
       interface
   * - F4
     - "Every reset and handshake rule the same in core cycles" cannot
       hold for a rule with a clk_ring term, since clk_ring keeps its
       50 ns. One ring period is 6.65 core cycles at 133 MHz and 7.5 at
       150 MHz, so 150 ns of ring settling written as 20 core cycles is
       17 ns short at 150 MHz.
     - moderate
     - Every rule with a clk_ring term is given in clk_ring periods or in
       ns. Each reset minimum and handshake time was checked at 50 ns and
       both core periods, and all hold: the minimums of four clk_adc
       periods (213.3 ns at 150 MHz, above four clk_ring periods) and of
       200 ns, the register transfer, and the 11 and 15 clk_ring periods
       of the firmware wait. The snapshot interval and the clear's delay
       are now given for each grade.
     - the resets, core_reset, adc_reset and ring runs at 6.666 ns, resets
       at their minimum lengths, in the 150 MHz sign-off (full-13)
   * - F5
     - The interface gave clk_core as "up to 133 MHz" and "up to
       150 MHz", yet its times from core cycles as figures for both grades
       or as a bound in both, and such bounds fail below 133 MHz. At
       120 MHz every such time is 10.8% longer than at 7.518 ns, at
       100 MHz 33%.
     - moderate
     - The interface states the two frequencies signed off, with clk_core
       at most its grade's and clk_adc at exactly clk_core / 8. A time from
       core cycles is given as cycles times the core period, with its
       figure at each grade, and a slower clk_core makes it longer by the
       same factor.
     - the interface; the two frequencies are those of the two sign-off
       configurations
   * - F6
     - Only the chain heads were ruled. ``scan_out``'s 3.05 ns from the
       last flop holds only where that flop is on clk_core, and a chain
       that ends on a clk_adc or clk_ring flop makes its functional path to
       ``scan_out`` a crossing, the mirror of the ``scan_in[3]`` path.
     - moderate
     - None in the flow. The tails stay where the stitch ends them. A
       chain that ends on a FIFO word flop on clk_adc or on the last stage
       of the ring's reset synchronizer has a static crossing to
       ``scan_out``, since ``scan_out`` carries data only while shifting,
       and the sign-off configuration names both with that reason. The
       3.05 ns applies to chains that end on a clk_core flop.
     - sign-off's crossing check with the two static crossings, and the
       ``scan_out`` budget at 150 MHz for the other chains (full-13)
   * - F7
     - The account of where a cycle can come from was inexact. One more
       stage gives ``dem_valid`` at ``8s+21``, the sign at ``8s+23`` and a
       latency of ``8D + 50 + phi`` while the LMS loop still closes, so the
       limit is the port latency. Merging the pair sum and the accumulate
       frees a cycle inside the FIR with ``rep_valid`` at ``8s+16``.
       Merging all three combiner stages frees two cycles. The wanted word
       is valid at the delay line's pins only from ``8s+12`` to ``8s+19``.
     - minor
     - The specification states these limits and both ways to free a
       cycle. Release 3.0 takes neither (run record trial-1).
     - the variants of run record trial-1, which passed the testbench at
       both periods, and the locked testbench at 6.666 ns (full-13)
   * - F8
     - The hold derivation on the RAM inputs was wrong in four places.
       Buffers and delay cells are 2.0 to 2.2 times slower at the slow
       corner, not 2.6 (``sg13g2_buf_1`` 0.158 against 0.078 ns). The
       enables need hold too, up to about 0.22 ns at the fast corner and
       0.49 ns at the slow one. Address hold at the fast corner reaches
       0.38 ns, which leaves 0.28 ns to make up, not 0.24 ns. The OCV below
       the shared point was left out, and with it a data pin needs about
       0.73 ns at the slow corner and 0.31 ns at the fast one.
     - minor
     - The derivation is corrected. The slow corner sets the data strings,
       at about 0.73 ns, the address and enable pins get strings too, and
       the OCV is counted (0.09 ns slow, 0.04 ns fast). The flow's hold
       repair sizes the strings against both corners, and sign-off's hold
       check at both corners judges them.
     - hold at the slow and fast corners in sign-off (full-13)
   * - F9
     - Figures disagreed between sections: the H5 clear tree as "the flag
       drives 2 buffers, those drive 16" and as "16 leaves on 4 branches",
       a reach "halved to about 805 um" from 1.4 mm with no derivation,
       read-path buffers placed beside the pins in one section and removed
       in another, and the H3 clear at 1.79 ns becoming 0.93 ns where the
       H5 one became 0.94 ns.
     - minor
     - One topology as built: the flag drives one ``sg13g2_buf_8`` root,
       the root 4 branch buffers, each branch up to 4 ``sg13g2_buf_4``
       leaves, 16 leaves of at most 8 gates. The farthest ``A_DIN`` pin
       lies about 760 um from the flag at placement, within the 773 um of
       half the block and half the channel, and 806 um of wire away when
       routed on the first layout. Read-path buffers are removed. The H3
       figure is 1.785 ns, or 0.93 ns.
     - the placement stage's report of the flag's tree and farthest pin
       (757 um in run record trial-1)
   * - F10
     - Nothing showed that the RAMs can cycle at 6.666 ns. The slow and
       fast Liberty of both RAMs hold no minimum period, only a 0.4 ns
       minimum clock-high pulse, while port B reads and port A writes in
       every cycle and the delay line reads and writes in back-to-back
       cycles, with the access at 79% to 84% of the period.
     - moderate
     - Listed. The specification says, where the read budget is derived
       and in Release 3.0, that the RAMs' operation at 6.666 ns rests on
       the access, setup and pulse-width figures of the kit's Liberty and
       is not checked against a cycle-time limit, because the kit gives
       none.
     - not checked; setup and hold at 150 MHz against the Liberty's figures
       (full-13)
   * - F11
     - ``CORE_PERIOD`` and ``ADC_PERIOD`` were set independently, so a
       grade could be timed with clk_adc off its ratio. At 150 MHz with
       ``ADC_PERIOD`` left at 60.144 ns, the ADC capture is timed against
       34.34 ns instead of 27.53 ns, 6.8 ns optimistic, with no warning.
     - minor
     - The functional constraints stop with an error unless
       ``ADC_PERIOD`` is eight times ``CORE_PERIOD`` within 1 ps.
     - the constraints' own check, in every flow stage and sign-off run
       that reads them

The reviewer also worked these cases and found no fault: the pipeline with
``dem_valid`` at ``8s+20``, the error sign at ``8s+22``, the error power at
``8s+23`` and the latency of ``8D + 49 + phi``, the LMS schedule with no
meeting of the RAM ports, the RAM read at 0.33 ns of slack, a read register
behind its RAM (-0.54 ns, which the held placement prevents), a RAM clocked
later than its registers, the RAM write with 4.96 ns left at the enables'
slowest edge, the H5 clear at 0.94 to 1.09 ns, each gate enable from its
latest leaf (3.86 ns), the ``dem_`` outputs (3.05 ns against 1.53 ns used),
``scan_in`` with a clk_core head within 300 um (about 2.4 ns left), the ADC
capture (27.53 ns), the FIFO at the exact ratio, the crossings' bound of
6.666 ns, a ring write and a STATUS snapshot at 7.5 core cycles per ring
cycle, insertion (2.57 ns) and skew (0.594 ns at a latest sink of 2.70 ns),
idle power and IR drop at 150 MHz (0.162% becomes about 0.183%), and the
combiner against the saturation, the clipped flag and the first output
after each reset.

Review of the release 3.1 testbench
===================================

Release 3.1 changes the testbench alone. The rising-request load probes, the
first ring frame after a release on a clk_ring edge, the first access after
each reset alone and the STATUS.clipped poller went to one reviewer, who had
only the interface and the testbench's diff against release 3.0 and looked
for checks made looser, probes that cannot fail and cases of the Resets
section that no run reaches. T1 to T13 are that review's findings: one
serious, eight moderate and four minor. Each fix was seen to fail on a copy
of the RTL with the fault it is for (run record bench-1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The poller followed every read of 1 with a clear of CTRL, so the
       flag was never read twice while it had to stay set. A design whose
       STATUS read clears the flag passed, since the judge counted the
       clips that such a read erased as erased by the clear.
     - serious
     - One read of 1 in three is read again before the clear and must
       read 1, and the idle part reads STATUS twice with no write between.
       A run with no such read judged fails.
     - saturation_delay (a copy in which a read clears the flag fails)
   * - T2
     - The H5_MASK writes came only after a read of 0, so a wrong clear by
       them showed only if a clip happened to land in a narrow window.
       Their counter was met without any of them deciding anything.
     - moderate
     - One read of 1 in three is followed, once every driven clip has come
       out, by a write of H5_MASK with its own value and a read that must
       still show 1. Only writes with no clip before that read count, and
       a run with none fails.
     - saturation_delay (a copy in which any register write clears the
       flag fails)
   * - T3
     - The clip pattern ran on through a timed clear, so a later clip could
       hide whether a clip at the clearing edge won or one an edge before
       was erased. The counters of both counted edge matches, not outcomes.
     - moderate
     - The pattern pauses from a timed clear to the next read. A clip at
       the clearing edge must show in that read and one an edge before
       must not, counted only with no other clip in between, and a run
       with neither fails.
     - saturation_delay (a copy in which the clear wins at a clip's edge
       fails)
   * - T4
     - A release of ``rst_core_n`` or ``rst_ring_n`` exactly on an edge of
       its clock pauses every exact snapshot check for 4 us, which is wider
       than the one edge that the interface allows.
     - moderate
     - Kept. The pause is the one that already follows coincident clock
       edges, because the testbench's snapshot model does not follow the
       count that the design took. The header probe of the directed edge
       releases shows which count the ring port took.
     - not covered: exact snapshot checks in the 4 us after a release on
       an edge
   * - T5
     - After a release on a clk_ring edge the header at the second edge
       ended with a gap, so the first frame came at the fourth edge and a
       design that served only from the fourth edge passed.
     - moderate
     - A third directed release on an edge sends no header, and the frame
       at the third edge must be served whichever edge counts.
     - resets
   * - T6
     - The reads around the first snapshot after ``rst_core_n`` were six
       clk_ring periods apart, so a first load up to five edges late
       passed.
     - moderate
     - On every other ``rst_core_n`` alone one read takes its value at the
       load edge and must read 0, or one edge later and must read 01.
     - resets (a copy whose request synchronizer has a fourth stage fails)
   * - T7
     - The rising load probes passed if one of the 16 was judged, and
       probes that returned early were not counted.
     - moderate
     - Every attempt is counted, and at least half must be judged.
     - resets
   * - T8
     - No run reads STATUS between a ring release and the first new
       snapshot, or at the 16 clk_ring periods after a ring release by
       which the clipped flag must read 0. No run releases the resets in
       another order than ``rst_ring_n`` first, nor judges an old
       snapshot delivered by a load in flight at a core reset, nor the
       flag around a ring reset while streaming.
     - moderate
     - The first frame after every other ``rst_ring_n`` alone is a read of
       STATUS, which must read 0. The idle ring reset of the clipped part
       reads STATUS with byte 1 at 16 periods and requires 0. From release
       4.1 the core_reset run releases the resets in every order, together
       and in pairs, and judges a snapshot load in flight at a core reset,
       and saturation_delay reads the flag around a ring reset while
       streaming (see Review of the hardening).
     - resets, saturation_delay (a copy whose resend sends CTRL last fails
       only the read at 16 periods); from 4.1 core_reset and
       saturation_delay (run record harden-1)
   * - T9
     - Outputs were checked from the first sample after the fall of their
       reset, where the interface says they are 0 from the fall, so an
       output register with a synchronous clear passed.
     - moderate
     - ``dem_*`` and ``ring_out_*`` are checked 1 ps after every fall of
       their reset, which the testbench drives.
     - every run (a copy whose output register clears synchronously
       fails)
   * - T10
     - The check that the read after a clear returns a later snapshot
       compares the testbench with itself.
     - minor
     - Its comment says that it guards the poller's own timing.
     - saturation_delay
   * - T11
     - The wait for the end of the coefficient clear allows about 8 us,
       where the interface gives 256 core cycles.
     - minor
     - Kept. The wait is a time-out, not the check of the clear's length.
     - not changed
   * - T12
     - A comment gave 33 us for one alignment of ring and slot at 6.666 ns,
       which the 80 ps slip per 800 ns does not give.
     - minor
     - It now says half a core cycle every 33 us, a whole one every 67 us.
     - none needed
   * - T13
     - The testbench run list at 150 MHz relies on the testbench taking the
       first ``+period_ns`` it is given.
     - minor
     - Kept. The grade check holds ``design_150.json`` to ``design.json``
       with the 150 MHz period first on every run.
     - ``make check-grades`` and its broken copy

The reviewer also worked these cases and found no fault: the header at the
second edge and the first frame at the third with no gap, the optional
header only on an edge, the release that meets an edge in the same time
step, the edge-release counter, the poller's ordering rules against
Clipped outputs and the CTRL row of Where requests meet, the spacing of
11 to 13 clk_ring periods after byte 5, the first-entry bookkeeping over
nested ``rst_adc_n`` pulses, the reset lengths at both periods, and that no
check of release 3.0 was dropped.

Review of the power recovery
============================

Release 4.0 changes the clock architecture below the regional gates, so the
specification's section Power recovery went to one reviewer, who had only
the requirements and that section and could read the kit's Liberty. W1 to
W4 are that review's findings: three moderate and one minor, none serious.
P1 to P4 are the findings of the plan's own review of the power recovery,
each with the run that covers it in this project.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The kit's only test-enable gate has drive strength 1. As a level
       of the tree driving about 0.1 pF it takes 0.62 ns, so an H5 flop
       behind it would arrive at about 2.715 ns, over the 2.7 ns insertion
       limit, with skew about 0.644 ns. Gated delay-line read registers
       would lead their RAM by 0.27 ns.
     - serious
     - Each fine gate drives one leaf cluster of at most four flops in the
       place of a leaf buffer, dealt out by place and put at the cluster's
       middle. The read registers of all nine RAMs stay ungated.
     - the clock report at both grades on the routed layout (run record
       release-11)
   * - P2
     - Holding registers in slots they do not use saves nothing in the
       workload, which uses every slot, and a delay-line write register
       held in a gap slot would write a word without its missing flag.
     - serious
     - Only registers that load at most once a slot are gated, each with
       its load condition as the enable. No hold condition is added.
     - every run of the testbench at both periods on the RTL and on both
       netlists (sign-off bench and gatesim, run record release-11)
   * - P3
     - A redundant term in a gate's enable (such as the regional enable)
       stuck at 1 changes nothing at the ports, so one such site in the
       mutant draw would sink the bar of 26 of 30 with a testbench that
       cannot change.
     - serious
     - A gate's enable is the load condition alone, and the hold mux goes.
     - ``signoff run --only mutants`` on the 4.0 RTL at both grades before
       the final layout: 26 of 30 and 19 of 20 (run record power-1)
   * - P4
     - The base of the power target was not on record: the own script's
       full-load window and sign-off's whole run differ by about 2.5 mW,
       and the RAMs' share of 3.0 and 3.1 was never recorded.
     - moderate
     - Sign-off's power of release 3.1 at both grades is recorded first,
       and the bars are stated in mW against it.
     - run record power-1
   * - W1
     - The fine-gate enable budget left out the uncertainty, the launching
       flop's clock to Q and the gate's lead over the flops, and claimed
       every enable starts in its gate's region. ``shift``, the slot start
       and the error valid cross regions, where about 5.1 ns is left at
       6.666 ns, and a load condition with less than 0.25 ns of slack in
       release 3.1 would fail.
     - moderate
     - The budget is derived again in the specification for both cases.
       The enables keep their propagated clocks and no exception.
     - sign-off's setup and gating slack at both grades (run record
       release-11)
   * - W2
     - The fine gates sit behind the regional gates, so idle power does
       not fall while full load does. A block at 12.6 to 15% in release
       3.1 would fail the 15% limit now, and the section gave no idle
       figure.
     - moderate
     - The specification gives release 3.1's idle (3.52 mW, 5.8%) and a
       forecast of about 6.9%. Idle fell too, since the sequencer's
       registers, which run in idle, are gated now.
     - the own idle-power check at both grades (run record release-11)
   * - W3
     - Leaves of ``sg13g2_buf_4`` driving the load that ``sg13g2_buf_8``
       drove at 92.5 ps could reach about 0.165 ns of slew at the slow
       corner.
     - moderate
     - No change to the leaves. The constraints set no slew limit on clock
       paths, so the clock slew limit is sign-off's 150 ps at the typical
       corner. On the released layout the largest slew at a register
       clock pin is 0.162 ns at the slow corner, 0.103 ns at typical and
       0.066 ns at fast, in each case behind a fine gate, not a leaf of
       ``sg13g2_buf_4``.
     - sign-off's clocks and electrical checks at both grades, and the
       slews read on sign-off's parasitics at three corners (run record
       release-11)
   * - W4
     - The forecast table added steps taken on different netlists (the
       leaf saving on 3.1's netlist, where the gates had not yet removed
       leaves), quoted ``power_mw`` at 133 MHz as 102.96 mW against 3.1's
       102.97 mW, and listed leakage beside the groups that contain it.
     - minor
     - The table gives the trials in the order they were laid out, each
       figure from one report, and states that the steps do not add up.
     - run record power-1

Review of the hardening
=======================

Release 4.1 adds a gate-state check, reset tests and a clock slew limit, so the testbench and the own checks went to
one reviewer, who had the requirements, the specification and the testbench, and who wrote none of them. V1 to V11
are that review's findings: six moderate and five minor, none serious. H1 to H5 are the findings of the plan's own
review of the hardening, each with the run that covers it in this project.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - After a core reset the clear holds every gate open for at least
       256 cycles and the ring resends the registers. A core reset alone,
       with the band in H5's mask, has no request after the resend, so a
       gate left open would never be checked, and a check at a band write
       in the first cycle after the reset fails a correct design.
     - serious
     - The gate table has rows for the clear and the plan at boundary 33,
       and the gate-state check judges every slot from the reset on.
     - ``make check-gates-rtl`` and ``check-gates`` at both periods,
       core_reset and resets runs (run record harden-1)
   * - H2
     - A gate turned off keeps its clock until its slot drains, up to 24
       cycles after the request. A check of the settled state passes a
       gate that closes a slot late, and one at a fixed shorter delay
       fails a correct design.
     - moderate
     - The specification gives the last gated edge of each request against
       the boundary that plans it, and the check counts edges at each
       gate's output.
     - ``make check-gates-broken``: an output gate closing one slot late
       fails (run record harden-1)
   * - H3
     - The six hub gates are drive 1 and drove a ``sg13g2_buf_16``
       (15.9 fF at slow), so about 30 um of clock wire broke 150 ps
       there, and sizing the leaves alone would miss it.
     - serious
     - Each hub gate drives a ``sg13g2_buf_8`` beside it; the hub gates are
       in the specification's derivation and in the own slew check.
     - ``make check-clock-slew`` at every corner, mode and grade on
       route-17: hub gate nets 0.086 ns at slow (run record harden-1)
   * - H4
     - The 3.1 and 4.0 frozen figures came from the freeze run's own
       stimulus, so 4.1's from the workload stimulus would compare two
       stimuli.
     - moderate
     - The frozen workload window is measured on the 3.1 and 4.0 builds
       too, and 4.1's bar is stated from those figures.
     - own power script on three builds (run record harden-1)
   * - H5
     - Survivor 10 can show at a port only about 280 cycles after reset,
       and a whole-block proof that deep is not practical; a shallower
       bounded proof passes by construction.
     - moderate
     - Proofs at the unit boundary by an unbounded engine.
     - ``make formal``: survivors 3, 10 and 31 proved by abc pdr (run
       record harden-1)
   * - V1
     - Every reset-order case reset the ring too, so the resent CTRL.run
       was always 0 and the block ended idle: no order of the core and ADC
       resets with the block restarting, and none of the three pairs.
     - moderate
     - The core_reset run adds pairs with the ring running: core and ADC
       in both orders at four spreads (overlapping, ADC during the clear,
       just after boundary 33, and up to 1.5 us later), core and ring, ADC
       and ring, each from random settings with CTRL.run = 1.
     - core_reset at both periods, 500 seeds each (run record harden-1)
   * - V2
     - The reset-order check of no ``dem_valid`` before the clear could not
       fail, since the start came long after the clear.
     - minor
     - The check is taken out, and the pairs judge the first pulse against
       the release plus the clear, D slots and the latency.
     - core_reset, seen to fail on a copy that plans writes during the
       clear
   * - V3
     - The gate check counted a reset request without judging any slot
       after it, and closed the windows of ring and ADC resets before a
       resent CTRL.run = 0 could close a gate.
     - moderate
     - A reset counts only when its window up to the plan's reach was
       judged, the ring window runs past the resend's plan plus five slots,
       and core_reset must carry all three kinds.
     - ``make check-gates-requirements-broken``: a cut clear and a run
       without ring resets fail
   * - V4
     - The frozen workload run, which is not one of sign-off's twelve, ran
       only in the power script, and the synthesized netlist's gate check
       ran in no target.
     - minor
     - The gate check runs the frozen workload on the RTL and the final
       netlist and needs its freeze requests; ``check-gates-synth`` is one
       of the own checks.
     - ``make check-gates-rtl``, ``check-gates``, ``check-gates-synth``
   * - V5
     - The adapting window (the whole workload run, convergence included)
       and the frozen window cover different stretches of the stimulus.
     - moderate
     - The power script also gives the adapting figure over the frozen
       window's outputs, and fails if the two windows hold different
       outputs.
     - own power script at both grades (run record harden-1)
   * - V6
     - A CTRL value in flight at a ring reset may still clear
       STATUS.clipped, which the specification's Release order left out,
       so the test would have failed a correct design that took such a
       write.
     - moderate
     - Release order states the exception, and saturation_delay adds nine
       cases with a CTRL write before, across and after the take, each
       outcome accepted only where its timing allows it.
     - saturation_delay at both periods, 500 seeds each
   * - V7
     - A snapshot load at the second clk_ring edge after a core reset's
       fall can never come before the core's first edge, so "first or
       second" misled.
     - minor
     - The specification and the interface name the first edge alone.
     - none needed
   * - V8
     - The resend reaches the core before boundary 33 only when the ring is
       released no later than the core, and the margin was not measured.
     - minor
     - The specification counts from the later release, and the gate check
       measures every resend against boundaries 32 and 33 and fails a late
       one.
     - ``make check-gates-rtl``: smallest margin 46.7 ns before boundary
       32 at 6.666 ns (run record harden-1)
   * - V9
     - "The front end runs" in the output gate's row was not defined.
     - minor
     - The row names CTRL.run in force for the front end (``fe_run``).
     - none needed
   * - V10
     - The interface said writes that wait for the clear are planned at
       the first boundary after it, which reads as 32.
     - minor
     - The interface names boundary 33.
     - none needed
   * - V11
     - The gate check treated every turn-off alike and needed no cause,
       nor the specification's two examples.
     - moderate
     - Turn-offs are counted by cause (band, mask, enable and run writes)
       and each is required, as is a freeze with a turn-off in one plan;
       retune and freeze drive the missing ones. A turn-off and a turn-on
       before the gate closes cannot come from the ring, whose writes reach
       the core at least six clk_ring periods apart, and the
       specification now says so.
     - ``make check-gates-rtl``; a copy whose mask write cannot clear a
       bit fails ``make check-gates-broken``
