========================
Hairstreak-HRE interface
========================

This is what the ports and registers of ``hre`` do, in enough detail to
build a testbench from. The arithmetic, pipeline and clocking behind it are
in "Hairstreak-HRE specification".

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock (see Clocks)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_adc``
     - in
     - 1
     -
     - forwarded ADC clock, exactly 8 clk_core periods, unknown phase
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - a word on ``adc_data`` in this cycle. A cycle with it low while the
       front end runs is a gap (see ADC input)
   * - ``adc_data``
     - in
     - 72
     - clk_adc
     - from bit 0: wanted I, wanted Q, H3 I, H3 Q, H5 I, H5 Q, each 12-bit
       two's complement
   * - ``dem_valid``
     - out
     - 1
     - clk_core
     - one-cycle pulse per output sample
   * - ``dem_i``, ``dem_q``
     - out
     - 14 each
     - clk_core
     - output sample, two's complement, LSB a quarter of the input LSB,
       held between pulses
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1 + 8
     - clk_ring
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1 + 8
     - clk_ring
     - ring bytes to the next node, ``ring_out_data`` is 0 while
       ``ring_out_valid`` is 0
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - both 0 in functional mode, both 1 in shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - chain outputs

Clocks
------

Release 3.0 comes in two speed grades, which differ only in the frequency
of clk_core and with it clk_adc. Both are one layout, signed off with
clk_core at 133 MHz and at 150 MHz. A part runs with clk_core at its
grade's frequency or slower, down to 100 MHz, and clk_adc always at exactly
one eighth of clk_core. The lowest clk_core comes from the register
crossing: a write in flight at a ring reset keeps its held word only
because the core takes it within four core cycles, before the next clk_ring
edge ("Hairstreak-HRE specification", Crossings). Releases 2.1 and earlier
are 133 MHz parts.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Clock
     - 133 MHz grade
     - 150 MHz grade
     - Rule
   * - ``clk_core``
     - 133 MHz (7.518 ns) at most, 100 MHz (10 ns) at least
     - 150 MHz (6.666 ns) at most, 100 MHz (10 ns) at least
     - signed off at the grade's frequency
   * - ``clk_adc``
     - clk_core / 8, 16.625 MHz (60.144 ns) at 133 MHz
     - clk_core / 8, 18.75 MHz (53.328 ns) at 150 MHz
     - exactly one eighth of clk_core's frequency, from the same reference,
       any phase
   * - ``clk_ring``
     - 20 MHz (50 ns) at most
     - 20 MHz (50 ns) at most
     - asynchronous to the others, no period shorter than 50 ns
   * - ``scan_clk``
     - up to 25 MHz (40 ns)
     - up to 25 MHz (40 ns)
     - shift only

clk_adc must keep the ratio of 8 exactly, because the FIFO is sized for
equal rates and only absorbs phase wander. At the ports both grades behave
the same when counted in core cycles: the latency of ``8D + 49 + phi``
cycles (see Latency), one output per 8 cycles, the error of sample ``n``
changing every coefficient used for sample ``n + 3``, and the register map
with REVISION reading 1. The port budgets in ns are the same in both
grades.

A time that follows from core cycles is given as the number of cycles times
the core period, with its figure at 133 MHz and at 150 MHz. A slower
clk_core makes it longer by the same factor. A rule with a clk_ring term is
given in clk_ring periods or in ns, never in core cycles, because clk_ring
does not follow the grade. A figure in ns takes clk_ring at its fastest,
50 ns, in both grades. The reset minimums count clk_adc and
clk_ring periods (see Resets). The handshake times between the ring and the
core also hold a few core cycles, and each is given for both grades.

REVISION does not tell the grade. It reads 1 in releases 2.1 and 3.0, since
3.0 keeps the register map of 2.1, and so it tells those releases from 2.0
and earlier. A top level that must know the grade of its part reads it from
its own identification.

Port timing
-----------

Budgets are at the slow corner and the same in both speed grades. ``dem_``
and ``ring_`` budgets are taken against the block's mean clock arrival, to
which the top level balances the receiving clock. ``adc_`` budgets are
taken against the clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget
   * - ``adc_valid``, ``adc_data``
     - clk_adc
     - input delay 24 ns max, 2 ns min
   * - ``dem_valid``, ``dem_i``, ``dem_q``
     - clk_core
     - output delay 3.4 ns
   * - ``ring_in_*``
     - clk_ring
     - input delay 22 ns
   * - ``ring_out_*``
     - clk_ring
     - output delay 20 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - clk_core
     - input and output delay 3.4 ns

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

``scan_out`` carries data only while shifting, and the top level must not
use it in ``func``. Its output budget holds for the chains that end on a
clk_core flop. A chain that ends on a clk_adc or clk_ring flop is timed in
``func`` as a static crossing to ``scan_out``, with no budget
("Hairstreak-HRE specification", Port paths).

