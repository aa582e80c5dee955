=============================
Hairstreak-HRE specification
=============================

Design
======

Hairstreak-HRE removes from the wanted channel of a cable and terrestrial TV
tuner the products that the mixer's third and fifth harmonics fold into it.
The ADC bank sends three complex 12-bit streams on its own forwarded clock,
at one eighth of the core clock: the wanted channel and the H3 and H5 mixer
references. For each reference an adaptive complex FIR of ``TAPS`` taps
builds a replica of the leakage, and the block outputs the delayed wanted
channel minus both replicas, saturated to 14 bits. A sign-error leaky LMS
adapts the coefficients, which are kept for 32 LO bands in SRAM, so a
retune starts from a converged set.

The block is one level, ``hre``, built flat in IHP SG13G2 and handed to chip
integration as a partition. Because there is only one level, flat timing
across a hierarchy does not apply. Ports and registers are specified in
"Hairstreak-HRE interface", and what the top level needs is in
"Hairstreak-HRE integration notes".

Everything in the core runs in slots of 8 clk_core cycles. One slot
carries at most one sample, so the output rate equals the ADC rate of
clk_core / 8. The block comes in two speed grades from one layout, with
clk_core at 133 MHz (16.625 MS/s) or at 150 MHz (18.75 MS/s), and every
port behaves the same in core cycles in both (see Speed grade).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - Unit
     - Instance
     - Clock
     - Contents
   * - Front end
     - ``u_fe``
     - clk_adc (write), ``u_cg_fe`` (read)
     - asynchronous FIFO of 8 entries of 73 bits (the ADC word and its
       valid bit) with Gray pointers, reader control, DC-offset removal on
       the six real streams
   * - H3 canceller
     - ``u_h3``
     - ``u_cg_h3``, ``u_cg_h3_upd``
     - tap window of ``TAPS + 4`` samples in flops, FIR with two complex
       MACs, LMS update, four coefficient RAMs
   * - H5 canceller
     - ``u_h5``
     - ``u_cg_h5``, ``u_cg_h5_upd``
     - the same module as ``u_h3``
   * - Output and monitor
     - ``u_out``
     - ``u_cg_out``
     - delay line on the single-port RAM, combiner, error-power monitor,
       output registers
   * - Sequencer
     - ``u_seq``
     - clk_core, ungated
     - slot counter, register copies, per-canceller control, gate enables,
       coefficient clear
   * - Register ring
     - ``u_ring``
     - clk_ring
     - ring node, register file, handshakes to and from clk_core

The coefficient RAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (port B reads,
port A writes), wrapped as ``u_ram_ie``, ``u_ram_qe``, ``u_ram_io`` and
``u_ram_qo`` in each canceller (I and Q, even and odd taps). The delay line
is ``RM_IHPSG13_1P_256x32_c2_bm_bist`` as ``u_ram_dl`` in ``u_out``. Every
RAM has its ``*_DLY`` pins tied to 1, its bit masks to all ones and its BIST
inputs off. SRAMs, clock gates, clock muxes, synchronizers and reset
synchronizers are always instantiated through their wrappers.

Sizing
------

``TAPS`` is even, from 12 to 16, and is 16. The block's planned size is
that of the requirements, about 31,000 standard cells and the nine RAMs,
and sign-off holds the synthesized netlist to 1.5 times the plan, 46,500
cells without buffers and ties. Release 4.1's netlist (``make synth``) has
41,085 cells, 39,892 of them counted against that bar, at both grades (run
size-1, run record limits-1). The plan's split of the 31,000 cells between
the units was an estimate made before the first synthesis, and the shares
measured in release 1.0 below replace it: 43,761 standard cells and the
nine RAMs in the flat netlist, of which 5,700 are flops.

