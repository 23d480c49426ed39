#!/usr/bin/env python3
"""Vectors for the demapper unit bench: ring contents, job list and expected soft words."""

import argparse
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import demap  # noqa: E402
import ingress  # noqa: E402

CARRIERS = 4
SYMBOLS = 3
WORDS = 319
NO_ERROR = 999

# Kinds of job
NORMAL = "normal"
SILENT = "silent"          # no control symbol arrives
PCFICH_ONLY = "pcfich"     # the first symbol arrives, symbol l0 + L - 1 never does
READ_ERROR = "error"       # one ring read fails
RESERVED = "reserved"      # CFI 4 is sent
LATE = "late"              # the strobe of the next subframe comes while the PDCCH phase runs


def random_symbol(rng, scale):
    rows = []
    for _ in range(2):
        rows.append([(demap.clamp(round(rng.gauss(0, scale)), -2048, 2047),
                      demap.clamp(round(rng.gauss(0, scale)), -2048, 2047)) for _ in range(demap.SUBCARRIERS)])
    return rows


def make_job(arguments):
    seed, carrier, subframe, kind, cell_id, two_ports, ng, cfi, l0 = arguments
    rng = random.Random(seed)
    length = 1 if cfi == 4 else cfi
    count = demap.quadruplet_count(length, ng)

    # Bit block with some NIL CCEs
    bits = []
    for cce in range(count // 9):
        nil = rng.random() < 0.15
        bits += [None if nil else rng.randint(0, 1) for _ in range(72)]
    grid = demap.control_tx(cell_id, two_ports, ng, subframe, l0, length, bits, rng)
    if cfi == 4:
        # Replace the PCFICH with the reserved codeword
        reserved = demap.precode(demap.pcfich_symbols(4, subframe, cell_id), two_ports)
        for i, j in enumerate(demap.pcfich_regs(cell_id)):
            for port in range(len(grid)):
                for k, value in zip(demap.reg_subcarriers(0, 6 * j, cell_id), reserved[port][4 * i:4 * i + 4]):
                    grid[port][0][k] = value

    # Channel, noise and level
    selective = rng.random() < 0.4
    gains = demap.random_gains(rng, two_ports, selective)
    noise = rng.choice([0.0, 0.05, 0.2, 0.5, 0.9])
    scale = rng.choice([60, 150, 400, 900, 1400])
    rx = demap.receive_grid(grid, gains, noise, scale, rng)
    words = [demap.ring_symbol(rows) for rows in rx]
    while len(words) < SYMBOLS:
        words.append(demap.ring_symbol(random_symbol(rng, scale / 2)))

    cfg = {"cell_id": cell_id, "two_crs_ports": two_ports, "phich_ng": ng}
    ok, decoded_length, cces, soft = demap.demap_job(cfg, subframe, l0, words)
    arrive = 3
    error_read = NO_ERROR
    if kind == SILENT:
        arrive = 0
    elif kind == PCFICH_ONLY:
        arrive = 1
    elif kind == READ_ERROR:
        error_read = rng.randrange(16)
    expect_ok = ok and kind in (NORMAL, RESERVED, LATE)
    if kind == PCFICH_ONLY:
        expect_ok = ok and decoded_length == 1

    # Whether the job can end before the strobe of the next subframe; 2 for a strobe sent
    # while its PDCCH phase runs
    early = arrive == 3 or (arrive == 1 and (not ok or decoded_length == 1))
    if kind == LATE:
        early = 2 if ok else 1
    return {
        "carrier": carrier, "l0": l0, "cell_id": cell_id, "two_ports": int(two_ports), "ng": ng,
        "arrive": arrive, "error_read": error_read, "ok": int(expect_ok),
        "length": decoded_length if ok else 0, "cces": cces if expect_ok else 0,
        "early": int(early), "words": words, "soft": soft, "model_ok": ok, "kind": kind, "cfi": cfi,
    }


def plan_rounds(count, seed):
    rng = random.Random(seed)
    cells = [0, 1, 2, 3, 5, 6, 49, 50, 99, 100, 101, 199, 200, 250, 301, 395, 451, 502, 503]
    rounds = []
    subframe = rng.randrange(10)
    for index in range(count):
        carriers = sorted(rng.sample(range(CARRIERS), rng.randint(1, CARRIERS)))
        jobs = []
        for position, carrier in enumerate(carriers):
            kind = NORMAL
            draw = rng.random()
            if index % 7 == 3 and position == 0 and len(carriers) > 1:
                kind = SILENT
            elif index % 7 == 5 and position == 0 and len(carriers) > 1:
                kind = PCFICH_ONLY
            elif index % 7 == 1 and position == len(carriers) - 1:
                kind = LATE
            elif draw < 0.06:
                kind = READ_ERROR
            elif draw < 0.09:
                kind = RESERVED
            cell_id = rng.choice(cells) if rng.random() < 0.5 else rng.randrange(504)
            cfi = 4 if kind == RESERVED else 1 + (index + position) % 3
            if kind == PCFICH_ONLY:
                cfi = rng.choice([2, 3])
            arguments = (seed * 1000 + index * 10 + carrier, carrier, subframe, kind, cell_id,
                         rng.random() < 0.5, rng.randrange(4), cfi, rng.choice([0, 7]))
            jobs.append(arguments)
        rounds.append((index, subframe, jobs))
        subframe = (subframe + 1) % 10
    return rounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rounds = plan_rounds(args.rounds, args.seed)
    work = [job for _, _, jobs in rounds for job in jobs]
    with multiprocessing.Pool() as pool:
        results = pool.map(make_job, work)

    position = 0
    summary = {}
    with open(os.path.join(args.out, "rounds.txt"), "w") as listing:
        listing.write("# make_vectors.py\n")
        listing.write("%d\n" % len(rounds))
        for index, subframe, jobs in rounds:
            listing.write("%d %d %d\n" % (index, subframe, len(jobs)))
            ring = [[[0] * WORDS for _ in range(SYMBOLS)] for _ in range(CARRIERS)]
            soft = [[0] * demap.SOFT_QUADRUPLETS for _ in range(CARRIERS)]
            for _ in jobs:
                job = results[position]
                position += 1
                listing.write("%d %d %d %d %d %d %d %d %d %d %d\n" % (
                    job["carrier"], job["l0"], job["cell_id"], job["two_ports"], job["ng"],
                    job["arrive"], job["error_read"], job["ok"], job["length"], job["cces"], job["early"]))
                ring[job["carrier"]] = job["words"][:SYMBOLS]
                for q, word in enumerate(job["soft"]):
                    soft[job["carrier"]][q] = (1 << 32 | word) if word is not None else 0
                key = (job["kind"], job["cfi"] if job["model_ok"] else "fail", job["two_ports"], job["l0"])
                summary[key] = summary.get(key, 0) + 1
            with open(os.path.join(args.out, "ring_%d.hex" % index), "w") as handle:
                handle.write("// make_vectors.py\n")
                for carrier in range(CARRIERS):
                    for symbol in range(SYMBOLS):
                        for word in ring[carrier][symbol]:
                            handle.write("%032x\n" % word)
            with open(os.path.join(args.out, "soft_%d.hex" % index), "w") as handle:
                handle.write("// make_vectors.py\n")
                for carrier in range(CARRIERS):
                    for word in soft[carrier]:
                        handle.write("%09x\n" % word)
    for key in sorted(summary, key=str):
        print("jobs", key, summary[key])
    print("vectors: %d rounds, %d jobs" % (len(rounds), len(work)))


if __name__ == "__main__":
    main()