ADC input
---------

Words are taken only while the front end is enabled and the writer has
acknowledged the enable. From then on the FIFO takes an entry in every
clk_adc cycle, and ``adc_valid`` tells whether that cycle carries a word.
``adc_data`` is ignored in a cycle with ``adc_valid`` low. At any other time,
in idle and in any reset included, both are ignored and nothing is counted
as an overflow. An entry that finds the FIFO full is dropped and sets
STATUS.fifo_overflow, which cannot happen while clk_adc stays at 8
clk_core periods.

``adc_valid`` may be low for any number of cycles while the front end runs,
also before the first word after a start. Such a gap changes neither the
latency nor the alignment of the outputs, and the front end keeps running
through it (STATUS.fe_running stays 1). After a gap the cancellers start
again as after a front-end restart. Counting the first word after the gap
as 0, they subtract their replicas again from word ``TAPS + 4`` (20) on and
adapt from word ``D + TAPS + 7`` on ("Hairstreak-HRE specification", Gaps in
the ADC stream).

A stream is the run of slots with a word from a start of the front end to
the next slot without one (a stop, an underflow, ``rst_adc_n`` or
``rst_core_n``). Every ``dem_valid`` pulse carries a word that the front
end took with ``adc_valid`` high in the current stream, exactly once, at
the latency given under Latency for the D in force. A slot whose word
would come from an earlier stream, would be a repeat or would be a gap
gives no pulse, and ``dem_i`` and ``dem_q`` hold through it.