The shares come from a second synthesis that keeps the units apart
(``make unit-cells``), whose total is within 1.1% of the flat netlist. Like
the flat count, they are release 1.0's. Release 1.1 adds the stream age to
``u_out``, whose count it gives (see Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Unit
     - First estimate (cells)
     - Measured in 1.0 (cells)
     - Area in 1.0 (um2)
   * - ``u_h3``
     - 11,500
     - 16,652
     - 225,600
   * - ``u_h5``
     - 11,500
     - 16,227
     - 222,230
   * - ``u_fe``
     - 2,000
     - 5,750
     - 99,086
   * - ``u_out``
     - 3,000
     - 2,939
     - 45,316
   * - ``u_seq``
     - 2,000 with ``u_ring``
     - 979
     - 17,536
   * - ``u_ring``
     -
     - 1,635
     - 28,721
   * - clocks, resets and top level
     - 1,000 with scan
     - 39
     - 748
   * - total, units kept apart
     - 31,000
     - 44,221
     - 639,237

The cancellers are larger than the estimate because each holds 20 complex
window samples in flops with their selection, two complex MACs and the
two-stage update datapath with its operand registers. The front end holds
the 8-entry FIFO of 73 bits in flops and the DC estimates of six streams.
Scan flops, the clock tree and the repairs come on top of these counts in
the layout. Every flop of release 1.0 is replaced by a scan flop. The eight
flops that release 1.1 adds stay plain flops there (see Release 1.1), and
are scan flops like the rest from release 2.0 on.

``TAPS`` moves the count very little, because the two complex MACs, the
update datapath and the RAM interface are the same for every tap count and
only the window and its selection shrink. On one revision the flat count
was 41,485 cells at ``TAPS`` = 12 and 42,353 at 16. We keep ``TAPS`` at 16,
since 12 would save 2% of the cells and cancel less of the leakage.

Data formats
============

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Notes
   * - ADC word (``adc_data``)
     - 72 bits
     - from bit 0: wanted I, wanted Q, H3 I, H3 Q, H5 I, H5 Q, each 12-bit
       two's complement
   * - Front-end sample (``x_w``, ``x_h3``, ``x_h5``)
     - 24 bits
     - ``{Q[11:0], I[11:0]}`` after DC removal
   * - Coefficient accumulator
     - 32-bit signed
     - one for I and one for Q of every tap, band and canceller
   * - Coefficient
     - 14-bit signed
     - ``acc[31:18]``, so 8,192 stands for a gain of one
   * - Replica contribution (``rep_i``, ``rep_q``)
     - 21-bit signed
     - ``R >>> 11``
   * - Output (``dem_i``, ``dem_q``)
     - 14-bit signed
     - LSB is a quarter of the input LSB
   * - Error power (ERRPOW)
     - 32-bit unsigned
     - averaged ``|e|^2``

The replica is scaled so that a coefficient of 8,192 passes the reference
with the gain of the wanted path. The reference is multiplied by 2^13 in the
FIR and divided by 2^11 at its output, and the wanted sample is multiplied
by 4 before the subtraction.

Arithmetic
==========

The reference model, the RTL and the testbench follow these rules bit for
bit. ``>>>`` is an arithmetic (flooring) shift, ``satN`` saturates to an
N-bit two's complement range, and a shift by 0 leaves the value as it is.

DC removal
----------

Each of the six real streams has a 28-bit signed estimate ``acc`` that is
0 after reset. With ``K`` the value of the DC register:

* ``K = 0``: ``y = x`` and ``acc`` is held.
* ``K`` from 1 to 15: ``m = acc >>> 16``, ``y = sat12(x - m)`` and
  ``acc' = sat28(acc + (y <<< (16 - K)))``.

``acc`` changes only in slots that carry a sample. The estimate follows the
offset with a time constant of about 2^K samples, so the reset value
``K = 10`` gives about 1,024 samples (62 us at 133 MHz, 55 us at 150 MHz).
The step can never carry ``acc`` past the rail it moves towards, so the RTL
builds no saturation for ``sat28``.

Window and replica
------------------

Each canceller keeps ``TAPS + 4`` complex samples of its reference.
Position 0 is the newest, and ``x(s)`` enters position 0 in slot ``s``.
The coefficient of tap ``k`` is ``c_k = acc_k[31:18]`` for I and Q
separately. The replica is

.. code-block:: text

   R_i = sum over k = 0 .. TAPS-1 of ( ci_k * xi(s-k) - cq_k * xq(s-k) )
   R_q = sum over k = 0 .. TAPS-1 of ( ci_k * xq(s-k) + cq_k * xi(s-k) )

computed exactly. A product is at most 2^24 in magnitude and 16 taps of two
products stay below 2^30, so the 31-bit accumulator cannot overflow. The
canceller's contribution is ``C = R >>> 11`` for each component.

Output and error
----------------

.. code-block:: text

   dem = sat14( (w(s-D) <<< 2) - C3 - C5 )      for I and Q

``Cn`` is 0 when canceller n does not contribute in slot ``s``. The error
is the output, ``e(s) = dem(s)``, and its sign bits are ``si = e_i[13]`` and
``sq = e_q[13]`` (the sign is +1 when the bit is 0).

The delay line counts every slot that carries a word, gap slots included
(see Sample-valid rule), so ``w(s-D)`` is the entry written ``D`` such slots
earlier. A gap slot writes an entry that is marked missing. A slot has an
output only when its entry ``D`` slots back is present and current (see
Current stream). Any other slot has no output, no error and no error-power
update. A gap slot whose delayed entry qualifies has an output, with
``C3 = C5 = 0``. From release 2.1 an output that ``sat14`` changed, in I
or in Q, sets STATUS.clipped (see Release 2.1).

LMS update
----------

In slot ``u``, when ``adapt(u)`` is 1, every tap ``k`` of canceller X is
updated with the reference sample ``x = x_X(u-3-k)`` (window position
``k + 3`` after the slot's shift) and the signs of ``e(u-3)``:

.. code-block:: text

   re   = (si ? -xi : xi) + (sq ? -xq : xq)
   im   = (sq ? -xi : xi) - (si ? -xq : xq)
   step = (re <<< 16) >>> mu            (32-bit signed, likewise for im)
   leak = (L == 0) ? 0 : (c >>> L)
   c'   = sat32(c - leak + step)        (I takes re, Q takes im)

``re`` and ``im`` are formed exactly. Note that they range from -4,096 to
+4,096, so they need 14 bits (a 13-bit field wraps +4,096 when both inputs
are -2,048). ``mu`` is LMS.mu (0 to 15) and ``L`` is LMS.leak (0 to 31).
``c'`` is written back through port A and its top 14 bits are the operand of
slot ``u``. When ``adapt(u)`` is 0 nothing is written and the operand is the
stored ``c``.

Note that ``c + step`` can pass the 32-bit range before ``sat32`` brings it
back. Because ``c - leak`` always lies between 0 and ``c`` and ``|step|`` is
at most 2^28, the whole sum is exact in 33 bits. The RTL therefore keeps
``c + step`` as a 33-bit value and saturates only once, after the leak is
subtracted. A 32-bit first stage would wrap. For example, with
``c = 2^31 - 1``, a step of +2^18 and ``L = 20``, a wrapped sum would leave
``c'`` near -2^31, where the rule gives ``c' = 2^31 - 1``.

As an example, with the reset value ``mu = 10`` a full-scale step
(``|re| = 4,096``) adds 2^18 to the accumulator, which is one LSB of the
14-bit coefficient. A leak of ``L = 20`` decays an idle coefficient with a
time constant of 2^20 samples (63 ms at 133 MHz, 56 ms at 150 MHz).

Error power
-----------

``e2 = e_i^2 + e_q^2`` is a 28-bit unsigned value, and the monitor keeps
``P' = P - (P >> 8) + (e2 >> 4)`` in 32 unsigned bits. ``P`` is 0 after
reset and is updated with every output sample. It settles at about 16 times
the mean of ``e2`` with a time constant of 256 samples. For the largest
``e2`` the fixed point is 2^31, so ``P`` cannot overflow.

Pipeline and LMS schedule
=========================

Slot ``s`` starts at core cycle ``8s``, and ``u_seq`` keeps the cycle
within the slot (``slot_cycle``, 0 to 7). In cycle ``j`` of a slot each
canceller issues tap pair ``(2j, 2j+1)``. The coefficient address is
``{band[4:0], j[2:0]}``, so 32 sets of 8 pairs fill the 256 words. With
``TAPS`` below 16 the pairs from ``TAPS / 2`` on are never issued.

A strobe (``x_valid``, ``rep_valid``, ``dem_valid``, ``err_valid``) is
listed in the cycle in which it is high. Every other step is listed in the
cycle at whose closing edge its register or RAM takes the value. For
example, pair 3 of slot ``s`` reads the RAM at the edge that ends cycle
``8s+4`` and writes it back at the edge that ends ``8s+8``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Step
     - Cycle
     - Action
   * - FIFO read
     - ``8s``
     - ``fe_rd`` loads the FIFO entry (word and marker) into the front-end
       word register
   * - DC removal
     - ``8s+1``
     - subtract and saturate, registered
   * - Sample valid
     - ``8s+2``
     - ``x_valid`` with ``x_w``, ``x_h3`` and ``x_h5``, in sample slots
       only. The window shifts at the end of the cycle, and the delay
       line's write is registered then in every slot with a word.
   * - Leak copy
     - ``8s+2``
     - each running canceller copies LMS.leak into its slot register
   * - DC estimate
     - ``8s+3``
     - the estimate is written (its step was registered in ``8s+2``)
   * - Address
     - ``8s+j``
     - ``{band, j}`` registered for port B
   * - RAM read
     - ``8s+j+1``
     - port B access
   * - Read register
     - ``8s+j+2``
     - flops at the RAM pins with no logic in between (regional gate)
   * - Step
     - ``8s+j+2``
     - formed from the pair's two window samples and the slot's signs,
       already shifted by ``mu`` (update gate). Pair ``j`` reads positions
       ``2j+3`` and ``2j+4``, and pair 0 reads positions 2 and 3.
   * - Update stage 1
     - ``8s+j+3``
     - the 33-bit sum ``c + step`` and the leak term ``c >>> L`` registered
       side by side (update gate)
   * - FIR capture
     - ``8s+j+3``
     - the FIR samples (positions ``2j`` and ``2j+1``) and the stored
       ``c[31:18]`` from the read registers (regional gate)
   * - Update stage 2
     - ``8s+j+4``
     - leak subtracted and the result saturated to the 32-bit ``c'``
       (update gate)
   * - FIR delay
     - ``8s+j+4``
     - the captured samples and stored coefficients registered once more,
       to wait for ``c'`` (regional gate)
   * - Write and operand
     - ``8s+j+5``
     - ``c'`` to port A if the pair adapts. The operand registers take the
       delayed samples, and ``c'[31:18]`` or the delayed stored
       ``c[31:18]`` as the pair's adapt bit selects (regional gate).
   * - Multiply
     - ``8s+j+6``
     - partial products of both complex MACs
   * - Pair sum
     - ``8s+j+7``
     - the two products of the pair added
   * - Accumulate
     - ``8s+j+8``
     - pair sum added to the replica
   * - Delay-line read
     - ``8s+10``
     - ``w(s-D)`` read from the address formed in ``8s+2``, and registered
       at the RAM pins in ``8s+11``
   * - Replica
     - ``8s+16``
     - ``rep_valid`` with ``rep_i`` and ``rep_q``, taken by the combiner
   * - Output
     - ``8s+20``
     - ``dem_valid`` pulse with ``e(s)``
   * - Error sign
     - ``8s+22``
     - ``err_valid`` with ``err_sign_i`` and ``err_sign_q`` at both cancellers
   * - Error power
     - ``8s+23``
     - ``P`` written
   * - Sign copy
     - ``8(s+3)+1``
     - each canceller copies the latest sign, with ``mu``, into its slot
       registers

The window shifts at the end of ``8s+2``. Pair 0 forms its step in that
same cycle, before the shift, when the samples of taps 0 and 1 (``x(u-3)``
and ``x(u-4)``) still sit at positions 2 and 3. Every other pair forms its
step after the shift and reads positions ``2j+3`` and ``2j+4``. The last FIR
samples are captured at the end of ``8s+10``, at the same edge as the next
shift, so the capture cannot move a cycle later. The FIR reads positions 0
to ``TAPS - 1`` and the update reads 2, 3 and 5 to ``TAPS + 2``, so with
``TAPS = 16`` positions 0 to 18 of the 20 are in use.

The LMS loop closes as the requirements demand (Hairstreak-HRE
requirements, Known risks), with the error of sample ``n`` changing every
coefficient used for sample ``n + 3``. The sign of ``e(s)`` reaches both
cancellers at ``8s+22``, is copied at ``8s+25`` and is first used by the
step of pair 0 of slot ``s + 3`` at ``8s+26``. A sign arriving as late as
``8s+24`` would still be copied, so the loop has two cycles to spare. The
two-stage update made the pipeline one cycle deeper, which moved the sign
from ``8s+21`` to ``8s+22`` and used one of the three spare cycles that the
single-stage update had.

Pairs 6 and 7 form their steps in cycles 0 and 1 of the next slot, and pairs
5 to 7 run their first update stage in its cycles 0 to 2. The signs and
``mu`` are copied at the end of cycle 1 and LMS.leak at the end of cycle 2,
one cycle later because its first use is a cycle later. Each copy is held
until the same edge of the next running slot, so every pair of a slot uses
that slot's settings. Pair 7 meets both copies with no margin, since it
uses the old value at the very edge that loads the new one. As an example,
an LMS write in force from boundary ``S`` applies whole to slot ``S``, and
pairs 5 to 7 of slot ``S - 1`` finish with the old ``mu`` and leak. In the
same way each canceller holds the sign of ``e(s)`` from ``8s+26`` to
``8s+33``, the steps of pairs 0 to 7 of slot ``s + 3``, so ``e(s+1)``, which
arrives at ``8s+30``, never mixes with ``e(s)``.

A pair is read at ``8s+j+1``, written at ``8s+j+5`` and read again by the
next slot at ``8s+j+9``. Port A and port B therefore never meet on one
address in one cycle and no bypass is needed. During the clear no slot
starts, so port B is not enabled while port A writes the zeros.

Each pair carries its own valid bit, adapt bit and RAM address down the
pipeline. The adapt bit is ``adapt(u)`` of the pair's slot, taken when the
pair issues. It alone enables the pair's port A write and steers its
operand mux, so the last pairs of a slot follow that slot's adapt even where
they overlap the next slot. The read registers, the FIR capture and delay
registers, the operand registers, and port A's write enable and address run
on the regional gate. Only the step and the two update stages run on the
update gate. A frozen canceller's pairs carry an adapt bit of 0, so they
write nothing and take the delayed stored coefficients, and the update
registers, which stop when the update gate closes, feed nothing that is
used. A frozen canceller therefore keeps multiplying by its stored
coefficients for as long as the freeze lasts.

Each slot with a word writes the delay line at ``8s+3``. A sample slot
writes ``x_w(s)`` with bit 24 of the RAM word, the missing flag, at 0, and a
gap slot writes 0 with the flag at 1. The clear writes 0 to every bit, so a
cleared entry is present with the value 0. At the end of ``8s+2`` every slot
with a word registers the read address of ``w(s-D)`` with the D in force in
slot ``s``. The read at ``8s+10`` uses that registered address. A
change of D in force from boundary ``S`` therefore leaves the output of slot
``S - 1`` on the old D, and slot ``S`` is the first to use the new one. The
word read is held by the RAM's output, which the next write leaves alone
because it is made with the read enable low, and by the flops at the RAM's
pins, which take it every cycle. It is valid there from ``8s+12`` to
``8s+19``, and the combiner takes it at the end of ``8s+18``. When its
missing flag is 1, the combiner raises neither ``dem_valid`` nor
``err_valid`` in that slot, ``dem_i`` and ``dem_q`` hold, and the error power
is not written.

At the same edge as the read address, the end of ``8s+2``, ``u_out``
decides from its stream age whether the entry is current (see Current
stream). A slot whose entry is stale still writes its own entry at
``8s+3``, but it does not read at ``8s+10``, and its output, error sign and
error-power steps are dropped as for a missing entry.

Sample slots, contribution and adaptation
=========================================

Sample-valid rule
-----------------

At cycle 7 of every slot, ``u_seq`` decides whether the next slot carries a
word. It does when CTRL.run is 1 in the planned copy (see Register writes),
which is the copy in force in that next slot, the front end is streaming (it
has started, and no slot has gone without a word since), and the reader
offers a FIFO entry (``fe_avail``). The copy in force would read one slot
too many before a stop, because at the last decision it still holds 1. The
entry's marker (``fe_marker``) is the ``adc_valid`` that the writer stored
with the word, and it makes the slot a sample slot or a gap slot.

A sample slot (marker 1) does all that the previous sections describe. DC
is removed, the windows shift, the running cancellers form their replicas
and adapt, the delay line takes ``x_w(s)`` and the combiner forms the output.

A gap slot (marker 0) passes no sample. ``x_valid`` stays low, the DC
estimates and windows hold, and no canceller runs, so the gap slot issues no
coefficient pair and has no replica of its own. The delay line still
advances. It takes a missing entry and reads the entry ``D`` slots back,
and the output follows the rule of "Output and error". A gap slot is not a
front-end restart. The FIFO is neither flushed nor refilled, the slot
counter runs on and STATUS.fe_running stays 1.

A slot without a word reads no entry, shifts no window, writes nothing to
the delay line and runs no canceller. Once the slots before it have
completed, the windows, the delay line and its pointer, the DC estimates,
the coefficients and the error power hold, no RAM is written and
``dem_valid`` stays low. A slot without a word also ends the stream (see
Current stream). The contribution and adaptation counts (see Restart
events) count only sample slots, while ``D`` counts slots with a word.

Neither a gap slot nor a slot without a word starts work of its own, but
neither stops the work of the slots before it. A slot's work runs on into
the next two slots, with its last coefficient write at ``8s+12``, its output
at ``8s+20`` and its error-power update at ``8s+23``. Each pair and each
output carries its own valid and adapt bits down the pipeline, so that work
completes as the pipeline table states whatever the later slots carry. Note
that no strobe of that work may be qualified with whether the current slot
has a word, or a gap would cut off part of an update and a stop would lose
the last outputs.

As an example, take a gap slot ``g`` after two adapting sample slots.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Cycle
     - Slot
     - Work
   * - ``8g`` to ``8g+4``
     - ``g - 1``
     - port A writes of pairs 3 to 7
   * - ``8g``
     - ``g - 2``
     - ``rep_valid``
   * - ``8g+2``
     - ``g - 1``
     - delay-line read of ``w(g-1-D)``
   * - ``8g+3``
     - ``g``
     - delay-line write of a missing entry
   * - ``8g+4``, ``8g+6``, ``8g+7``
     - ``g - 2``
     - ``dem_valid``, ``err_valid`` and the error-power write
   * - ``8g+8``
     - ``g - 1``
     - ``rep_valid``
   * - ``8g+12``, ``8g+14``, ``8g+15``
     - ``g - 1``
     - ``dem_valid``, ``err_valid`` and the error-power write
   * - ``8g+20``
     - ``g``
     - ``dem_valid`` with ``4 w(g-D)`` and no replica, if that entry is
       present

In the same way, a stop at boundary ``S`` leaves slots ``S`` and ``S + 1``
without a word, and the outputs of slots ``S - 2`` and ``S - 1`` still
appear at ``8S+4`` and ``8S+12``.

Counting only slots with a word keeps the hardware equal to a model that
steps once per slot with a word and is told where each stream ends, also
when the ADC is in reset or the front end is off. With ``rst_adc_n`` held
low for 100 us, about 1,660 empty slots pass at 133 MHz (1,875 at 150 MHz)
and every coefficient keeps its value.

Restart events
--------------

Each canceller keeps two counts of sample slots. The contribution count
decides when it contributes, and the adaptation count when its error sign
is valid. Both restart at the first four events below and the adaptation
count alone at the last two. The slot of the event counts as 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Event
     - Restarts
     - Slot that counts 0
   * - Core reset, with the clear that follows it
     - both counts
     - the first sample after the clear
   * - Front-end restart
     - both counts
     - the first sample after one or more slots without a word while
       CTRL.run is 1, including the first sample after idle
   * - Gap
     - both counts
     - the first sample after one or more gap slots
   * - Canceller turned on
     - both counts
     - the first slot it runs
   * - Band change
     - adaptation count
     - the first slot with the new band
   * - Change of D
     - adaptation count
     - the first slot with the new D

A change means a value that differs from the one in force. Writing the value
that is already in force is not an event. Freeze and unfreeze are not
events. The sequencer reduces the four events that restart both counts to
one rule: both counts restart in the first slot that the canceller runs
after a slot in which it did not run. A gap slot is such a slot, although
the front end keeps streaming through it.

When the slot that would count 0 is one that the canceller does not run (a
gap slot, a slot without a word, or a slot in which it is off), the count
restarts instead at the first sample slot that it runs after the event.
Several events before that slot restart a count only once, so the latest
event decides. A band change in force at a gap slot therefore has the same
result as the gap alone, and the first sample after the gap counts 0 in
both counts.

Contribution
------------

A canceller contributes to the output in slot ``s`` when it runs in slot
``s`` and its contribution count is at least ``TAPS + 4``. Its window then
holds only samples taken since it was turned on, since the last front-end
restart or gap, or since the end of the clear. A band change or a change of
D does not stop the contribution, because the new band's set is already
converged and the replica does not depend on D.

Sign valid and adaptation
-------------------------

``adapt(u)`` is 1 when the canceller runs in slot ``u``, is not frozen, the
clear is not running and the sign is valid. The sign is valid when the
adaptation count, taken at slot ``u``, is at least ``D + TAPS + 7``. The
error ``e(u-3)`` was then formed at least ``D + TAPS + 4`` samples after the
event that last restarted the count. Its wanted term has passed through the
delay line after that event and its replica uses only samples that entered
the window after it. A gap restarts the adaptation count, so no gap slot
lies between the event and ``u``. Slot and sample numbers therefore agree
over that span, and ``e(u-3)`` is always an output that exists.

For example, with ``D = 200`` and ``TAPS = 16`` a retune at slot ``S``
leaves the new band's set untouched until slot ``S + 223``. Without this
rule the errors of slots ``S + 20`` to ``S + 199`` would carry wanted
samples from the old band and pull the stored set away from its converged
values. The first ``D`` slots of a stream have no output (see Current
stream), and the same rule keeps the LMS away from them.

Gaps in the ADC stream
----------------------

A gap of ``g`` words in ``adc_valid`` becomes ``g`` gap slots in a row. Each
of them advances the delay line by one missing entry, so the words on both
sides of the gap keep their places and every word comes out ``D`` slots
after its own slot. The output shows the gap again, ``D`` slots later, as
``g`` slots without ``dem_valid``, and every other output keeps the fixed
latency. The gap slots themselves output the wanted words of ``D`` slots
before, with no replica, when those entries are current. After the gap both
counts start from 0, so the cancellers contribute again after ``TAPS + 4``
samples and adapt after ``D + TAPS + 7``, as after a front-end restart. Note
that the leakage reaches the output uncancelled in the gap slots and in
those ``TAPS + 4`` samples.

As an example, take ``D = 24`` and ``TAPS = 16``, with both cancellers
running and adapting, and a gap of two words that makes slots 100 and 101
gap slots. ``w(n)`` stands for the entry written in slot ``n``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot
     - What happens
   * - 100, 101
     - Gap slots. The delay line takes two missing entries, and the outputs
       are ``4 w(76)`` and ``4 w(77)``. Windows, DC estimates and
       coefficients hold.
   * - 102
     - The first sample after the gap counts 0 in the contribution and the
       adaptation count of both cancellers.
   * - 102 to 121
     - The outputs are ``4 w(78)`` to ``4 w(97)``, with no replica.
   * - 122
     - The contribution count reaches 20 and both cancellers contribute
       again.
   * - 124, 125
     - No ``dem_valid``, no error sign and no error-power update, because
       the entries of slots 100 and 101 are missing.
   * - 149
     - The adaptation count reaches 47 and both cancellers adapt again,
       with the sign of ``e(146)``.

Every word of slots 0 to 99 and from slot 102 on, until the stream ends,
appears at the output once, 24 slots after its own slot. A band change in
force at slot 110 would restart only the adaptation count. The cancellers
would still contribute from slot 122 and would adapt from slot 157.

Current stream
--------------

A stream is a run of slots with a word, gap slots included, and every slot
without a word ends it: a stop, an underflow, a reset of the ADC side, the
clear, or the wait before the first start. The delay line and its write
pointer hold across the end of a stream, so entries of an earlier stream
and of the clear still sit behind the pointer when the next one begins. A
slot may output only an entry of its own stream that no earlier slot has
read.

``u_out`` keeps an 8-bit stream age ``A``, which ``rst_core_n`` resets to 0
and every slot without a word sets to 0. ``A`` is the number of entries
behind the write pointer that belong to the current stream and have not
yet been passed by a read. In every slot with a word, at the end of
``8s+2`` and with the D in force in slot ``s``:

* ``D <= A``: the entry ``D`` slots back is current, and ``A`` becomes
  ``D``.
* ``D > A``: the entry is stale, and ``A`` becomes ``A + 1``.

A slot with a stale entry behaves as one whose entry is missing (see Output
and error), and a current entry that is missing still gives no output.
Every update leaves ``A`` at or below the D in force.

The results follow from ``A`` alone. Take a slot ``S`` whose D in force,
``D2``, differs from that of slot ``S - 1`` or which is the first of its
stream, with ``A`` the stream age before slot ``S``. The oldest unread entry
of the stream is then ``w(S - A)``.

* When ``D2 <= A``, slot ``S`` outputs ``w(S - D2)`` at once, and the
  entries ``w(S - A)`` to ``w(S - D2 - 1)`` never come out.
* When ``D2 > A``, slots ``S`` to ``S + D2 - A - 1`` have no output, and
  slot ``S + D2 - A`` outputs ``w(S - A)`` if D stays at ``D2`` until
  then.

From its first output on, each entry comes out ``D2`` slots after its own
until D changes again or the stream ends. The entries that a stream has not
output when it ends (``A`` of them, the last ``D`` in steady state) never
come out. Some common cases:

* A stream starts with ``A = 0``, so it has no output in its first ``D``
  slots, and slot ``S + D`` outputs the stream's first entry as long as D
  stays the same over those ``D`` slots. After a core reset the cleared
  entries are therefore never read, and after a change of D in idle the
  new D simply applies to the next stream.
* In steady state ``A`` equals the old D, ``D1``. A lowered D outputs
  ``w(S - D2)`` in slot ``S``, and the entries ``w(S - D1)`` to
  ``w(S - D2 - 1)`` are skipped. A raise gives ``D2 - D1`` slots without
  output, and slot ``S + D2 - D1`` outputs ``w(S - D1)``, the entry after
  the last one that came out.
* A change in the first ``D`` slots of a stream, or while a raise is still
  silent, meets an ``A`` below the old D. For example, a stream that starts
  at slot 0 with ``D = 30``, with D raised to 40 in force at slot 10
  (``A = 10``), outputs ``w(0)`` in slot 40. A stream that starts with
  ``D = 200`` and has D lowered to 100 at slot 50 (``A = 50``) stays silent
  up to slot 99 and outputs ``w(0)`` in slot 100. Lowered to 20 instead,
  slot 50 outputs ``w(30)``, and ``w(0)`` to ``w(29)`` never come out.

As an example, take the stream of the gap example above (``D = 24``, gap
slots 100 and 101) with D raised to 30 in force at slot 110.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slot
     - ``A`` before
     - What happens
   * - 109
     - 24
     - output with ``w(85)``
   * - 110 to 115
     - 24 to 29
     - no output, stale entries
   * - 116 to 129
     - 30
     - outputs with ``w(86)`` to ``w(99)``
   * - 130, 131
     - 30
     - no output, because the entries of gap slots 100 and 101 are missing
   * - 132 on
     - 30
     - outputs with ``w(102)`` on, each 30 slots after its own slot

Had D been lowered to 20 instead, slot 110 would output ``w(90)``, the
entries of slots 86 to 89 would never come out, and slots 120 and 121
would have no output.

A second change can follow before the raise has ended. If D goes on from
30 to 40 in force at slot 113, ``A`` is 27 there. Slots 110 to 125 then
have no output, slot 126 outputs ``w(86)``, and from there each entry comes
out 40 slots after its own, so the gap shows in slots 140 and 141. If D
instead goes back to 24 at slot 113, slot 113 outputs ``w(89)``, and only
``w(86)`` to ``w(88)`` are lost.

Release 1.1 adds this rule. Release 1.0 read the entry ``D`` slots back in
every slot with a word, whatever stream wrote it. After a stop, an
underflow or a reset of the ADC side, the last ``D`` entries of the old
stream came out in the first ``D`` slots of the next one, later than the
fixed latency. After a core reset the first ``D`` outputs were zeros from
the cleared line, and a raise in steady state output the entries
``w(S - D2)`` to ``w(S - D1 - 1)`` a second time.

Sequencing and gating
=====================

Register writes
---------------

The ring delivers core registers one at a time as a ``cfg_valid`` pulse
with ``cfg_addr`` and ``cfg_data``. ``u_seq`` keeps three copies of the
settings. A write lands in the pending copy. At the next slot boundary
outside the clear, the pending copy becomes the planned copy, and at the
boundary after that the planned copy is in force. A write therefore takes
effect 1 to 2 slots after the core receives it, and several registers that
arrive in one slot take effect together. A write lands at the edge that
ends its ``cfg_valid`` cycle, so one whose pulse falls in cycle 7 lands at
the boundary edge itself, where the planned copy still takes the old
pending value. It is planned one boundary later ("Hairstreak-HRE
interface", Delivery to the core).

The planned copy exists so that every gate can open a whole slot before the
slot that needs it. For example, a write of CTRL that turns H5 on, received
in cycle 3 of slot 40, is planned at the end of slot 40, which opens
``u_cg_h5`` and ``u_cg_h5_upd`` for slot 41, and H5 runs from slot 42.

Canceller on and off
--------------------

Canceller X is on in slot ``s`` when CTRL.run, CTRL.X_en and
X_MASK[BAND] are all 1 in force. The masks turn a canceller off in the LO
bands where its harmonic falls above the 1 GHz cable band (LO above about
200 MHz for H5 and above about 334 MHz for H3). The band numbering is the
tuner software's. For example, if bands 0 to 11 lie below 200 MHz, H5_MASK
is ``32'h0000_0FFF``.

Changes act at the head of the pipeline. A canceller turned off at boundary
``S`` (the first slot without it is ``S``) starts no slot from ``S``, and the
combiner takes 0 for it from sample ``S``. Slot ``S - 1`` completes with the
old state, with its last write at ``8S+4`` and its last replica at
``8S+8``, which is cycle 0 of slot ``S + 1``. ``rep_valid`` returns to 0 at
the end of that cycle, so the regional gate and the update gate close at
boundary ``S + 2`` and no output flop is left stale behind a stopped clock.
A canceller being turned on has both gates opened at the boundary where the
change is planned, one slot before the first slot it runs.

Freeze
------

Freeze takes effect at a boundary ``S`` like a band change. From slot ``S``
the canceller writes nothing and multiplies by the stored coefficients,
which reach the multipliers through registers on the regional gate. The
update gate closes at boundary ``S + 2``, after the last update of slot
``S - 1``. Unfreeze opens the update gate one slot before the first slot
that adapts. Neither count is restarted, so adaptation resumes at once if
the sign is valid.

Coefficient clear
-----------------

After every core reset, ``u_seq`` runs the clear. The gate enables reset
closed, since the kit has no set flop and an inverter between an enable
flop and its gate would break the single-wire enable path. The clear
therefore starts in the first cycle after the reset, when the gates pass
their first edge, and the slot counter resets so that this cycle is cycle 0
of a slot. For 256 cycles the clear writes zero to every address of the
eight coefficient RAMs (port A) and of the delay-line RAM, with
``clear_addr`` counting from 0 to 255. During the clear all six gates are
open, no slot carries a word, nothing adapts, the cancellers contribute
nothing, and pending register changes wait. The gates stay open for one
slot after the clear, for the units that take the clear a cycle late.
STATUS.clear_busy is 1 while it runs, for 256 core cycles (1.92 us at
133 MHz, 1.71 us at 150 MHz).

Idle
----

When CTRL.run goes from 1 to 0 in force at boundary ``S``, no slot carries
a word from ``S`` on and ``fe_run`` falls. Slots in flight complete, so
the output of slot ``S - 1`` still appears at ``8S+12``. The FIFO writer
stops once it sees the enable fall, and the reader raises ``fe_stopped``
once the writer's acknowledge has fallen, about four clk_adc periods later.
No slot reads the entries left in the FIFO after slot ``S - 1`` or those
that the writer adds before it stops. The next start flushes them, so their
words never reach the output. ``u_cg_out`` stays open for the three slots
``S`` to ``S + 2`` and closes at boundary ``S + 3``.
``u_cg_fe`` stays open until a boundary from ``S + 4`` on at which
``fe_stopped`` is high. The canceller gates close at ``S + 2`` as above. In
idle only the trunk to the hub, the sequencer, the ring and the FIFO write
side have a clock.

When CTRL.run goes from 0 to 1, ``u_cg_fe`` and ``u_cg_out`` open at the
boundary where it is planned, and ``fe_run`` rises one slot later, when it
is in force. The front end then starts as described under Clocks and
crossings. If the stop has not completed, the start waits for
``fe_stopped``, so every start begins from a flushed FIFO. The first sample
after idle is a front-end restart.

While the front end streams, a slot without a word is a front-end restart.
``u_seq`` pulses ``fe_restart`` in cycle 0 of that slot and stops counting
the front end as running, so STATUS.fe_running is 1 while the front end
streams, gap slots included. The reader returns to its fill and starts
again as described below.

Gate states
-----------

Six gates at the hub cut the clock of whole regions. Each is an
``hre_clock_gate`` at the top level, whose kit cell ``u_icg``
(``sg13g2_slgcp_1``) drives the gated clock from its ``GCLK`` pin. Its
enable comes from a flop of ``u_seq`` with no logic in between.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Instance
     - Gated clock
     - Region
   * - ``u_cg_fe``
     - ``clk_fe_g``
     - front end: FIFO read side, DC removal
   * - ``u_cg_h3``
     - ``clk_h3_g``
     - H3 canceller: windows, FIR, coefficient reads
   * - ``u_cg_h5``
     - ``clk_h5_g``
     - H5 canceller: windows, FIR, coefficient reads
   * - ``u_cg_out``
     - ``clk_out_g``
     - combiner, output, error monitor
   * - ``u_cg_h3_upd``
     - ``clk_h3_upd_g``
     - H3 LMS update and coefficient writes
   * - ``u_cg_h5_upd``
     - ``clk_h5_upd_g``
     - H5 LMS update and coefficient writes

The state of a gate is read at its ``GCLK`` pin, by the clk_core edges
that it passes. The enable flop changes at a clk_core edge, and the gate's
latch holds the enable from the low phase before each edge, so the edge at
which the flop changes is still decided by the old value. For slot ``s``
(core cycles ``8s`` to ``8s+7``) a gate is either open and passes the eight
edges that end the cycles of the slot, the last being boundary ``s + 1``,
or closed and passes none of them. A gate that "closes at boundary ``B``"
passes boundary ``B`` as its last edge, and one that "opens at boundary
``B``" passes the edge that ends cycle ``8B`` as its first.

Requests are timed from the boundary ``P`` at which the write that makes
them is planned (see Register writes), so the value is in force from slot
``P + 1``. The terms are those of Canceller on and off, Freeze and Idle:
canceller X is on when CTRL.run, CTRL.X_en and X_MASK[BAND] are all 1, and
it runs unfrozen when it is on and CTRL.X_freeze is 0. The update gate
follows the unfrozen state, not the adapt control (see Sign valid and
adaptation), which waits for valid signs.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Gate
     - Open in slot ``s`` while
     - Request, with its last or first gated edge
   * - ``u_cg_h3``, ``u_cg_h5``
     - the canceller is planned on for slot ``s + 1``, or is on in force
       in any of slots ``s - 2`` to ``s``
     - turned off (a band, mask, enable or run write): closes at boundary
       ``P + 3``. Turned on: opens at boundary ``P``. Freeze and release
       leave it open.
   * - ``u_cg_h3_upd``, ``u_cg_h5_upd``
     - the canceller is planned on and unfrozen for slot ``s + 1``, or is
       on and unfrozen in force in any of slots ``s - 2`` to ``s``
     - frozen or turned off: closes at boundary ``P + 3``. Released or
       turned on unfrozen: opens at boundary ``P``.
   * - ``u_cg_out``
     - CTRL.run is planned for slot ``s + 1``, is in force for the front
       end in slot ``s`` (``fe_run``, which waits for a stop to complete),
       or the front end stopped at a boundary ``S`` with ``s <= S + 2``
     - idle request (CTRL.run to 0): closes at boundary ``P + 4``.
       Start: opens at boundary ``P``.
   * - ``u_cg_fe``
     - as ``u_cg_out``, and further while the stop waits for
       ``fe_stopped``
     - idle request: closes at the first boundary from ``P + 5`` on at
       which ``fe_stopped`` is high in the cycle that the boundary ends.
       The reader raises it about four clk_adc periods after the front
       end stops at boundary ``P + 1``, so the gate closes at ``P + 5``
       or a few slots later. Start: opens at boundary ``P``.
   * - all six
     - the coefficient clear runs, and one slot after it
     - core reset: see below.

For example, with the band in H5_MASK, a write of BAND into a band above
200 MHz that is planned at boundary 120 is in force from slot 121, and
``u_cg_h5`` and ``u_cg_h5_upd`` pass boundary 123 as their last edge. H3
keeps both its gates open. A write that turns a canceller off and one that
turns it on again before the gate has closed would leave the gate open
throughout, but ring writes reach the core at least six clk_ring periods
apart (40 core cycles at 133 MHz), so the second is planned four slots or
more after the first and finds the gate closed. A freeze and a turn-off of
the same canceller in one plan close the update gate once.

After a core reset the enable flops are 0, and the slot counter starts so
that the clear runs in slots 0 to 31 (cycles 0 to 255). Every gate passes
the edge that ends cycle 0 as its first, and stays open through slot 32,
the slot after the clear, so its last edge of the clear is boundary 33. No
write is planned before boundary 33. At boundary 33 the plan takes the
pending copy, and each gate opens or closes there as the table gives for a
plan at ``P = 33``, with every history empty: a canceller that is off in
the plan closes its gates at boundary 33 itself, and ``u_cg_out`` and
``u_cg_fe`` close there if CTRL.run is 0. The ring resends every core
register after the core reset ("Hairstreak-HRE interface", Delivery to the
core), within 32 clk_ring periods (1.6 us) of the later of the two
releases, core and ring. When the ring is released no later than the core,
that is before boundary 33 in both grades (1.92 us and 1.71 us of clear),
so the plan at boundary 33 holds the register file's values. A value that reaches the
core after boundary 32 is planned like any write.

A ring reset alone resends the reset values, which are writes like any
other: CTRL becomes 0, so the cancellers are turned off and the block goes
idle, and each gate closes as the table gives for the plan of the resent
CTRL. The gates do not change during the ring reset itself. An ADC reset
alone changes no gate, apart from ``u_cg_fe`` waiting longer for
``fe_stopped`` if the block goes idle meanwhile.

With ``scan_en`` high every gate passes every edge.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Port
     - Drives
   * - clk_core
     - ``clk_core``
     - everything except the FIFO write side and the ring
   * - clk_adc
     - ``clk_adc``
     - FIFO write side
   * - clk_ring
     - ``clk_ring``
     - ring node and register file
   * - scan_clk
     - ``scan_clk``
     - every flop, in shift only

The periods of both speed grades are given under Speed grade. clk_adc is
always exactly 8 clk_core periods and comes from the same reference as
clk_core with an unknown phase, so it is treated as asynchronous, like
clk_ring. Each functional clock passes a clock-mux wrapper (``u_cm_core``,
``u_cm_adc``, ``u_cm_ring``) that selects scan_clk when ``scan_mode`` is 1.

Every synchronizer is an instance of ``hre_sync``. Gray pointers and
handshake requests pass three stages, every other signal two.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Crossing
     - Signal
     - Stages
     - Use
   * - clk_adc to clk_core
     - FIFO write pointer (Gray)
     - 3
     - fill, entries qualified by it
   * -
     - writer out of reset
     - 2
     - reader clears its pointer while low
   * -
     - writer's acknowledge
     - 2
     - reader starts and stops on it
   * -
     - overflow flag
     - 2
     - STATUS.fifo_overflow
   * - clk_core to clk_adc
     - FIFO read pointer (Gray)
     - 3
     - full
   * -
     - reader out of reset
     - 2
     - writer clears its pointer while low
   * -
     - front-end enable
     - 2
     - writer starts and stops on it
   * - clk_ring to clk_core
     - register write request (toggle)
     - 3
     - payload qualified
   * -
     - ring out of reset
     - 2
     - core ignores requests while low
   * - clk_core to clk_ring
     - write acknowledge (toggle)
     - 2
     - next write may be sent
   * -
     - snapshot request (toggle)
     - 3
     - STATUS and ERRPOW payload qualified
   * -
     - core out of reset
     - 2
     - snapshot reads 0 and all registers are resent while low
   * - clk_ring to clk_core
     - snapshot acknowledge (toggle)
     - 2
     - next snapshot may be taken

The writer raises its acknowledge one clk_adc cycle before its first write
and lowers it one cycle after its last one, so the reader sees it high
before the first word and low after the last.

Front-end start
---------------

The start is the same after reset, after idle and after any front-end
restart (an empty FIFO while running, or a reset on the ADC side). The
reader raises the enable and flushes the FIFO until it sees the writer's
acknowledge. It then waits until the FIFO holds 4 entries and pulses
``fe_start``. ``u_seq`` restarts its slot counter so that cycle 0 of the
first slot comes exactly 2 cycles after ``fe_start``. The pipeline is
always drained at that point, because a start comes at least three slots
after the last word. After an underflow the FIFO is already empty, so the
reader skips the flush and waits for the same fill of 4. The fill counts
entries whatever their marker, so a start never waits for ``adc_valid``,
and the entries read before the first word make gap slots.

Restarting the slot counter from the fill event fixes the latency. With a
free-running counter the read could fall one slot earlier or later
depending on how the pointer synchronizer resolves, and the latency would
keep that extra slot until the next restart.

Reads are committed a cycle early. ``u_seq`` decides in cycle 7 from
``fe_avail``, and the reader reads in cycle 0 only if ``fe_avail`` was high
in cycle 7. An entry offered in cycle 7 has been written, so it is
delivered even if the writer goes into reset in between.

While the front end streams (the writer is enabled and has acknowledged),
the writer writes one entry in every clk_adc cycle. The entry is the 72-bit
word with ``adc_valid`` as a 73rd bit, the marker. ``adc_data`` is not used
when the marker is 0, so the entry's word may hold anything then. While the
front end is off the FIFO takes nothing.

The writer therefore adds an entry every 8 core cycles and the reader takes
one in every slot of 8 cycles, whatever ``adc_valid`` does, so the fill
stays where the start left it. In steady state the FIFO holds three or four
entries. The reader sees each entry's pointer more than 20 cycles before it
reads it, and the writer, whose copy of the read pointer lags by two to
three clk_adc periods, sees at most seven. While the clocks keep their 8 to
1 ratio the FIFO therefore neither runs empty nor fills, and only a stopped
clk_adc or a reset of the ADC side leaves a slot without a word. An entry
that finds the FIFO full is dropped and sets STATUS.fifo_overflow.

Starting at a fill of 4 of the 8 entries leaves a margin against a drift of
clk_adc's phase after the start, which follows from the steps above and the
latency table below. Every entry is read 30 + phi or 31 + phi core cycles
after its write edge, at the edge that ends cycle 0 of its slot (the table's
24 + phi + 3 + 2 cycles to that cycle, and one more).

* Late edges. The decision in cycle 7 of the slot before needs the entry's
  pointer in the first synchronizer stage by the end of cycle 3, because two
  more stages, the fill compare and the head register follow. That is
  5 + phi cycles before the read, so clk_adc edges may come 25 core cycles
  (188 ns at 133 MHz, 167 ns at 150 MHz) later than at the start before a
  slot goes without a word.
* Early edges. The writer samples the read pointer at the first clk_adc
  edge after the read and uses it three edges later. An entry written at
  ``t`` is read by ``t + 32``, and the writer sees that read when it writes
  at ``t + 56``, seven entries on. It would find the FIFO full at its write
  at ``t + 64`` only if the read came more than 40 cycles after the write,
  so clk_adc edges may come 8 core cycles (60 ns at 133 MHz, 53 ns at
  150 MHz) earlier than at the start before an entry is dropped.

Both clocks come from one reference (Hairstreak-HRE requirements, Clocks),
so the ratio is exactly 8 and only phase wander uses these margins. A
frequency offset is a clock fault outside this specification. For example,
a clk_adc 100 ppm fast would use the early margin in 10,000 ADC periods
(0.60 ms at 133 MHz, 0.53 ms at 150 MHz) and then drop entries, which
STATUS.fifo_overflow reports. The block does not realign by itself, but a
stop and start or a reset of the ADC side restarts the stream at the fixed
fill.

Latency
-------

We count latency from the clk_adc edge that captures a word to the
clk_core edge that raises ``dem_valid`` for the output whose wanted term is
that word. clk_adc is exactly eight core periods and the writer writes an
entry in every clk_adc cycle, gap entries included, so once the front end
has started every entry waits the same time in the FIFO as the first one.
Taking the first entry read after a start:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - The first entry read is the oldest of four, written three clk_adc
       periods before the fourth
     - 24
   * - From the fourth entry's write edge to the first clk_core edge that
       samples its pointer, a phase fixed at power-up
     - phi, 0 < phi <= 1
   * - Two more synchronizer stages and the fill compare, to ``fe_start``
     - 3, or 4 when the first stage resolves late
   * - ``fe_start`` to cycle 0 of the first slot (FIFO read)
     - 2
   * - FIFO read to ``dem_valid`` of the output ``D`` slots later
     - 8D + 20
   * - Total
     - 8D + 49 + phi, or one more

The latency is therefore about ``8D + 49`` core cycles, which is ``D + 6``
clk_adc periods. For a given power-up phase it takes one of two values a
core cycle apart, depending on how the synchronizer resolves at the start.
The testbench's workload run measures it after every start, and a
simulation of the current RTL measured ``8D + 49.28`` cycles for the first
word.
"Hairstreak-HRE interface", Latency, gives the figure at the ports.

The latency holds for every output, also across gaps, because a gap slot
advances the delay line exactly as a sample slot does. A gap only removes
its own outputs, ``D`` slots later (see Gaps in the ADC stream). An output
only ever carries an entry of its own stream (see Current stream), so no
word comes out late. The words that are lost instead, at the end of a
stream and when D is lowered, are listed in "Hairstreak-HRE interface",
ADC input.

Resets
======

Each domain has its own active-low reset (``rst_core_n``, ``rst_adc_n``,
``rst_ring_n``), asserted asynchronously and released through a two-flop
reset synchronizer in its own domain (``u_rs_core``, ``u_rs_adc``,
``u_rs_ring``). The synchronized resets are ``core_rst_n``, ``adc_rst_n``
and ``ring_rst_n``. In scan mode the synchronizers pass the raw port, so
shift never resets a flop.

Crossings
---------

A crossing is reset as a whole by the reset of either side. Both FIFO
pointers and the writer's enable are reset by ``rst_adc_n`` or
``rst_core_n``, and both toggles of each handshake by ``rst_ring_n`` or
``rst_core_n``. A foreign reset never clears a flop of a running domain
asynchronously. Each side instead sends an "out of reset" flop, which its
own reset clears and which sets at the first edge after the release. The
running side synchronizes it, blocks its strobes (FIFO reads and writes,
register applies) while it is low, clears its own crossing flops
synchronously and keeps them cleared until it rises again.

Note that the resetting side clears its own pointer or request at once, so
that change races the "out of reset" flop into the running side. The
pointer and request synchronizers have three stages against two, so the
block always comes first and a cleared pointer or toggle is never taken as
data. A handshake's payload register has no reset. The register write's
payload register reloads at every clk_ring edge while the ring is in reset,
since every register is then dirty and the handshake reads as free, so it
then holds the lowest dirty register at its reset value (CTRL = 0). A
register write whose request is already passing the synchronizer when the
ring resets therefore keeps its payload only because the core takes it
within four core cycles of the request, before the next clk_ring edge. It
is then taken with the payload held for it, and the resend of the reset
values that follows overrides it. This sets the lowest clk_core, 100 MHz
(see Speed grade): four core periods of 10 ns leave 10 ns of a 50 ns
clk_ring period for the crossing's wires.

Minimum lengths
---------------

A reset must last until every clock that has to see it has done so and has
cleared its side. The "out of reset" flop passes a two-stage synchronizer
in two or three edges of the receiving clock and one more edge clears the
crossing flops, so we hold each reset for four periods of the slowest clock
that must see it.

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 34

   * - Reset
     - Clocks that must see it
     - Slowest
     - Minimum length
   * - ``rst_core_n``
     - clk_core, clk_adc (FIFO writer), clk_ring (handshakes)
     - the slower of clk_adc and clk_ring
     - 4 x 60.144 = 240.6 ns at 133 MHz, 4 x 53.328 = 213.3 ns at 150 MHz,
       with clk_ring at 50 ns
   * - ``rst_adc_n``
     - clk_adc, clk_core (FIFO reader)
     - clk_adc
     - 4 x 60.144 = 240.6 ns at 133 MHz, 4 x 53.328 = 213.3 ns at 150 MHz
   * - ``rst_ring_n``
     - clk_ring, clk_core (handshakes)
     - clk_ring
     - 4 x 50 = 200 ns

Each minimum counts periods of clk_adc or clk_ring, never core cycles.
clk_adc is eight core periods, 53.3 to 80 ns, and clk_ring 50 ns or more.
With clk_ring at 50 ns clk_adc is the slower clock of ``rst_core_n`` in
both grades, and four clk_ring periods (200 ns) fit within its minimum. A
clk_ring slower than clk_adc makes the minimum four clk_ring periods: the
ring sees a core reset only through the two-stage synchronizer of the
core's "out of reset" flop, which is low for the reset and two or three
core cycles more, so a shorter reset can fall between two clk_ring edges,
and the ring then marks no register for resend. A slower clk_core
lengthens clk_adc and the minimums that count it.

The coefficient clear after a core reset is not part of its length. It runs
after the release.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - During the reset
     - After the release
   * - ``rst_core_n``
     - Every core flop returns to its reset value, including the register
       copies, DC estimates, error power, gate enables and slot counter.
       The ADC side stops writing and clears its pointers. The ring side
       stops sending, clears its handshake flops, marks every core register
       for resend and reads STATUS and ERRPOW as 0. The register file keeps
       its values.
     - The clear runs. The ring resends CTRL to DC, lowest address first,
       and the core applies them after the clear. If CTRL.run is 1 the
       front end starts. Coefficients of every band and the delay line are
       zero, and the first ``D`` slots of the stream have no output.
   * - ``rst_adc_n``
     - The reader stops reading and clears its pointer. A read already
       committed completes with a written entry, and the other entries in
       the FIFO are discarded. The slots already read complete, with their
       coefficient writes, outputs and error-power updates, the last output
       at ``8L+20`` for the last slot ``L`` with a word. After that no slot
       carries a word and the core state holds. STATUS.fifo_overflow is
       cleared, or in idle once the front end starts again
       ("Hairstreak-HRE interface", Snapshot timing).
     - The writer waits for the enable, acknowledges it and the front end
       starts at the fixed fill. The first sample is a front-end restart,
       and the entries written before the reset never come out.
   * - ``rst_ring_n``
     - The register file returns to its reset values and the node forwards
       nothing. The core stops taking register writes and keeps its
       settings, apart from a write that was already in flight.
     - Every core register is resent with its reset value, so CTRL.run
       becomes 0 and the core drains to idle. The coefficient RAMs keep
       their contents.

Release order
-------------

The three resets may be released in any order, or together, and each
domain then behaves as its row above gives, from its own release. Where
they overlap, the last release starts the sequence of the slowest: a core
reset's clear runs from the core's own release, and the ring resends every
core register once both the ring and the core are out of reset, so the
core always ends with the register file's values (the reset values, if
``rst_ring_n`` was among them, so the block then stays idle). The first
access after each release behaves as "Hairstreak-HRE interface", Resets,
gives: an ADC word at the first clk_adc edge after ``rst_adc_n`` rises is
ignored, a ring frame whose header arrives before the third clk_ring edge
after ``rst_ring_n`` rises is ignored and one from that edge on is served,
and after a core reset no ``dem_valid`` pulse comes before the clear has
run and the first ``D`` slots of the new stream have passed.

Two cases lie at the edge of a reset and are stated in "Hairstreak-HRE
interface", Snapshot timing. A snapshot whose load is in flight when
``rst_core_n`` falls reaches the ring with its old contents only if the
ring loads it at the first clk_ring edge after the fall and that edge comes
before the core's first clk_core edge in reset, and from the third clk_ring
edge the ring reads 0. A ring reset while the block streams leaves
STATUS.clipped alone, apart from a CTRL value already on its way to the
core when the reset falls, which may still be taken and clear it. STATUS reads 0 from the fall until the first
snapshot after the rise, the snapshots until the resent CTRL reaches the
core still show a flag set before the reset, and a read whose byte 1 is
sampled 16 clk_ring periods or more after the rise shows it cleared, unless
an output that still follows the resent CTRL.run = 0 sets it again.

Floorplan
=========

Area and outline
----------------

The outline is fixed, so that a change of the netlist leaves the block where
the top level plans it. It was sized once, from the synthesized netlist of
run place-1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Coefficient RAMs, 8 x 702.83 x 136.97 um
     - 770,133 um2
   * - Delay-line RAM, 416.64 x 118.78 um
     - 49,488 um2
   * - Standard cells as synthesized, 42,441 cells
     - 584,787 um2
   * - Scan flops in place of the 4,755 flops
     - 69,020 um2
   * - Share for port, timing and tree buffers and hold repair, 12% of the
       cells
     - 78,457 um2
   * - Total
     - 1,551,885 um2

At 52% utilization the L-shaped core is 1,551,885 / 0.52 = 2.98 mm2. The L
is three quarters of its bounding box less a 7.56 um margin. With
``W = 2H``, whole rows and the margin, and after the first layouts had
shown how much the tree and repairs add, the die was set at 2,918.16 x
1,459.08 um (4,257,829 um2, the specification's outline goal) with an
L-shaped core of 3,143,299 um2. Each half of the die holds 191 rows between
the margin and the notch's edge. The notch, the south-west quarter, is
1,459.08 x 729.54 um, and the RAMs take 26.1% of the L.

With the outline fixed, only the standard-cell area moves utilization. One
point is 31,433 um2, about 1,900 cells at the netlist's average of 16.4 um2
with its scan flops, so a netlist change of a few hundred cells moves it by
0.1 to 0.3 points. For example, the ADC-gap change added twelve flops with
their logic and left the placed design at 50.23%. Placement adds port, tie
and repair buffers, 1.3 points over the synthesized netlist, and the routed
database adds another 1.5 to 1.8 points for the clock tree, its pads, hold
repair and the ECO (50.23% placed against 51.74% routed in run route-10).
Repairs alone scatter the routed figure by about 0.3 points between runs of
one netlist. The floorplan check judges the placed design in CI and the
routed one at sign-off against one band, 49.5% to 53.5%. That leaves the
placed design 0.7 points (about 1,400 cells) of room and the routed one 1.8
points, so a change of a few hundred cells stays well inside and a netlist
that grows or shrinks by a few thousand cells fails.

Utilization is the area of the standard cells (without fill, decap or tap
cells) and the RAMs over the area of the L, at the routed database. The
project's own script measures it, because sign-off counts the bounding box.

We call the north-west quarter the far leg, the north-east quarter the
corner and the south-east quarter the short leg. The notch is a hard
placement and routing blockage on every layer, with no rows, and the LEF
carries the L outline so that the top level can place the ADC bank and the
harmonic mixers in it. The first row above the notch is left out west of
the notch's corner, because its lower rail would lie on the notch's edge
and the grid would drop it.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Placement
   * - H5 canceller
     - Far leg. The four RAMs form a 2 x 2 block against the north edge, the
       top row R0 with pins south, the second row MX with pins north, and an
       80 um channel between the rows for the read registers and the update
       datapath. The two columns are 60 um apart, because the block lies
       against the core's west edge and the channel would otherwise open
       only to the east. The block is 2 x 702.83 + 60 = 1,465.7 um wide, so
       it runs about 44 um (plus halos) into the corner quarter. It is
       2 x 136.97 + 80 = 354 um tall, and the window and FIR take the
       353 um below it, toward the notch.
   * - H3 canceller
     - Corner and upper short leg. The RAMs are two facing pairs stacked
       against the east edge and centred on ``y = H/2``. In each pair the
       upper RAM is R0 with pins south and the lower MX with pins north,
       around an 80 um channel, and the pairs are 40 um apart. The stack is
       703 x 748 um. The window and FIR lie west of it.
   * - Front end, sequencer, gate hub
     - the inner corner of the L
   * - Output and monitor
     - south-east of the short leg, with the delay-line RAM MX along the
       south edge (pins north) and the flops that drive the ``dem_`` pins in
       a 40 um band, 20 um inside the east edge beside those pins. The rest
       of the unit follows its data. The replica capture lies between the two
       cancellers, the subtract and saturate stage over the delay-line RAM,
       and the error-power register by the ring on the north edge, which
       reads it.
   * - Ring node
     - north edge, east of the H5 RAM block

Every RAM lies R0 or MX. Rotated RAMs would turn their Metal4 supply bars
horizontal, parallel to the Metal5 straps, where the grid cannot reach them.

Spare cells
-----------

From release 2.0 on the layout carries spare cells, so that a later fix of
the function can be made by changing metal alone. A spare is an ordinary
kit cell that is placed, powered and tied off but drives nothing. A metal
change cuts a spare's inputs from their tie cell and wires them and its
output into the logic, and leaves every base layer as it was.

**Mix.** The kinds come from the one real change the block has had, ECO 1
of release 1.1 (see Release 1.1). Its 82 cells were 8 flops with reset
(``sg13g2_dfrbpq_1``), 16 inverters, 15 ``o21ai``, 10 ``a22oi``, 6
``nand2``, 4 ``nor2``, 4 ``a21oi``, 3 ``or2``, 3 ``buf_2``, 2 ``xor2``, 2
``a221oi``, one clock leaf buffer (``sg13g2_buf_8``) and one each of
``xnor2``, ``or3``, ``nor2b``, ``nand3``, ``buf_1``, ``and3``, ``and2`` and
``a21o``. The mix keeps the kinds that it used most and its clock leaf
buffer, all at the smallest drive that the ECO used. The ``a22oi`` with two
inverters, one for the select and one at the output, also serves as a
2-to-1 mux.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Kind
     - Cell
     - Area (um2)
     - Use in a metal change
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - register with reset, the design's own scan flop, so that a change
       can also stitch it into a chain
   * - inv
     - ``sg13g2_inv_1``
     - 5.44
     - inversion, and with the gates below ``or``, ``and`` and ``a21o``
   * - nand2
     - ``sg13g2_nand2_1``
     - 7.26
     - gate
   * - nor2
     - ``sg13g2_nor2_1``
     - 7.26
     - gate
   * - o21ai
     - ``sg13g2_o21ai_1``
     - 9.07
     - gate
   * - a21oi
     - ``sg13g2_a21oi_1``
     - 9.07
     - gate
   * - a22oi
     - ``sg13g2_a22oi_1``
     - 10.85
     - gate, and the mux
   * - xor2
     - ``sg13g2_xor2_1``
     - 14.52
     - compare and count
   * - buf2
     - ``sg13g2_buf_2``
     - 9.07
     - fanout and reset-tree buffer
   * - clkbuf
     - ``sg13g2_buf_8``
     - 23.59
     - new clk_core leaf buffer, the tree's own leaf cell

Each group also holds an antenna diode (``sg13g2_antennanp``, 5.44 um2)
with its pin open, because a metal change cannot add a diode and a long new
wire may need one, and its tie cells, ``sg13g2_tielo`` and
``sg13g2_tiehi``.
The kinds that the mix leaves out are built from it: ``or2`` is a ``nor2``
and an inverter, ``a221oi`` an ``a22oi``, an inverter and a ``nor2``,
``xnor2`` an ``xor2`` and an inverter, ``or3`` a ``nor2``, an inverter and a
``nand2``, ``nor2b`` a ``nor2`` and an inverter, ``nand3`` two ``nand2`` and
an inverter, ``and3`` a ``nand2``, an inverter and a ``nor2``, ``and2`` a
``nand2`` and an inverter, ``a21o`` an ``a21oi`` and an inverter, and
``buf_1`` a ``buf_2``. Mapped in this way, a change of ECO 1's size needs
the cells in the table below, 99 in all (about 1,240 um2).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8 8 8 8

   * - Kind
     - flop
     - inv
     - nand2
     - nor2
     - o21ai
     - a21oi
     - a22oi
     - xor2
     - buf2
     - clkbuf
   * - Cells, n
     - 8
     - 28
     - 11
     - 12
     - 15
     - 5
     - 12
     - 3
     - 4
     - 1

**Regions and quantity.** A spare serves only nearby logic, because a long
wire in metal would break timing, so each of the five regions must hold a
change of ECO 1's size on its own. A functional register belongs to the
region of its unit: front end (``u_fe`` and the ADC reset synchronizer), H3
canceller (``u_h3``), H5 canceller (``u_h5``), output and monitor
(``u_out``), and sequencer and ring (``u_seq``, ``u_ring`` and the core and
ring reset synchronizers). Spares come in groups, and a group belongs to
the region of most of the registers that it serves. A region with ``G``
groups puts ``max(1, ceil(n / G))`` cells of each kind into every group,
so that the region holds at least ``n`` of each kind and every group holds
at least one. The release 2.0 layout has these groups:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Region
     - Groups
     - Cells of a group besides its ties
   * - H5 canceller
     - 27
     - 2 inverters and one of every other kind
   * - H3 canceller
     - 22
     - 2 inverters and one of every other kind
   * - Front end
     - 10
     - 3 inverters, 2 each of ``o21ai``, ``a22oi``, ``nand2`` and ``nor2``,
       one of every other kind
   * - Output and monitor
     - 8
     - 4 inverters, 2 each of ``o21ai``, ``a22oi``, ``nand2`` and ``nor2``,
       one of every other kind
   * - Sequencer and ring
     - 5
     - 2 flops, 6 inverters, 3 each of ``o21ai``, ``a22oi``, ``nand2`` and
       ``nor2``, one of every other kind

**Spread.** Every functional register must have a whole group, at least one
cell of every kind, within 150 um, measured as the Manhattan distance
between cell centres, so that the wires of a change stay short against
the block's own distances (the trunk alone runs about 0.7 mm). The
stage places a group's cells in the free sites nearest to its centre. To
choose the centres it tries one cell of each kind around every point of a
10 um grid and counts the registers that those cells reach within 145 um,
5 um short of the rule, because the clock stage later moves a few
registers by a site or two. A greedy cover of the registers by such points
comes first, and groups whose registers are all covered by others go. The
stage then measures the rule on the placed cells and adds groups until it
holds.
It keeps the spares out of the RAM halos and the blockages. The trunk, the
gate hub and the tree buffers come later, and the clock stage legalizes
them around the fixed spares. On the release 2.0 netlist the branch
delays of the trunk moved by at most 25 ps against a layout of the same
netlist without spares, and every tree stayed within its targets.

The 150 um rule is for one group, which holds enough for a small fix near
any register. A change of ECO 1's size draws on several groups, nearest
first, so its new wires are longer. On the routed release 2.0 layout the
groups within 341 to 569 um of half the registers of a region hold such a
change, and those within 574 to 1,157 um of every register (the floorplan
check reports the figures for each region). Such a change is timed by its own
sign-off, as ECO 1 was.

**Area.** The cover of release 2.0 takes 72 groups, 1,027 spare cells and
321 tie cells, 16,143 um2 in all. That is 2.1% of the other standard cells
at placement (761,957 um2), at the top of the 1% to 2% that we aimed for,
and 0.51 points of utilization over the L (3,143,299 um2). The routed
design therefore stays inside the floorplan check's band of 49.5% to 53.5%
and close to 52% (see Release 2.0).

**Tie-off and clocking.** Every spare input is tied through a tie cell of
its own group, so that a metal change can cut it without touching another
group. A tie cell drives at most 8 inputs, the library's fanout limit. The
flop's ``RESET_B`` is tied high, and gate inputs fill the rest of that
``tiehi`` before the others are tied low, which saves a tie cell in the
23 groups of the front end, output and sequencer regions.
The flop's ``CLK``, ``D``, ``SCD`` and ``SCE`` are therefore low and its
reset inactive, so it is off the clock tree, off the scan chains and
holds no state that matters. Spare outputs and the diode's pin are left
open. The stage sets the spares and their tie nets don't-touch and locks
them in place, so
clock tree synthesis, repair, legalization and the router neither move,
resize, buffer nor remove them. Names say what a cell is and where, for
example ``spare_h5_07_inv_1`` and ``spare_h5_07_tielo_0``.

**Taking a spare flop into use.** The flop's clock pin is cut from its tie
and joined to a leaf of its clock. For clk_core the leaf must lie in the
subtree of the same regional gate and update gate as the registers that
the flop works with, or the flop would stop in bands where its neighbours
run. A flop that must act while those registers stop, such as a sticky
flag that firmware clears in idle, goes on the free clk_core tree instead,
as ECO 2's ``clipped`` does (see Release 2.1). Leaves drive at most 8 sinks, the library's fanout limit, and most
near a busy register already have 8. The change then uses the group's
``clkbuf`` as a new leaf buffer, fed from the parent net of the nearest
leaf of that subtree with room for one more load, as ECO 1 did with a new
buffer. A flop on clk_adc or clk_ring hangs on that clock's tree in the same
way. ``RESET_B`` joins the nearest net of its own domain's reset tree below
8 loads, or a ``buf2`` of the group that takes one of the old loads of a
full net with it. The flop is stitched into one Q-to-SCD link of a chain of
its own clock tree, with SCE from a scan-enable net below 8 loads, and the
STIL description is written again, so its chain grows by one. Hold on the
new paths is repaired with a ``buf2`` or a pair of inverters. After the
change the clock report must show insertion at most 2.7 ns and skew at most
0.6 ns, and the whole sign-off runs again.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_data``
     - the notch's two inner edges near the inner corner, ``adc_data[71:48]``
       (H5) on the notch's north edge and the rest on its east edge
   * - ``dem_valid``, ``dem_i``, ``dem_q``
     - east edge, below the H3 RAMs
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - north edge, east of the H5 RAMs
   * - ``clk_core``, ``rst_core_n``
     - south edge, at its west end next to the notch
   * - ``scan_*``
     - south edge

There are 145 signal pins. The busiest edge is the notch's east edge, with
51 pins on 714 um, which the pin script places at a 6 um pitch from the
inner corner. The pin placer knows only the rectangle of the die, so an odb
script places the pins on the notch's edges. Every port that switches gets
a buffer next to its pin.

Power grid and IR drop
======================

Signals use Metal1 to Metal5. The grid is horizontal Metal5 and vertical
TopMetal1 straps, with the supply pins on TopMetal1 for the top level's
TopMetal2 to reach. Nothing is drawn on TopMetal2. A macro grid lays Metal5
stripes across the pin-side supply bands of every RAM, over its vertical
Metal4 bars (47 um long for VDD on the two-port RAM, 38.8 um on the
single-port RAM).

The requirements allow 2% of static IR drop per rail (Hairstreak-HRE
requirements, Targets). The drops of the block and of the top level's grid
above it add, so the limit is shared out. This block gets 1.5%, measured
from its TopMetal1 pins, and the top level 0.5% (at 1.08 V, 16.2 mV and
5.4 mV). The analysis feeds each rail only where the top level's TopMetal2
straps cross our TopMetal1 straps, at the pitch that the integration notes
state, and never along whole straps.

Clock trunk
===========

clk_core enters at the west end of the south edge. The trunk is a chain of
large buffers placed by script on Metal4 and Metal5 with double width and
double spacing. It runs about 0.7 mm north along the notch's east edge to
the gate hub at the inner corner. The four regional gates (``u_cg_fe``,
``u_cg_h3``, ``u_cg_h5``, ``u_cg_out``) and the two update gates
(``u_cg_h3_upd``, ``u_cg_h5_upd``) sit together at the hub, and each feeds
a branch of its own. The branches run about 1.05 mm to the H5 root, 0.9 mm
to the H3 root, 1.0 mm to the output root and a few tens of microns to the
front end. The tree builder builds only the region trees below the branch
ends, and each region is then padded once, at its root, until the middle of
its spread of arrivals meets that of the latest region. Padding the branches
to the latest branch first, as the plan had it, put the latest branch and
the deepest tree on one path and took insertion 0.15 ns over what any region
needed (run route-8). No clock path passes two gates.

Every gate is ``sg13g2_slgcp_1`` with SCE on ``scan_en``, so shift holds all
gates open. The enables are flops in ``u_seq``, each driving only its gate.

The figures below are the plan's estimates. The clock report of the routed
layout gives the measured ones (see the README's table and its run).

Insertion delay
---------------

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Stage, slow corner
     - Estimate
   * - port buffer and clock mux
     - 0.35 ns
   * - trunk to the hub, 0.7 mm
     - 0.35 ns
   * - regional gate
     - 0.35 ns
   * - branch, about 1 mm
     - 0.50 ns
   * - region tree, fanout 8 at most, 4 to 5 levels
     - 0.90 ns
   * - total
     - 2.45 ns

With the 5% late derate the latest arrival is 2.45 x 1.05 = 2.57 ns, which
leaves 0.13 ns against the 2.7 ns target. Insertion delay is the latest
late-derated arrival at any flop or RAM clock pin of clk_core, at the slow
corner with maximum RC.

Skew
----

Skew is the largest difference between one sink's late arrival and another
sink's early arrival, with credit for the shared path. Two sinks in
different regions share the path up to the hub, 0.7 ns, so the credit is
0.7 x 0.10 = 0.07 ns. We hold the late arrivals within 0.45 ns of each
other, RAM clock pins included. Taking the latest sink at the 2.7 ns limit,
the earliest sink is at 2.25 ns late, which is 2.14 ns nominal and 2.04 ns
early. The skew is then 2.70 - 2.04 - 0.07 = 0.59 ns against the 0.6 ns
target. At the estimated 2.57 ns it is 0.58 ns. The margin is small, so the
0.45 ns spread is the figure that the trunk report watches.

A RAM's lead over its read registers (see RAM read path) must fit inside
that spread, not on top of it. With the latest sink at 2.70 ns and the read
registers at the early edge, 2.25 ns, a RAM 0.16 ns ahead of them arrives at
2.09 ns late and 1.89 ns early, and the skew becomes 2.70 - 1.89 - 0.07 =
0.74 ns. The lead's own limit therefore does not guard the skew, and the
clock report checks the skew over every sink, RAM clock pins included.

Clock slew
----------

Both modes' constraints limit the transition on every clock path to
150 ps, at every corner (``set_max_transition 0.150 -clock_path``). The
sinks would allow more. By the slow Liberty every flop, lockup latch and
fine gate has its clock-pin tables characterised up to 2.5 ns of slew, and
the RAMs' clock pins up to 0.595 ns (0.38 ns at the fast corner, their
tightest). What a slow edge costs is delay and skew: a flop's clock to Q
grows by about 0.44 ps and a gate's clock to GCLK by 0.41 ps for each ps
of clock slew, so a leaf at 150 ps launches about 0.05 ns later than one at
50 ps, which is about a third of the skew margin of release 4.0. The limit
is therefore set at the 150 ps that sign-off already holds at the typical
corner, and held at the slow corner, where the slews of this tree are
highest (about 1.5 times typical and 2 times fast).

What meets it is set by the drivers, above all the kit's one test-enable
gate, ``sg13g2_slgcp_1`` of drive 1. The table gives the largest load at
which each driver on the clock path reaches 150 ps at the slow corner, with
0.1 ns at its input.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Driver
     - Load at 150 ps
     - Where it drives
   * - ``sg13g2_slgcp_1``
     - 21.2 fF
     - fine gates, the six hub gates
   * - ``sg13g2_mux2_2``
     - 40.3 fF
     - the clock muxes
   * - ``sg13g2_buf_2``
     - 43.1 fF
     - scan_clk delay pads
   * - ``sg13g2_buf_4``
     - 82.8 fF
     - leaves, region pads
   * - ``sg13g2_buf_8``
     - 171 fF
     - first buffer behind a hub gate or mux
   * - ``sg13g2_buf_16``
     - 340 fF
     - trunk and branches

A flop's clock pin is 2.79 fF at the slow corner, a fine gate's 4.63 fF,
a RAM's 3.79 fF, and the inputs of ``sg13g2_buf_16``, ``buf_8`` and
``buf_4`` are 16.2, 8.2 and 3.6 fF. Clock wire on Metal4 and Metal5 with
its via stacks extracts at about 0.22 fF/um at the slow corner, so:

* A fine gate with four flops (11.2 fF) has 10 fF left, about 45 um of
  wire. A cluster that is wider, or loaded more, gets a copy of its gate
  (same clock, enable and test enable), and the two share its flops by
  place. A limit of 120 ps would leave about 22 um, which almost no cluster
  of four flops meets, so almost every gate would need a copy.
* A hub gate on a ``sg13g2_buf_16`` has 5 fF left, about 23 um, so each of
  the six drives a ``sg13g2_buf_8`` placed beside it, which drives the
  branch.
* A clock mux on a ``sg13g2_buf_16`` root has 24 fF left, about 110 um, so
  each mux drives a ``sg13g2_buf_8`` beside it.

The tree stage works on the placement estimate, which reads low against
the extraction: by up to 16 ps on a fine gate's cluster and by up to 45 ps
on a long tree net, where it leaves out the via resistance. The stage
therefore aims lower than the limit. A fine gate is held to 16.5 fF of
slow load (about 120 ps by the estimate), a tree net to 100 ps by the
estimate, and the tree builder's leaves to 92.5 ps. The project's clock
slew check reads the slew at every pin of the clock networks on the final
layout, at the slow, typical and fast corners, in functional mode at both
grades and in shift, and ``make signoff`` fails on any pin above the
limit.

Gate enables
------------

The enable flops are leaves of the tree at about 2.25 to 2.7 ns, while the
gates take the clock at the hub at about 0.7 ns, so an enable loses about
2 ns of the period to the clock's offset. What is left in each grade is
derived under Speed grade. It is enough for a single flop-to-gate wire from
beside the hub, and no gate enable has a timing exception. Hold at the gates
is met by the late launch.

Idle power
----------

With all four regional gates closed only the trunk to the hub, the
sequencer, the ring and the FIFO write side run. Standard-cell power in that
state must be at most 15% of the sustained workload's, both taken at the
slow corner from the final netlist with parasitics, and reported at the
typical corner too. The activity comes from the idle and workload runs of
the testbench.

RAM read path
=============

The RAM read is the tightest path in the block, because the access alone
takes more than 80% of the 150 MHz period. The read registers sit at the RAM
pins with no logic in between, and the delay line's read data is registered
at its pins in the same way, every cycle. Two rules keep the path within
its budget:

* The read registers of all nine RAMs are placed beside their pins after
  global placement and held there, those of the coefficient RAMs at
  ``B_DOUT`` and those of the delay line at ``A_DOUT``. The buffers that
  the placer had put between a pin and its register are removed. Left
  free, the placer draws some registers
  toward their loads beyond the RAM, and the read data then runs around the
  RAM on a long wire (run record g1-ram-paths). The CI floorplan check
  fails when any read register lies more than 40 um from its pin.
* No RAM clock pin comes later than the first of its read registers, and a
  RAM may lead them only a little, because the lead counts against the
  skew limit (see Skew). The clock stage aims each RAM's lead at 0.08 to
  0.16 ns by its placement estimate. It pads back a RAM that leads by more
  and moves the clock pins of one that leads by less to a buffer higher up
  the region tree. The clock report fails when a RAM comes later than its
  first read register or leads it by more than 0.2 ns, and it checks the
  skew limit in the same run. The 0.2 ns is what the skew limit left on
  the release 2.0 tree (see Clock tree and crossings), and the window
  below it leaves 0.04 ns for the estimate's error against the routed
  tree.

The budget of the read and of the RAM inputs, setup and hold, is derived
under Speed grade for both periods.

Speed grade
===========

A faster grade serves tuners whose ADC bank runs at 18.75 MS/s. Both
grades are the same part. One layout is closed at 150 MHz and signed off at
133 MHz and at 150 MHz, and at 133 MHz it keeps the margin of the faster
clock. Only the periods of clk_core and clk_adc differ.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - 133 MHz grade
     - 150 MHz grade
     - Relation
   * - clk_core
     - 7.518 ns
     - 6.666 ns
     - main clock
   * - clk_adc
     - 60.144 ns
     - 53.328 ns
     - exactly 8 clk_core periods
   * - clk_ring
     - 50 ns
     - 50 ns
     - asynchronous
   * - scan_clk
     - 40 ns
     - 40 ns
     - shift only

clk_adc stays exactly eight core periods in both grades. The reader takes
one FIFO entry in every slot of 8 core cycles and the writer writes one in
every clk_adc cycle, and only equal rates keep the fill where the start left
it (see Front-end start). The 8-entry FIFO has room for phase wander, not
for a difference in rate. One word per slot also keeps the whole schedule
in core cycles, which is why the pipeline, the LMS loop and the latency are
the same in both grades. The functional constraints take the two periods
from the flow or from the sign-off configuration (``CORE_PERIOD`` and
``ADC_PERIOD``), and both grades are timed from that one source. They stop
with an error unless ``ADC_PERIOD`` is eight times ``CORE_PERIOD`` within
1 ps, because a grade timed with clk_adc off its ratio would pass unseen.
At 150 MHz with ``ADC_PERIOD`` left at 60.144 ns, for example, the ADC
capture would be timed against 34.34 ns instead of 27.53 ns.

Everything else is the same in both grades:

* the clock uncertainties: 0.22 ns for setup on clk_core and scan_clk,
  1.8 ns on clk_adc, 1.5 ns on clk_ring, and 0.05 ns for hold on every clock
* every port budget in ns ("Hairstreak-HRE interface", Port timing)
* clk_core insertion delay at most 2.7 ns and skew at most 0.6 ns
* every gate enable meets setup and hold with no timing exception
* idle power at most 15% of full load
* static IR drop at most 1.5%, this block's share (see Power grid and IR
  drop)
* the outline, the pins and their order
* the two modes and the eight scan chains
* at every port, the behaviour in core cycles: the latency of
  ``8D + 49 + phi`` cycles, one output per 8 cycles, the LMS loop within 24
  cycles, and the register map with REVISION reading 1

Times that follow from a count of core cycles, such as the clear or the
latency in microseconds, shrink with the period. Where this specification
gives such a time, it gives the count of cycles and the time at each grade.
The part also runs with clk_core slower than its grade's frequency, down
to 100 MHz (10 ns), the lowest that the register crossing allows (see
Crossings), and such a time then grows by the same factor.

clk_ring runs at 50 ns, its fastest, in both grades, so one ring period
is 6.65 core cycles at 133 MHz and 7.5 at 150 MHz. A rule with a clk_ring
term is therefore given in clk_ring periods or in ns and never in core
cycles. For
example, 150 ns of ring settling written as 20 core cycles would be met at
133 MHz and fall 17 ns short at 150 MHz. The reset minimums (see Minimum
lengths) and the handshake times of "Hairstreak-HRE interface" were checked
in this way at both core periods.

Budgets at 6.666 ns
-------------------

The layout is closed at 150 MHz. The budgets below are taken at 6.666 ns
at the slow corner with 5% derates, and hold at the fast corner. The
133 MHz grade has 0.852 ns more on every clk_core path.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Path
     - At 6.666 ns
     - From
   * - RAM read, ``B_CLK`` or ``A_CLK`` to the read register
     - 0.33 ns of slack, 0.46 ns on the delay line
     - slow Liberty of the RAM and of the flop
   * - RAM write, registers into port A
     - 5.48 ns for wire and hold buffers on the enables, 6.52 ns or more on
       address and data
     - slow Liberty of the RAM and of the flop
   * - hold on the RAM inputs
     - a string on every data, address and enable pin, about 0.73 ns on
       data at the slow corner, sized by the hold repair at both corners
     - fast and slow Liberty of the RAM and of the flop
   * - H5 clear, ``u_h5.wr_zero`` to the far ``A_DIN`` pins
     - 0.94 to 1.09 ns of slack
     - run record g1-ram-paths
   * - FIR multiply and LMS update, one cycle each as in release 2.1
     - -0.40 to -0.12 ns of slack estimated, -0.392 ns in the first
       placement at 6.666 ns, closed by the placement fixes and repair
     - run records g1-ram-paths, trial-1, route-13 and route-14
   * - gate enable, flop to gate
     - 3.86 ns for the wire
     - slow Liberty of the flop and of the gate
   * - ``dem_`` outputs and the functional ``scan_`` ports
     - 3.05 ns from the mean clk_core arrival to the pin (for
       ``scan_out``, on chains that end on a clk_core flop)
     - port budget
   * - ADC capture
     - 27.53 ns from the pin to the capture flops
     - port budget
   * - clk_core insertion and skew
     - 2.7 ns and 0.6 ns, with each RAM's clock lead aimed at 0.08 to
       0.16 ns and at most 0.2 ns measured
     - the specification's limits, run record release-4
   * - crossings
     - ``set_max_delay`` of 6.666 ns
     - functional constraints

The cells are those of the layout: the scan flop ``sg13g2_sdfrbpq_1`` for
every register, ``sg13g2_slgcp_1`` for every clock gate, and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``
for the RAMs, read in the kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C
for the cells, -55 C for the RAMs) Liberty. Table values are read at clock
and data slews of about 0.1 to 0.2 ns. The flop takes 0.41 ns from clock to
output at the slow corner (0.43 ns with the late derate) and 0.16 ns at the
fast corner (0.15 ns with the early derate).

RAM read budget
---------------

The slow model of the two-port RAM gives 5.25 to 5.57 ns from ``B_CLK`` to
``B_DOUT`` over its table of clock slew and load. A read register at the
pins loads an output with about 10 fF, where a clock slew of up to 0.35 ns
gives at most 5.39 ns. We plan with 5.40 ns, or 5.67 ns with the late
derate. The single-port RAM of the delay line is 0.13 ns faster from
``A_CLK`` to ``A_DOUT``, and its read fits the same budget. The read
register's setup on ``D`` is 0.34 ns rising and 0.36 ns falling with a
sharp clock, and 0.30 ns with a clock slew of 0.2 ns, and we take 0.36 ns.
The RAM and its read registers share the clock path down to their region
tree, and the 5% late and early derates on the tree below, about 0.9 ns
(see Insertion delay), cost 0.09 ns. That leaves

.. code-block:: text

   6.666 - 0.22 - 5.67 - 0.36 - 0.09 = 0.33 ns

against 1.18 ns at 7.518 ns, and 0.46 ns for the faster delay line.
Measured figures agree. Release 2.0 with its coefficient read registers
held beside their pins had 1.32 to 1.40 ns over three draws (run record
g1-ram-paths), which is 0.47 to 0.55 ns at 6.666 ns. The delay-line read
had the least slack of release 1.0's RAM reads, 1.189 ns at 7.518 ns (run
record route-10), which is 0.34 ns at 6.666 ns.

