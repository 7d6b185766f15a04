import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpd_model

BLOCKS = 20
RMS = 0.3
CLIP = 0.95
NOISE = 1e-4
LAMBDA = 0xFD71
D_INIT = 4 << 20
SEED = 7

# amplifier coefficients by order (rows) and tap (columns)
AMPLIFIER = np.array([
    [0.92 + 0.06j, 0.07 - 0.03j, -0.025 + 0.01j, 0.012 + 0.004j, -0.006j, 0.003],
    [-0.15 + 0.05j, 0.03 - 0.012j, -0.01 + 0.006j, 0.004j, 0.002, -0.001j],
    [0.05 - 0.02j, -0.01 + 0.004j, 0.003, 0.0015j, -0.001, 0.0005],
])


def gaussian_block(rng, rms=RMS, clip=CLIP, length=dpd_model.BLOCK):
    """Band-limited complex Gaussian samples, scaled to rms and clipped in magnitude."""
    white = rng.standard_normal(length + 64) + 1j * rng.standard_normal(length + 64)
    shaped = np.convolve(white, np.ones(8) / 8, "same")[32:32 + length]
    shaped *= rms / np.sqrt(np.mean(np.abs(shaped) ** 2))
    over = np.abs(shaped) > clip
    shaped[over] *= clip / np.abs(shaped[over])
    return shaped


def to_q15(values):
    """Complex values to (i, q) pairs of Q1.15 integers, rounded and saturated."""
    pairs = []
    for value in values:
        real = int(np.clip(np.round(value.real * 32768), -32768, 32767))
        imag = int(np.clip(np.round(value.imag * 32768), -32768, 32767))
        pairs.append((real, imag))
    return pairs


def from_q15(pairs):
    return np.array([complex(real, imag) / 32768 for real, imag in pairs])


def amplifier(samples, history):
    """Memory-polynomial amplifier output; history holds the five samples before the block."""
    padded = np.concatenate([history, samples])
    taps = dpd_model.TAPS
    output = np.zeros(len(samples), complex)
    for n in range(len(samples)):
        for tap in range(taps):
            x = padded[taps - 1 + n - tap]
            for order in range(dpd_model.ORDERS):
                output[n] += AMPLIFIER[order, tap] * x * abs(x) ** (2 * order)
    return output


def observed(rng, samples, history, noise=NOISE):
    clean = amplifier(samples, history)
    return clean + noise * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))


def basis(samples, n):
    terms = []
    for order in range(dpd_model.ORDERS):
        for tap in range(dpd_model.TAPS):
            x = samples[n - tap] if n - tap >= 0 else 0
            terms.append(x * abs(x) ** (2 * order))
    return np.array(terms)


class FloatingRls:
    """Exponentially weighted RLS in double precision on the same updates as the engine."""

    def __init__(self, lam, d_init):
        self.lam = lam
        self.inverse = np.eye(dpd_model.TERMS, dtype=complex) * d_init
        self.weight = np.zeros(dpd_model.TERMS, complex)

    def block(self, samples, desired):
        for n in range(dpd_model.FIRST_UPDATE, dpd_model.BLOCK):
            h = basis(samples, n)
            error = desired[n] - h @ self.weight
            ph = self.inverse @ h.conj()
            gain = ph / (self.lam + h @ ph)
            self.weight = self.weight + gain * error
            self.inverse = (self.inverse - np.outer(gain, h @ self.inverse)) / self.lam


class TrackedEngine(dpd_model.Engine):
    """The model engine, recording the range of the diagonal over every update."""

    def reset_range(self):
        self.lowest = min(self.diagonal)
        self.highest = max(self.diagonal)

    def update(self, sums, basis_vector, desired, lam):
        step = super().update(sums, basis_vector, desired, lam)
        self.lowest = min(self.lowest, min(self.diagonal))
        self.highest = max(self.highest, max(self.diagonal))
        return step


def main():
    rng = np.random.default_rng(SEED)
    engine = TrackedEngine(lanes=2)
    double = FloatingRls(LAMBDA / 65536, D_INIT / (1 << 20))
    target = AMPLIFIER.reshape(-1)
    history = np.zeros(dpd_model.TAPS - 1, complex)

    print("block  largest error  double RLS  diagonal min  diagonal max")
    for number in range(BLOCKS):
        reference = to_q15(gaussian_block(rng))
        samples = from_q15(reference)
        observation = to_q15(observed(rng, samples, history))
        history = samples[-(dpd_model.TAPS - 1):]

        if number == 0:
            engine.initialize(D_INIT)
        engine.reset_range()
        engine.adapt_block(reference, observation, LAMBDA, D_INIT, False)
        double.block(samples, from_q15(observation))

        weights = np.array([complex(*w) for w in engine.weight]) / (1 << 16)
        engine_error = np.max(np.abs(weights - target))
        double_error = np.max(np.abs(double.weight - target))
        print(f"{number + 1:5d}  {engine_error:13.4f}  {double_error:10.4f}  "
              f"{engine.lowest / (1 << 20):12.4f}  {engine.highest / (1 << 20):12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
