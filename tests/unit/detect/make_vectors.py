"""Writes detector unit-bench vectors from the reference model and checks what they must show."""

import cmath
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import detect  # noqa: E402
import lte  # noqa: E402

BEATS = 300
THRESHOLD = 16
NOISE_SHIFT = 3
KIND_TRANSFER = 0
KIND_GAP = 1
KIND_CONFIG = 2


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def amplitude_for(step_db, sigma):
    # Signal power that raises the total (signal and complex noise 2 sigma^2) by step_db
    return math.sqrt((10 ** (step_db / 10) - 1) * 2 * sigma * sigma)


def burst_raws(rng, cell_id, subframe, symbol, amplitude, sigma):
    # Port-0 CRS and QPSK data of unit power through a flat channel per antenna, plus noise
    ns = detect.slot_number(subframe, symbol)
    sequence = lte.crs_symbols(ns, 0, cell_id) if symbol in (0, 7) else None
    crs = {}
    if sequence is not None:
        for m, k in enumerate(lte.crs_subcarriers(0, 0, cell_id)):
            bit_i, bit_q = sequence[m]
            crs[k] = complex(1 - 2 * bit_i, 1 - 2 * bit_q) / math.sqrt(2)
    gains = [cmath.rect(1.0, rng.uniform(0, 2 * math.pi)) for _ in range(2)]
    slopes = [rng.uniform(-0.004, 0.004) for _ in range(2)]
    raws = []
    for beat in range(BEATS):
        raw = 0
        for antenna in range(2):
            for re in range(4):
                k = 4 * beat + re
                symbol_value = crs.get(k, complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2))
                value = amplitude * symbol_value * gains[antenna] * cmath.exp(1j * slopes[antenna] * k)
                value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                i = clip12(value.real)
                q = clip12(value.imag)
                raw |= ((q & 0xFFF) << 12 | (i & 0xFFF)) << (24 * (4 * antenna + re))
        raws.append(raw)
    return raws


class Scenario:
    def __init__(self, rng, cell_ids, sigmas=(24, 24, 24, 24), threshold=THRESHOLD, noise_shift=NOISE_SHIFT):
        self.rng = rng
        self.threshold = threshold
        self.noise_shift = noise_shift
        self.cell_ids = cell_ids
        self.sigmas = list(sigmas)
        self.items = []
        self.enables = [1, 1, 1, 1]
        self.detectors = [detect.CarrierDetector() for _ in range(4)]
        self.results = [[] for _ in range(4)]

    def gap(self, cycles):
        self.items.append(dict(kind=KIND_GAP, count=cycles))

    def set_enables(self, enables):
        self.gap(400)
        self.config(enables)
        for c in range(4):
            if not enables[c]:
                self.detectors[c].disable()
        self.enables = list(enables)

    def config(self, enables):
        self.items.append(dict(kind=KIND_CONFIG, count=sum(e << c for c, e in enumerate(enables)),
                               raw=sum(cell << (9 * c) for c, cell in enumerate(self.cell_ids))))

    def bursts(self, specs):
        """specs: (carrier, subframe, symbol, amplitude, busy, cut) run together beat by beat.
        busy: the carrier is not idle when the tracker takes the result.
        cut: None, or the beat at which the burst is aborted by a marker."""
        streams = []
        for carrier, subframe, symbol, amplitude, busy, cut in specs:
            raws = burst_raws(self.rng, self.cell_ids[carrier], subframe, symbol, amplitude, self.sigmas[carrier])
            beats = []
            for beat in range(BEATS):
                if cut is not None and beat == cut:
                    beats.append(dict(kind=KIND_TRANSFER, carrier=carrier, subframe=subframe, symbol=symbol,
                                      beat=beat, first=int(beat == 0), last=1, good=0, busy=busy, raw=0))
                    break
                beats.append(dict(kind=KIND_TRANSFER, carrier=carrier, subframe=subframe, symbol=symbol, beat=beat,
                                  first=int(beat == 0), last=int(beat == BEATS - 1), good=int(beat == BEATS - 1),
                                  busy=busy, raw=raws[beat]))
            streams.append(beats)
            if cut is None and symbol in (0, 7) and self.enables[carrier]:
                metric = detect.burst_metric(raws, subframe, symbol, self.cell_ids[carrier])
                # The power step is what the result would start on an idle carrier
                step = copy.deepcopy(self.detectors[carrier]).result(metric, False, self.threshold, self.noise_shift)
                start = self.detectors[carrier].result(metric, bool(busy), self.threshold, self.noise_shift)
                self.results[carrier].append((subframe, symbol, int(step), int(start), self.detectors[carrier].floor,
                                              metric))
        while any(streams):
            for beats in streams:
                if beats:
                    self.items.append(beats.pop(0))

    def starts(self, carrier):
        return [n for n, result in enumerate(self.results[carrier]) if result[3]]

    def steps(self, carrier):
        return [n for n, result in enumerate(self.results[carrier]) if result[2]]


