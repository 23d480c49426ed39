#!/usr/bin/env python3
"""Vectors for the blind decoder unit bench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import blind  # noqa: E402

FLAG_CLOSE_FIRST = 1 << 9
FLAG_MEASURE = 1 << 10
FLAG_GROUP_WITH_NEXT = 1 << 11
FLAG_RESET_DURING = 1 << 12
CARRIER_PRESENT = 1 << 20
CARRIER_STALE_FIRST = 1 << 21
SUM_WORDS = 18


def carrier_words(rng, rnti, subframe, cell_id, cce_count, kind, noise):
    # One carrier's soft buffer with the wanted 1C, a foreign one, both, or nothing
    placements = []
    fits = blind.candidate_list(cce_count)
    free = [True] * 16
    wanted = None

    def place(payload, key):
        choices = [(level, cce) for _, level, cce in fits if all(free[cce:cce + level])]
        if not choices:
            return None
        level, cce = rng.choice(choices)
        for n in range(cce, cce + level):
            free[n] = False
        placements.append((cce, level, blind.candidate_bits(payload, key, level)))
        return level

    if kind in ("wanted", "both"):
        wanted = place(rng.randrange(1 << 15), rnti)
    if kind in ("foreign", "both"):
        place(rng.randrange(1 << 15), (rnti + rng.randrange(1, 1 << 16)) & 0xFFFF)
    block = blind.scramble_block(blind.pdcch_block(cce_count, placements), subframe, cell_id)
    amplitude = rng.choice((2.0, 3.0, 5.0))
    return blind.soft_words(block, rng, amplitude=amplitude, noise=noise), wanted


def make_case(rng, measure=False, masks=None, close_first=None, rnti=None, allow_stale=True):
    if rnti is None:
        rnti = 0xFFFC if rng.random() < 0.7 else rng.randrange(1 << 16)
    subframe = rng.randrange(10)
    half = rng.randrange(2)
    mask = masks if masks is not None else (0xF if measure else rng.choice((0xF, 0xF, 0x3, 0xC, 0x5, 0xA, 0x1, 0x8, 0x0, 0x7)))
    carriers = []
    for carrier in range(4):
        entry = {"present": bool(mask >> carrier & 1)}
        entry["cell_id"] = rng.randrange(504)
        if not entry["present"]:
            carriers.append(entry)
            continue
        if measure:
            cce_count = 16
            ok = True
        else:
            cce_count = 16 if rng.random() < 0.6 else rng.randrange(1, 16)
            ok = rng.random() < 0.9
        kind = rng.choice(("wanted", "wanted", "both", "foreign", "empty"))
        noise = rng.choice((0.0, 1.0, 2.0, 3.0, 4.0, 6.0))
        words, wanted = carrier_words(rng, rnti, subframe, entry["cell_id"], cce_count, kind, noise)
        if ok:
            details = blind.decode_carrier_details(words, cce_count, subframe, entry["cell_id"], rnti)
            found, payload, _ = blind.decode_carrier(words, cce_count, subframe, entry["cell_id"], rnti)
        else:
            details = []
            found, payload = False, 0
        entry.update(cce_count=cce_count, ok=ok, words=words, details=details, found=found, payload=payload,
                     stale=(allow_stale and not measure and rng.random() < 0.1), wanted=wanted, kind=kind,
                     noise=noise)
        carriers.append(entry)
    if close_first is None:
        close_first = rng.random() < 0.3
    # A stale buffer is only released while its close is at the head of the queue
    if any(entry.get("stale") for entry in carriers):
        close_first = True
    flags = mask | (subframe << 4) | (half << 8)
    if close_first:
        flags |= FLAG_CLOSE_FIRST
    if measure:
        flags |= FLAG_MEASURE
    return {"flags": flags, "rnti": rnti, "subframe": subframe, "half": half, "mask": mask, "carriers": carriers}


def case_words(case):
    words = [case["flags"], case["rnti"]]
    for entry in case["carriers"]:
        word = entry["cell_id"]
        if entry["present"]:
            word |= entry["cce_count"] << 9
            word |= int(entry["ok"]) << 14
            word |= case["subframe"] << 15
            word |= case["half"] << 19
            word |= CARRIER_PRESENT
            if entry["stale"]:
                word |= CARRIER_STALE_FIRST
        words.append(word)
    for entry in case["carriers"]:
        if entry["present"]:
            words.extend(entry["words"])
    for entry in case["carriers"]:
        words.append((int(entry.get("found", False)) << 15) | entry.get("payload", 0))
    for engine in range(2):
        details = []
        for entry in case["carriers"][2 * engine:2 * engine + 2]:
            if entry["present"]:
                details.extend(entry["details"])
        words.append(len(details))
        for detail in details:
            words.append((int(detail["pass"]) << 31) | detail["decoded"])
            words.extend(sum_words(detail["sums"]))
            words.append(detail["best_state"])
    return words


def sum_words(sums):
    # Soft sums in step order as the loader hands them over, (step, stream) at bits 6 * (3 * step + stream)
    packed = 0
    for step in range(blind.BLOCK_BITS):
        for stream in range(3):
            value = sums[blind.POSITION[(stream, step)]] & 0x3F
            packed |= value << (6 * (3 * step + stream))
    return [(packed >> (32 * k)) & 0xFFFFFFFF for k in range(SUM_WORDS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    cases = []
    # Full load first: four carriers of 16 CCEs, 24 candidates
    cases.append(make_case(rng, measure=True))
    while len(cases) < arguments.cases:
        if rng.random() < 0.15:
            # Two closes queued before any buffer is done, on disjoint carriers
            first = rng.choice((0x3, 0x5, 0x1, 0x9))
            second = 0xF & ~first
            a = make_case(rng, masks=first, close_first=True, allow_stale=False)
            b = make_case(rng, masks=second, close_first=True, rnti=a["rnti"], allow_stale=False)
            a["flags"] |= FLAG_GROUP_WITH_NEXT
            cases.extend((a, b))
        else:
            cases.append(make_case(rng))
    # A round cut short by reset, then a full round from the reset state
    interrupted = make_case(rng, measure=True)
    interrupted["flags"] = (interrupted["flags"] & ~FLAG_MEASURE) | FLAG_RESET_DURING
    cases.append(interrupted)
    cases.append(make_case(rng, measure=True))

    words = [len(cases)]
    stats = {}

    def count(key, amount=1):
        stats[key] = stats.get(key, 0) + amount

    for case in cases:
        words.extend(case_words(case))
        count("closes")
        if case["mask"] == 0:
            count("closes with mask 0")
        if case["flags"] & FLAG_CLOSE_FIRST:
            count("closes before their buffers")
        if case["flags"] & FLAG_GROUP_WITH_NEXT:
            count("pairs of queued closes")
        if case["flags"] & FLAG_RESET_DURING:
            count("rounds cut short by reset")
        for entry in case["carriers"]:
            if not entry["present"]:
                continue
            count("carriers")
            count("candidates", len(entry["details"]))
            count("passing candidates", sum(int(d["pass"]) for d in entry["details"]))
            count("found", int(entry["found"]))
            if entry["cce_count"] < 16:
                count("carriers with fewer than 16 CCEs")
            if not entry["ok"]:
                count("failed demapper jobs")
            if entry["stale"]:
                count("stale buffers released")
            if entry["kind"] == "foreign":
                count("carriers with a 1C under another RNTI only")
                count("found under another RNTI only", int(entry["found"]))
            if entry["kind"] == "empty":
                count("carriers without a 1C")
            if entry["wanted"] and entry["ok"]:
                count(f"wanted 1C at AL{entry['wanted']}")
                count(f"wanted 1C at AL{entry['wanted']} found", int(entry["found"]))
                if entry["noise"] >= 3.0:
                    count("wanted 1C with noise sigma of 3 or more")
                    count("wanted 1C with noise sigma of 3 or more found", int(entry["found"]))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("// Generated by tests/unit/blind/make_vectors.py\n")
        for word in words:
            handle.write(f"{word:08x}\n")
    for key in sorted(stats):
        print(f"{key}: {stats[key]}")
    print(f"{len(cases)} cases, {len(words)} words")


if __name__ == "__main__":
    main()