Entries are numbered by the slot with a word that wrote them into the delay
line, so slots without a word take no number, and ``w(n)`` is the entry of
slot ``n``. Take a stream whose first slot is ``S0`` and a slot ``s`` of it
with ``D`` in force. Slot ``s`` reads ``w(s - D)`` when ``s - D`` is at
least ``S0`` and larger than ``s' - D'`` for every earlier slot ``s'`` of
the stream (each with its own ``D'``). It pulses when it reads an entry
whose ``adc_valid`` was high. Any other slot gives no pulse, which means
that ``dem_valid`` stays low in it, ``dem_i`` and ``dem_q`` hold, and the
error power is not updated.

The table gives the cases that follow from this rule.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Words affected
     - What the ports show
   * - Start of a stream, with ``S`` its first slot (after ``rst_core_n``,
       idle, ``rst_adc_n`` or an underflow)
     - none of the new stream
     - no pulse in slots ``S`` to ``S + D - 1``. Slot ``S + D`` carries
       ``w(S)``, the first of the stream, at the stated latency (no pulse
       if it is a gap), as long as D does not change in those slots.
   * - End of a stream by a stop, ``rst_adc_n`` or an underflow
     - the entries of the stream that had not come out, the last ``D``
       (fewer if it ends while a raised D waits)
     - never output. The slots already read still pulse, the last 20 core
       cycles after cycle 0 of the last slot with a word.
   * - Stop, CTRL.run = 0 in force from boundary ``S``
     - also every word taken after the one that slot ``S - 1`` read, both
       those in the FIFO at ``S`` and those written before the writer sees
       the enable fall
     - never output, because the next start flushes the FIFO
   * - ``rst_adc_n``
     - also the three or four entries in the FIFO that no slot has
       committed to read
     - never output
   * - ``rst_core_n``
     - every word in the FIFO, the delay line and the pipeline
     - never output
   * - D changed to ``D2`` in run, first used in slot ``S``, with ``w(m)``
       the oldest entry of the stream that no slot has read
     - the entries of slots ``m`` to ``S - D2 - 1``, when ``S - D2 > m``
     - If ``S - D2 >= m``, slot ``S`` carries ``w(S - D2)``. Otherwise
       slots ``S`` to ``m + D2 - 1`` give no pulse and slot ``m + D2``
       carries ``w(m)``, if D stays at ``D2`` until then. Each later slot
       ``s`` carries ``w(s - D2)`` until D changes again.
   * - D raised from ``D1`` to ``D2`` in steady state (``m = S - D1``)
     - none
     - no pulse in slots ``S`` to ``S + D2 - D1 - 1``. Slot
       ``S + D2 - D1`` carries ``w(S - D1)``, the word after the last one
       output.
   * - D lowered from ``D1`` to ``D2`` in steady state (``m = S - D1``)
     - the entries of slots ``S - D1`` to ``S - D2 - 1``
     - never output. Slot ``S`` carries ``w(S - D2)``.
   * - D changed in idle
     - none
     - the next stream starts as above with the new D. No word from before
       the stop comes out.
   * - Gap of ``g`` words in slots ``n`` to ``n + g - 1``
     - none
     - no pulse in slots ``n + D`` to ``n + g - 1 + D``. The gap slots
       themselves pulse for the words that they read.
   * - Overflow, with clk_adc off its ratio of 8
     - each entry that finds the FIFO full
     - never output, and STATUS.fifo_overflow is set

The rules combine. For example, with ``D = 24``, gap slots 100 and 101 and
D raised to 30 from slot 110, slots 110 to 115 give no pulse, slots 116 to
129 carry ``w(86)`` to ``w(99)``, slots 130 and 131 give no pulse for the
gap, and slot 132 carries ``w(102)``. Had D been lowered to 20 instead,
slot 110 would carry ``w(90)``, the words of slots 86 to 89 would never
come out, and slots 120 and 121 would give no pulse.

A change can also come while a raise is still silent or in the first ``D``
slots of a stream. With D raised from 24 to 30 at slot 110 and on to 40 at
slot 113 (``m = 86``), slots 110 to 125 give no pulse, slot 126 carries
``w(86)`` and slots 140 and 141 give no pulse for the gap. With D back to 24
at slot 113 instead, slot 113 carries ``w(89)`` and only the words of slots
86 to 88 are lost. A stream that starts at slot 0 with ``D = 30`` and has D
raised to 40 from slot 10 carries ``w(0)`` in slot 40. One that starts with
``D = 200`` carries ``w(0)`` in slot 100 when D is lowered to 100 from slot
50, and ``w(30)`` in slot 50 when D is lowered to 20 there, so that the
words of slots 0 to 29 are lost.

Release 1.0 behaved differently in three cases and gave pulses that 1.1
does not. After a stop, ``rst_adc_n`` or an underflow the entries that the
old stream had not output came out in the first ``D`` slots of the next
stream, later than the stated latency by the slots without a word between.
After ``rst_core_n`` the first ``D`` outputs were 0 with ``dem_valid``
high. A raised D, in steady state or changed in idle, output the entries of
slots ``S - D2`` to ``S - D1 - 1`` a second time in slots ``S`` to
``S + D2 - D1 - 1``. A lowered D in steady state lost the same words in both
releases. Release 1.0 also raised ``err_valid`` and updated the error power
in the slots where it gave those pulses, so ERRPOW after a start or a raise
of D differs between the releases, except after the first start that
follows ``rst_core_n``, where those pulses carried 0. The coefficients
never differ, because the LMS never uses the error of those slots.

Output
------

While the front end streams, ``dem_valid`` pulses for one core cycle in
every slot of 8 cycles that reads an entry under the rule of ADC input and
finds it present. A gap of ``g`` words therefore removes the pulses of the
``g`` slots that come ``D`` slots after it, while the gap slots themselves
still pulse for the entries that they read. ``dem_i`` and
``dem_q`` change only in the cycle of the pulse and hold in between. They
are 0 during and after a core reset until the first output. There is no
pulse while ``rst_core_n`` holds the core or during the coefficient clear.
From release 2.1 a pulse whose I or Q difference lay outside -8192 to 8191
before the saturation sets STATUS.clipped (see Clipped outputs).
After a stop, a reset of the ADC side or an underflow, the slots already
read still complete, so pulses can come up to 20 core cycles after cycle 0
of the last slot with a word. After that there is no pulse until the next
stream begins.

Register ring
=============

Frame format
------------

A frame is 6 bytes on consecutive clk_ring cycles with ``ring_in_valid``
high. Frames may follow each other with no gap.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Contents
   * - 0
     - header: bit 7 write (1) or read (0), bit 6 served, bits 5 to 0 hop
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

The node forwards every byte to ``ring_out`` two clk_ring cycles after it
arrives. A byte on ``ring_in`` in cycle ``n`` is sampled at the edge that
ends cycle ``n`` and is on ``ring_out`` in cycle ``n + 2``. The header and
data are changed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Incoming header
     - What the node does
   * - served = 1
     - forwards the frame unchanged
   * - served = 0, hop not 0
     - forwards the frame with hop decreased by 1
   * - served = 0, hop = 0, write
     - serves it: sets served, stores the data (as described below) and
       forwards the stored value in the data bytes
   * - served = 0, hop = 0, read
     - serves it: sets served and forwards, in the data bytes, the register
       value as described below

A write lands in the register file in the cycle after byte 5 arrives, at
the edge that ends cycle ``n + 1`` for byte 5 in cycle ``n``. A read
returns the value that the register holds at the edge that ends cycle
``n + 1`` for byte 1 in cycle ``n``.

For a write, each stored byte depends only on its own data byte, so it can
be forwarded before byte 5 arrives. Unused bits are stored and forwarded as
0. DELAY takes bits [7:0] of the data alone and clamps them to 8 to 200, so
it stores ``min(max(byte 2, 8), 200)`` and a write of ``0x105`` stores 8. A
write to a read-only or unused address changes nothing and forwards what a
read would return.

A gap in ``ring_in_valid`` ends a frame. If it comes before byte 5, nothing
is written, the bytes already received are forwarded as in a whole frame,
with the header and data changed as the table above gives, and the next
byte with ``ring_in_valid`` high is taken as a header.

Examples, with ``hre`` as the first node of the ring (bytes in hex):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Request
     - ``ring_in``
     - ``ring_out``
   * - read ID
     - 00 00 00 00 00 00
     - 40 00 31 45 52 48
   * - write DELAY = 150
     - 80 05 96 00 00 00
     - C0 05 96 00 00 00
   * - write DELAY = 250 (clamped)
     - 80 05 FA 00 00 00
     - C0 05 C8 00 00 00
   * - write DELAY = 0x105 (bits [7:0] clamped)
     - 80 05 05 01 00 00
     - C0 05 08 00 00 00
   * - read BAND, for the third node
     - 02 02 00 00 00 00
     - 01 02 00 00 00 00
   * - read REVISION, release 2.1 or 3.0
     - 00 0A 00 00 00 00
     - 40 0A 01 00 00 00

Registers
---------

Addresses 0x0B to 0xFF read 0 and ignore writes, and so does 0x0A up to
release 2.0. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 27 16 8 29

   * - Addr
     - Name
     - Bits
     - Reset
     - Access
     - Effect
   * - 0x00
     - ID
     - [31:0]
     - 32'h4852_4531
     - RO
     - block identifier ("HRE1")
   * - 0x01
     - CTRL
     - [0] run, [1] h3_en, [2] h5_en, [3] h3_freeze, [4] h5_freeze
     - 0
     - RW
     - run starts and stops the front end and output. A canceller is on
       when run, its enable and its mask bit for the band are all 1. Freeze
       stops its adaptation, and it still cancels with the stored set.
   * - 0x02
     - BAND
     - [4:0] LO band
     - 0
     - RW
     - selects the coefficient set of both cancellers and the mask bit
   * - 0x03
     - H3_MASK
     - [31:0], bit b allows H3 in band b
     - 32'hFFFF_FFFF
     - RW
     - H3 is off in a band whose bit is 0
   * - 0x04
     - H5_MASK
     - [31:0], bit b allows H5 in band b
     - 32'hFFFF_FFFF
     - RW
     - H5 is off in a band whose bit is 0
   * - 0x05
     - DELAY
     - [7:0] D, bits [7:0] of a write clamped to 8 to 200
     - 8
     - RW
     - delay of the wanted channel in ADC periods (slots with a word),
       gaps included
   * - 0x06
     - LMS
     - [3:0] mu, [12:8] leak
     - mu 10, leak 0
     - RW
     - step shift and leak shift of the update (leak 0 means no leak)
   * - 0x07
     - DC
     - [3:0] K
     - 10
     - RW
     - DC-removal shift (0 turns DC removal off and holds the estimates)
   * - 0x08
     - STATUS
     - [0] clear_busy, [1] fe_running, [2] h3_on, [3] h5_on,
       [4] fifo_overflow, [5] clipped (from release 2.1)
     - 0
     - RO
     - snapshot from the core. fe_running is 1 from the cycle before
       the first slot of a stream through its last slot with a word, gaps
       included, h3_on and h5_on while the canceller is on in
       the current slot, and fifo_overflow is sticky until ``rst_core_n`` or
       ``rst_adc_n`` (in idle, until the front end starts again, see
       Snapshot timing). clipped is sticky until the core takes a CTRL value,
       after a write of CTRL or the resend after ``rst_ring_n``, or until
       ``rst_core_n`` (see Clipped outputs), and reads 0 up to release 2.0.
   * - 0x09
     - ERRPOW
     - [31:0] error power P
     - 0
     - RO
     - snapshot from the core
   * - 0x0A
     - REVISION
     - [7:0] revision
     - 1
     - RO
     - release of the register map, 1 in releases 2.1 and 3.0, which have
       one map. The address reads 0 in release 2.0 and earlier. REVISION
       does not tell the speed grade (see Clocks).

Reads of CTRL to DC return the register file's value, which is the last
value written (as clamped), even before the core has applied it. ID and
REVISION are constants of the ring side and read the same in every reset
of the core. STATUS and ERRPOW return the latest snapshot from the core.
Both come from one snapshot, and a snapshot is at most 1 us old while both
domains run. While
the ring side sees the core in reset, and after a ring reset until the first
snapshot arrives, both read 0.

Snapshot timing
---------------

The core takes a snapshot of STATUS and ERRPOW at a clk_core edge ``C``,
from the values they hold in the cycle that ``C`` ends, and passes it to the
ring by a toggle handshake. The ring loads it at the fourth clk_ring edge
after ``C``, and the core takes the next snapshot at the third clk_core edge
after that clk_ring edge. A new one therefore arrives every three to four
clk_ring periods and two to three core cycles, 165 to 223 ns at 133 MHz and
163 to 220 ns at 150 MHz. A read
returns the snapshot loaded before the edge at which it takes its value
(the edge that ends cycle ``n + 1`` for byte 1 in cycle ``n``).

The resets move the exchange as follows. Edges are counted from the first
edge of the named clock after the reset's fall or rise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Snapshot
   * - ``rst_core_n`` falls
     - The core drops its request at once and overwrites its snapshot word
       with zeros at its first clk_core edge. A load at the first
       clk_ring edge still takes the word as it is at that moment, so a
       request in flight delivers the old snapshot only if its load comes
       before that clk_core edge. From the third clk_ring edge the ring
       holds 0.
   * - ``rst_core_n`` rises
     - The reset synchronizer lets the core run from the third clk_core
       edge, where the coefficient clear starts. That edge begins cycle 0
       of slot 0, so boundary 33 is the 267th edge. The first snapshot is taken
       at the fifth, with STATUS 0x01 (clear_busy) and ERRPOW 0, and the
       ring holds 0 until it loads it.
   * - ``rst_ring_n`` falls or rises
     - The ring holds 0 from the fall. After the rise the ring needs two
       clk_ring edges and the core two clk_core edges to see each other,
       and the exchange then starts again with a new snapshot.

STATUS.clipped (from release 2.1) is taken into the snapshot like the other
bits, from the flag in the cycle that ``C`` ends, so a snapshot shows every
set and clear made at the edges before ``C``. Around the resets it reads as
follows.

* ``rst_core_n`` clears the flag when it falls, together with every other
  core register. As for the other bits, only a snapshot loaded before the
  core's first edge in reset can still show it, and from the third clk_ring
  edge the ring holds 0. The first snapshot after the release reads STATUS
  0x01. The flag stays 0 until a clipped output after the reset, and none
  can come before the cancellers have adapted, because with the
  coefficients at 0 every output is ``4w``, and the DC removal limits ``w``
  to 12 bits, so ``4w`` stays within -8192 to 8188.
* ``rst_ring_n`` leaves the flag alone, apart from a CTRL value already on
  its way to the core when the reset falls, which may still be taken and
  clear it. The ring reads 0 from the fall until the first snapshot after
  the rise, and the snapshots until the resent CTRL reaches the core still
  show a flag set before the ring reset. The resend of the reset
  values after the rise clears it when CTRL reaches the core. CTRL is the
  first register resent, so that happens within 8 clk_ring periods of the
  rise (4 to see the release and one transfer of at most 4), and a read
  whose byte 1 is sampled 16 clk_ring periods (800 ns) or more after the
  rise shows it cleared (see Clipped outputs for the margins). If the core
  was streaming, the outputs that still follow the resent CTRL.run = 0 (see
  Idle entry and exit) can set it again.

STATUS.fifo_overflow reaches STATUS through a synchronizer on the front
end's gated clock. That clock stops in idle, so the bit keeps the value it
had when the front end stopped, also through a ``rst_adc_n`` in idle. It
clears when the clock starts again, at the slot boundary at which a write
of CTRL.run = 1 is planned (see Delivery to the core), and every snapshot
taken from the third clk_core edge after that boundary reads it as 0.

Delivery to the core
--------------------

Each of the seven core registers (CTRL to DC) has a dirty bit in the
register file, which a write sets, also when the value does not change. The
sender passes dirty registers to the core one at a time, lowest address
first, and clears a register's dirty bit when it takes the value. A
transfer takes three or four clk_ring periods in both grades, because the
core's part of it, five core cycles (37.6 ns at 133 MHz, 33.3 ns at
150 MHz, 50 ns at the lowest clk_core of 100 MHz), fits within one clk_ring
period. After a release that marks all seven registers they therefore reach
the core within 32 clk_ring periods (1.6 us), counting 4 periods for the
release to be seen. These figures follow from the synchronizer stages and
have not been measured.

