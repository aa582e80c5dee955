#!/usr/bin/env python3
"""Self-checks of the reference model"""

import copy
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import hre_model
from hre_model import HreModel, pack_adc


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def plain_model(taps=16, ctrl=0x01, delay=8, lms=10, release="1.1"):
    model = HreModel(taps, release)
    model.configure("DC", 0)
    model.configure("DELAY", delay)
    model.configure("LMS", lms)
    model.configure("CTRL", ctrl)
    return model


def workload_run(words, release):
    model = HreModel(16, release)
    for register, value in gen_vectors.CONFIGURATION:
        model.configure(register, value)
    return [model.step(word) for word in words]


def workload_model(samples):
    words, _ = gen_vectors.make_workload()
    model, outputs = gen_vectors.run_workload(words[:samples], 16)
    return model, words, outputs


def snapshot(model, index, band):
    return [list(pair) for pair in model.cancellers[index].accumulators[band]]


def held_state(model):
    return copy.deepcopy((model.dc_accumulators,
                          [canceller.window for canceller in model.cancellers],
                          [canceller.accumulators for canceller in model.cancellers]))


def tagged_word(tag):
    return pack_adc([tag & 0x7FF, tag >> 11, 0, 0, 0, 0])


def tag_of(output):
    return (output[0] >> 2) | (output[1] >> 2) << 11


def gapped_slots(generator, samples, gap_first):
    # every gap length from 1 to 8 three times, at random points
    lengths = list(range(1, 9)) * 3
    generator.shuffle(lengths)
    slots = []
    if gap_first:
        slots += [None] * lengths.pop()
    tag = 1
    while tag <= samples:
        for _ in range(generator.randrange(1, 60)):
            slots.append(tag)
            tag += 1
        if lengths:
            slots += [None] * lengths.pop()
    return slots