The slack holds only with the read register beside its pin and no buffer
between, and with the RAM's clock no later than its read registers, because
a later RAM clock costs its delay one for one. The release 2.0 layout shows
what a register behind its RAM costs. Its read register
``u_h3.u_lms.read_qo[22]`` took 2,304 um of wire and a buffer for pins
173 um apart and kept 0.310 ns at 7.518 ns, which would be -0.54 ns at
6.666 ns. The delay line's registers face the same risk, since their loads
in the combiner lie away from the RAM, and one drawn off as far would end
near -0.6 ns. So the delay line's read registers are placed and held at
their ``A_DOUT`` pins like the coefficient RAMs' (see RAM read path).

The kit's Liberty of the two RAMs, slow and fast, holds no minimum cycle
time. Beside the access, setup and hold figures used here it gives only a
minimum clock-high pulse of 0.4 ns. Port B of every coefficient RAM reads
in every cycle, port A writes in every cycle, and the delay line reads and
writes in back-to-back cycles, with the access at 79% to 84% of the
150 MHz period. The RAMs' operation at 6.666 ns therefore rests on those
figures and is not checked against a cycle-time limit.

RAM inputs
----------

Port A takes the address, data and write enable of a pair at one clock
edge from registers of the pair's pipeline, and port B takes its address
and enables in the same way. The two models ask for these times, rising and
falling, at slews of about 0.2 ns on the clock and 0.1 to 0.2 ns on the pin
at the slow corner, and 0.06 to 0.11 ns at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - address (``A_ADDR``, ``B_ADDR``)
     - -0.73, -0.59
     - 0.70 to 0.94
     - 0.24 to 0.38
   * - data (``A_DIN``)
     - -0.80, -0.74
     - 0.85 to 0.98
     - 0.29 to 0.37
   * - write, read and memory enables (``A_WEN``, ``A_MEN``, ``B_REN``,
       ``B_MEN``)
     - 0.45 at most
     - 0.36 to 0.50
     - 0.12 to 0.23

