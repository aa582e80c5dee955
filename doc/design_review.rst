============================
Hairstreak-HRE design review
============================

The plan was reviewed before design work by reviewers who had no part in
it, and a second review of the plan followed. R1 to R14 are the findings of
the first ("Hairstreak-HRE design review of the first plan") and S1 to S4
the cases of the second. Each fix is part of the specification. P1 is a
finding of the first synthesis that is still open. Testbench runs are named
as in the testbench, and checks of the flow that do not exist yet are
marked planned.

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
     - resets, adc_reset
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
     - signoff grid and macros (planned), placement check in CI (floorplan
       script, planned)
   * - R8
     - With OCV, a late 2.70 ns leaf against an early arrival at a 2.2 ns
       leaf gave 0.64 ns of skew.
     - serious
     - Skew is late against early with shared-path credit, and late
       arrivals stay within 0.45 ns, RAM pins included.
     - skew and insertion script on the routed database (planned)
   * - R9
     - Update flops behind both a regional and an update gate reached
       2.80 ns of insertion delay.
     - serious
     - The update gates sit at the hub with their own branches, and the
       budget sums to 2.45 ns, 2.57 ns derated.
     - trunk report (planned), skew and insertion script on the routed
       database (planned)
   * - R10
     - The block took the whole 2% IR-drop limit, although the top level's
       drop adds to it.
     - serious
     - 1.5% for the block from its TopMetal1 pins and 0.5% for the top
       level, fed only at the TopMetal2 crossings.
     - signoff ir with TopMetal2 crossing feeds (planned)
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
     - placement check in CI (floorplan script, planned)
   * - R14
     - Idle power was to be taken at the typical corner, against a target
       stated at the slow corner.
     - minor
     - Idle and full load are both taken at the slow corner, and typical is
       reported too.
     - idle-power script (planned), with activity from idle and workload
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
     - resets, ring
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
     - The synthesized block has 42,441 cells (run place-1) against the
       requirements' figure of about 31,000. ``TAPS`` = 12 gives 41,485 and
       16 gives 42,353 on one revision, so no ``TAPS`` from 12 to 16 comes
       near the figure. The cancellers (about 15,900 cells each) and the
       front end (5,706) are well over their shares.
     - serious
     - Open. ``TAPS`` stays at 16, because 12 would save 2% of the cells
       and cancel less. The floorplan is sized from the synthesized area.
     - cell count of each synthesis