class StreamOracle:
    """Which entry each slot with a word may output, from slot indices alone"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = {}
        self.slot = 0
        self.interrupt()

    def interrupt(self):
        self.furthest = self.slot - 1

    # a slot reads its entry only when it lies further on than every entry that an earlier slot of the stream aimed at
    def step(self, tag, delay):
        source = self.slot - delay
        self.entries[self.slot] = tag
        self.slot += 1
        if source <= self.furthest:
            return None
        self.furthest = source
        return self.entries[source]


def run_scenario(events, delay, release="1.1"):
    """events: tags (None for a gap), ("delay", D), "restart", "stop", ("idle_delay", D) or "reset".
    Returns the model, one record per slot with a word (its index, the tag written, D, the output's tag and the
    oracle's) and the stream age after each of those slots."""
    model = plain_model(delay=delay, release=release)
    oracle = StreamOracle()
    records = []
    ages = []
    for event in events:
        if event == "restart":
            model.fe_restart()
            oracle.interrupt()
        elif event == "stop":
            model.configure("CTRL", 0x00)
            expect(model.step(tagged_word(4000)) is None, "a word taken in idle gave an output")
            model.configure("CTRL", 0x01)
            oracle.interrupt()
        elif event == "reset":
            model.reset()
            oracle.reset()
        elif isinstance(event, tuple) and event[0] in ("delay", "idle_delay"):
            if event[0] == "idle_delay":
                model.configure("CTRL", 0x00)
            model.configure("DELAY", event[1])
            if event[0] == "idle_delay":
                model.configure("CTRL", 0x01)
                oracle.interrupt()
        else:
            power = model.error_power
            output = model.step(None if event is None else tagged_word(event))
            if output is None:
                expect(model.error_power == power, f"error power moved in slot {oracle.slot} without an output")
            expected = oracle.step(event, model.delay)
            records.append((len(records), event, model.delay, None if output is None else tag_of(output),
                            expected))
            ages.append(model.stream_age)
    return model, records, ages


def check_current_stream(records, where):
    # the rule as the demodulator sees it: a present word of the current stream, once, D slots after its own
    written = {slot: tag for slot, tag, _, _, _ in records}
    seen = set()
    for slot, _, delay, output, expected in records:
        expect(output == expected, f"{where}, slot {slot}: output {output}, expected {expected}")
        if output is None:
            continue
        expect(output not in seen, f"{where}, slot {slot}: word {output} given a second time")
        expect(written.get(slot - delay) == output, f"{where}, slot {slot}: word {output} is not from {delay} slots back")
        seen.add(output)


def test_arithmetic_by_hand():
    expect(hre_model.lms_terms(100, -50, 0, 1) == (150, -50), "re, im of (100, -50) with signs (+, -)")
    expect(hre_model.lms_terms(-2048, -2048, 1, 1) == (4096, 0), "re, im at the corner (-2048, -2048)")
    expect(hre_model.lms_update(1_000_000, 150, 8, 4) == 975_900, "leak 4 and mu 8 on a positive value")
    expect(hre_model.lms_update(-1_000_001, -50, 8, 4) == -950_300, "leak rounds toward minus infinity")
    expect(hre_model.lms_update(5_000, 150, 15, 0) == 5_300, "mu 15 with no leak")
    expect(hre_model.lms_update(-1, 0, 0, 31) == 0, "leak 31 on -1")
    expect(hre_model.lms_update(2**31 - 100, 4096, 0, 0) == 2**31 - 1, "accumulator saturates high")
    expect(hre_model.lms_update(-2**31, -4096, 0, 0) == -2**31, "accumulator saturates low")
    expect(hre_model.coefficient(-2**31) == -8192, "coefficient is bits [31:18]")
    expect(hre_model.coefficient(2**18 - 1) == 0, "coefficient truncates")
    expect(hre_model.power_update(0, 100, -200) == 3125, "first error power step")
    expect(hre_model.power_update(3125, 100, -200) == 6238, "second error power step")
    expect(hre_model.unpack_adc(pack_adc([1, -1, 2047, -2048, 5, -6])) == [1, -1, 2047, -2048, 5, -6],
           "ADC word packing")
    expect(pack_adc([1, 0, 0, 0, 0, 0]) == 1 and pack_adc([0] * 5 + [-1]) == 0xFFF << 60, "ADC field order")
    expect(hre_model.pack_dem(-1, 1) == 0x0007FFF, "dem word packing")


def test_saturation_limits():
    expect(hre_model.combine(2047, -3, 0) == 8191, "8191 passes")
    expect(hre_model.combine(2047, -4, 0) == 8191, "8192 saturates to 8191")
    expect(hre_model.combine(-2048, 0, 0) == -8192, "-8192 passes")
    expect(hre_model.combine(-2048, 0, 1) == -8192, "-8193 saturates to -8192")

    # frozen full-scale tap 0 drives both limits through the model
    for coefficient, wanted, limit in ((-8192, 2047, 8191), (8191, -2048, -8192)):
        model = plain_model(ctrl=0x0B)
        model.cancellers[0].accumulators[0][0][0] = coefficient << 18
        word = pack_adc([wanted, 0, 2047, 0, 0, 0])
        outputs = [model.step(word) for _ in range(30)]
        expect(outputs[10] == (wanted * 4, 0), f"no replica before the window fills, got {outputs[10]}")
        expect(outputs[25][0] == limit, f"output {outputs[25]} should sit at {limit}")
        expect(model.combiner_saturations == 10, f"{model.combiner_saturations} saturations, expected 10")


def frozen_tap(release, reference_on_q=False):
    # H3 tap 0 frozen at -8192, so the replica is -8188 on the part that carries the reference
    model = plain_model(ctrl=0x0B, release=release)
    model.cancellers[0].accumulators[0][0][0] = -8192 << 18
    model.reference = (0, 2047) if reference_on_q else (2047, 0)
    for _ in range(30):
        feed(model)
    return model


def feed(model, wanted_i=0, wanted_q=0):
    return model.step(pack_adc([wanted_i, wanted_q, *model.reference, 0, 0]))


def shown(model, wanted_i=0, wanted_q=0, write=None):
    # the output of a word comes D = 8 steps later; write is a CTRL value given before that step
    feed(model, wanted_i, wanted_q)
    for _ in range(7):
        feed(model)
    if write is not None:
        model.configure("CTRL", write)
    return feed(model)


def test_clipped_flag():
    model = frozen_tap("2.1")
    expect(model.read("STATUS") & 0x20 == 0, "clipped set before any saturated output")
    expect(shown(model, wanted_i=-1) == (8184, 0), "a word just inside the limit")
    expect(model.read("STATUS") & 0x20 == 0, "clipped set by an output inside the limits")

    # saturation in I alone, then cleared by CTRL with the value it holds
    output = shown(model, wanted_i=1)
    expect(output == (8191, 0), f"output {output} should be saturated in I alone")
    expect(model.read("STATUS") == 0x26, f"STATUS {model.read('STATUS'):02x} after a clip in I")
    feed(model)
    expect(model.read("STATUS") & 0x20, "clipped is sticky")
    model.configure("CTRL", 0x0B)
    expect(model.read("STATUS") == 0x06, "a write of CTRL with its own value clears clipped")
    expect(feed(model) == (8188, 0), "the stream goes on after the clear")

    # saturation in Q alone
    model = frozen_tap("2.1", reference_on_q=True)
    output = shown(model, wanted_q=1)
    expect(output == (0, 8191), f"output {output} should be saturated in Q alone")
    expect(model.read("STATUS") & 0x20, "a clip in Q sets clipped")

    # a clip in the step of the clear wins, a clip before it does not
    model = frozen_tap("2.1")
    shown(model, wanted_i=1, write=0x0B)
    expect(model.read("STATUS") & 0x20, "a clip in the step of a clear leaves clipped set")
    shown(model, wanted_i=1)
    model.configure("CTRL", 0x0B)
    feed(model)
    expect(model.read("STATUS") & 0x20 == 0, "a clear after the clip should leave clipped at 0")

    # other writes, idle, and both resets
    shown(model, wanted_i=1)
    model.configure("BAND", 0)
    model.configure("DELAY", 8)
    expect(model.read("STATUS") & 0x20, "only CTRL clears clipped")
    model.configure("CTRL", 0x0A)
    expect(shown(model, wanted_i=1) is None and model.read("STATUS") & 0x20 == 0,
           "a word taken in idle sets nothing")
    model.configure("CTRL", 0x0B)
    for _ in range(30):
        feed(model)
    shown(model, wanted_i=1)
    expect(model.read("STATUS") & 0x20, "clipped after the restart")
    model.reset(core=False, ring=True)
    expect(model.read("STATUS") & 0x20 == 0, "the resend of CTRL after a ring reset clears clipped")
    model = frozen_tap("2.1")
    shown(model, wanted_i=1)
    model.reset()
    expect(model.read("STATUS") & 0x20 == 0, "a core reset clears clipped")


def test_clipped_not_set_by_silent_slots():
    # every word would clip, and D raised from 8 to 40 keeps 32 slots silent
    model = frozen_tap("2.1")
    for _ in range(40):
        feed(model, wanted_i=1)
    model.configure("DELAY", 40)
    model.configure("CTRL", 0x0B)
    silent = [feed(model, wanted_i=1) for _ in range(32)]
    expect(all(output is None for output in silent), "a raise of D from 8 to 40 should silence 32 slots")
    expect(model.read("STATUS") & 0x20 == 0, "a silent slot set clipped")
    expect(feed(model, wanted_i=1) == (8191, 0), "the first output after the silent slots clips")
    expect(model.read("STATUS") & 0x20, "the first output after the silent slots sets clipped")

    # gap slots give no replica, so their outputs 4w stay inside the limits
    model = frozen_tap("2.1")
    for _ in range(8):
        feed(model, wanted_i=2047)
    outputs = [model.step(None) for _ in range(8)]
    expect(outputs == [(8188, 0)] * 8, f"gap slots should show 4w, not {outputs}")
    expect(model.read("STATUS") & 0x20 == 0, "a gap slot set clipped")


def test_revision():
    expect(HreModel(16, "2.1").read("REVISION") == 1, "REVISION reads 1 in release 2.1")
    expect(HreModel(16).read(0x0A) == 1, "release 2.1 is the default")
    for release in ("1.0", "1.1"):
        model = frozen_tap(release)
        expect(model.read(0x0A) == 0, f"address 0x0A reads {model.read(0x0A)} in release {release}")
        shown(model, wanted_i=1)
        expect(model.read("STATUS") & 0x20 == 0, f"release {release} has no clipped bit")
    model = HreModel(16, "2.1")
    model.configure("REVISION", 0)
    expect(model.read(0x0A) == 1 and model.read(0x0B) == 0 and model.read(0xFF) == 0,
           "REVISION ignores writes, and 0x0B to 0xFF read 0")


def test_dc_removal():
    model = plain_model()
    model.configure("DC", 1)
    outputs = [model.step(pack_adc([100, -100, 0, 0, 0, 0])) for _ in range(11)]
    expect([output[0] for output in outputs[8:11]] == [400, 200, 100], f"K = 1 steps {outputs[8:11]}")
    expect([output[1] for output in outputs[8:11]] == [-400, -200, -100], "Q stream steps")
    expect(hre_model.dc_remove(-2048, 1 << 20, 4) == (-2048, (1 << 20) - (2048 << 12)), "sat12 low")
    expect(hre_model.dc_remove(77, 12345, 0) == (77, 12345), "K = 0 passes and holds")


def test_delay_line_release_1_0():
    model = plain_model(release="1.0")
    outputs = {}
    for s in range(300):
        if s == 100:
            model.configure("DELAY", 30)
        if s == 120:
            model.configure("DELAY", 255)
        outputs[s] = model.step(pack_adc([s + 1, -(s + 1), 0, 0, 0, 0]))
    expect(model.read("DELAY") == 200, "DELAY clamps to 200")
    expect(all(outputs[s] == (0, 0) for s in range(8)), "zero before the first write")
    expect(outputs[8] == (4, -4) and outputs[99] == (4 * 92, -4 * 92), "D = 8")
    expect(outputs[100] == (4 * 71, -4 * 71), "D = 30 from its first sample")
    expect(outputs[150] == (0, 0), "D = 200 reads a word never written since the clear")
    expect(outputs[250] == (4 * 51, -4 * 51), "D = 200 once written")
    model.configure("DELAY", 3)
    expect(model.read("DELAY") == 8, "DELAY clamps to 8")

    model.reset()
    after = [model.step(pack_adc([0, 0, 0, 0, 0, 0])) for _ in range(8)]
    expect(all(output == (0, 0) for output in after), "a core reset clears the delay line")


def test_adapt_threshold_by_hand():
    # D = 8 and TAPS = 12, so the first update is at sample 27
    model = plain_model(taps=12, ctrl=0x03, lms=0x20A)
    word = pack_adc([100, 0, 10, 20, 0, 0])
    history = []
    for _ in range(29):
        model.step(word)
        history.append(snapshot(model, 0, 0))
    expect(all(pair == [0, 0] for pair in history[26]), "no update before sample 27")
    expect(all(pair == [1920, -640] for pair in history[27]), f"first update {history[27][0]}")
    expect(all(pair == [3360, -1120] for pair in history[28]), f"second update with leak 2 {history[28][0]}")

    model = HreModel(16)
    words, _ = gen_vectors.make_workload()
    for register, value in gen_vectors.CONFIGURATION:
        model.configure(register, value)
    flags = []
    for word in words[:60]:
        model.step(word)
        flags.append(model.trace["flags"])
    first_adapt = [flag[0][0] for flag in flags].index(True)
    first_contribute = [flag[0][1] for flag in flags].index(True)
    expect(first_adapt == 24 + 16 + 7, f"first adapt at {first_adapt}")
    expect(first_contribute == 16 + 4, f"first contribution at {first_contribute}")
    expect(flags[first_adapt][1] == (True, True), "both cancellers start together")


def test_restart_events():
    model, words, _ = workload_model(600)
    model.fe_restart()
    flags = []
    for word in words[600:660]:
        model.step(word)
        flags.append(model.trace["flags"][0])
    expect(flags[19] == (False, False) and flags[20] == (False, True), "contribution resumes 20 after a restart")
    expect(flags[46] == (False, True) and flags[47] == (True, True), "adaption resumes 47 after a restart")

    model.configure("DELAY", 25)
    model.step(words[660])
    expect(model.trace["flags"][0] == (False, True), "a change of D stops adaption only")
    model.configure("DELAY", 25)
    for word in words[661:709]:
        model.step(word)
    expect(model.trace["flags"][0] == (True, True), "rewriting the same D is no event")

    model.configure("H3_MASK", 0xFFFFFFF7)
    model.step(words[710])
    expect(model.trace["flags"][0] == (False, False) and model.read("STATUS") & 0x04 == 0, "masked off")
    model.configure("H3_MASK", 0xFFFFFFFF)
    for word in words[711:731]:
        model.step(word)
        expect(model.trace["flags"][0] == (False, False), "no contribution while the window refills")
    model.step(words[731])
    expect(model.trace["flags"][0] == (False, True), "contribution 20 after turning on")


def test_freeze():
    model, words, _ = workload_model(1000)
    model.configure("CTRL", 0x0F)
    frozen = snapshot(model, 0, 3)
    moving = snapshot(model, 1, 3)
    for word in words[1000:1200]:
        model.step(word)
        expect(model.trace["contributions"][0] != (0, 0), "a frozen canceller still contributes")
    expect(snapshot(model, 0, 3) == frozen, "H3 coefficients changed while frozen")
    expect(snapshot(model, 1, 3) != moving, "H5 should keep adapting")

    model.configure("CTRL", 0x07)
    model.step(words[1200])
    expect(snapshot(model, 0, 3) != frozen, "unfreezing adapts at once")


def test_band_sets_apart():
    model, words, _ = workload_model(800)
    band3 = snapshot(model, 0, 3)
    model.configure("BAND", 4)
    for index, word in enumerate(words[800:1100]):
        model.step(word)
        if index < 47:
            expect(all(pair == [0, 0] for pair in snapshot(model, 0, 4)), f"band 4 adapted at {index}")
            expect(model.trace["flags"][0][1], "a retune keeps contributing")
    expect(snapshot(model, 0, 3) == band3, "band 3 changed while band 4 was selected")
    expect(snapshot(model, 0, 4) != snapshot(model, 0, 0), "band 4 never adapted")
    expect(all(pair == [0, 0] for pair in snapshot(model, 0, 0)), "band 0 was touched")

    model.configure("BAND", 3)
    for word in words[1100:1147]:
        model.step(word)
    expect(snapshot(model, 0, 3) == band3, "band 3 resumes from its own set")
    model.step(words[1147])
    expect(snapshot(model, 0, 3) != band3, "band 3 adapts again")


def test_run_off_drops_words():
    model, words, _ = workload_model(100)
    power = model.error_power
    model.configure("CTRL", 0x06)
    expect(model.step(words[100]) is None and model.error_power == power, "run = 0 changes nothing")
    written = model.slots_written
    expect(model.step(None) is None and model.slots_written == written, "run = 0 takes no gap either")
    model.configure("CTRL", 0x07)
    model.step(words[101])
    expect(model.trace["flags"] == [(False, False), (False, False)], "run rising is a restart")


def test_gap_alignment():
    for release in ("1.0", "1.1"):
        for delay in (8, 24, 200):
            for gap_first in (False, True):
                generator = random.Random(delay * 2 + gap_first)
                slots = gapped_slots(generator, 1200, gap_first)
                restarts = sorted(generator.sample(range(delay + 1, len(slots)), 3))
                model = plain_model(delay=delay, release=release)
                outputs = []
                for index, tag in enumerate(slots):
                    if index in restarts:
                        model.fe_restart()
                    power = model.error_power
                    outputs.append(model.step(None if tag is None else tagged_word(tag)))
                    if outputs[-1] is None:
                        expect(model.error_power == power, f"D = {delay}: error power moved in slot {index}")

                # 1.0 outputs held entries after a restart and cleared ones after the clear, 1.1 neither
                for index, output in enumerate(outputs):
                    where = f"release {release}, D = {delay}, slot {index}"
                    start = max([0] + [restart for restart in restarts if restart <= index])
                    if release == "1.1" and index - delay < start:
                        expect(output is None, f"{where}: output {output} from before the stream")
                    elif index < delay:
                        expect(output == (0, 0), f"{where}: {output} from a cleared entry")
                    elif slots[index - delay] is None:
                        expect(output is None, f"{where}: output {output} for a missing entry")
                    else:
                        expect(output is not None and tag_of(output) == slots[index - delay],
                               f"{where}: {output} is not word {slots[index - delay]}")

                taken = [tag_of(output) for output in outputs[delay:] if output is not None]
                if release == "1.0":
                    sent = [tag for tag in slots[:len(slots) - delay] if tag is not None]
                else:
                    ends = restarts + [len(slots)]
                    starts = [0] + restarts
                    sent = [tag for start, end in zip(starts, ends) for tag in slots[start:end - delay]
                            if tag is not None]
                expect(taken == sent, f"release {release}, D = {delay}: present words out of order, repeated or lost")


def test_gap_slot_holds():
    model, words, _ = workload_model(600)
    for length in range(1, 9):
        gapped = copy.deepcopy(model)
        state = held_state(gapped)
        power = gapped.error_power
        for _ in range(length):
            gapped.step(None)
            expect(gapped.trace["contributions"] == [(0, 0), (0, 0)], "a canceller contributed in a gap slot")
            expect(gapped.read("STATUS") & 0x02, "fe_running fell in a gap slot")
        expect(held_state(gapped) == state, f"a gap of {length} changed a window, DC estimate or coefficient")
        expect(gapped.error_power != power, "outputs of present entries in a gap slot update the error power")

    # frozen tap 0 of H3 at a gain of 1000 / 8192, reference 2000
    for length in (1, 8):
        model = plain_model(delay=24, ctrl=0x0B)
        model.cancellers[0].accumulators[0][0][0] = 1000 << 18
        slots = [(100 + s) for s in range(60)] + [None] * length + [(200 + s) for s in range(60)]
        outputs = [model.step(None if wanted is None else pack_adc([wanted, 0, 2000, 0, 0, 0]))
                   for wanted in slots]
        replica = (1000 * 2000) >> 11
        for index, output in enumerate(outputs):
            if index < 24:
                continue
            if slots[index - 24] is None:
                expect(output is None, f"slot {index}: output {output} for a missing entry")
                continue
            wanted = 4 * slots[index - 24]
            after_gap = index - 60 - length
            if slots[index] is None or 0 <= after_gap < 20:
                expect(output == (wanted, 0), f"slot {index}: {output}, no replica expected")
            else:
                expect(output == (wanted - replica, 0), f"slot {index}: {output}, replica expected")


def test_gap_restarts_counts():
    model, words, _ = workload_model(600)
    for length in range(1, 9):
        gapped = copy.deepcopy(model)
        for _ in range(length):
            gapped.step(None)
            expect(gapped.trace["flags"] == [(False, False), (False, False)], "a canceller ran in a gap slot")
        flags = []
        for word in words[600:660]:
            gapped.step(word)
            flags.append(gapped.trace["flags"])
        expect(flags[19] == [(False, False)] * 2 and flags[20] == [(False, True)] * 2,
               f"gap of {length}: contribution should resume 20 samples after it")
        expect(flags[46] == [(False, True)] * 2 and flags[47] == [(True, True)] * 2,
               f"gap of {length}: adaption should resume 47 samples after it")

    # a second gap inside the wait starts it again
    gapped = copy.deepcopy(model)
    for slot in [None] * 3 + words[600:630] + [None] + words[630:677]:
        gapped.step(slot)
    expect(gapped.trace["flags"] == [(False, True)] * 2, "adapted 46 samples after the second gap")
    gapped.step(words[677])
    expect(gapped.trace["flags"] == [(True, True)] * 2, "no adaption 47 samples after the second gap")


def test_events_at_gap_slots():
    base, words, _ = workload_model(600)
    changes = {
        "band change": [("BAND", 4)],
        "change of D": [("DELAY", 30)],
        "turn-on": [("H3_MASK", 0xFFFFFFFF)],
        "all three": [("BAND", 4), ("DELAY", 30), ("H3_MASK", 0xFFFFFFFF)],
    }

    # For a turn-on, H3 is masked off in bands 3 and 5 before the gap and the mask write turns it on
    running = copy.deepcopy(base)
    masked = copy.deepcopy(base)
    masked.configure("H3_MASK", 0xFFFFFFD7)
    for word in words[600:630]:
        running.step(word)
        masked.step(word)
    expect(not masked.cancellers[0].on, "H3 should be off before the gap")

    for name, writes in changes.items():
        for length in (1, 3):
            for slot in range(length):
                for early_band in (False, True):
                    where = f"{name} in gap slot {slot} of {length}" + (", band change before" if early_band else "")
                    turn_on = ("H3_MASK", 0xFFFFFFFF) in writes
                    model = copy.deepcopy(masked if turn_on else running)

                    # a band change in force at the last sample before the gap is an earlier event
                    if early_band:
                        model.configure("BAND", 5)
                    model.step(words[630])
                    expect(model.cancellers[0].on != turn_on, f"{where}: H3 should run before the gap unless turned on in it")
                    for gap_slot in range(length):
                        if gap_slot == slot:
                            for register, value in writes:
                                model.configure(register, value)
                        model.step(None)

                    delay = model.delay
                    flags = []
                    counts = []
                    for word in words[631:691]:
                        model.step(word)
                        flags.append(model.trace["flags"])
                        counts.append([(c.contribute_count, c.adapt_count) for c in model.cancellers])
                    expect(model.cancellers[0].on and model.cancellers[1].on, f"{where}: both should run")
                    expect(counts[0] == [(0, 0)] * 2, f"{where}: counts {counts[0]} at the first sample")
                    expect(flags[19] == [(False, False)] * 2 and flags[20] == [(False, True)] * 2,
                           f"{where}: contribution should resume 20 samples after the gap")
                    expect(flags[delay + 22] == [(False, True)] * 2 and flags[delay + 23] == [(True, True)] * 2,
                           f"{where}: adaption should resume {delay + 23} samples after the gap")


def test_stream_without_gaps_unchanged():
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    words = hre_model.read_hex(os.path.join(cases, "workload_adc.hex"))
    expected = hre_model.read_hex(os.path.join(cases, "workload_dem.hex"))
    expect(len(expected) == len(words), "committed vectors differ in length")
    outputs = workload_run(words, "1.0")
    expect([hre_model.pack_dem(*output) for output in outputs] == expected,
           "the committed workload no longer matches release 1.0")

    # 1.1 drops only the outputs of the cleared entries
    delay = dict(gen_vectors.CONFIGURATION)["DELAY"]
    outputs = workload_run(words, "1.1")
    expect(all(output is None for output in outputs[:delay]), "1.1 gave an output from a cleared entry")
    expect([hre_model.pack_dem(*output) for output in outputs[delay:]] == expected[delay:],
           "1.1 differs from the committed workload after the first D slots")


def test_stream_start_after_each_interruption():
    kinds = ("restart", "stop", "reset", "idle_delay")
    for release in ("1.0", "1.1"):
        for delay in (8, 24, 200):
            for kind in kinds:
                where = f"release {release}, D = {delay}, {kind}"
                first = list(range(1, 301))
                second = list(range(1001, 1301))
                interruption = [("idle_delay", delay)] if kind == "idle_delay" else [kind]
                model, records, _ = run_scenario(first + interruption + second, delay, release)
                outputs = [output for _, _, _, output, _ in records[300:]]
                if release == "1.1":
                    check_current_stream(records, where)
                    expect(all(output is None for output in outputs[:delay]), f"{where}: output in the first D slots")
                    expect(outputs[delay:] == second[:len(second) - delay], f"{where}: new words late, lost or repeated")
                elif kind == "reset":
                    expect(outputs[:delay] == [0] * delay, f"{where}: 1.0 gives zeros after a core reset")
                else:
                    expect(outputs[:delay] == first[-delay:], f"{where}: 1.0 gives the held entries first")

    # the error power stays at 0 through the first D slots after a core reset
    model, _, _ = run_scenario(list(range(1, 41)) + ["reset"] + list(range(101, 125)), 24)
    expect(model.error_power == 0, f"error power {model.error_power} before the first output after a core reset")


def test_delay_raised_in_run():
    for release in ("1.0", "1.1"):
        for low, high in ((8, 9), (24, 30), (8, 200)):
            where = f"release {release}, D raised from {low} to {high}"
            tags = list(range(1, 601))
            model, records, ages = run_scenario(tags[:400] + [("delay", high)] + tags[400:], low, release)
            outputs = [output for _, _, _, output, _ in records]
            if release == "1.1":
                check_current_stream(records, where)
                expect(all(output is None for output in outputs[400:400 + high - low]),
                       f"{where}: output in the {high - low} slots after the change")
                expect(outputs[400 + high - low] == 401 - low, f"{where}: the next word is not the one after the last")
                expect(max(ages) == high, f"{where}: stream age peaked at {max(ages)}")
            else:
                expect(outputs[400:400 + high - low] == tags[400 - high:400 - low],
                       f"{where}: 1.0 repeats {high - low} words")


def test_delay_lowered_in_run():
    for release in ("1.0", "1.1"):
        for high, low in ((9, 8), (30, 24), (200, 8)):
            where = f"release {release}, D lowered from {high} to {low}"
            tags = list(range(1, 601))
            model, records, _ = run_scenario(tags[:400] + [("delay", low)] + tags[400:], high, release)
            outputs = [output for _, _, _, output, _ in records]
            if release == "1.1":
                check_current_stream(records, where)
            expect(outputs[399] == 400 - high and outputs[400] == 401 - low, f"{where}: the new D acts at once")
            skipped = set(range(401 - high, 401 - low))
            expect(not skipped & set(outputs), f"{where}: a skipped word came out")


def test_gaps_across_a_change_of_delay():
    # D = 24 with gap slots 100 and 101, then D changed in force at slot 110
    tags = [slot + 1 for slot in range(200)]
    tags[100] = tags[101] = None
    for new, silent, missing in ((30, range(110, 116), (130, 131)), (20, (), (120, 121))):
        model, records, _ = run_scenario(tags[:110] + [("delay", new)] + tags[110:], 24)
        where = f"gap slots 100 and 101, D from 24 to {new} at slot 110"
        check_current_stream(records, where)
        outputs = {slot: output for slot, _, _, output, _ in records}
        for slot in range(110, 200):
            if slot in silent or slot in missing:
                expect(outputs[slot] is None, f"{where}: output {outputs[slot]} in slot {slot}")
            else:
                expect(outputs[slot] == tags[slot - new], f"{where}: slot {slot} gave {outputs[slot]}")
        if new < 24:
            expect(not {tags[slot] for slot in range(86, 90)} & set(outputs.values()),
                   f"{where}: a word skipped by the lower D came out")

    # a raise whose silent slots cover the gap keeps the gap's place
    tags = [slot + 1 for slot in range(200)]
    tags[95] = None
    model, records, _ = run_scenario(tags[:90] + [("delay", 40)] + tags[90:], 8)
    check_current_stream(records, "gap slot 95 inside the wait after a raise from 8 to 40")
    outputs = {slot: output for slot, _, _, output, _ in records}
    expect(all(outputs[slot] is None for slot in range(90, 122)), "output inside the wait")
    expect(outputs[135] is None and outputs[134] == tags[94] and outputs[136] == tags[96],
           "the gap of slot 95 should come out 40 slots later")


def test_random_streams_against_slot_indices():
    for seed in range(20):
        generator = random.Random(1000 + seed)
        delay = generator.choice((8, 24, 200))
        events = []
        tag = 1
        for _ in range(3000):
            roll = generator.random()
            if roll < 0.01:
                events.append(("delay", generator.randrange(8, 201)))
            elif roll < 0.013:
                events.append(generator.choice(("restart", "stop", "reset", ("idle_delay", generator.randrange(8, 201)))))
            elif roll < 0.05:
                events.append(None)
            else:
                events.append(tag)
                tag += 1
        _, records, ages = run_scenario(events, delay)
        check_current_stream(records, f"seed {seed}")
        expect(max(ages) <= 200, f"seed {seed}: stream age reached {max(ages)}")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=1)
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