A negative setup lets the pin change after the clock edge. An enable
register therefore has

.. code-block:: text

   6.666 - 0.22 - 0.09 - 0.43 - 0.45 = 5.48 ns

for its wire and any hold buffers, and the address and data registers have
6.52 to 6.73 ns. At the slowest data edge in the tables the enables' setup
rises to 0.97 ns, which still leaves 4.96 ns. The write path therefore has
ample room for the hold strings below.

Hold does not depend on the period, and it sets the buffering of the RAM
inputs in both grades. A register that feeds a RAM pin launches its new
value at its early clock-to-output, 0.39 ns after the edge at the slow
corner and 0.15 ns at the fast corner. The pin must keep its old value for
the RAM's hold time, the 0.05 ns hold uncertainty, and the OCV of the clock
paths below the point that the register and the RAM share. That OCV is 10%
of the region tree below it, about 0.9 ns at the slow corner and 0.4 ns at
the fast one, so 0.09 ns and 0.04 ns. A pin fed straight from a register
therefore misses hold by

.. code-block:: text

   ns         slow corner                       fast corner
   data       0.98 + 0.05 + 0.09 - 0.39 = 0.73   0.37 + 0.05 + 0.04 - 0.15 = 0.31
   address    0.94 + 0.05 + 0.09 - 0.39 = 0.69   0.38 + 0.05 + 0.04 - 0.15 = 0.32
   enables    0.50 + 0.05 + 0.09 - 0.39 = 0.25   0.23 + 0.05 + 0.04 - 0.15 = 0.17