The core takes a value into a pending copy. It is planned at the next slot
boundary outside the coefficient clear and in force one boundary later, so
it takes effect 1 to 2 slots after the core receives it. The plan samples
the pending copy as it was before the boundary edge, so a value that the
pending copy takes at a boundary edge itself (``cfg_valid`` high in cycle 7)
is planned at the boundary after. For example, a value taken at the edge
that ends cycle 3 of slot 40 is in force from slot 42, and one taken at the
edge that ends cycle 7 of slot 40 is planned at the end of slot 41 and in
force from slot 43.

With the sender free and no lower address dirty, a write whose byte 5 is
sampled at clk_ring edge ``W`` is sent at ``W + 2``. The core synchronizes
the request in three clk_core edges, raises cfg_valid at the fourth and
takes the value into the pending copy at the fifth. The slot boundaries are
the clk_core edges that end cycle 7 of a slot. ``dem_valid`` is high in
cycle 4, so a boundary falls at the fourth edge after the one that raises
``dem_valid``, and every eighth edge after it, until the next start moves
the slots. A start moves them so that the edge before its first slot is a
boundary like any other, where the planned values come in force and the
pending ones are planned, and it moves them only if its fill of 4
completes while CTRL.run = 1 is in force.

After ``rst_core_n`` is released, and after ``rst_ring_n`` is released,
every core register is marked dirty and sent again. The core therefore
always ends with the register file's values.

