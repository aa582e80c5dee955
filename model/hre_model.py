#!/usr/bin/env python3
"""Bit-exact slot-level reference model of the Hairstreak-HRE datapath.

One step() is one slot that carries a word. It takes the 72-bit ADC word, or
None for a gap slot (a word with adc_valid low), and returns (dem_i, dem_q) as
signed integers, or None when the slot raises no dem_valid (CTRL.run is 0, or
the delay-line entry D slots back is missing or, from release 1.1, not of the
current stream). A configure() call acts from the next step, like a write
applied at the slot boundary before that slot. fe_restart() stands for a slot
without a word while running, and reset() for a core reset with its clear.
HreModel(release="1.0") keeps the output rule of release 1.0, for its own bench, and
release "1.1" stands for 2.0 as well. Release 2.1 adds STATUS.clipped and REVISION.

Choices made where the working rules leave room:
- A write that leaves a field at its old value (same band, same D) is no restart event.
- DELAY takes bits [7:0] of the written value and clamps them to 8..200.
- The LMS terms re and im are kept exact, so +4096 (xi = xq = -2048, both signs negative) needs a 14th bit.
- The first sample after a restart event, in sample order, counts 0.
- Every write that takes a canceller from off to on is a turn-on event, even with no sample while it was off.
- A rising CTRL.run is an FE restart, and a step while run is 0 drops the word and changes nothing.
- An FE restart holds the DC estimates, the windows, the delay line and its write pointer.
- A core reset zeroes every datapath state and keeps the register file, which the ring resends.
- A ring reset returns the register file to its reset values, which then reach the core as writes.
- A canceller's window holds while it is off, which no output shows because contribute waits TAPS+4 samples.
- STATUS reads fe_running as CTRL.run, and clear_busy and fifo_overflow as 0, since the model has no cycles.
- A slot without an output keeps the latest error sign, as the RTL's sign registers do. No slot that adapts
  can use it, because the gap, start or change of D behind it restarted the counts.
- Release 1.1 counts the stream age in slots with a word. An FE restart (a rising run included) and a core
  reset stand for the slots without a word that end a stream, and set it to 0.
- STATUS.clipped (2.1) is set by an output that the saturation changed, in I or Q, and cleared by every write
  of CTRL, also one of the value it holds. The write clears it at once and the next step's output can set it
  again, so a clip and a clear in the same step leave it set. A slot without an output never sets it.
"""

import argparse
import sys

ID_VALUE = 0x48524531
REVISION_VALUE = 1
STATUS_CLIPPED = 0x20

ADDRESSES = {
    "ID": 0x00,
    "CTRL": 0x01,
    "BAND": 0x02,
    "H3_MASK": 0x03,
    "H5_MASK": 0x04,
    "DELAY": 0x05,
    "LMS": 0x06,
    "DC": 0x07,
    "STATUS": 0x08,
    "ERRPOW": 0x09,
    "REVISION": 0x0A,
}

FIELD_MASKS = {
    0x01: 0x1F,
    0x02: 0x1F,
    0x03: 0xFFFFFFFF,
    0x04: 0xFFFFFFFF,
    0x05: 0xFF,
    0x06: 0x1F0F,
    0x07: 0x0F,
}

RESET_VALUES = {
    0x01: 0x00,
    0x02: 0x00,
    0x03: 0xFFFFFFFF,
    0x04: 0xFFFFFFFF,
    0x05: 8,
    0x06: 10,
    0x07: 10,
}

CTRL_RUN = 0x01
CTRL_ENABLE = (0x02, 0x04)
CTRL_FREEZE = (0x08, 0x10)

BAND_SETS = 32
DELAY_WORDS = 256
DELAY_MIN = 8
DELAY_MAX = 200

RELEASES = ("1.0", "1.1", "2.1")


def address_of(register):
    if isinstance(register, str):
        return ADDRESSES[register.upper()]
    return register


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def dc_remove(x, acc, shift):
    if shift == 0:
        return x, acc
    mean = acc >> 16
    y = saturate(x - mean, 12)
    return y, saturate(acc + (y << (16 - shift)), 28)


def lms_terms(xi, xq, sign_i, sign_q):
    re = (-xi if sign_i else xi) + (-xq if sign_q else xq)
    im = (-xi if sign_q else xi) - (-xq if sign_i else xq)
    return re, im


def lms_update(acc, term, mu, leak):
    step = (term << 16) >> mu
    leak_term = 0 if leak == 0 else acc >> leak
    return saturate(acc - leak_term + step, 32)


def coefficient(acc):
    return acc >> 18


def combine(wanted, contribution_h3, contribution_h5):
    return saturate((wanted << 2) - contribution_h3 - contribution_h5, 14)


def power_update(power, error_i, error_q):
    energy = error_i * error_i + error_q * error_q
    return (power - (power >> 8) + (energy >> 4)) & 0xFFFFFFFF


def unpack_adc(word):
    return [to_signed(word >> (12 * index), 12) for index in range(6)]