and every data, address and enable input of every RAM gets a string of hold
buffers. Buffers and delay cells are 2.0 to 2.2 times slower at the slow
corner than at the fast one (``sg13g2_buf_1`` 0.158 against 0.078 ns,
``sg13g2_dlygate4sd3_1`` 0.636 against 0.294 ns). A data string of 0.73 ns
at the slow corner is therefore 0.33 to 0.37 ns at the fast corner, more
than the 0.31 ns needed there, and the slow corner sets the data strings.
On an address pin the two corners ask for about the same string, and on an
enable the fast corner asks for more (its 0.17 ns is 0.34 to 0.37 ns at the
slow corner). The flow's hold repair sizes every string against both
corners at once, and sign-off's hold check at both corners judges them.
Each string sits on its own pin's branch beside the RAM and never on a net
that also feeds far pins, where it would delay their setup too (run record
g1-ram-paths).

H5 clear
--------

During the clear one flop in each canceller, ``wr_zero``, forces the write
data of its four RAMs to 0 through 128 ``nor2b`` gates at the ``A_DIN``
pins. In the H5 block those pins lie along 1.4 mm of pin rows, and the
flag's reach sets the path, not its logic. The flag launches at its leaf
and the far RAM captures one period later. Because ``A_DIN``'s setup is
-0.74 ns, the zeros may arrive that long after the ``A_CLK`` edge, and the
flag's clock-to-output, its tree and the gate have

