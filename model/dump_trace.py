#!/usr/bin/env python3
"""Write the model's trace of a few blocks as hex files for the datapath unit testbench."""

import argparse
import cmath
import os
import random

from dpd_model import (BLOCK, FIRST_UPDATE, TERMS, Engine, basis_terms, basis_vector)

# memory-polynomial amplifier of the specification's Convergence section: [tap][order]
AMPLIFIER = [
    [0.92 + 0.06j, -0.15 + 0.05j, 0.05 - 0.02j],
    [0.07 - 0.03j, 0.03 - 0.012j, -0.01 + 0.004j],
    [-0.025 + 0.01j, -0.01 + 0.006j, 0.003],
    [0.012 + 0.004j, 0.004j, 0.0015j],
    [-0.006j, 0.002, -0.001],
    [0.003, -0.001j, 0.0005],
]

# per block: initialize, lambda, D_INIT, RMS level
BLOCKS = [
    (True, 0xFD71, 0x0040_0000, 0.3),
    (False, 0xF000, 0x0040_0000, 0.5),
    (True, 0x7000, 0x0001_0000, 0.9),
]


def quantize(value):
    return max(-32768, min(32767, round(value * 32768)))


def word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def make_block(generator, level):
    state = 0j
    signal = []
    for _ in range(BLOCK):
        state = 0.6 * state + 0.8 * complex(generator.gauss(0, level), generator.gauss(0, level))
        value = state
        if abs(value) > 0.95:
            value = value / abs(value) * 0.95
        signal.append(value)
    reference = [(quantize(x.real), quantize(x.imag)) for x in signal]
    observation = []
    for n in range(BLOCK):
        total = 0j
        for tap in range(6):
            if n - tap >= 0:
                x = signal[n - tap]
                magnitude = abs(x)
                total += AMPLIFIER[tap][0] * x + AMPLIFIER[tap][1] * x * magnitude ** 2 \
                    + AMPLIFIER[tap][2] * x * magnitude ** 4
        total += complex(generator.gauss(0, 1e-4), generator.gauss(0, 1e-4))
        observation.append((quantize(total.real), quantize(total.imag)))
    return reference, observation


def pair(value, bits):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    generator = random.Random(arguments.seed)
    engine = Engine(arguments.lanes)
    check = Engine(arguments.lanes)
    files = {name: [] for name in ("ref", "obs", "settings", "p", "v", "d", "bank", "weights")}

    for initialize, lam, d_init, level in BLOCKS:
        reference, observation = make_block(generator, level)
        files["ref"] += [word(s) for s in reference]
        files["obs"] += [word(s) for s in observation]
        files["settings"] += [int(initialize), lam, d_init]

        if initialize or not engine.initialized:
            engine.initialize(d_init)
        terms = [basis_terms(sample) for sample in reference]

        def terms_by_sample(n):
            if 0 <= n < BLOCK:
                return terms[n]
            return [(0, 0)] * 3

        def bank_snapshot():
            for words in engine.bank_words():
                files["bank"] += words + [0] * (256 - len(words))

        bank_snapshot()
        sums = engine.inner_products(basis_vector(terms_by_sample, FIRST_UPDATE))
        for n in range(FIRST_UPDATE, BLOCK):
            trace = engine.update(sums, basis_vector(terms_by_sample, n), observation[n], lam)
            files["p"] += [pair(p, 24) for p in trace["p"]]
            files["v"] += [pair(v, 24) for v in trace["v"]]
            files["d"] += list(engine.diagonal)
            bank_snapshot()
            sums = engine.inner_products(basis_vector(terms_by_sample, n + 1))
        files["weights"] += [pair(w, 20) for w in engine.weight]

        check.adapt_block(reference, observation, lam, d_init, initialize)
        assert check.weight == engine.weight and check.diagonal == engine.diagonal

    widths = {"ref": 8, "obs": 8, "settings": 8, "p": 12, "v": 12, "d": 8, "bank": 12, "weights": 10}
    for name, values in files.items():
        with open(os.path.join(arguments.out, name + ".hex"), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (widths[name], value))
    print("blocks", len(BLOCKS), "lanes", arguments.lanes, "into", arguments.out)


if __name__ == "__main__":
    main()
