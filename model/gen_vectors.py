#!/usr/bin/env python3
"""Write the sustained-workload vectors and print how the cancellers converge."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hre_model

SEED = 133
SAMPLES = 2500
DELAY = 24
WANTED_STEP = 160
REFERENCE_RANGE = (768, 1153)
DC_LIMIT = 40

CONFIGURATION = [
    ("DC", 10),
    ("LMS", 0x0008),
    ("DELAY", DELAY),
    ("BAND", 3),
    ("H3_MASK", 0xFFFFFFFF),
    ("H5_MASK", 0xFFFFFFFF),
    ("CTRL", 0x07),
]

# Leakage paths in Q1.13, tap k weighting ref(m + DELAY - k)
H3_PATH = [(0, 0), (1800, -700), (-900, 400), (0, 350)]
H5_PATH = [(-1300, 600), (0, 0), (500, 900), (-250, -150)]


def complex_fir(path, reference, index):
    sum_i = 0
    sum_q = 0
    for k, (hi, hq) in enumerate(path):
        xi, xq = reference[index - k]
        sum_i += hi * xi - hq * xq
        sum_q += hi * xq + hq * xi
    return (sum_i + 4096) >> 13, (sum_q + 4096) >> 13


def reference_part(generator):
    return generator.choice((-1, 1)) * generator.randrange(*REFERENCE_RANGE)


def make_workload(seed=SEED, samples=SAMPLES):
    generator = random.Random(seed)
    levels = (-3, -1, 1, 3)

    # wanted channel, 16-QAM symbols through a [1 2 1]/4 smoother
    symbols = [(generator.choice(levels) * WANTED_STEP, generator.choice(levels) * WANTED_STEP)
               for _ in range(samples + 2)]
    wanted = []
    for m in range(samples):
        a, b, c = symbols[m], symbols[m + 1], symbols[m + 2]
        wanted.append(tuple((a[part] + 2 * b[part] + c[part] + 2) >> 2 for part in (0, 1)))

    # references, each part with a random sign and a magnitude of 768 to 1152
    span = samples + DELAY
    history = max(len(H3_PATH), len(H5_PATH))
    references = []
    for _ in range(2):
        series = [(reference_part(generator), reference_part(generator)) for _ in range(span + history)]
        references.append(series)

    offsets = [generator.choice((-1, 1)) * generator.randrange(8, DC_LIMIT + 1) for _ in range(6)]

    words = []
    for m in range(samples):
        leak_h3 = complex_fir(H3_PATH, references[0], m + DELAY + history)
        leak_h5 = complex_fir(H5_PATH, references[1], m + DELAY + history)
        streams = [
            wanted[m][0] + leak_h3[0] + leak_h5[0],
            wanted[m][1] + leak_h3[1] + leak_h5[1],
            references[0][m + history][0],
            references[0][m + history][1],
            references[1][m + history][0],
            references[1][m + history][1],
        ]
        streams = [value + offset for value, offset in zip(streams, offsets)]
        if max(abs(value) for value in streams) > 2047:
            raise ValueError(f"sample {m} clips: {streams}")
        words.append(hre_model.pack_adc(streams))
    return words, wanted


def run_workload(words, taps):
    model = hre_model.HreModel(taps, release="1.0")
    for register, value in CONFIGURATION:
        model.configure(register, value)
    outputs = [model.step(word) for word in words]
    return model, outputs


def mean_energy(samples):
    return sum(i * i + q * q for i, q in samples) / len(samples)


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    arguments = parser.parse_args(argv)

    words, wanted = make_workload()
    model, outputs = run_workload(words, arguments.taps)
    if any(output is None for output in outputs):
        raise RuntimeError("a sample gave no output")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "workload_adc.hex"), "w") as handle:
        handle.writelines(f"{word:018x}\n" for word in words)
    with open(os.path.join(arguments.out, "workload_dem.hex"), "w") as handle:
        handle.writelines(f"{hre_model.pack_dem(*output):07x}\n" for output in outputs)

    # the floor is the wanted channel alone, in output units
    window = 500
    floor = mean_energy([(4 * i, 4 * q) for i, q in wanted[-window:]])
    print(f"TAPS {arguments.taps}, {len(words)} samples, written to {arguments.out}")
    print(f"mean |e|^2 over the first {window} samples {mean_energy(outputs[:window]):12.0f}")
    print(f"mean |e|^2 over the last {window} samples  {mean_energy(outputs[-window:]):12.0f}")
    print(f"wanted channel alone, last {window} samples  {floor:12.0f}")
    print(f"ERRPOW at the end {model.error_power}")
    print(f"combiner saturations {model.combiner_saturations}")
    for index, path in enumerate((H3_PATH, H5_PATH)):
        band = model.cancellers[index].accumulators[3]
        taps = [(hre_model.coefficient(i), hre_model.coefficient(q)) for i, q in band[:len(path) + 1]]
        print(f"H{3 + 2 * index} coefficients {taps}, leakage path {path}")
    return 1 if model.combiner_saturations else 0


if __name__ == "__main__":
    sys.exit(main())