.. code-block:: text

   6.666 - 0.22 - 0.09 + 0.74 = 7.10 ns

less any lead of ``A_CLK`` over the flag's clock (0.39 ns in release 2.0).

``u_h5.wr_zero`` is held in the middle of the H5 RAM block, where the
channel between the RAM rows crosses the gap between the two columns. The
``A_DIN`` pins face the channel, so no pin lies farther from the flag than
half the block's width and half the channel, 733 + 40 = 773 um. The
farthest one lies about 760 um away at placement (757 um in run record
trial-1) and took 806 um of routed wire on the first 3.0 layout, against
1.4 mm from the east end of the block, where the placer had left the flag
in release 2.0.

The placement stage builds the flag's tree from there, within the
library's fanout limit of 8. The flag drives one ``sg13g2_buf_8`` root,
which drives 4 branch buffers (``sg13g2_buf_8``) in the channel, and each
branch drives up to 4 leaf buffers (``sg13g2_buf_4``), so 16 leaves each
drive a group of at most 8 of the 128 gates. The buffers that synthesis and
the placer had put on the flag are removed. Near and far pins therefore
hang on leaves of their own, and the hold repair puts the near pins' hold
buffers behind their own leaves.

With the flag held so and the read registers at their pins, release 2.0
had 1.79 to 1.94 ns on this path over three draws at 7.518 ns (run record
g1-ram-paths), which is 0.94 to 1.09 ns at 6.666 ns. Those figures come
from the kit's extraction, which reads this path about 0.29 ns pessimistic
against sign-off. Left free in release 2.0, the flag's 128 loads were
strung as one chain of 14 buffers, the hold repair put the near pins'
buffers at its head, and the clear kept 0.31 ns at 7.518 ns, which would be
-0.54 ns at 6.666 ns. The H3 flag stays free, since its worst clear path
had 1.785 ns on release 2.0, or 0.93 ns at 6.666 ns.

FIR multiply and LMS update
---------------------------

Nothing in these paths but the period changes, so each loses 0.852 ns.
With both placement fixes, release 2.0's worst paths moved to the FIR and
the LMS update, at 0.449 to 0.729 ns over three draws at 7.518 ns (run
record g1-ram-paths), which is -0.40 to -0.12 ns at 6.666 ns. The first
placement at 6.666 ns, with the committed flow of release 2.1, agreed. Its
worst path, at -0.392 ns, ran through the FIR multiply from
``u_h5.u_fir.operand_*`` to the partial-product registers
``u_h5.u_fir.u_mac_*.real_high`` (run record trial-1).

The same netlist placed with both fixes had +0.007 ns on the FIR classes and
its worst path, -0.351 ns, in the error-power monitor, and the clock stage's
repair closed both. Sign-off timed the routed layout at +0.513 ns at
6.666 ns (run record route-13), so the pipeline of release 2.1 stands and
the pipeline table holds for both grades.

Should a later layout need a cycle on these paths, it must be freed
elsewhere in the pipeline. A stage simply added to the FIR or the update
would move ``rep_valid`` to ``8s+17``, ``dem_valid`` to ``8s+21``, the
error sign to ``8s+23`` and the latency to ``8D + 50 + phi``. The LMS loop
would still close, since a sign that arrives by ``8s+24`` is copied in time
(see Pipeline and LMS schedule), but the ports would no longer have the
latency of release 2.1. The port latency, not the loop, is therefore the
limit, and ``dem_valid`` stays at ``8s+20``. A cycle can be freed in two
places:

* In the combiner. Between ``rep_valid`` and the output register it has
  three stages, the replica capture, the sum of the two replicas and the
  difference from the wanted word. Merging two of them into one
  three-input sum, ``(w <<< 2) - C3 - C5``, frees one cycle, and merging
  all three frees two, so the replica may come at ``8s+17`` or ``8s+18``.
  The wanted word is valid at the delay line's pins from ``8s+12`` to
  ``8s+19`` and is taken at the end of ``8s+18``, so the combiner can take
  it at most one cycle later than it does.
* In the FIR. Merging the pair sum (``8s+j+7``) and the accumulate
  (``8s+j+8``) into one three-input sum of the pair's two products and the
  replica frees a cycle for the multiply, and ``rep_valid`` stays at
  ``8s+16``.

The loop's two spare cycles lie after the output and serve neither path.
Run record trial-1 tried one change of each kind, the multiply in two
cycles with the combiner's sum and difference merged, and the products
registered with the pair sum formed from all of them. Both passed the
testbench at both periods, and release 3.0 takes neither, because the
layout closed with the pipeline of release 2.1.

Gate enable paths
-----------------

Each enable is launched by a flop in ``u_seq`` that may be the latest leaf
of the tree, at up to 2.7 ns, and is taken by its gate at the hub at about
0.7 ns. The flop takes 0.43 ns from clock to output with its derate, and
the gate's ``GATE`` pin needs 0.13 to 0.16 ns of setup. The wire from flop
to gate then has

.. code-block:: text

   6.666 - (2.70 - 0.70) - 0.22 - 0.43 - 0.16 = 3.86 ns

against 4.71 ns at 7.518 ns. Both are ample for a single flop-to-gate wire
from beside the hub, and no gate enable needs a timing exception in either
grade. Hold at the gates does not depend on the period.

Port paths
----------

The demodulator takes ``dem_valid``, ``dem_i`` and ``dem_q`` 3.4 ns before
its next clk_core edge, counted from the block's mean clock arrival. With
the 0.22 ns uncertainty that leaves

.. code-block:: text

   6.666 - 3.4 - 0.22 = 3.05 ns

from the mean arrival to the pin, against 3.90 ns at 7.518 ns, for the
launching flop's offset from the mean, its clock-to-output, the wire and
the port buffer. The flops that drive the ``dem_`` pins sit in a band
beside them. On release 2.0 the latest ``dem_`` output left the pin
1.53 ns after the mean arrival ("Hairstreak-HRE integration notes",
Clocks).

In ``func`` the scan ports keep the same 3.4 ns budget, so ``scan_in`` also
has 3.05 ns from the mean arrival for its port buffer, its wire and the
setup of the first flop of its chain. On release 1.0 the worst setup path
of the block ran from ``scan_in[3]`` to a FIFO word flop on clk_adc, with
0.663 ns against one core period of 7.518 ns (run record route-10), which
is -0.19 ns at 6.666 ns. Each chain therefore starts on the clk_core flop
nearest its ``scan_in`` pin, which must lie within 300 um of it, so that the
path is short and is timed as an ordinary clk_core path instead of a
crossing. A spare, a synchronizer's first stage and a flop of another clock
never head a chain. The stitch fails when a pin has no such flop within
reach, and the CI floorplan and scan check holds the placed chains to the
rule. In run record trial-1 the heads lay 183 to 226 um from their pins.

The tails of the chains stay where the stitch ends them. ``scan_out`` has
3.05 ns from the last flop of a chain that ends on a clk_core flop. A chain
that ends on a FIFO word flop on clk_adc, or on the last stage of the
ring's reset synchronizer, has a functional path to ``scan_out`` from
another clock. ``scan_out`` carries data only while shifting, so that path
is a static crossing. The sign-off configuration names both cases with that
reason, and the path has no budget in ``func``.

The ``adc_`` inputs are timed against clk_adc at the pin and arrive at
most 24 ns after its edge. With the 1.8 ns uncertainty, the port buffer and
the wire to the capture flops of the FIFO's write side have

.. code-block:: text

   53.328 - 24 - 1.8 = 27.53 ns

plus clk_adc's insertion delay to those flops, against 34.34 ns at
60.144 ns. The 2 ns minimum and the hold at the capture flops do not
depend on the period. The ``ring_`` budgets are taken against clk_ring,
which does not change.

Clock tree and crossings
------------------------