def pack_adc(streams):
    word = 0
    for index, value in enumerate(streams):
        word |= (value & 0xFFF) << (12 * index)
    return word


def pack_dem(dem_i, dem_q):
    return ((dem_q & 0x3FFF) << 14) | (dem_i & 0x3FFF)


def unpack_dem(word):
    return to_signed(word, 14), to_signed(word >> 14, 14)


class Canceller:

    def __init__(self, taps):
        self.taps = taps
        self.on = False
        self.clear()

    def clear(self):
        self.window = [(0, 0)] * (self.taps + 4)
        self.accumulators = [[[0, 0] for _ in range(self.taps)] for _ in range(BAND_SETS)]
        self.adapt_count = 0
        self.contribute_count = 0
        self.adapt_event = True
        self.contribute_event = True

    def restart(self, contribute_too):
        self.adapt_event = True
        if contribute_too:
            self.contribute_event = True

    def count(self):
        self.adapt_count = 0 if self.adapt_event else self.adapt_count + 1
        self.contribute_count = 0 if self.contribute_event else self.contribute_count + 1
        self.adapt_event = False
        self.contribute_event = False

    def run_slot(self, x, band, adapt, sign, mu, leak):
        self.window = [x] + self.window[:-1]
        taps = self.accumulators[band]

        # update, then multiply by the new value
        if adapt:
            for k in range(self.taps):
                xi, xq = self.window[k + 3]
                re, im = lms_terms(xi, xq, sign[0], sign[1])
                taps[k][0] = lms_update(taps[k][0], re, mu, leak)
                taps[k][1] = lms_update(taps[k][1], im, mu, leak)

        # replica
        sum_i = 0
        sum_q = 0
        for k in range(self.taps):
            ci = coefficient(taps[k][0])
            cq = coefficient(taps[k][1])
            xi, xq = self.window[k]
            sum_i += ci * xi - cq * xq
            sum_q += ci * xq + cq * xi
        return sum_i, sum_q


