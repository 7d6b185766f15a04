#!/usr/bin/env python3
"""Write binning test vectors for the binning unit testbench.

The file holds 64-bit hexadecimal words, one a line. Word 0 is the number
of blocks. Each block then takes BLOCK_WORDS words: 256 reference words,
256 observation words, a preload flag, 64 preload bin words, the 64 bin
words that the model gives after the block, and the model's sticky overflow
flag.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpd_model import BINS, BLOCK, Engine  # noqa: E402

BLOCK_WORDS = 2 * BLOCK + 1 + BINS + BINS + 1


def word(i_part, q_part):
    return ((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)


def sample_at_power(rng, power):
    """A sample whose power lies near the given fraction of full scale."""
    amplitude = min(power, 0.999) ** 0.5 * 32768
    i_part = int(amplitude * rng.uniform(-1, 1))
    q_sign = rng.choice((-1, 1))
    remainder = max(amplitude * amplitude - i_part * i_part, 0)
    q_part = int(q_sign * remainder ** 0.5)
    return (max(-32768, min(32767, i_part)), max(-32768, min(32767, q_part)))


def random_sample(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def blocks(rng):
    """Reference and observation blocks, each with an optional preload."""
    cases = []

    # uniform samples with the full-scale corners
    reference = [random_sample(rng) for _ in range(BLOCK)]
    reference[3] = (-32768, -32768)
    reference[4] = (-32768, -32768)
    reference[100] = (32767, -32768)
    observation = [random_sample(rng) for _ in range(BLOCK)]
    observation[3] = (-32768, -32768)
    observation[4] = (32767, 32767)
    cases.append((reference, observation, None))

    # a ramp of power across all 64 bins
    reference = [sample_at_power(rng, (n % 64 + 0.5) / 64) for n in range(BLOCK)]
    observation = [random_sample(rng) for _ in range(BLOCK)]
    cases.append((reference, observation, None))

    # one bin throughout, so every pair takes the forwarded sum
    reference = [(23170, 0)] * BLOCK
    observation = [random_sample(rng) for _ in range(BLOCK)]
    cases.append((reference, observation, None))

    # two bins in turn, then runs of equal bins
    reference = []
    for n in range(BLOCK):
        if n < 128:
            reference.append((8000, 3000) if n % 2 else (-30000, 2000))
        else:
            reference.append(sample_at_power(rng, (((n // 3) % 5) * 13 + 1.5) / 64))
    observation = [random_sample(rng) for _ in range(BLOCK)]
    cases.append((reference, observation, None))

    # a bin near the count limit, and one preloaded at it
    preload = []
    for index in range(BINS):
        preload.append((rng.randint(-1000000, 1000000), rng.randint(-1000000, 1000000), rng.randint(0, 100)))
    preload[40] = (-5000000, 7000000, 4000)
    preload[63] = (123456, -654321, 4095)
    reference = []
    for n in range(BLOCK):
        if n % 4 == 3:
            reference.append((-32768, -32768))
        else:
            reference.append(sample_at_power(rng, 40.5 / 64))
    observation = [random_sample(rng) for _ in range(BLOCK)]
    cases.append((reference, observation, preload))

    # random blocks that accumulate on the bins above
    for _ in range(3):
        reference = [sample_at_power(rng, rng.choice((0.01, 0.2, 0.5, 0.97)) * rng.uniform(0.9, 1.0))
                     for _ in range(BLOCK)]
        observation = [random_sample(rng) for _ in range(BLOCK)]
        cases.append((reference, observation, None))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    engine = Engine()
    lines = []
    cases = blocks(rng)
    lines.append(len(cases))
    for reference, observation, preload in cases:
        lines.extend(word(*sample) for sample in reference)
        lines.extend(word(*sample) for sample in observation)
        if preload is None:
            lines.append(0)
            lines.extend([0] * BINS)
        else:
            engine.bins = list(preload)
            lines.append(1)
            lines.extend(engine.bin_words())
        engine.bin_block(reference, observation)
        lines.extend(engine.bin_words())
        lines.append(1 if engine.bin_overflow else 0)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", encoding="ascii") as handle:
        for value in lines:
            handle.write(f"{value:016x}\n")


if __name__ == "__main__":
    main()