Clipped outputs
---------------

From release 2.1 STATUS.clipped shows that an output was saturated. The
core sets the flag at the clk_core edge that raises ``dem_valid`` for a word
whose I or Q difference, before the saturation to 14 bits, lay outside
-8192 to 8191, that is whenever the saturation changed the word. One part
is enough, and the flag is 1 from the cycle in which ``dem_valid`` is high.
A slot without a pulse never sets it, even where its value would have been
saturated. That covers the slots that the rule of ADC input keeps silent
(the first ``D`` slots of a stream, those after a raise of D, and those
whose entry is a gap) and everything during the clear. The flag stays set until the core
takes a CTRL value into its pending copy, at the fifth clk_core edge after
the send (see above), or until ``rst_core_n``. No other register write and
no read clears it.

Every ring write of CTRL is delivered, also one that writes the value CTRL
already holds, so firmware clears the flag by writing CTRL with its current
value, which it reads back from CTRL (a read returns the register file's
value). Such a write changes nothing else, and the stream goes on. After a
ring reset the register file holds its reset values, so firmware restores
its settings before it polls the flag again. The flag
runs on the free core clock, so the same write clears it in idle and in
gaps. A write that stops the block clears it as well, and the outputs that
still come after the stop (the last at ``8S+12``, see Idle entry and exit)
can set it again, so a read in idle shows whether the last outputs clipped.

