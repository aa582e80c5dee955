============================
Hairstreak-HRE design review
============================

The plan was reviewed before design work by reviewers who had no part in
it, and a second review of the plan followed. R1 to R14 are the findings of
the first ("Hairstreak-HRE design review of the first plan") and S1 to S4
the cases of the second. Each fix is part of the specification. P1 is a
finding of the first synthesis that is still open. Testbench runs are named
as in the testbench, and layout and sign-off runs as in the run table.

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