def write(directory, name, scenario):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "items.hex"), "w") as f:
        for it in scenario.items:
            if it["kind"] == KIND_TRANSFER:
                ctrl = (it["carrier"] | it["subframe"] << 2 | it["symbol"] << 6 | it["beat"] << 10 | it["first"] << 19
                        | it["last"] << 20 | it["good"] << 21 | it["busy"] << 22)
                f.write("%056x\n" % ((ctrl << 2 | KIND_TRANSFER) << 192 | it["raw"]))
            else:
                f.write("%056x\n" % ((it["count"] << 2 | it["kind"]) << 192 | it.get("raw", 0)))
    with open(os.path.join(path, "results.hex"), "w") as f:
        for c in range(4):
            for subframe, symbol, step, start, floor, metric in scenario.results[c]:
                word = metric << 44 | floor << 16 | start << 9 | step << 8 | symbol << 4 | subframe
                f.write("%018x\n" % word)
    with open(os.path.join(path, "header.hex"), "w") as f:
        words = [len(scenario.items)] + [len(r) for r in scenario.results] + scenario.cell_ids
        words += [scenario.threshold, scenario.noise_shift]
        for w in words:
            f.write("%08x\n" % w)
    starts = [len(scenario.starts(c)) for c in range(4)]
    print(name, "items", len(scenario.items), "results", [len(r) for r in scenario.results], "starts", starts,
          "noise floor", [scenario.detectors[c].noise_floor() for c in range(4)])


def expect(condition, text):
    if not condition:
        print("make_vectors: " + text)
        sys.exit(1)


def noise_scenario(rng, sigmas):
    # Noise only at one level per carrier, with symbols 1 and 8 now and then
    s = Scenario(rng, [0, 1, 5, 503], sigmas)
    for n in range(32):
        subframe = (3 + n) % 10
        symbols = (0, 1, 7, 8) if n % 8 == 0 else (0, 7)
        for symbol in symbols:
            s.bursts([(c, subframe, symbol, 0, 0, None) for c in range(4)])
    for c in range(4):
        expect(not s.starts(c), "noise at %d LSB: false starts at results %s" % (sigmas[c], s.starts(c)))
    return s


def step_scenario(rng):
    # 6 dB steps at several noise levels and result numbers, one of 10 dB; the tracker goes busy on a start
    sigmas = [16, 50, 100, 200]
    s = Scenario(rng, [100, 257, 38, 311], sigmas)
    step_at = [12, 9, 4, 15]
    step_db = [6, 6, 6, 10]
    busy = [0, 0, 0, 0]
    for n in range(20):
        subframe = n // 2 % 10
        symbol = 7 * (n % 2)
        specs = []
        for c in range(4):
            amplitude = amplitude_for(step_db[c], sigmas[c]) if n >= step_at[c] else 0
            specs.append((c, subframe, symbol, amplitude, busy[c], None))
        s.bursts(specs)
        for c in range(4):
            if s.results[c][-1][3]:
                busy[c] = 1
    for c in range(4):
        expect(s.starts(c) == [step_at[c]], "carrier %d: %d dB step at result %d, starts %s"
               % (c, step_db[c], step_at[c], s.starts(c)))
    return s