A read shows the clear once the snapshot that it returns was taken after
the clearing edge. With byte 5 of the write sampled at clk_ring edge ``W``
and no other register on its way, the core clears the flag at most two
clk_ring periods and five core cycles after ``W``. The first snapshot taken
after that comes within four clk_ring periods and three core cycles, and
the ring loads it at most four clk_ring periods later. The ring therefore
holds it at most ten clk_ring periods and eight core cycles after ``W``:

.. code-block:: text

   10 x 50 + 8 x 7.518 = 560.1 ns at 133 MHz
   10 x 50 + 8 x 6.666 = 553.3 ns at 150 MHz

A read takes its value at the clk_ring edge after the one that samples its
byte 1, so a read whose byte 1 is sampled 11 or more clk_ring periods after
``W`` takes its value 600 ns or more after ``W`` and sees the clear. The
rule holds at every allowed clk_core, where the eight core cycles take at
most 80 ns. A clipped output after the clearing edge sets
the flag again and shows in the same way. While the resend after a reset is
still running, a transfer already on its way can hold CTRL back by up to 4
clk_ring periods, and the read then needs byte 1 at 15 periods or more.

Firmware finds the flag by reading REVISION first. A 0 at 0x0A means
release 2.0 or earlier, where STATUS bit 5 always reads 0 and says nothing
about the output. A 1 means release 2.1 or 3.0. For example, firmware
that polls the flag reads STATUS, and only where clipped reads 1 it acts on
it, reads CTRL, writes that value back, and sends its next read of STATUS
so that byte 1 comes 11 clk_ring periods or more after byte 5 of that
write.