class HreModel:

    def __init__(self, taps=16, release="2.1"):
        if taps % 2 or not 12 <= taps <= 16:
            raise ValueError("TAPS must be even, 12 to 16")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.taps = taps
        self.release = release
        self.registers = dict(RESET_VALUES)
        self.cancellers = [Canceller(taps), Canceller(taps)]
        self.reset()

    # register access

    @property
    def run(self):
        return bool(self.registers[0x01] & CTRL_RUN)

    @property
    def band(self):
        return self.registers[0x02]

    @property
    def delay(self):
        return self.registers[0x05]

    def canceller_on(self, index):
        ctrl = self.registers[0x01]
        mask = self.registers[0x03 + index]
        return bool(ctrl & CTRL_RUN and ctrl & CTRL_ENABLE[index] and mask >> self.band & 1)

    def configure(self, register, value):
        address = address_of(register)
        if address not in FIELD_MASKS:
            return
        value &= FIELD_MASKS[address]
        if address == 0x05:
            value = max(DELAY_MIN, min(DELAY_MAX, value))
        old = self.registers[address]
        was_running = self.run
        self.registers[address] = value
        if address == 0x01:
            self.clipped = False

        if address == 0x01 and self.run and not was_running:
            self.fe_restart()
        if address in (0x02, 0x05) and value != old:
            for canceller in self.cancellers:
                canceller.restart(contribute_too=False)
        self._follow_on_state()

    def read(self, register):
        address = address_of(register)
        if address == 0x00:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == 0x08:
            status = 0x02 if self.run else 0
            status |= 0x04 if self.cancellers[0].on else 0
            status |= 0x08 if self.cancellers[1].on else 0
            if self.release == "2.1" and self.clipped:
                status |= STATUS_CLIPPED
            return status
        if address == 0x09:
            return self.error_power
        if address == 0x0A and self.release == "2.1":
            return REVISION_VALUE
        return 0

    def _follow_on_state(self):
        for index, canceller in enumerate(self.cancellers):
            on = self.canceller_on(index)
            if on and not canceller.on:
                canceller.restart(contribute_too=True)
            canceller.on = on

    # restarts and resets

    def fe_restart(self):
        self.stream_age = 0
        for canceller in self.cancellers:
            canceller.restart(contribute_too=True)

    def reset(self, core=True, ring=False):
        if ring:
            for address, value in RESET_VALUES.items():
                self.configure(address, value)
        if not core:
            return
        self.dc_accumulators = [0] * 6
        self.delay_ram = [(0, 0)] * DELAY_WORDS
        self.slots_written = 0
        self.stream_age = 0
        self.current = True
        self.error_power = 0
        self.combiner_saturations = 0
        self.clipped = False
        self.signs = [(0, 0)] * 3
        self.trace = {}
        for canceller in self.cancellers:
            canceller.clear()
            canceller.on = False
        self._follow_on_state()

    # one slot with a word

    def step(self, word):
        if not self.run:
            return None
        if word is None:
            return self._gap_slot()

        # DC removal
        shift = self.registers[0x07]
        streams = []
        for index, x in enumerate(unpack_adc(word)):
            y, self.dc_accumulators[index] = dc_remove(x, self.dc_accumulators[index], shift)
            streams.append(y)
        x_wanted = (streams[0], streams[1])
        references = ((streams[2], streams[3]), (streams[4], streams[5]))

        # cancellers
        ctrl = self.registers[0x01]
        mu = self.registers[0x06] & 0x0F
        leak = self.registers[0x06] >> 8
        adapt_after = self.delay + self.taps + 7
        sign = self.signs[0]
        contributions = []
        flags = []
        for index, canceller in enumerate(self.cancellers):
            canceller.count()
            if not canceller.on:
                contributions.append((0, 0))
                flags.append((False, False))
                continue
            adapt = not ctrl & CTRL_FREEZE[index] and canceller.adapt_count >= adapt_after
            contribute = canceller.contribute_count >= self.taps + 4
            sum_i, sum_q = canceller.run_slot(references[index], self.band, adapt, sign, mu, leak)
            if contribute:
                contributions.append((sum_i >> 11, sum_q >> 11))
            else:
                contributions.append((0, 0))
            flags.append((adapt, contribute))

        wanted = self._advance_delay_line(x_wanted)
        output = self._combine(wanted, contributions)
        self.trace = {
            "gap": False,
            "x": streams,
            "wanted": wanted,
            "contributions": contributions,
            "flags": flags,
            "sign": sign,
            "current": self.current,
        }
        return output

    def _gap_slot(self):
        # the first sample after a gap slot restarts both counts, as after an FE restart
        for canceller in self.cancellers:
            canceller.restart(contribute_too=True)

        sign = self.signs[0]
        contributions = [(0, 0), (0, 0)]
        wanted = self._advance_delay_line(None)
        output = self._combine(wanted, contributions)
        self.trace = {
            "gap": True,
            "x": None,
            "wanted": wanted,
            "contributions": contributions,
            "flags": [(False, False), (False, False)],
            "sign": sign,
            "current": self.current,
        }
        return output

    def _advance_delay_line(self, entry):
        # a gap slot writes None, the missing entry
        source = self.slots_written - self.delay
        wanted = self.delay_ram[source % DELAY_WORDS] if source >= 0 else (0, 0)
        self.delay_ram[self.slots_written % DELAY_WORDS] = entry
        self.slots_written += 1
        self.current = True

        # An entry older than the stream, or one already read under a smaller D, is stale and reads as missing
        if self.release != "1.0":
            self.current = self.delay <= self.stream_age
            self.stream_age = self.delay if self.current else self.stream_age + 1
            if not self.current:
                return None
        return wanted

    def _combine(self, wanted, contributions):
        if wanted is None:
            self.signs = self.signs[1:] + [self.signs[-1]]
            return None

        before = [(wanted[part] << 2) - contributions[0][part] - contributions[1][part] for part in (0, 1)]
        dem_i = combine(wanted[0], contributions[0][0], contributions[1][0])
        dem_q = combine(wanted[1], contributions[0][1], contributions[1][1])
        if (dem_i, dem_q) != tuple(before):
            self.combiner_saturations += 1
            self.clipped = True
        self.error_power = power_update(self.error_power, dem_i, dem_q)
        self.signs = self.signs[1:] + [(dem_i < 0, dem_q < 0)]
        return dem_i, dem_q


def replay(words, actions=None, taps=16, release="2.1"):
    """Run words through a fresh model, None being a gap slot; actions maps a slot
    index to a list of ("write", register, value), ("restart",) or
    ("reset", core, ring), applied before that slot."""
    model = HreModel(taps, release)
    actions = actions or {}
    outputs = []
    for index, word in enumerate(words):
        for action in actions.get(index, []):
            if action[0] == "write":
                model.configure(action[1], action[2])
            elif action[0] == "restart":
                model.fe_restart()
            elif action[0] == "reset":
                model.reset(core=action[1], ring=action[2])
            else:
                raise ValueError(f"unknown action {action[0]}")
        outputs.append(model.step(word))
    return model, outputs


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay ADC words through the model and print dem words.")
    parser.add_argument("adc_hex")
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--release", choices=RELEASES, default="2.1")
    parser.add_argument("--write", action="append", default=[], metavar="INDEX:REGISTER=VALUE")
    parser.add_argument("--restart", action="append", default=[], type=int, metavar="INDEX")
    arguments = parser.parse_args(argv)

    actions = {}
    for text in arguments.write:
        index, assignment = text.split(":", 1)
        register, value = assignment.split("=", 1)
        register = int(register, 0) if register[0].isdigit() else register
        actions.setdefault(int(index), []).append(("write", register, int(value, 0)))
    for index in arguments.restart:
        actions.setdefault(index, []).append(("restart",))

    _, outputs = replay(read_hex(arguments.adc_hex), actions, arguments.taps, arguments.release)
    for output in outputs:
        if output is not None:
            print(f"{pack_dem(*output):07x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