def warmup_scenario(rng):
    # Signal from the first result: the first four never start; then the signal stops, and returns after a re-enable
    sigmas = [16, 40, 120, 200]
    s = Scenario(rng, [3, 77, 150, 420], sigmas)
    for n in range(8):
        s.bursts([(c, n // 2, 7 * (n % 2), amplitude_for(10, sigmas[c]) if n < 6 else 0, 0, None) for c in range(4)])
    for c in range(4):
        expect(not any(result[2] for result in s.results[c][:4]), "carrier %d: step in the warm-up" % c)
    s.set_enables([0, 1, 0, 1])
    s.set_enables([1, 1, 1, 1])
    for n in range(8):
        amplitude = [amplitude_for(8, sigmas[c]) if n == 4 and c in (0, 1) else 0 for c in range(4)]
        s.bursts([(c, 4 + n // 2, 7 * (n % 2), amplitude[c], 0, None) for c in range(4)])
    # Carrier 1 kept its floor from the signal, so its step stays below the threshold
    expect([s.starts(c) for c in range(4)] == [[12], [], [], []], "starts %s" % [s.starts(c) for c in range(4)])
    return s


def cells_scenario(rng):
    # Every slot number and many cell identities, signal in alternate bursts
    s = Scenario(rng, [0, 0, 0, 0])
    identities = [0, 1, 2, 3, 4, 5, 6, 11, 167, 168, 250, 335, 336, 400, 501, 502, 503, 77, 133, 299]
    for n in range(10):
        s.gap(400)
        s.cell_ids = [identities[(2 * n + c) % len(identities)] for c in range(4)]
        s.config([1, 1, 1, 1])
        for symbol in (0, 7):
            s.bursts([(c, n, symbol, 300 + 100 * c if (n + c + symbol) % 3 == 0 else 0, 0, None) for c in range(4)])
    return s


def busy_scenario(rng):
    # Busy carriers, aborted bursts, back-to-back bursts, a disabled carrier, and full scale
    s = Scenario(rng, [9, 10, 11, 12])
    for n in range(4):
        s.bursts([(c, n, 0, 0, 0, None) for c in range(4)])
    s.bursts([(0, 4, 0, 600, 1, None), (1, 4, 0, 0, 1, 150), (2, 4, 0, 600, 0, 2), (3, 4, 0, 0, 1, None)])
    s.bursts([(0, 4, 7, 600, 1, None), (1, 4, 7, 0, 0, None), (2, 4, 7, 600, 0, None), (3, 4, 7, 0, 0, 0)])
    s.bursts([(2, 5, 0, 0, 0, None)])
    s.bursts([(2, 5, 7, 0, 0, None)])
    s.set_enables([1, 1, 1, 0])
    s.bursts([(c, 6, 0, 0, 0, None) for c in range(4)])
    s.set_enables([1, 1, 1, 1])
    for n in range(6, 9):
        s.bursts([(c, n, 0, 700 if n == 8 else 0, c % 2, None) for c in range(4)])
        s.bursts([(c, n, 7, 700 if n == 8 else 0, 0, None) for c in range(4)])
    return s


def idle_first_scenario(rng):
    # Carriers that are ending when their burst ends. At a symbol-0 result of another subframe the
    # tracker takes them back to idle first, so a power step is a start and noise moves the floor.
    # At symbol 7 they stay ending. Carrier 3 is active and steps without a start.
    sigmas = [24, 60, 24, 60]
    s = Scenario(rng, [30, 31, 32, 33], sigmas)
    for n in range(6):
        s.bursts([(c, n // 2, 7 * (n % 2), 0, 0, None) for c in range(4)])
    step = [amplitude_for(10, sigmas[0]), 0, 0, amplitude_for(10, sigmas[3])]
    s.bursts([(0, 5, 0, step[0], 0, None), (1, 5, 0, 0, 0, None), (2, 5, 7, 0, 1, None), (3, 5, 0, step[3], 1, None)])
    busy = [1, 0, 0, 1]
    for n in range(4):
        s.bursts([(c, 6 + n // 2, 7 * (n % 2), 0, busy[c], None) for c in range(4)])
    expect([s.starts(c) for c in range(4)] == [[6], [], [], []], "starts %s" % [s.starts(c) for c in range(4)])
    expect(s.steps(3) == [6], "carrier 3 steps %s" % s.steps(3))
    expect(s.results[1][6][4] != s.results[1][5][4], "carrier 1: floor not moved at its idle-first result")
    expect(s.results[2][6][4] == s.results[2][5][4], "carrier 2: floor moved while ending")
    return s


def extremes_scenario(rng, threshold, noise_shift):
    # Full-scale and silent bursts at the limits of THRESHOLD and NOISE_SHIFT
    s = Scenario(rng, [20, 21, 22, 23], [0, 0, 900, 1500], threshold, noise_shift)
    for n in range(10):
        amplitude = [4000, 0, 4000, 0] if n % 3 else [0, 4000, 30, 4000]
        s.bursts([(c, n, 7 * (n % 2), amplitude[c], 0, None) for c in range(4)])
    expect(max(result[5] for result in s.results[0]) > 1 << 23, "full-scale metric below 2^23")
    return s


def main():
    directory = sys.argv[1]
    rng = random.Random(7)
    write(directory, "noise", noise_scenario(rng, [16, 50, 100, 200]))
    write(directory, "noise_mixed", noise_scenario(rng, [200, 24, 16, 150]))
    write(directory, "step", step_scenario(rng))
    write(directory, "warmup", warmup_scenario(rng))
    write(directory, "cells", cells_scenario(rng))
    write(directory, "busy", busy_scenario(rng))
    write(directory, "idle_first", idle_first_scenario(rng))
    write(directory, "extremes_high", extremes_scenario(rng, 255, 7))
    write(directory, "extremes_low", extremes_scenario(rng, 1, 0))


if __name__ == "__main__":
    main()
