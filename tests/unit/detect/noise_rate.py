"""False starts in noise and detection of power steps, from the reference model over many results."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import detect  # noqa: E402
import lte  # noqa: E402

SIGMAS = (16, 24, 50, 100, 200)
RUNS = 100
RESULTS = 200
SETTLED = 20
THRESHOLD = 16
NOISE_SHIFT = 3
STEP_TRIALS = 400
CELL_ID = 157
LATE_RATE_LIMIT = 1e-3


def sequences():
    # Sign bits of the CRS of every slot, and the turns r(m) between neighbours
    bits = np.array([lte.crs_symbols(ns, 0, CELL_ID) for ns in range(20)])
    s = (1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])
    turns = np.conj(s[:, :-1]) * s[:, 1:] / 2
    return s, turns


def quantize(values):
    negative = values < 0
    folded = np.where(negative, -values - 1, values)
    magnitude = np.minimum((folded + 8) >> 4, detect.MAGNITUDE_MAX)
    return np.where(negative, -magnitude, magnitude)


def crs_values(rng, count, sigma, slots, s, amplitude=0.0):
    # I and Q of the port-0 CRS, bursts x 200 x antenna x part, through a flat channel of random phase
    noise = rng.normal(0.0, sigma, (count, lte.CRS_PER_SYMBOL, 2, 2))
    if amplitude:
        gains = np.exp(2j * math.pi * rng.random((count, 1, 2)))
        signal = amplitude * s[slots][:, :, None] / math.sqrt(2) * gains
        noise += np.stack([signal.real, signal.imag], axis=-1)
    return np.clip(np.rint(noise), -2048, 2047).astype(np.int64)


def metrics(values, slots, turns):
    q = quantize(values)
    x = q[..., 0] + 1j * q[..., 1]
    pairs = (x[:, :-1] * np.conj(x[:, 1:])).sum(axis=2)
    total = (pairs * turns[slots]).sum(axis=1)
    return (np.abs(np.rint(total.real)) + np.abs(np.rint(total.imag))).astype(np.int64)


def cross_check(values, slots):
    # The vector form against detect.burst_metric on whole bursts
    beats = detect.crs_beats(CELL_ID)
    found = []
    for n in range(len(values)):
        raws = [0] * 300
        for m, (beat, re) in enumerate(beats):
            for a in range(2):
                i, q = (int(v) & 0xFFF for v in values[n, m, a])
                raws[beat] |= (q << 12 | i) << (24 * (4 * a + re))
        subframe, slot = divmod(int(slots[n]), 2)
        found.append(detect.burst_metric(raws, subframe, 7 * slot, CELL_ID))
    return found


def step_amplitude(step_db, sigma):
    # Signal power that raises the total (signal and complex noise 2 sigma^2) by step_db
    return math.sqrt((10 ** (step_db / 10) - 1) * 2 * sigma * sigma)


def main(threshold):
    rng = np.random.default_rng(11)
    s, turns = sequences()
    failures = []

    values = crs_values(rng, 6, 120, np.arange(6) * 3, s, amplitude=300)
    slots = np.arange(6) * 3
    if list(metrics(values, slots, turns)) != cross_check(values, slots):
        print("noise_rate: vector metric differs from the model")
        sys.exit(1)

    print("THRESHOLD %d, NOISE_SHIFT %d" % (threshold, NOISE_SHIFT))
    print("sigma  results  early starts (runs)  later false starts  rate     6 dB steps found  weakest step/threshold")
    for sigma in SIGMAS:
        slots = np.arange(RUNS * RESULTS) % 20
        noise = metrics(crs_values(rng, RUNS * RESULTS, sigma, slots, s), slots, turns).reshape(RUNS, RESULTS)
        early_runs = 0
        late = 0
        for run in range(RUNS):
            detector = detect.CarrierDetector()
            starts = [n for n in range(RESULTS)
                      if detector.result(int(noise[run, n]), False, threshold, NOISE_SHIFT)]
            early_runs += any(n < SETTLED for n in starts)
            late += sum(n >= SETTLED for n in starts)
        rate = late / (RUNS * (RESULTS - SETTLED))

        # 6 dB step after a settled floor: one noise run per trial, then the step burst
        step_slots = np.arange(STEP_TRIALS) % 20
        amplitude = step_amplitude(6, sigma)
        steps = metrics(crs_values(rng, STEP_TRIALS, sigma, step_slots, s, amplitude), step_slots, turns)
        found = 0
        weakest = math.inf
        for trial in range(STEP_TRIALS):
            detector = detect.CarrierDetector()
            for n in range(SETTLED):
                detector.result(int(noise[trial % RUNS, n]), False, threshold, NOISE_SHIFT)
            floor = detector.floor
            found += detector.result(int(steps[trial]), False, threshold, NOISE_SHIFT)
            weakest = min(weakest, (int(steps[trial]) << (2 + detect.FLOOR_FRACTION)) / max(floor * threshold, 1))
        print("%5d  %7d  %8d of %3d  %18d  %.1e  %7d of %4d  %8.1f"
              % (sigma, RUNS * RESULTS, early_runs, RUNS, late, rate, found, STEP_TRIALS, weakest))
        if rate > LATE_RATE_LIMIT:
            failures.append("sigma %d: later false-start rate %.1e above %.0e" % (sigma, rate, LATE_RATE_LIMIT))
        if found != STEP_TRIALS:
            failures.append("sigma %d: %d of %d 6 dB steps missed" % (sigma, STEP_TRIALS - found, STEP_TRIALS))
    for failure in failures:
        print("noise_rate: " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main(int(sys.argv[1]) if len(sys.argv) > 1 else THRESHOLD)