The tree does not depend on the period, and its limits stay at 2.7 ns of
insertion delay and 0.6 ns of skew. Release 2.0 measured 2.451 ns and
0.398 ns (run record release-4). A RAM clock pin may lead its read
registers, which adds to the read's slack, but the lead counts in the skew
wherever it makes the RAM's pin the earliest sink. On the release 2.0 tree
that leaves 0.6 - 0.398 = 0.20 ns for a lead, which is the clock report's
limit. The clock stage aims lower, at 0.08 to 0.16 ns (see RAM read path),
and pads back a RAM that its tree gives more, because a RAM left 0.30 ns
ahead would take that tree's skew to about 0.67 ns. The read budget above
takes no lead.

Every crossing keeps a ``set_max_delay`` of one core period, which the
constraints take from ``CORE_PERIOD``. At 150 MHz the bound is 6.666 ns.
It holds each Gray pointer bit, handshake toggle and held word between its
launch and the first synchronizer stage, so that no change overtakes the
one before. The synchronizers count clock edges, and their stages do not
change.

Power at 150 MHz
----------------

Dynamic power rises with the clock, by about 13% from 133 to 150 MHz, and
the static IR drop with it. Release 2.0 had 0.162% of drop against the
1.5% limit (run record release-4). Idle power is a share of full load at
the same clocks. The part of it that the faster clock does not raise, the
ring on its own clock and the leakage, only lowers that share.

Release 1.1
===========

Release 1.1 is an ECO on the routed layout of release 1.0. It changes
which slots give an output (see Current stream). A slot with a stale entry
raises neither ``dem_valid`` nor ``err_valid`` and leaves the error power
alone, where release 1.0 output the stale entry and updated ``P`` with it.
ERRPOW after a start or a raise of D therefore differs from release 1.0.
The first start after a core reset is the exception, because ``P`` is
still 0 there and the outputs that 1.0 gave from the cleared line were all
0. The coefficients never differ, because the sign-valid rule (see Sign
valid and adaptation) never uses the error of those slots. The latency, the
gap rule, the throughput of one output per 8 cycles, the register map, the
resets, the scan chains, the pins and the outline are those of release
1.0.

The rule needs state that release 1.0 does not have. Nothing in 1.0
records which delay-line entries belong to the current stream or have
already been read, and the missing flag marks gaps only. A flag stored with
each entry is written only when the entry is, so it cannot tell an entry
that a smaller D has already read from one read for the first time, and
marking a whole stream stale would take 256 writes at every stop. What the
rule needs is how far back the current stream's unread entries reach. Each
update leaves that count at or below the D in force, which is at most 200,
so it takes 8 bits. A raise from 8 to 200, for example, leaves 192 slots
without output while the count climbs from 8 to 200. We therefore added
one internal 8-bit register, the stream age, with its compare, increment
and load logic in ``u_out``. It is not in the register map, and no port,
status bit or cycle changes.

The synthesis that keeps the units apart (``make unit-cells``), run on the
sources of both releases, counts 3,006 cells in ``u_out`` with the stream
age against 2,939 without it, 67 more, of which 8 are flops. The other
units, whose RTL is the same in both, move by at most 26 cells between the
two runs.

The 8 flops of the stream age are plain flops (``sg13g2_dfrbpq_1``) on no
scan chain. Stitching them in would lengthen a chain, rewire frozen cells
of that chain and change the STIL description that the top level already
holds. The ECO therefore leaves the eight chains of 713 and 712 flops,
their order and the STIL description of release 1.0 unchanged. The
stream-age logic cannot be observed through scan, and its 8 flops are 0.14%
of the 5,708 flops of release 1.1. Release 2.0 puts them on the chains
with every other flop (see Release 2.0).


Layout change
-------------

The ECO works on the routed database of release 1.0 and keeps its cells,
their places, the pins, the outline, the clock tree and the supply grid.
The patched RTL is synthesized with the flow's own script, and the fan-in
cones of the new and changed registers are copied gate by gate from that
netlist, back to the outputs of registers that the layout already has
(``scripts/eco_cones.py``, in release 1.1's commit). The eight age registers are new, and
``u_out.sample_q[0]`` is the one changed register. Its old next-state
logic loses its last load and goes. The cones join the layout at 21
register outputs: ``delay``, ``slot_cycle`` and ``fe_rd`` in ``u_seq``, and
``sample_q[0]`` and the age itself in ``u_out``.

The sizes below are derived from that netlist, and the ECO's own
sign-off configuration holds the layout to them as goals.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Ceiling
     - Derivation
   * - Cells moved
     - 0
     - Only new cells are placed. Every other cell is locked while they
       are legalized into free sites beside the cells that they connect
       to.
   * - Cells added
     - 100
     - 79 cells of the cones (8 flops and 71 gates), one clock leaf buffer
       for the 8 flops, one buffer for each net that the new loads would
       take over the fanout limit of 8, and the rest kept for hold and
       setup repair.
   * - Nets routed again
     - 150
     - The cones' 79 output nets, the 21 nets that they join, the reset
       and clock nets of the new flops and the nets of the fanout
       buffers, about 105 in all, with half as much again for neighbours
       that the router must move aside.

The new flops hang on a new leaf buffer, a copy of the leaf buffer of
``sample_q[0]`` on the same parent net, because the leaves near them
already drive 8 flops. Two of the joined nets were full: ``slot_cycle[0]``
drives 8 loads directly from its flop, so a buffer takes the three new
loads and the nearest old gate input, and the reset leaf of
``sample_q[0]`` drives 8 flops, so the new flops take their reset from a
buffer on a neighbouring net of the same reset tree.


Release 2.0
===========

Release 2.0 is the production base of the block. It has the function of
release 1.1, laid out anew from its own RTL through the whole flow, where
release 1.1 was an ECO on the routed layout of release 1.0. The RTL of 2.0
is the RTL of 1.1, with the stream age in ``u_out`` (see Release 1.1), and
its testbench is the testbench of 1.1. The register map, the resets, the
latency, the throughput, the pins, the pin order, the outline, the clocks
and the modes are those of release 1.0.

Two things change in the layout:

- Every functional flop is a scan flop on one of the eight chains, the
  eight flops of the stream age included. The 5,708 flops make chains of 713
  and 714 flops, and the STIL description is written anew.
- Spare cells are placed in every region (see Spare cells), by a stage of
  the flow between placement and the clock tree, so that the tree, the
  repairs and the router see them.

Everything else follows from a new synthesis and layout. The netlist, the
STIL description, the timing views, the parasitics and the GDS are new for
the top level. The pins, the outline and the LEF abstract stay as in
release 1.0.


Release 2.1
===========

Release 2.1 adds a sticky STATUS bit that shows output clipping and a
REVISION register, made as a change in metal on the routed layout of
release 2.0. Everything else is that of release 2.0: the ``dem_`` ports, the
latency, the throughput, the other registers and STATUS bits, the resets,
the scan ports and the pins.

The output is the wanted channel minus both replicas saturated to 14 bits
(see Output and error). Up to release 2.0 nothing showed when that
saturation acted. A saturated word looks like any word near full scale to
the demodulator, and ERRPOW, a slow average of the squared output, cannot
tell a few clipped words from a loud channel. Firmware therefore had no way
to see that the output range was exceeded. STATUS bit 5, ``clipped``, is now
set by every output whose I or Q difference lay outside -8192 to 8191 before
the saturation, at the edge that raises its ``dem_valid``. Slots without a
pulse set nothing, so the slots that the current-stream rule keeps silent
(see Current stream) never report a clip that the demodulator did not
receive. The flag is read through the existing status snapshot, like the
other bits.

A sticky flag needs a clear, and we clear it with a write of CTRL. The core
sees every ring write of CTRL as a ``cfg_valid`` pulse with the CTRL
address, also one that writes the value CTRL already holds, because the
register file marks a register dirty on every write ("Hairstreak-HRE
interface", Delivery to the core).
A write of CTRL with its own value changes no setting, so firmware can clear
the flag while the block streams without disturbing the output, and the
pulse needs no new path. A clear on read would need the ring's read to
reach the core, which only receives writes of CTRL to DC. A separate clear
register would need a new dirty bit and a wider address in the register
crossing, whose 3-bit address carries CTRL to DC alone. The flag lives in
``u_seq`` on the ungated clk_core, so the clear also works in idle and in
gaps, when the output unit's gate may be closed. A clipped word at the edge
of the clear sets the flag, so a clip at that edge still shows. A clear
does erase the clips between the snapshot that firmware last read and the
clearing edge, so firmware writes CTRL to clear only after it read the flag
as 1 ("Hairstreak-HRE interface", Clipped outputs). The resend of CTRL
after ``rst_ring_n`` clears the flag as a side effect, which we accept
because a ring reset loses every other setting too.

In release 2.0 bit 5 of STATUS always reads 0, and firmware that took that
0 for "no clip" would be wrong on every earlier part. REVISION at address
0x0A reads 1, where release 2.0 reads 0 at every address from 0x0A on, so
firmware reads REVISION first and relies on the bit only where it reads 1.
ID keeps its value, so software that checks it sees no change.

"Hairstreak-HRE interface" gives the set and clear rules at the edges, the
snapshot timing across both resets, the outcome when a clear meets a
clipped word, and the wait after a clearing write after which a read is
sure to show the clear.

The change in metal
-------------------

Release 2.1 is made on the routed layout of release 2.0 by changing metal and vias alone: no cell is added,
removed, moved or resized, every base layer stays as it was, and only the nets that the change touches are
routed again. The patched RTL is synthesized only to be compared with the changed layout, which the equivalence
check holds equal to it.

The new logic needs one register and sixteen gates and buffers. We take what 2.0 already computes wherever a net
of its netlist carries it, so that the spares add only what is missing.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Function
     - Taken from the 2.0 layout
     - Spare cells
   * - ``set``: a delivered word clipped in I or Q
     - the saturation logic's "not (I below -8192)", "not (Q below -8192)", "not delivered", "not (delivered
       and I above 8191)" and "delivered and Q above 8191"
     - nand2 (either below -8192) and inv (neither), o21ai (delivered and below, or I above), nor2 (not
       ``set``), two buf2 (the 1 mm wire north)
   * - ``clipped`` and its next state, ``set`` or kept unless the core takes CTRL
     - "not (the core takes a CTRL value)", the enable of the pending CTRL copy
     - flop, nand2 (not kept), nand2 (next state from not ``set`` and not kept)
   * - ``word[37]`` of the status handshake takes ``clipped`` when idle
     - "idle" and "held" (the register and gate of the 2.0 bit, which took a constant 0)
     - a21oi and inv
   * - REVISION bit 0 at address 0x0A
     - ``byte_data[3:0]``, "``byte_data[7:4]`` is 0", "not byte 1", and "not (the 2.0 next state of
       ``frame_value[0]``)", the output of the gate ahead of the inverter that drove its data input
     - nor2 (bits 2 and 0 low), nand2 (and the top half 0), nor2 (and byte 1), inv, nand2 (not bits 3 and 1),
       o21ai (next state)

The labels give each net's polarity as the 2.0 netlist has it, and the list of that change's cells (``eco/eco2_cells.tcl`` at commit a6e4d6e) names every pin. The
equivalence check of sign-off proves the changed layout equal to the resynthesized patched RTL, so the wiring
stands on that proof and not on this table. Bit 5 of the status snapshot already had its registers in 2.0, on the core side (``word[37]``) and on the ring
side (``snapshot[37]``), with the read multiplexer behind them. Synthesis kept them because ``word`` has no
reset, so only ``word[37]``'s input changes. The other 31 bits of REVISION read 0, as the unused address did.
``frame_value`` takes the read value at byte 1 of every frame, as in the RTL, and only a frame that the node
serves uses it, so a write to 0x0A forwards 1, what a read returns.

``set`` needs a delivered word, and no word is delivered while the output unit's gate is closed: its history bit
of the slot is cleared at the edge that registers the output, before the gate can close, so ``clipped``, which
runs on the free clock, sees no ``set`` in idle.

Each new cell takes the nearest unused spare of its kind to the cells of the 2.0 layout that it joins. The
saturation logic lies along the south edge over 800 um, and the sequencer's CTRL enable and the status handshake
1 mm north of it. A gate next to each driver takes its signals, so that no net of 2.0 gets a long branch (a first
arrangement, which loaded one of them with a 1 mm branch, slowed its edge to 2.1 ns), and two spare buffers, one at
its start and one halfway, drive the one long wire north. The register hangs on the clk_core leaf of its neighbour on the chain, which has
room for it within the fanout limit of 8. It runs on the free clock, not the output unit's gated one, so that a
clear in idle takes effect. It takes the synchronized ``rst_core_n`` and the scan enable from the nearest nets of
those trees that have room, and joins the chain of ``scan_in[7]`` between two registers of the same leaf, so the
chains are 713 and 714 flops long.

.. list-table:: Spares taken, of those held, by kind and region
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Kind
     - fe
     - h3
     - h5
     - out
     - seq
   * - flop
     - 0 of 10
     - 0 of 22
     - 0 of 27
     - 0 of 8
     - 1 of 10
   * - inv
     - 0 of 30
     - 0 of 44
     - 0 of 54
     - 1 of 32
     - 2 of 30
   * - nand2
     - 0 of 20
     - 0 of 22
     - 0 of 27
     - 1 of 16
     - 4 of 15
   * - nor2
     - 0 of 20
     - 0 of 22
     - 0 of 27
     - 1 of 16
     - 2 of 15
   * - o21ai
     - 0 of 20
     - 1 of 22
     - 0 of 27
     - 0 of 16
     - 1 of 15
   * - a21oi
     - 0 of 10
     - 0 of 22
     - 0 of 27
     - 0 of 8
     - 1 of 5
   * - buf2
     - 0 of 10
     - 1 of 22
     - 0 of 27
     - 1 of 8
     - 0 of 5

The seq region, which holds the register file, the ring node and the sequencer, gives 11 of its spares, the out
region 4 and h3 2, and two of the seq region's kinds fall below the planned count: 14 o21ai of 15 and 4 a21oi of 5 are left. Every other kind of every
region keeps its count. Four groups gave the only cell of a kind that they held (h3_12 its buf2, h3_20 its
o21ai, out_06 its buf2 and seq_02 its a21oi), so 167 of the 5,709 registers no longer have a whole group within
150 um, and the other registers have one within 149.6 um. A change of ECO 1's size now lies within
357 to 569 um of half the registers of a region and within 578 to 1,157 um of all of them, counting every group
whatever its region, and a change in seq now draws its o21ai and a21oi from neighbouring regions, as this one
drew on h3 for the output unit's logic. After a change the spread rule and the regional counts are figures for the
next change, not rules of the layout: the floorplan check reports them for the spares left and does not judge
them. The three spares passed over stay unused and are listed with the others, and the next change must expect
their pins blocked.

The touched nets are routed again and nothing else. The router moves neighbours to make way for new wire, so the
ECO stage holds every other net while it routes: each one's wire is set aside, its shapes stand in as special wire
that both routers keep clear of, and the wire goes back unchanged afterwards. Where the held wires leave no way into
a spare's pins, the stage names that spare, and the change lists it to be passed over, so that the next one of its
kind is taken. On the 2.0 layout three spares were passed over: a flop whose data input a held clk_core leaf wire
crosses, and a gate and a buffer of group out_03. New wire may use Metal1 to
Metal5 and their vias, since the tapped nets of 2.0 already run on Metal5 in places, so the change needs new masks
for Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer stay as they
are.

The nets that the change routes again follow from the list of cells. Each of the 17 spares drives a new net (17),
the new gates read 15 nets of the 2.0 layout, one net loses its only load (the old next state of
``frame_value[0]``, which the new o21ai does not read, since it takes the complement ahead of that inverter), the
register takes a clock leaf, a reset net, a scan-enable net and the chain net of its neighbour (4), and the inputs
of the taken spares come off 16 tie nets of their groups. The old data net of ``word[37]`` keeps one load, the new
a21oi, and counts once among the 15. The stage lists the 53 nets by name in ``8_eco2.changes.txt``. Sign-off's goal holds the
change to these 53 nets, so a neighbour moved by the router would fail it.

The timing of the change is set by the 1 mm wire north. At the slow corner its path from the saturation logic to
``clipped`` keeps a slack of 1.43 ns in the stage's own estimate, where the block's worst path has 0.02 ns, and
the hold of every new path at the fast corner is at least 0.265 ns, on the chain link from ``clipped`` to the next
register, in both modes. Sign-off's slack check, recovery and removal of the new register's reset included,
passes at every corner. The new register arrives at 2.330 ns on its leaf, within the spread of the free clk_core branch, so
insertion delay and skew stay at 2.451 ns and 0.398 ns, and idle power stays at 5.9% of full load (own idle-power
script).


Release 3.0
===========