A clear erases every clip between the snapshot that the last read returned
and the clearing edge. Firmware that writes CTRL only after it read
clipped as 1 loses nothing, because such clips fall in a period that it
already knows to have clipped. A CTRL write made for another reason, after
a read of 0 or with no read at all, can erase a clip that no read showed,
up to a few hundred nanoseconds of output (the snapshot's age, the frame
time and the time that the clear takes to reach the core).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Read, update and write of one coefficient pair
     - Slot ``s`` reads pair ``j`` in cycle ``8s+j+1`` and writes it in
       ``8s+j+5``, and slot ``s + 1`` reads it in ``8s+j+9``. A read and a
       write of one address never fall in one cycle, and slot ``s + 1``
       always reads the value that slot ``s`` wrote.
   * - Clear against the LMS
     - No slot carries a sample during the clear, so the LMS writes
       nothing. The clear ends with every coefficient of every band at 0,
       and its end restarts the contribution and adaptation counts of both
       cancellers.
   * - Clear against band, mask, freeze and other register writes
     - The writes wait and are planned at boundary 33 after the core
       reset, the boundary after the slot that follows the clear (slots 0
       to 31). If a register arrives twice during the clear the later value
       applies.
   * - Band, mask or freeze change against the slot in flight
     - The change is in force at boundary ``S``. Slot ``S - 1`` finishes
       with the old band, on state and freeze, and its last write (to the
       old band) is at ``8S+4``. Slot ``S`` reads the new band from
       ``8S+1``.
   * - Band and freeze, or band and D, applied at one boundary
     - All apply together. A band or D change restarts adaptation whatever
       else changes.
   * - Gap against a setting change
     - A band change, a change of D, a freeze or a turn-on or turn-off in
       force at a gap slot takes effect there as at any boundary, and a new
       D already selects the entry that the gap slot reads. The gap restarts
       both counts, so the first sample that a canceller runs after it
       counts 0 in both, whatever the change. Of several restart events
       before one sample the latest decides ("Hairstreak-HRE
       specification", Restart events).
   * - Delay line read and write
     - One write of the new wanted sample (``8s+3``) per slot with a word,
       sample or gap, and one read of ``w(s-D)`` (``8s+10``) in each of
       those slots whose entry is current. The addresses never match
       because D is 8 to 200 and the line holds 256 samples. A new D is in
       force from a boundary, and that slot reads ``w(s-D)`` with the new D,
       or gives no pulse while a raised D waits (see ADC input). The slot
       before it keeps the old D, although its read falls in cycle 2 of the
       new slot.
   * - Two ring writes to one register before it is sent
     - Only the later value is sent. The core never sees the earlier one.
   * - Ring write to a register whose transfer is in flight
     - The value in flight is applied, then the new value is sent and
       applied at a later boundary.
   * - Ring writes to different registers
     - They reach the core in address order, not in the order written. They
       may take effect at one boundary or at different ones. A controller
       that needs two changes to act together must stop the canceller (or
       CTRL.run) around them.
   * - Ring read and write of one register
     - A read whose byte 1 arrives after a write's byte 5 returns the new
       value.
   * - CTRL clearing STATUS.clipped against a clipped word (from release
       2.1)
     - The clear acts at the edge at which the core takes the CTRL value
       into its pending copy, and the word sets the flag at the edge that
       raises its ``dem_valid``. At one edge the word wins and the flag stays
       set and the clip shows in the next snapshot. A word one edge before
       the clear is cleared,
       and one at the edge after sets the flag again.
   * - Ring write during ``rst_core_n``
     - The register file takes it, and the resend after the release
       delivers it.
   * - Resend against the clear after ``rst_core_n``
     - Registers that arrive during the clear apply together at its end,
       the rest at later boundaries. Until the last one has arrived the core
       may run with reset values for the registers still to come.
   * - Reset of either side of a crossing during a transfer
     - A register transfer is applied whole or not at all, and any that is
       lost is covered by the resend. A write already in flight when the
       ring resets may still be applied with its held value, before the
       resend of the reset values. A FIFO word is read once or discarded,
       and never replayed. Apart from that in-flight write, no transfer is
       taken from a side in reset.
   * - CTRL.run set again before the stop has completed
     - The start waits until the writer has acknowledged the stop and the
       FIFO is flushed, then starts at the fixed fill.

Resets
======

Each reset may be asserted at any time, asynchronously. It must be held at
least for the length below, which covers every clock, pipeline and
handshake that it must clear. Each minimum counts periods of clk_adc or
clk_ring, the slowest clock that must see the reset. ``rst_core_n`` must be
seen by both, so its minimum is four periods of the slower of the two: four
clk_adc periods with clk_ring at 50 ns in both grades, four clk_ring
periods where clk_ring is slower than clk_adc. Both grow with a slower
clock. Edges are counted from the first edge of the named clock that meets
the reset synchronizer's recovery time after the rise. A rise within the
synchronizer's recovery and removal window of an edge may be taken at that
edge or at the next, so a count that starts there may be one edge early,
and a header that arrives on the second edge may then be served.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum
     - Seen at the ports during it
     - First transfer after it
   * - ``rst_core_n``
     - four periods of the slower of clk_adc and clk_ring, 240.6 ns at
       133 MHz and 213.3 ns at 150 MHz with clk_ring at 20 MHz
     - ``dem_valid``, ``dem_i`` and ``dem_q`` are 0. ADC words are ignored.
       The ring forwards frames, register writes are stored, and STATUS and
       ERRPOW read 0.
     - The clear (256 core cycles, 1.92 us at 133 MHz, 1.71 us at
       150 MHz) runs, and then, with CTRL.run at 1, the front end starts.
       ADC words are taken from the enable handshake on. The first ``D``
       slots give no pulse, and the first pulse carries the first word at
       the stated latency.
   * - ``rst_adc_n``
     - four clk_adc periods, 240.6 ns at 133 MHz, 213.3 ns at 150 MHz
     - ADC words are ignored, and the entries in the FIFO that no slot has
       committed to read are discarded. The slots already read complete, so
       ``dem_valid`` can pulse up to three times more, the last 20 core
       cycles after cycle 0 of the last slot with a word, and the error
       power and coefficients take their updates. After that every
       coefficient, window, DC estimate and the error power hold.
     - ADC words are taken from the enable handshake on, and each comes out
       at the stated latency. With the enable high at the rise (CTRL.run = 1
       in force and no stop completing), the first entry is the one sampled
       at the sixth clk_adc edge after the rise, whether or not the core was
       streaming. The entries still in the delay line at the reset
       never come out, and the first ``D`` slots of the new stream give no
       pulse.
   * - ``rst_ring_n``
     - four clk_ring periods, 200 ns
     - ``ring_out_valid`` is 0 and ``ring_in`` is ignored. The core keeps
       its settings and takes no register writes, apart from one already in
       flight.
     - A frame whose header arrives on the third clk_ring edge after the
       rise, or later, is served. A byte sampled at an earlier edge is
       ignored. From the third edge on, the first byte with
       ``ring_in_valid`` high is taken as a header, so a frame must not
       start before that edge. The resend of the reset values sets
       CTRL.run to 0, so the core drains to idle. From release 2.1 it also
       clears STATUS.clipped (see Snapshot timing).

When several resets overlap, the block behaves as for each of them, and the
last release starts the sequence of the slowest. Coefficients survive every
reset except ``rst_core_n``.

Every output is 0 from the fall of its reset: ``dem_valid``, ``dem_i`` and
``dem_q`` with ``rst_core_n``, ``ring_out_valid`` and ``ring_out_data``
with ``rst_ring_n``. The registers take the reset values of the table
under Registers from the fall of ``rst_ring_n``, and STATUS and ERRPOW read
0 as given under Snapshot timing.

Idle entry and exit
===================

Idle entry is a write of CTRL.run = 0. It is in force from boundary ``S``,
1 to 2 slots after the core receives it, and no slot carries a word from
``S`` on. The outputs of slots already read still appear, the last
``dem_valid`` at ``8S+12``. The writer takes words until it sees the enable
fall, a few clk_adc periods later, and the words after the one that slot
``S - 1`` read never come out (see ADC input). Once
the regions have drained every clock gate closes and STATUS shows
fe_running, h3_on and h5_on at 0.

Idle exit is a write of CTRL.run = 1. The front end goes through its start
(enable handshake, flush, a fill of 4 entries counted whether ``adc_valid``
is high or low, ``fe_start``). Its first entry is the one sampled at the
fourth to sixth clk_adc edge after the boundary at which CTRL.run = 1 is in
force, later while a stop completes. The first ``D`` slots give no pulse, and
every new word comes out at the stated latency. No word taken before the
stop comes out, whether or not D changed in idle (see ADC input). The first
sample is a front-end restart, so the cancellers
contribute after ``TAPS + 4`` samples and adapt after ``D + TAPS + 7``.
The latency is the same after every exit, within one core cycle, whatever
the phase of clk_adc.

Latency
=======

The latency from the clk_adc edge that takes a word with ``adc_valid`` high
to the clk_core edge that raises ``dem_valid`` for the output whose wanted
term is that word is

.. code-block:: text

   8D + 49 + phi clk_core cycles, or one cycle more,  =  D + 6 samples

at every setting of D. ``phi`` (0 < phi <= 1) is the fixed phase from a
clk_adc edge to the next clk_core edge, in core cycles, and the extra cycle
comes when the pointer synchronizer resolves late at a start. For a given
phase the latency therefore takes one of two values a cycle apart, and it is
the same after every start. It holds for every pulse, whatever gaps the ADC
stream has, because a gap keeps its slots in the delay line (see ADC input).
D is the one in force in the slot of the pulse. The testbench's workload run
measures it at every start. A simulation of the current RTL measured
``8D + 49.28`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 24 24

   * - D
     - Core cycles
     - Samples
     - Time at 133 MHz
     - Time at 150 MHz
   * - 8
     - more than 113, at most 115
     - 14
     - 0.850 to 0.865 us
     - 0.753 to 0.767 us
   * - 100
     - more than 849, at most 851
     - 106
     - 6.383 to 6.398 us
     - 5.659 to 5.673 us
   * - 200
     - more than 1,649, at most 1,651
     - 206
     - 12.397 to 12.412 us
     - 10.992 to 11.006 us

For other values of D the figure follows from the formula.
