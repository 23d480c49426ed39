"""Writes ingress unit-bench vectors from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import ingress  # noqa: E402

BEATS = ingress.BEATS


def random_raw(rng, level):
    # level picks the dynamic range so that every exponent is reached
    values = []
    for antenna in range(2):
        row = []
        limit = rng.choice([127, 128, 255, 256, 511, 512, 1023, 1024, 2047]) if level else rng.randint(1, 2047)
        for re in range(4):
            row.append((rng.randint(-limit - 1, limit) if limit < 2048 else 0,
                        rng.randint(-limit - 1, min(limit, 2047))))
        values.append(row)
    return ingress.pack_raw(values)


def corner_raw(rng):
    corners = [-2048, 2047, -129, -128, 127, 128, -257, -256, 255, 256, -513, 511, 512, -1025, 1023, 1024, 0, -1, 1]
    values = [[(rng.choice(corners), rng.choice(corners)) for _ in range(4)] for _ in range(2)]
    return ingress.pack_raw(values)


class Stream:
    """Items in port order: beats and strobes."""

    def __init__(self, rng):
        self.rng = rng
        self.items = []

    def strobe(self, subframe):
        self.items.append(dict(valid=0, first=0, last=0, carrier=0, symbol=0, data=0,
                               sf_start=1, sf_num=subframe))

    def beat(self, carrier, symbol, first, last, data=None):
        if data is None:
            data = corner_raw(self.rng) if self.rng.random() < 0.2 else random_raw(self.rng, self.rng.random() < 0.5)
        self.items.append(dict(valid=1, first=first, last=last, carrier=carrier, symbol=symbol,
                               data=data, sf_start=0, sf_num=0))

    def with_strobe(self, subframe):
        # Put a strobe on the last beat so that both share a port cycle
        self.items[-1]["sf_start"] = 1
        self.items[-1]["sf_num"] = subframe


def interleaved(stream, bursts, strobes=None):
    """bursts: list of (carrier, symbol, length, first_flags) run beat by beat together."""
    strobes = strobes or {}
    cursors = [0] * len(bursts)
    step = 0
    while any(cursors[i] < bursts[i][2] for i in range(len(bursts))):
        for i, (carrier, symbol, length, shape) in enumerate(bursts):
            if cursors[i] >= length:
                continue
            beat = cursors[i]
            first = 1 if beat == 0 else 0
            last = 1 if beat == length - 1 else 0
            if shape == "no_last":
                last = 0
            if shape == "no_first":
                first = 0
            stream.beat(carrier, symbol, first, last)
            cursors[i] += 1
            if step in strobes:
                stream.strobe(strobes.pop(step))
            step += 1


def scenario_traffic(rng, subframes, carriers):
    stream = Stream(rng)
    subframe = rng.randint(0, 9)
    stream.strobe(subframe)
    for _ in range(subframes):
        # the next subframe's strobe lands inside one of this subframe's last bursts
        strobe_symbol = rng.randint(9, 13)
        for symbol in range(14):
            bursts = [(c, symbol, BEATS, "") for c in carriers]
            strobes = {}
            if symbol == strobe_symbol:
                strobes[rng.randint(0, BEATS * len(carriers) - 1)] = (subframe + 1) % 10
            interleaved(stream, bursts, strobes)
        subframe = (subframe + 1) % 10
    return stream


def scenario_errors(rng):
    stream = Stream(rng)
    # symbol 0 before any strobe, symbol 3 before any symbol 0
    interleaved(stream, [(0, 0, BEATS, ""), (1, 3, BEATS, "")])
    stream.strobe(4)
    # symbol 5 before carrier 2 saw a symbol 0, while carrier 0 starts properly
    interleaved(stream, [(0, 0, BEATS, ""), (2, 5, BEATS, ""), (3, 0, BEATS, "")])
    interleaved(stream, [(2, 0, BEATS, "")])
    # short burst, long burst without re_last, symbol 14 and 15
    interleaved(stream, [(0, 1, 120, ""), (3, 1, BEATS + 7, "no_last"), (1, 0, BEATS, "")])
    interleaved(stream, [(0, 14, BEATS, ""), (1, 15, 40, ""), (3, 2, BEATS, "")])
    # re_first inside an open burst: the open one is rejected, the new one starts
    interleaved(stream, [(0, 2, 77, "no_last")])
    interleaved(stream, [(0, 3, BEATS, ""), (1, 1, 5, "no_last")])
    interleaved(stream, [(1, 2, BEATS, "")])
    # re_first and re_last on one beat, alone and cutting an open burst
    stream.beat(1, 1, 1, 1)
    interleaved(stream, [(3, 4, 10, "no_last")])
    stream.beat(3, 5, 1, 1)
    # beats outside any burst, with and without re_last, then a good burst
    interleaved(stream, [(0, 4, 33, "no_first"), (1, 3, 1, "no_first")])
    interleaved(stream, [(0, 5, BEATS, ""), (1, 4, BEATS, "")])
    # a burst too long that is cut by the next re_first
    interleaved(stream, [(2, 6, BEATS + 3, "no_last")])
    interleaved(stream, [(2, 7, BEATS, "")])
    # disabled carrier: everything is dropped without errors
    interleaved(stream, [(3, 14, BEATS, ""), (3, 0, 20, "no_last")])
    interleaved(stream, [(3, 4, 20, "no_first")])
    # strobe in the same port cycle as a symbol-0 re_first
    stream.beat(0, 0, 1, 0)
    stream.with_strobe(9)
    for beat in range(1, BEATS):
        stream.beat(0, 0, 0, 1 if beat == BEATS - 1 else 0)
    interleaved(stream, [(0, 1, BEATS, ""), (1, 0, BEATS, "")])
    return stream


def run_model(items, enables):
    model = ingress.Ingress(enables)
    transfers = []
    errors = [0] * 4
    for item in items:
        beat = None
        if item["valid"]:
            beat = ingress.Beat(item["carrier"], item["symbol"], item["first"], item["last"], item["data"])
        claim, errs, out = model.port_cycle(beat, item["sf_start"], item["sf_num"])
        item["claim"] = 1 if claim is not None else 0
        for c in errs:
            errors[c] += 1
        transfers += out
    return transfers, errors


def write(directory, name, items, transfers, errors, enables, ready_percent):
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "items.hex"), "w") as f:
        for it in items:
            ctrl = (it["valid"] | it["first"] << 1 | it["last"] << 2 | it["carrier"] << 3 | it["symbol"] << 5
                    | it["sf_start"] << 9 | it["sf_num"] << 10 | it["claim"] << 14)
            f.write("%052x\n" % (ctrl << 192 | it["data"]))
    with open(os.path.join(path, "transfers.hex"), "w") as f:
        for t in transfers:
            ctrl = (t.carrier | t.subframe << 2 | t.symbol << 6 | t.beat << 10 | int(t.first) << 19
                    | int(t.last) << 20 | int(t.good) << 21 | int(t.write) << 22)
            f.write("%088x\n" % (ctrl << 326 | t.exp << 320 | t.data << 192 | t.raw))
    with open(os.path.join(path, "header.hex"), "w") as f:
        enable_bits = sum(1 << c for c in range(4) if enables[c])
        for value in [len(items), len(transfers), enable_bits, ready_percent] + errors:
            f.write("%08x\n" % value)


def main():
    directory = sys.argv[1]
    rng = random.Random(1)

    stream = scenario_traffic(rng, 3, [0, 1, 2, 3])
    enables = [1, 1, 1, 1]
    transfers, errors = run_model(stream.items, enables)
    write(directory, "traffic", stream.items, transfers, errors, enables, 100)

    stream = scenario_traffic(rng, 1, [3, 1, 0, 2])
    transfers, errors = run_model(stream.items, enables)
    write(directory, "backpressure", stream.items, transfers, errors, enables, 60)

    stream = scenario_errors(rng)
    enables = [1, 1, 1, 0]
    enables_errors = [1, 1, 1, 1]
    transfers, errors = run_model(stream.items[:], enables)
    write(directory, "errors_disabled3", stream.items, transfers, errors, enables, 85)
    transfers, errors = run_model(stream.items[:], enables_errors)
    write(directory, "errors", stream.items, transfers, errors, enables_errors, 70)


if __name__ == "__main__":
    main()