Release 3.0 is the 150 MHz speed grade (see Speed grade) with the function
of release 2.1. The change in metal of release 2.1 is folded into the RTL
and the testbench, so the clipped flag and REVISION are built like every
other register. The function, the register map, the ports, the pins, the
pin order and the outline are those of release 2.1, and every port behaves
the same in core cycles. REVISION therefore reads 1 as in release 2.1. It
tells releases 2.1 and 3.0 from 2.0 and earlier and says nothing of the
speed grade ("Hairstreak-HRE interface", Clocks).

One new layout is built from that RTL through the whole flow and closed at
150 MHz. It is signed off twice, at 133 MHz with the limits of release 2.1
and at 150 MHz with the same limits at the faster clocks. Beside the new
netlist, the layout differs from that of release 2.0 in these points:

* The placement fixes found in run record g1-ram-paths are part of the
  placement stage and cover the delay line too. The read registers of all
  nine RAMs are put beside their pins after global placement and held
  there, and the buffers between are removed (see RAM read path).
  ``u_h5.wr_zero`` is held in the middle of the H5 RAM block, and its
  buffer tree is built from there (see H5 clear).
* The clock stage clocks no RAM later than its read registers and aims
  each RAM's lead at 0.08 to 0.16 ns, and the clock report holds the
  measured lead to 0.2 ns at most (see RAM read path).
* Every scan chain starts on a clk_core flop within 300 um of its
  ``scan_in`` pin (see Port paths).
* The pipeline is that of release 2.1, which takes neither way of freeing
  a cycle (see FIR multiply and LMS update).
* The spare cells are placed anew on the new netlist, by the plan of Spare
  cells, as below.

The RAMs run at 6.666 ns on the access, setup, hold and pulse-width
figures of the kit's Liberty alone. The kit gives no minimum cycle time for
them, so their operation at 150 MHz is not checked against one (see RAM
read budget).

The spare stage renewed the plan on the 3.0 netlist (run route-14). Its
cover takes 71 groups, one fewer than on release 2.0, and the worst
register lies 145.0 um from a whole group, within the rule of 150 um. The
quantity rule gives the make-up of release 2.0 again, apart from three
regions. The front end has 13 groups instead of 10, which need only one
each of ``a22oi``, ``nand2`` and ``nor2``, and the output region and the
sequencer and ring have 6 groups each, instead of 8 and 5:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Region
     - Groups
     - Cells of a group besides its ties
   * - H5 canceller
     - 23
     - 2 inverters and one of every other kind
   * - H3 canceller
     - 23
     - 2 inverters and one of every other kind
   * - Front end
     - 13
     - 3 inverters, 2 ``o21ai``, one of every other kind
   * - Output and monitor
     - 6
     - 2 flops, 5 inverters, 3 ``o21ai``, 2 each of ``a22oi``, ``nand2`` and
       ``nor2``, one of every other kind
   * - Sequencer and ring
     - 6
     - 2 flops, 5 inverters, 3 ``o21ai``, 2 each of ``a22oi``, ``nand2`` and
       ``nor2``, one of every other kind

In all the layout holds 83 flops, 191 inverters, 108 ``o21ai``, 83 each of
``a22oi``, ``nand2`` and ``nor2``, and 71 each of ``a21oi``, ``xor2``,
``buf2``, ``clkbuf`` and antenna diodes, 986 spare cells and 1,294 with the
ties. They take 16,014 um2, 2.09% of the other standard cells at placement.

The netlist, the STIL description, the timing views and parasitics of both
grades and the GDS are new for the top level.

Power recovery
==============

Release 4.0 lowers the standard-cell power of the block at both grades.
The function at every port, the register map, the pins, the pin order,
the outline and the obstructions are those of release 3.1, so the block
stays a drop-in for chip integration, and the testbench of release 3.1 is
used unchanged. This section gives where the power goes, what we change and
what each change is expected to save, and the clock budget with the new
gates. Run record power-1 holds the figures.

Where the power goes
--------------------

Sign-off's power check of release 3.1 (route-14 layout, slow corner, the
workload run over its whole length) splits as follows. The standard-cell
part is ``power_mw`` less ``macro_power_mw``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, mW
     - 133 MHz
     - 150 MHz
   * - ``power_mw``
     - 102.97
     - 114.66
   * - ``macro_power_mw`` (the nine RAMs)
     - 45.43
     - 50.15
   * - standard cells
     - 57.54
     - 64.52
   * - ``clock_power_mw``
     - 13.17
     - 14.79
   * - ``sequential_power_mw``
     - 29.18
     - 32.73
   * - ``combinational_power_mw``
     - 15.18
     - 17.00
   * - ``leakage_power_mw``, within the groups above
     - 0.06
     - 0.06

The clock, sequential and combinational groups add up to the standard-cell
part, and leakage is a share of them. By class at 133 MHz the flops take
29.2 mW, the clock-tree buffers 13.2 mW, hold and repair buffers 4.0 mW and
the other logic 11.1 mW. By unit the two FIRs take 18.8 mW, the two LMS
units 12.6 mW and the two tap windows 4.0 mW (``scripts/power_breakdown.py``
on sign-off's per-instance report). Of the 13.2 mW in the tree, 8.0 mW sits
in 689 leaf drivers of ``sg13g2_buf_8``, each driving about seven flops.

The RAMs stay as they are. Their enables are already at the cheapest
states, and the one large cut, a flop cache of the coefficient heads that
would stop the reads of a frozen canceller, needs about 2.3 points of
utilization that this outline does not have.

Every clk_core flop's clock pin toggles in every cycle, although 1,882 of
the 5,709 flops load at most once a slot (8 cycles) through a hold mux. In
the workload's activity 103 register groups with 1,904 flops change at
most once a slot (``scripts/load_rates.py``, a change rate, which is a
lower bound of the load rate). A flop's clock pin costs about 17 fJ a
cycle at the slow corner.

Measures and forecast
---------------------

The forecasts come from sign-off's power check on trial layouts at
133 MHz (run record power-1). The trials were laid out one after another,
so each line gives the step from the trial before it, and the steps do not
add up as independent savings.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Trial
     - Step
     - Standard cells
   * - release 3.1
     -
     - 57.54 mW
   * - 3.1 netlist, sizing recovery
     - cells with slack to spare sized down
     - 57.07 mW
   * - 3.1 netlist, ``sg13g2_buf_2`` leaves
     - leaf drivers, without the recovery
     - 53.80 mW
   * - the same with the recovery
     - both
     - 53.30 mW
   * - 4.0 netlist, ``sg13g2_buf_2`` leaves, recovery
     - 492 fine gates, hold muxes gone
     - 46.88 mW
   * - 4.0 netlist, ``sg13g2_buf_4`` leaves, recovery
     - stronger leaves for the insertion limit
     - 48.45 mW

So the fine gates take about 6.4 mW, the leaf drivers 3.7 mW as
``sg13g2_buf_2`` and about 2.1 mW as ``sg13g2_buf_4`` (some leaves are
already gone behind the gates), and the recovery about 0.5 mW. The last
trial is 9.1 mW, 15.8%, below release 3.1, against a bar of 8%.

The plan's own estimate was about 4 mW from gating and 1 to 2 mW from
sizing. Gating gave more, because the hold muxes and the leaf buffers that
the gates replace go too, and sizing gave less, because the timing ECO
already leaves few cells larger than they need be. The leaf drivers were
not in the plan. The breakdown showed them, and the builder had picked
``sg13g2_buf_8`` only to reach a slew of 92.5 ps at the registers, well
inside the limit.

Fine gates
----------

A register group that loads at most once a slot sits on gates of its own
(``hre_gated_register``). Each gate is an ``hre_clock_gate`` (the kit's
``sg13g2_slgcp_1``) with its test enable on ``scan_en``, so shift holds
every gate open as before. The enable of a gate is the group's load
condition alone, with no regional enable or other term that is implied
already, and the flops take ``d`` at every edge of their gated clock.
A wrong enable therefore changes what the ports see.

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 8 18

   * - Unit
     - Registers
     - Flops
     - Gates
     - Enable
   * - Front end, six DC removers
     - result, step, accumulator
     - 408
     - 102
     - sample, update, step valid
   * - Cancellers, H3 and H5
     - tap windows
     - 912
     - 228
     - shift
   * - Cancellers
     - read band, slot settings
     - 16
     - 6
     - slot start, first cycle
   * - LMS units
     - latest error sign, step and leak settings
     - 28
     - 10
     - error valid, step and leak load
   * - Output
     - age, delay-line pointers and write word
     - 49
     - 13
     - write slot, stream end, clear
   * - Combiner
     - replica captures, outputs
     - 112
     - 32
     - capture, finish
   * - Monitor
     - partial products, energy, power
     - 156
     - 43
     - output valid and its stages
   * - Sequencer
     - pending registers, plan, current, slot state, canceller plans and
       counts
     - 201
     - 58
     - register write to its address, boundary, load
   * - total
     -
     - 1,882
     - 492
     -

Registers that load in more cycles stay on the running clock: the read
registers of all nine RAMs, which load in every cycle, the FIR
accumulators and the pipeline stages. So do the registers of clk_adc and
clk_ring, the destinations of the crossings, whose structure the crossing
check reads, and single flops, whose gate would cost about as much as it
saves. No register is held in slots where it loads today: in the workload
every sample slot loads every canceller and update stage, and a missing
entry is known only after the slot's pairs have loaded.

A gate drives at most four flops. The gate has drive strength 1, and the
placer spreads a register's bits along the data path. With eight flops a
gate's output slew came to 0.24 ns at the slow corner at the median, which
would break the clock slew limit of 150 ps at the typical corner, while
with four it is 0.13 ns.

Gates at the leaves
-------------------

Each fine gate drives one leaf cluster in place of a leaf buffer, so it
costs only the difference between the gate's delay and a buffer's. The
tree builder sees a gate's clock pin as a sink with the gate's own delay
behind it, and drives it that much earlier. The gates of one group share
clock, enable and test enable, so any flop of the group may hang on any of
them. Before the tree is built, each group's flops are dealt out again to
its gates by place (the group is halved along its longer side, with flops
in proportion to gates), and each gate is put at the middle of its flops. A
cluster still wider than 60 um (width plus height), which happens only for
registers whose loads lie far apart, such as the LMS step settings and the
monitor's energy, is gathered at its flop nearest the middle, a place that
the spare plan already covers. Every flop keeps its register's enable.
Release 4.0 added or removed no gate. From release 4.1 a gate whose cluster
loads it beyond what the clock slew limit allows gets a copy with the same
clock, enable and test enable, and the two share the cluster's flops by
place (see Clock slew). The layout of release 4.1 has 381 copies, so 873
fine gates drive the leaves (run route-17).

Clock budget with the fine gates
--------------------------------

The trunk, the hub, the six regional gates and the branches are those of
release 3.0. Below them, the tree builder takes a fine gate's clock pin as
a sink with the gate's own delay behind it, and drives it from a buffer one
level up, about 0.2 to 0.25 ns ahead of its region's last register. The
tree of release 4.0 has 961 buffers against 1,137 in release 3.1, beside
its 492 fine gates.
Every figure below is late against early arrival with the constraints'
5% derates, as the clock report reads them on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, slow corner
     - Release 3.1
     - Release 4.0 (route-16)
     - Release 4.1 (route-17)
   * - insertion delay, limit 2.7 ns
     - 2.501 ns
     - 2.551 ns
     - 2.514 ns
   * - skew with the RAM clock pins, limit 0.6 ns
     - 0.430 ns
     - 0.424 ns
     - 0.428 ns
   * - RAM leads over their read registers, 0 to 0.2 ns
     - 0.06 to 0.14 ns
     - 0.04 to 0.11 ns
     - 0.07 to 0.10 ns
   * - fine gates, clock pin to the flops behind
     - none
     - 0.19 to 0.25 ns
     - 0.17 to 0.22 ns

The insertion limit binds, so the leaves keep ``sg13g2_buf_4``. With
``sg13g2_buf_2`` leaves a trial came to 2.697 ns, and a tighter skew target
for the region trees (0.10 ns) gave 2.742 ns because the trees grew deeper.
When the regions are aligned, a region's last pad is taken out again where
the region lands nearer the target without it; on one trial the H3 region
had landed 0.07 ns late with it (run record power-1).

A fine gate's enable is a register's load condition, and the gate takes it
about 0.25 ns earlier than the register's flops took it through the hold
mux in release 3.1. Some enables cross regions (``shift`` from the front
end into the tap windows, the slot start from the sequencer into the
cancellers, the error valid from the combiner into the LMS units). At
6.666 ns, within a region the logic has 6.666 - 0.25 (gate ahead of the
flops) - 0.22 (uncertainty) - 0.43 (clock to Q) - 0.2 (gate setup), about
5.6 ns. Across regions, from the latest register (2.62 ns) to the earliest
gate (1.92 ns), it has about 5.1 ns. Each load condition is a compare or a
flag of one or two levels of logic. A condition with less than 0.25 ns of
slack at 150 MHz in release 3.1 would fail now, so sign-off's setup and
gating checks at both grades cover it. The enables are timed with
propagated clocks and no exception, like those of the regional gates.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target, slow corner
     - 133 MHz
     - 150 MHz
   * - standard-cell part of sign-off's power, 8% below release 3.1
     - 52.93 mW at most
     - 59.35 mW at most
   * - ``power_mw``, not above release 3.1
     - 102.97 mW at most
     - 114.66 mW at most

The own power script's adapting and frozen standard-cell figures must
each come out lower than release 3.1's (60.48 and 45.08 mW at 133 MHz,
68.17 and 50.91 mW at 150 MHz), and idle at most 15% of the new full load,
both from that script. The fine gates lie behind the regional gates, so
the share of idle rises as the full load falls: with idle at release 3.1's
3.52 mW and a full load of 51 mW, about what the trials forecast for the
script's busier window, it would come to about 6.9%. Idle falls too,
because the sequencer's registers, which run in idle, are gated now, and
the script gives 4.6% at 133 MHz and 4.5% at 150 MHz on the released
layout (run record release-11).
Every other figure of release 3.1 holds at both grades. The two power bars
stand as goals in ``signoff/hre.toml`` and ``signoff/hre_150.toml``.

Hardening
=========

Release 4.1 keeps the RTL and the function at every port of release 4.0,
and closes what stood open when 4.0 was released. The testbench grows, the
six hub gates get a check of their own, the constraints limit the clock
slew, and the layout is built anew with a tree that meets that limit at
the slow corner.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Gate states
     - The state of each hub gate is given once (see Gate states), and the
       project's gate-state check counts the edges at each gate's output
       against it, on the RTL and on the netlists, at both periods. Sign-off's
       testbench cannot see inside the block, so this check runs beside it.
   * - Resets
     - The testbench releases the three resets in every order and together,
       at their minimum lengths, and judges the two cases at the edge of a
       reset (see Release order).
   * - Clock slew
     - 150 ps on every clock path in both modes (see Clock slew), met at the
       slow corner by fine-gate copies, a ``sg13g2_buf_8`` behind each hub
       gate and clock mux, and a buffered scan_clk line.
   * - Frozen power
     - The own power script takes its frozen state from a frozen workload
       run (below).

Frozen power
------------

Up to release 4.0 the own power script took its frozen state from the
freeze run, which drives its own stimulus and spans two band writes, so it
did not compare like for like with the adapting state. From release 4.1 the
testbench has a frozen workload run (``+test=workload_frozen``): the
workload's stimulus and settings, with both cancellers frozen once the
error power has settled (1,900 outputs in), and a frozen window from five
slots after the freeze to the last output. That window is busier than the
freeze run's, so its figures are higher, and the bar is stated from the
same window on the earlier builds.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Frozen standard-cell power, slow corner
     - 3.1, 133 MHz
     - 3.1, 150 MHz
     - 4.0, 133 MHz
     - 4.0, 150 MHz
   * - freeze run's window, as released
     - 45.08 mW
     - 50.91 mW
     - 36.53 mW
     - 41.24 mW
   * - frozen workload window
     - 49.64 mW
     - 55.93 mW
     - 40.93 mW
     - 46.06 mW

The frozen figure of release 4.1 must come out below release 3.1's on the
frozen workload window (49.64 and 55.93 mW), as 4.0's did on its own
window. The adapting figure must stay below release 3.1's (60.48 and
68.17 mW), and idle at most 15% of full load.

Targets
-------

Every target of release 4.0 holds at both grades: setup and hold at or
above 0 in both modes, insertion at most 2.7 ns, skew at most 0.6 ns with
the RAM clock pins, every RAM 0 to 0.2 ns ahead of its read registers, gate
enables timed with propagated clocks and no exception, the two power goals
of Power recovery, idle power, IR drop, utilization of 49.5% to 53.5%, the
outline, the LEF boundary of release 2.1, eight balanced scan chains, a
whole spare group within 150 um of every register, coverage and the mutant
bars. The fine-gate copies cost clock power, which the power goals must
still cover. Clock slew is held to 150 ps at every clock pin, every corner,
both modes and both grades, by the project's own check.
