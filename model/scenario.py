"""Top-level vector generator: scenarios, channel, and the outputs lundy_btr must give."""

import argparse
import heapq
import os
import random
import re
import sys

import numpy as np

import blind
import demap
import detect
import ingress
import lte
import tracker
import transfer

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")

MASK32 = 0xFFFFFFFF
BEATS = 300
SYMBOLS = 14
SUBCARRIERS = 1200
RESOURCE_BLOCKS = 100

# Signal levels for a scale of 400: 0.5 x scale for SFBC and two-port data, 0.7071 x scale for
# CRS and one-port QPSK
AMPLITUDE_HALF = 200
AMPLITUDE_FULL = 283
NOISE_GAIN = 40

MODE_NOISE = 0
MODE_DATA = 1
MODE_EXPLICIT = 2

# Flags of the control header
FLAG_FIGURES = 1
FLAG_TEST_CLOCK = 2
FLAG_POWER_UP_STATUS = 4
FLAG_EARLY_CORE_RELEASE = 8

# Bounds of the interface, in core edges
READABLE_EDGES = 16
DETECT_EDGES = 150
DEMAP_EDGES = 2000
CANDIDATE_EDGES = 170
BLIND_OVERHEAD = 300
STAGGER_GAP = 1200

# Fewest hclk edges with ahb_hresetn low
AHB_RESET_EDGES = 3

# Noise gains searched for the edge of decoding, and draws allowed for a PCFICH boundary case
EDGE_GAINS = (16, 255)
PCFICH_ATTEMPTS = 2000

# Register offsets
REG_ID = 0x000
REG_VERSION = 0x004
REG_CTRL = 0x008
REG_STATUS = 0x00C
REG_PLL_CTRL = 0x010
REG_TRACK_CFG = 0x014
REG_DETECT_CFG = 0x018
REG_CARRIER_CFG = 0x020
REG_STARTS = 0x040
REG_ENDS = 0x044
REG_ABORTS = 0x048
REG_BURST_ERRORS = 0x04C
REG_NOISE_FLOOR = 0x080
REG_DESC_DROPS = 0x090
REG_DECODES = 0x094
REG_BLIND_CYCLES = 0x098
REG_ACS_UNITS = 0x09C

# Control opcodes of the testbench
OP_WAIT_CYCLES = 0x01
OP_WAIT_SEGMENT = 0x02
OP_SYNC = 0x03
OP_AHB_WRITE = 0x04
OP_AHB_READ = 0x05
OP_APPLY = 0x06
OP_SNAPSHOT = 0x07
OP_CORE_RESET = 0x08
OP_AHB_RESET = 0x09
OP_READ_MODE = 0x0A
OP_DESC_MODE = 0x0B
OP_WAIT_DESC = 0x0C
OP_LATENCY_SWEEP = 0x0D
OP_STREAM_HOLD = 0x0E
OP_WAIT_HELD = 0x0F
OP_RACE = 0x10
OP_WAIT_STATUS = 0x11
OP_AHB_IN_RESET = 0x12
OP_WAIT_HCLK = 0x13
OP_READ_ONE = 0x14
OP_BLIND_MEASURE = 0x15
OP_APPLY_RESET = 0x16
OP_READ_SPAN = 0x17
OP_SNAPSHOT_RESET = 0x18
OP_SNAPSHOT_PLL_RESET = 0x19
OP_END = 0xFF


def acs_units():
    # The package constant sets the decoder's speed
    with open(os.path.join(ROOT, "rtl", "lundy_pkg.sv")) as handle:
        match = re.search(r"ACS_UNITS\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# Pause after the control symbols: four demapper jobs, and the decoder's extra time below 64 ACS units,
# so that a subframe's results are in before its symbol-7 results
CONTROL_GAP = 4 * DEMAP_EDGES + 12 * CANDIDATE_EDGES * (64 // acs_units() - 1)


class Ambiguous(Exception):
    """The scenario leaves an outcome to timing that the specification calls free."""


class UnplannedStart(Exception):
    """The detector models find a start that the scenario did not plan, or miss a planned one."""


# ---------------------------------------------------------------- received signal, bit-exact with the testbench

def mix32(value):
    x = np.asarray(value, dtype=np.uint64) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(16))
    x = (x * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(15))
    x = (x * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    x = x ^ (x >> np.uint64(16))
    return x


def noise_samples(seed_hash, antenna, component, gain):
    key = (np.arange(SUBCARRIERS, dtype=np.uint64) << np.uint64(2)) | np.uint64((antenna << 1) | component)
    h = mix32(np.uint64(seed_hash) ^ key).astype(np.int64)
    total = (h & 255) + ((h >> 8) & 255) + ((h >> 16) & 255) + ((h >> 24) & 255) - 510
    return (total * gain) >> 8


class Recipe:
    """How the testbench makes one burst: signal codes, channel, amplitudes and noise."""

    def __init__(self, mode, seed, channel, amplitude, boost=0, port1=False, codes=None, gain=NOISE_GAIN):
        self.mode = mode
        self.seed = seed & MASK32
        self.channel = channel
        self.amplitude = amplitude
        self.boost = boost
        self.port1 = port1
        self.codes = codes
        self.gain = gain
        self.offset = 0

    def port_codes(self):
        codes = np.zeros((2, SUBCARRIERS), dtype=np.int64)
        if self.mode == MODE_DATA:
            re_index = np.arange(SUBCARRIERS, dtype=np.uint64)
            h = mix32(mix32(self.seed ^ 0x9E3779B9) ^ re_index).astype(np.int64)
            codes[0] = 4 | ((h & 1) << 1) | ((h >> 1) & 1)
            if self.port1:
                codes[1] = 4 | (((h >> 2) & 1) << 1) | ((h >> 3) & 1)
        elif self.mode == MODE_EXPLICIT:
            codes = self.codes
        return codes

    def received(self, gains):
        """values[antenna][part] as arrays of 1200 integers, part 0 I and 1 Q."""
        codes = self.port_codes()
        nonzero = (codes >> 2) & 1
        sign_i = 1 - 2 * ((codes >> 1) & 1)
        sign_q = 1 - 2 * (codes & 1)
        scale = np.where(codes & 8, self.boost, self.amplitude) * nonzero
        rb = np.arange(SUBCARRIERS) // 12
        seed_noise = int(mix32(self.seed))
        values = []
        for antenna in range(2):
            sum_i = np.zeros(SUBCARRIERS, dtype=np.int64)
            sum_q = np.zeros(SUBCARRIERS, dtype=np.int64)
            for port in range(2):
                h_re = gains[rb, port, antenna, 0]
                h_im = gains[rb, port, antenna, 1]
                sum_i += scale[port] * (h_re * sign_i[port] - h_im * sign_q[port])
                sum_q += scale[port] * (h_re * sign_q[port] + h_im * sign_i[port])
            value_i = np.clip((sum_i >> 8) + noise_samples(seed_noise, antenna, 0, self.gain), -2048, 2047)
            value_q = np.clip((sum_q >> 8) + noise_samples(seed_noise, antenna, 1, self.gain), -2048, 2047)
            values.append((value_i, value_q))
        return values

    def raws(self, gains):
        values = self.received(gains)
        raws = []
        for beat in range(BEATS):
            raw = 0
            for antenna in range(2):
                for k in range(4):
                    i = int(values[antenna][0][4 * beat + k]) & 0xFFF
                    q = int(values[antenna][1][4 * beat + k]) & 0xFFF
                    raw |= (q << 12 | i) << (24 * (4 * antenna + k))
            raws.append(raw)
        return raws

    def line(self):
        value = self.seed
        value |= (self.offset & 0xFFFFF) << 32
        value |= (self.channel & 0xFF) << 52
        value |= (self.amplitude & 0xFFF) << 60
        value |= (self.gain & 0xFF) << 72
        value |= (self.mode & 3) << 80
        value |= (1 if self.port1 else 0) << 82
        value |= (self.boost & 0xFFF) << 84
        return value


def quantize_gains(gains):
    # gains[antenna][port] = 100 complex values; stored as [rb, port, antenna, part] in units of 1/256
    table = np.zeros((RESOURCE_BLOCKS, 2, 2, 2), dtype=np.int64)
    for antenna in range(2):
        for port in range(len(gains[antenna])):
            for rb in range(RESOURCE_BLOCKS):
                value = gains[antenna][port][rb]
                table[rb, port, antenna, 0] = max(-512, min(511, int(round(256 * value.real))))
                table[rb, port, antenna, 1] = max(-512, min(511, int(round(256 * value.imag))))
    return table


def grid_codes(grid, cell_id):
    # Complex port values of demap.control_tx as 4-bit codes {CRS, nonzero, I negative, Q negative}.
    # The CRS of the first control symbol take the recipe's boost amplitude, every other RE its amplitude.
    codes = np.zeros((2, len(grid[0]), SUBCARRIERS), dtype=np.int64)
    for port, symbols in enumerate(grid):
        crs = set(lte.crs_subcarriers(port, 0, cell_id))
        for offset, row in enumerate(symbols):
            for k, value in enumerate(row):
                if value == 0:
                    continue
                magnitude = abs(value.real)
                if abs(magnitude - abs(value.imag)) > 1e-9 or min(abs(magnitude - 0.5), abs(magnitude - 0.70710678)) > 1e-6:
                    raise ValueError("port value %r is not a QPSK point" % value)
                code = 4
                code |= 8 if offset == 0 and k in crs else 0
                code |= 2 if value.real < 0 else 0
                code |= 1 if value.imag < 0 else 0
                codes[port, offset, k] = code
    return codes


# ---------------------------------------------------------------- images for $readmemh

class Images:
    def __init__(self):
        self.recipes = []
        self.channels = []
        self.explicit = []
        self.stream = []
        self.control = []
        self.expect = []

    def add_channel(self, table):
        # A table drawn from a pool is written once
        for index, known in enumerate(self.channels):
            if known is table:
                return index
        self.channels.append(table)
        return len(self.channels) - 1

    def add_recipe(self, recipe):
        # Codes of four REs per beat, ports 0 and 1 in alternate nibbles; with port 0 alone, two beats a word
        if recipe.mode == MODE_EXPLICIT:
            recipe.offset = len(self.explicit)
            if recipe.port1:
                for beat in range(BEATS):
                    word = 0
                    for k in range(4):
                        re_index = 4 * beat + k
                        word |= int(recipe.codes[0][re_index]) << (8 * k)
                        word |= int(recipe.codes[1][re_index]) << (8 * k + 4)
                    self.explicit.append(word)
            else:
                for pair in range(BEATS // 2):
                    word = 0
                    for re_index in range(8):
                        word |= int(recipe.codes[0][8 * pair + re_index]) << (4 * re_index)
                    self.explicit.append(word)
        self.recipes.append(recipe)
        return len(self.recipes) - 1

    def write(self, folder, run_name, flags, watchdog_us, notes):
        os.makedirs(folder, exist_ok=True)
        title = "// Generated by model/scenario.py (python3 model/scenario.py %s); do not edit" % run_name

        def dump(name, header, lines, digits):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(title + "\n")
                handle.write("%0*x\n" % (digits, header))
                for value in lines:
                    handle.write("%0*x\n" % (digits, value))

        def magic(text):
            return int.from_bytes(text.encode(), "big")

        dump("recipes.hex", magic("RCP1") << 96 | len(self.recipes), [r.line() for r in self.recipes], 32)
        channel_lines = []
        for table in self.channels:
            for rb in range(RESOURCE_BLOCKS):
                word = 0
                for port in range(2):
                    for antenna in range(2):
                        entry = 2 * port + antenna
                        h_re = int(table[rb, port, antenna, 0]) & 0x3FF
                        h_im = int(table[rb, port, antenna, 1]) & 0x3FF
                        word |= (h_im << 10 | h_re) << (20 * entry)
                channel_lines.append(word)
        dump("channels.hex", magic("CHN1") << 48 | len(channel_lines), channel_lines, 20)
        dump("explicit.hex", 0xE5 << 24 | len(self.explicit), self.explicit, 8)
        dump("stream.hex", magic("STR1") << 96 | len(self.stream), self.stream, 32)
        control_header = magic("CTL1") << 96 | (watchdog_us & 0xFFFF) << 80 | flags << 64 | len(self.control)
        dump("control.hex", control_header, self.control, 32)
        dump("expect.hex", magic("EXP1") << 32 | len(self.expect), self.expect, 16)
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write("Generated by model/scenario.py (python3 model/scenario.py %s); do not edit.\n\n" % run_name)
            handle.write(notes.strip() + "\n")


# ---------------------------------------------------------------- configuration

def reset_config():
    return {
        "rnti": 0xFFFC,
        "max_misses": 10,
        "threshold": 24,
        "noise_shift": 3,
        "carrier": [dict(cell_id=0, two_crs_ports=0, phich_ng=2, enable=0) for _ in range(4)],
    }


def copy_config(config):
    return {
        "rnti": config["rnti"],
        "max_misses": config["max_misses"],
        "threshold": config["threshold"],
        "noise_shift": config["noise_shift"],
        "carrier": [dict(c) for c in config["carrier"]],
    }


def carrier_word(carrier):
    return (carrier["cell_id"] | carrier["two_crs_ports"] << 12 | carrier["phich_ng"] << 13
            | carrier["enable"] << 16)


def staging_words(config):
    words = {REG_TRACK_CFG: config["max_misses"] << 16 | config["rnti"],
             REG_DETECT_CFG: config["noise_shift"] << 8 | config["threshold"]}
    for c in range(4):
        words[REG_CARRIER_CFG + 4 * c] = carrier_word(config["carrier"][c])
    return words


# ---------------------------------------------------------------- expected behaviour of the core

class Job:
    def __init__(self, carrier, subframe, l0, created):
        self.carrier = carrier
        self.subframe = subframe
        self.l0 = l0
        self.half = 1 if l0 == 7 else 0
        self.created = created
        self.length = 0
        self.ready = None
        self.done = None
        self.ok = False
        self.cces = 0
        self.words = None
        self.needed = []


class Close:
    def __init__(self, subframe, half, time, jobs):
        self.subframe = subframe
        self.half = half
        self.time = time
        self.jobs = jobs
        self.scheduled = False


class Core:
    """What the core does with the stream, at the level of bursts, strobes and results."""

    def __init__(self, run):
        self.run = run
        self.acs_units = acs_units()
        self.active = reset_config()
        self.pending = None
        self.pending_time = 0
        self.deferred = []
        self.sequence = 0
        self.reset_state(0)

    def reset_state(self, time):
        self.ingress = ingress.Ingress([c["enable"] for c in self.active["carrier"]])
        self.detectors = [detect.CarrierDetector() for _ in range(4)]
        self.tracker = tracker.Tracker(self.active["max_misses"], [c["enable"] for c in self.active["carrier"]])
        self.tracker_descriptors = 0
        self.tracker_jobs = 0
        self.tracker_closes = 0
        self.waiting_jobs = {}
        self.readable = [dict() for _ in range(4)]
        self.claims = [[] for _ in range(4)]
        self.jobs = [None] * 4
        self.finished_jobs = []
        self.closes = []
        self.demap_free = time
        self.buffer_free = [time] * 4
        self.burst_errors = [0] * 4
        self.deferred = []
        self.last_descriptor_time = 0
        self.last_detection_time = 0
        self.rounds = []

    # Time order

    def schedule(self, time, low, kind, payload, carriers):
        self.sequence += 1
        heapq.heappush(self.deferred, (time, self.sequence, low, kind, payload, carriers))

    def settle(self, time, carriers=None, what="event"):
        while self.deferred and self.deferred[0][0] <= time:
            entry = heapq.heappop(self.deferred)
            self.fire(entry)
        for high, _, low, kind, _, affected in self.deferred:
            if low < time and (carriers is None or set(carriers) & set(affected)):
                raise Ambiguous("%s at %d falls inside %s of carriers %s, due between %d and %d"
                                % (what, time, kind, sorted(affected), low, high))

    def fire(self, entry):
        time, _, _, kind, payload, _ = entry
        if kind == "results":
            self.apply_results(time, payload)

    # Tracker outputs

    def collect(self, time, burst=None, window=0):
        # New descriptors, jobs and closes of the tracker model since the last call
        t = self.tracker
        for descriptor in t.descriptors[self.tracker_descriptors:]:
            self.run.expect_descriptor(tracker.pack(descriptor), window)
            self.last_descriptor_time = max(self.last_descriptor_time, time)
        self.tracker_descriptors = len(t.descriptors)
        for job in t.jobs[self.tracker_jobs:]:
            self.start_job(time, job.carrier, job.subframe, job.symbol, burst)
        self.tracker_jobs = len(t.jobs)
        for close in t.closes[self.tracker_closes:]:
            half = close.half
            jobs = {}
            for c in range(4):
                if close.mask >> c & 1:
                    key = (c, close.subframe, half)
                    if key not in self.waiting_jobs:
                        raise Ambiguous("close of subframe %d half %d names carrier %d with no job"
                                        % (close.subframe, half, c))
                    jobs[c] = self.waiting_jobs.pop(key)
            self.try_dispatch(Close(close.subframe, half, time, jobs))
        self.tracker_closes = len(t.closes)

    # Stream events

    def strobe(self, time, number):
        self.settle(time, None if self.pending is not None else [], "strobe %d" % number)
        if time <= self.last_detection_time:
            raise Ambiguous("strobe %d at %d before the detector result due at %d"
                            % (number, time, self.last_detection_time))

        # Jobs of the previous subframe end here
        for carrier, job in enumerate(self.jobs):
            if job is not None and (job.subframe + 1) % 10 == number and job.done is None:
                if job.ready is not None:
                    raise Ambiguous("job of carrier %d subframe %d is ready but may not finish by strobe at %d"
                                    % (carrier, job.subframe, time))
                job.done = time
                job.ok = False
                self.jobs[carrier] = None
                self.job_finished(job)
        for job in self.finished_jobs:
            if (job.subframe + 1) % 10 == number and job.done > time:
                raise Ambiguous("job of carrier %d subframe %d may finish after the strobe at %d"
                                % (job.carrier, job.subframe, time))
        self.finished_jobs = [job for job in self.finished_jobs if job.done > time]

        # Configuration switch
        if self.pending is not None and time < self.pending_time + 3000:
            raise Ambiguous("strobe at %d too close to the APPLY at %d" % (time, self.pending_time))
        if self.pending is not None:
            previous = self.active
            self.active = self.pending
            self.pending = None
            for c in range(4):
                if self.active["carrier"][c]["enable"] and not previous["carrier"][c]["enable"]:
                    self.detectors[c].disable()
            self.ingress.enables = [c["enable"] for c in self.active["carrier"]]
            self.tracker.configure(self.active["max_misses"], [c["enable"] for c in self.active["carrier"]])

        # Open halves close at any strobe
        self.tracker.strobe(number)
        self.collect(time)
        for key in list(self.waiting_jobs):
            if (key[1] + 1) % 10 == number or key[1] == number:
                continue
            raise Ambiguous("job %s never closed" % (key,))
        self.ingress.port_cycle(None, True, number)

    def beat(self, time, carrier, symbol, first, last, raw, burst, chained=False):
        claim, errors, transfers = self.ingress.port_cycle(ingress.Beat(carrier, symbol, first, last, raw))
        for c in errors:
            self.burst_errors[c] = min(0xFFFF, self.burst_errors[c] + 1)
        if claim is not None:
            self.claim(time, claim, chained)
        for transfer in transfers:
            if transfer.last and transfer.good:
                self.burst_good(time, transfer.carrier, transfer.subframe, transfer.symbol, burst)

    def claim(self, time, carrier, chained=False):
        # chained: this re_first comes at the edge after the previous re_last, so a copy of the same tag that
        # ended there was never readable
        subframe, symbol = self.ingress.tag[carrier]
        self.claims[carrier].append((subframe, symbol))
        lost = []
        if len(self.claims[carrier]) > 3:
            lost.append(self.claims[carrier].pop(0))
        for tag in list(self.readable[carrier]):
            if tag == (subframe, symbol):
                self.retire_copy(time, carrier, tag, chained)
            if tag == (subframe, symbol) or tag in lost:
                del self.readable[carrier][tag]
                job = self.jobs[carrier]
                if job is not None and tag in job.needed and job.done is not None and job.done > time:
                    raise Ambiguous("carrier %d symbol %s reused at %d while its job may still read it"
                                    % (carrier, tag, time))

    def retire_copy(self, time, carrier, tag, chained):
        # A claim of a tag that another slot holds: a job that counted on the older copy
        readable_at = self.readable[carrier][tag][0]
        for job in list(self.finished_jobs):
            if job.carrier != carrier or tag not in job.needed or job.done <= time:
                continue
            if readable_at <= time or not chained:
                raise Ambiguous("carrier %d symbol %s claimed again at %d while its job may read the older copy"
                                % (carrier, tag, time))
            for entry in self.deferred:
                if job in entry[4].jobs.values():
                    raise Ambiguous("job of carrier %d already dispatched on a copy that never became readable"
                                    % carrier)
            self.finished_jobs.remove(job)
            self.demap_free = job.demap_before
            job.ready = None
            job.done = None
            job.ok = False
            job.cces = 0
            job.words = None
            self.jobs[carrier] = job

    def burst_good(self, time, carrier, subframe, symbol, burst):
        self.readable[carrier][(subframe, symbol)] = (time + READABLE_EDGES, burst)
        job = self.jobs[carrier]
        if job is not None and job.ready is None and job.length:
            self.check_ready(time, job)
        if symbol in (0, 7) and self.active["carrier"][carrier]["enable"]:
            self.detector_result(time + DETECT_EDGES, carrier, subframe, symbol, burst)

    def detector_result(self, time, carrier, subframe, symbol, burst):
        self.settle(time, [carrier], "detector result of carrier %d" % carrier)
        self.last_detection_time = max(self.last_detection_time, time)
        cell = self.active["carrier"][carrier]
        metric = detect.burst_metric(burst.raws, subframe, symbol, cell["cell_id"])
        busy = self.tracker.busy_at(carrier, subframe, symbol)
        start = self.detectors[carrier].result(metric, busy, self.active["threshold"], self.active["noise_shift"])
        self.run.note_detection(carrier, subframe, symbol, metric, self.detectors[carrier].floor, start)
        self.tracker.detection(carrier, subframe, symbol, start)
        self.collect(time, burst)

    def start_job(self, time, carrier, subframe, l0, burst):
        if self.jobs[carrier] is not None:
            raise Ambiguous("carrier %d has a job for subframe %d still open at %d"
                            % (carrier, self.jobs[carrier].subframe, time))
        job = Job(carrier, subframe, l0, time)
        self.waiting_jobs[(carrier, subframe, job.half)] = job
        cell = self.active["carrier"][carrier]
        # PCFICH alone: the first symbol stands in for the others, whose soft bits are not used here
        ok, length, cces, words = demap.demap_job(cell, subframe, l0, [burst.ring_words()] * 3)
        if not ok:
            job.done = time
            job.ok = False
            self.job_finished(job)
            return
        job.length = length
        job.needed = [(subframe, l0 + t) for t in range(length)]
        self.jobs[carrier] = job
        self.check_ready(time, job)

    def check_ready(self, time, job):
        readable = self.readable[job.carrier]
        if not all(tag in readable for tag in job.needed):
            return
        job.ready = max(readable[tag][0] for tag in job.needed)
        start = max(job.ready, self.demap_free, self.buffer_free[job.carrier])
        job.demap_before = self.demap_free
        job.done = start + DEMAP_EDGES
        self.demap_free = job.done
        cell = self.active["carrier"][job.carrier]
        ok, length, cces, words = demap.demap_job(cell, job.subframe, job.l0,
                                                  [readable[tag][1].ring_words() for tag in job.needed])
        job.ok = ok and length == job.length
        job.cces = cces
        job.words = [0 if w is None else w for w in words]
        self.jobs[job.carrier] = None
        self.finished_jobs.append(job)
        self.job_finished(job)

    def job_finished(self, job):
        for close in list(self.closes):
            if close.jobs.get(job.carrier) is job:
                self.try_dispatch(close)

    def try_dispatch(self, close):
        if close.scheduled:
            return
        if any(job.done is None for job in close.jobs.values()):
            if close not in self.closes:
                self.closes.append(close)
            return
        close.scheduled = True
        if close in self.closes:
            self.closes.remove(close)
        if not close.jobs:
            return
        dispatch = max([close.time] + [job.done for job in close.jobs.values()])
        low = max([close.time] + [job.ready or job.done for job in close.jobs.values()])
        engine_load = [0, 0]
        for carrier, job in close.jobs.items():
            if job.ok:
                engine_load[carrier // 2] += len(blind.candidate_list(job.cces))
        high = dispatch + BLIND_OVERHEAD + max(engine_load) * CANDIDATE_EDGES * 64 // self.acs_units
        if sum(engine_load):
            self.rounds.append((low, high, sum(engine_load), max(engine_load)))
        for carrier in close.jobs:
            self.buffer_free[carrier] = high
        self.schedule(high, low, "results", close, list(close.jobs))

    def apply_results(self, time, close):
        window = 0
        for carrier in sorted(close.jobs):
            job = close.jobs[carrier]
            found = False
            payload = 0
            index = None
            if job.ok:
                cell = self.active["carrier"][carrier]
                found, payload, index = blind.decode_carrier(job.words, job.cces, job.subframe, cell["cell_id"],
                                                             self.active["rnti"])
            self.run.note_result(carrier, job.subframe, close.half, job.ok, found, payload, index)
            window = self.run.window_of(job.subframe, carrier)
            self.tracker.result(carrier, job.subframe, close.half, found, payload)
            self.collect(time, window=window)

    def core_reset(self, time, held):
        self.settle(time, None, "core reset")
        if self.deferred:
            raise Ambiguous("core reset at %d while results are still due" % time)
        if time < self.last_descriptor_time + 200:
            raise Ambiguous("core reset at %d right after a descriptor" % time)
        self.active = copy_config(held)
        self.pending = None
        self.reset_state(time)

    def snapshot(self, time):
        self.settle(time, None, "snapshot")
        if self.deferred:
            raise Ambiguous("snapshot at %d while results are still due" % time)
        values = {}
        t = self.tracker
        for c in range(4):
            values[REG_STARTS + 16 * c] = min(0xFFFF, t.starts[c])
            values[REG_ENDS + 16 * c] = min(0xFFFF, t.ends[c])
            values[REG_ABORTS + 16 * c] = min(0xFFFF, t.aborts[c])
            values[REG_BURST_ERRORS + 16 * c] = self.burst_errors[c]
            values[REG_NOISE_FLOOR + 4 * c] = self.detectors[c].noise_floor() & 0xFFFF
        values[REG_DECODES] = min(0xFFFF, t.decodes)
        last = self.last_round()
        values[REG_BLIND_CYCLES] = None if last is None else last[0] << 16 | self.round_floor(last[1])
        return values

    def last_round(self):
        # Candidates of the last round that dispatched any and those of its busier engine, or None when two
        # rounds may finish in either order
        if not self.rounds:
            return 0, 0
        rounds = sorted(self.rounds, key=lambda entry: entry[1])
        if len(rounds) > 1 and rounds[-2][1] >= rounds[-1][0]:
            return None
        return rounds[-1][2:]

    def round_floor(self, busiest):
        # Fewest edges a round can take: the busier engine runs its candidates back to back, each in three
        # passes of 31 trellis steps at 64 / ACS_UNITS edges a step
        return busiest * blind.PASSES * blind.BLOCK_BITS * 64 // self.acs_units


class Burst:
    """Content of one carrier-symbol burst as the core receives it."""

    def __init__(self, recipe, gains):
        self.recipe = recipe
        self.gains = gains
        self._raws = None
        self._words = None

    @property
    def raws(self):
        if self._raws is None:
            self._raws = self.recipe.raws(self.gains)
        return self._raws

    def ring_words(self):
        if self._words is None:
            self._words = ingress.ring_words(self.raws)
        return self._words


class SymbolWords:
    """Ring words of symbols l0, l0 + 1, ... made when the demapper model first reads them."""

    def __init__(self, recipes, table, l0):
        self.recipes = recipes
        self.table = table
        self.l0 = l0
        self.words = {}

    def __getitem__(self, offset):
        if offset not in self.words:
            self.words[offset] = Burst(self.recipes[self.l0 + offset], self.table).ring_words()
        return self.words[offset]


# ---------------------------------------------------------------- scenario builder

class CarrierAir:
    """What one carrier sends in one subframe.

    occupied: symbols with signal (range), control: (l0, length, [(payload, level, cce, rnti)]) or None,
    changes: per symbol overrides of the burst, such as {3: dict(beats=200)}. power: (control amplitude,
    CRS amplitude) of a control region near the decoding threshold, sent on the first channel drawn,
    whose outcome is whatever the receiver models give. noise: noise gain of the control symbols.
    edge: "decodes" or "fails" sets that gain at the edge of decoding for the channel drawn, the last
    gain at which the models decode the planned DCI or the next one. pcfich: T - S(b) wanted for CFI 1
    with the PCFICH REs left empty, found by drawing channels.
    """

    def __init__(self, occupied=(), control=None, changes=None, expect=None, start=False, power=None, noise=None,
                 edge=None, pcfich=None):
        self.occupied = set(occupied)
        self.control = control
        self.changes = changes or {}
        self.expect = expect
        self.start = start
        self.power = power
        self.noise = noise
        self.edge = edge
        self.pcfich = pcfich


def burst_air(first=0, end=14, length=3, payload=None, level=4, cce=0, rnti=0xFFFC, changes=None, expect=None,
              start=False, power=None, noise=None, edge=None, pcfich=None):
    dcis = [] if payload is None else [(payload, level, cce, rnti)]
    return CarrierAir(range(first, end), (first, length, dcis), changes, expect, start, power, noise, edge, pcfich)


def data_air(first=0, end=14, changes=None):
    return CarrierAir(range(first, end), None, changes)


def idle_air(changes=None):
    return CarrierAir((), None, changes)


class Run:
    def __init__(self, name, seed, notes):
        self.name = name
        self.rng = random.Random(seed)
        self.images = Images()
        self.notes = notes
        self.segment_count = 0
        self.time = 0
        self.flags = 0
        self.watchdog_us = 2000
        self.cells = [dict(cell_id=0, two_crs_ports=0, phich_ng=2) for _ in range(4)]
        self.noise_gains = [NOISE_GAIN] * 4
        self.channel_pool = []
        self.channel_pool_size = 0
        self.staging = reset_config()
        self.held = reset_config()
        self.core = Core(self)
        self.windows = {}
        self.current_window = {}
        self.images.stream.append(0x3 << 124 | 1)
        self.sync_count = 1
        self.beats = 0
        self.last_steady = False
        self.hooks = {}
        self.planned_starts = set()
        self.detections = []
        self.results = []
        self.log = []

    # Expected outputs

    def expect_descriptor(self, value, window):
        self.images.expect.append(1 << 60 | (window & 15) << 56 | value)
        self.log.append("expect %s" % describe(value))

    def check_starts(self):
        found = set()
        for line in self.images.expect:
            value = line & MASK32
            if value >> 30 == 1:
                found.add(((value >> 28) & 3, (value >> 24) & 15, (value >> 20) & 15))
        if found != self.planned_starts:
            raise UnplannedStart("starts found %s, planned %s" % (sorted(found), sorted(self.planned_starts)))

    def window_of(self, subframe, carrier):
        return self.current_window.get((subframe, carrier), 0)

    def note_detection(self, carrier, subframe, symbol, metric, floor, start):
        self.detections.append((carrier, subframe, symbol, metric, floor, start))

    def note_result(self, carrier, subframe, half, ok, found, payload, index):
        self.results.append((carrier, subframe, half, ok, found, payload, index))

    # Control program

    def command(self, opcode, value=0):
        self.images.control.append(opcode << 120 | value)

    def wait_segment(self, segment, timeout=200000):
        self.command(OP_WAIT_SEGMENT, timeout << 32 | segment)

    def wait_cycles(self, count):
        self.command(OP_WAIT_CYCLES, count)

    def ahb_write(self, address, value, size=2, transfer=2, error=False):
        self.command(OP_AHB_WRITE, (1 if error else 0) << 56 | transfer << 52 | size << 48 | address << 32
                     | (value & MASK32))
        if not error and size == 2 and transfer == 2:
            self.note_staging(address, value)

    def ahb_read(self, address, expected=0, mask=MASK32, size=2, error=False, low_at_least=0):
        # low_at_least: a floor on the read's bits [15:0], which the mask leaves out
        self.command(OP_AHB_READ, low_at_least << 96 | mask << 64 | (1 if error else 0) << 56 | size << 48
                     | address << 32 | (expected & MASK32))

    def note_staging(self, address, value):
        if address == REG_TRACK_CFG:
            self.staging["rnti"] = value & 0xFFFF
            self.staging["max_misses"] = (value >> 16) & 15
        elif address == REG_DETECT_CFG:
            self.staging["threshold"] = value & 0xFF
            self.staging["noise_shift"] = (value >> 8) & 7
        elif REG_CARRIER_CFG <= address < REG_CARRIER_CFG + 16:
            carrier = self.staging["carrier"][(address - REG_CARRIER_CFG) // 4]
            carrier["cell_id"] = value & 0x1FF
            carrier["two_crs_ports"] = (value >> 12) & 1
            carrier["phich_ng"] = (value >> 13) & 3
            carrier["enable"] = (value >> 16) & 1

    def configure(self, rnti=0xFFFC, max_misses=10, threshold=24, noise_shift=3, cells=None, enables=(1, 1, 1, 1)):
        # Staging writes for the configuration the cells need
        if cells is not None:
            self.cells = [dict(c) for c in cells]
        self.ahb_write(REG_TRACK_CFG, max_misses << 16 | rnti)
        self.ahb_write(REG_DETECT_CFG, noise_shift << 8 | threshold)
        for c in range(4):
            word = dict(self.cells[c])
            word["enable"] = enables[c]
            self.ahb_write(REG_CARRIER_CFG + 4 * c, carrier_word(word))

    def apply(self, wait=True):
        # The core switches at the next strobe once CTRL.APPLY reads 0
        if self.segment_count:
            self.wait_segment(self.segment_count - 1)
        self.command(OP_APPLY, 0 if wait else 1)
        self.held = copy_config(self.staging)
        self.core.pending_time = self.time if self.segment_count else -CONTROL_GAP
        if wait:
            self.core.pending = copy_config(self.held)

    def snapshot_check(self, masks=None):
        # Pause the stream, let results land, take a snapshot and compare every counter
        segment = self.segment_count - 1
        self.sync_count += 1
        self.images.stream.append(0x3 << 124 | self.sync_count)
        self.wait_segment(segment)
        due = max([entry[0] for entry in self.core.deferred] + [self.time])
        self.wait_cycles(due - self.time + 400)
        values = self.core.snapshot(due)
        self.command(OP_SNAPSHOT)
        for address, value in sorted(values.items()):
            mask = (masks or {}).get(address, MASK32)
            floor = 0
            if address == REG_BLIND_CYCLES:
                # The candidate count exactly, and the cycle count no less than the round's floor; the
                # workload run also holds the cycle count to the span seen at the ports
                mask = 0 if value is None else 0xFFFF0000
                floor = 0 if value is None else value & 0xFFFF
                value = value or 0
            self.ahb_read(address, value, mask, low_at_least=floor)
        self.command(OP_SYNC, self.sync_count)
        self.time = due + 400
        return values

    def measure_blind(self, window, candidates=24, timeout=60000):
        # Once every END of the window is out: SNAPSHOT, then BLIND_CYCLES against the span seen at the ports
        self.command(OP_BLIND_MEASURE, timeout << 32 | candidates << 16 | window)

    def desc_mode(self, mode, probability=0, drops=False):
        self.command(OP_DESC_MODE, (1 if drops else 0) << 16 | probability << 8 | mode)

    def read_one(self, carrier, subframe, symbol, word):
        self.command(OP_READ_ONE, subframe << 24 | symbol << 20 | carrier << 16 | word)

    def race(self, carrier, cycles, mode_after=0):
        self.command(OP_RACE, cycles << 32 | mode_after << 8 | carrier)

    def read_span(self, carrier, subframe, symbol, first=0, last=318):
        # Words first to last in order, one offered at every edge, while the program goes on
        self.command(OP_READ_SPAN, last << 48 | first << 32 | subframe << 24 | symbol << 20 | carrier << 16)

    def hold_stream(self, cycles):
        # The stream waits here until the control program has caught up, then cycles more edges pass
        self.sync_count += 1
        self.images.stream.append(0x3 << 124 | self.sync_count)
        self.wait_segment(self.segment_count - 1)
        self.wait_cycles(cycles)
        self.command(OP_SYNC, self.sync_count)
        self.time += cycles

    def phase(self, name):
        # Names the stream's phase from here on in the bench's mismatch lines
        if len(name) > 15:
            raise ValueError("phase name %s longer than 15 characters" % name)
        self.images.stream.append(0x4 << 124 | int.from_bytes(name.encode(), "big"))
        self.log.append("phase %s" % name)

    def wait_status(self, mask, value, applied=False):
        # applied: the handshake that closes here carried a configuration the core will switch to
        self.command(OP_WAIT_STATUS, (1 if applied else 0) << 64 | mask << 32 | value)

    def counters_zero(self):
        # Snapshot registers read 0 after a core reset until the next SNAPSHOT
        for c in range(4):
            for base in (REG_STARTS, REG_ENDS, REG_ABORTS, REG_BURST_ERRORS):
                self.ahb_read(base + 16 * c, 0)
            self.ahb_read(REG_NOISE_FLOOR + 4 * c, 0)
        self.ahb_read(REG_DECODES, 0)
        self.ahb_read(REG_DESC_DROPS, 0)
        self.ahb_read(REG_BLIND_CYCLES, 0)

    def core_reset(self, after_beats, hold_cycles=300, stale_read=None, apply_cells=None, enables=None):
        """Core reset in the stream, after_beats beats from here, with the stream held meanwhile.

        stale_read: (carrier, subframe, symbol, word) presented through the reset, so that it is taken
        at the first edge after it and must get an error. apply_cells: staging written and APPLY set
        while the core is in reset, so the core must use that configuration at once.
        """
        beat = self.beats + after_beats
        self.command(OP_STREAM_HOLD, beat)
        self.command(OP_WAIT_HELD, 400000 << 32)
        self.command(OP_CORE_RESET, 1)
        self.wait_cycles(hold_cycles)
        if apply_cells is not None:
            self.configure(cells=apply_cells, enables=enables)
            self.apply(wait=False)

            # The handshake opens and stays open while the core is in reset
            self.wait_status(0x8, 0x8)
            self.ahb_read(REG_STATUS, 0x8, 0xE)
            self.ahb_read(REG_CTRL, 0x1, 0x1)
            self.wait_cycles(200)
            self.ahb_read(REG_STATUS, 0x8, 0xE)
        if stale_read is not None:
            self.read_one(*stale_read)
        self.command(OP_CORE_RESET, 0)
        self.command(OP_STREAM_HOLD, MASK32)
        self.wait_status(0x6, 0x6)
        if apply_cells is not None:
            self.wait_status(0x8, 0x0)
            self.ahb_read(REG_CTRL, 0x0, 0x1)
        self.counters_zero()

        def hook():
            self.core.core_reset(self.time, self.held)
            self.time += hold_cycles + (1200 if apply_cells is not None else 600)

        self.hooks[beat] = hook

    def ahb_reset(self, first_write, apply_before=False, during=None):
        """ahb_hresetn alone, with a write presented during reset and a write in the first cycle after it.

        apply_before: APPLY is set two cycles before the reset, so the reset falls inside the handshake,
        which must complete with the applied configuration.
        """
        if apply_before:
            self.apply(wait=False)
            self.command(OP_WAIT_HCLK, 2)
        self.command(OP_AHB_RESET, 1)
        if during is not None:
            self.command(OP_AHB_IN_RESET, during[0] << 32 | during[1])
        self.command(OP_WAIT_HCLK, 6)
        self.staging = reset_config()
        address, value, mask = first_write
        self.command(OP_AHB_RESET, mask << 64 | 1 << 1 | address << 32 | value)
        self.note_staging(address, value)
        if apply_before:
            self.wait_status(0x8, 0x0, applied=True)
            self.core.pending = copy_config(self.held)

    def apply_across_reset(self, offset, length, first_access, behind=None):
        """CTRL.APPLY, then ahb_hresetn alone, low from the offset-th hclk edge after the edge W that ends the
        write's data phase for length edges, and a transfer in the first cycle after the release. An offset of
        -1 puts the write's address phase at the first edge with the reset low.

        first_access: (address, value, mask, write), where a read of CTRL or STATUS takes its value from the
        transfer side. behind: (address, value) of a staging write made after an earlier APPLY has started,
        so that this APPLY waits behind that one's open handshake.
        """
        side = transfer.TransferSide(reset_config(), self.held)
        side.write_staging(self.staging)
        if behind is not None:
            self.command(OP_APPLY, 1)
            side.edge(apply_write=True)
            side.edge()
            self.command(OP_WAIT_HCLK, 1)
            self.ahb_write(*behind)
            side.write_staging(self.staging)
            side.edge()
        if length < AHB_RESET_EDGES:
            raise ValueError("ahb_hresetn low for %d edges, at least %d needed" % (length, AHB_RESET_EDGES))

        # Edges from the write's address phase at W - 1 up to the second edge after the release
        for edge in range(-1, offset + length + 2):
            side.edge(reset=offset <= edge < offset + length, apply_write=edge == 0)

        # What the bench expects: whether the core switches, whose copy it takes, no handshake at all, and
        # CTRL.APPLY at 1 until a handshake opened before the reset closes
        switches = bool(side.captures)
        own = switches and behind is None
        quiet = not switches and behind is None
        address, value, mask, write = first_access
        if address == REG_CTRL and not write:
            value = side.ctrl()
        elif address == REG_STATUS and not write:
            value = transfer.status_after_release(1)
        flags = ((1 if switches else 0) | (1 if own else 0) << 1 | (1 if quiet else 0) << 2
                 | (1 if side.open else 0) << 3)
        self.command(OP_APPLY_RESET, flags << 64 | (mask & MASK32) << 80 | length << 56 | (offset & 0xFF) << 48
                     | (1 if write else 0) << 44 | address << 32 | (value & MASK32))

        # The bench returns once STATUS.HANDSHAKE_OPEN has fallen
        side.close()

        self.held = copy_config(side.held)
        self.staging = reset_config()
        if write:
            self.note_staging(address, value)
        if switches:
            self.core.pending = copy_config(side.captures[-1])
            self.core.pending_time = self.time

        # The register file is back at its reset values
        for register, word in sorted(staging_words(self.staging).items()):
            self.ahb_read(register, word)
        self.ahb_read(REG_CTRL, side.ctrl())
        self.ahb_read(REG_PLL_CTRL, 0)

    def quiet_core_reset(self, hold_cycles=300):
        # Core reset with the stream paused, so the core comes back on the held copy
        self.command(OP_CORE_RESET, 1)
        self.wait_cycles(hold_cycles)
        self.command(OP_CORE_RESET, 0)
        self.wait_status(0xE, 0x6)
        self.counters_zero()
        self.core.core_reset(self.time, self.held)
        self.time += hold_cycles + 600

    def snapshot_reads_across_core_reset(self, values, before=12, after=40, hold_cycles=300):
        """core_rst_n alone while one snapshot word is read at every hclk transfer slot, from before the fall
        until well after the reset has reached the hclk side. The word reads 0 from then until the next
        SNAPSHOT."""
        address = REG_DECODES if values.get(REG_DECODES) else min(a for a, v in values.items() if v)
        self.phase("snapshot read")
        self.wait_cycles(4)
        self.command(OP_SNAPSHOT_RESET, after << 56 | before << 48 | address << 32 | (values[address] & MASK32))
        self.wait_cycles(hold_cycles)
        self.ahb_read(address, 0)
        self.command(OP_CORE_RESET, 0)
        self.wait_status(0xE, 0x6)
        self.counters_zero()
        self.core.core_reset(self.time, self.held)
        self.time += hold_cycles + 600

    def snapshot_reads_across_pll_reset(self, values, before=8, held=40, locking=200, hold_cycles=300):
        """PLL_CTRL.RESET set between back-to-back reads of one snapshot word and held, then cleared. The word
        reads 0 from the fourth hclk edge after the loss of lock, also after the lock returns, until the next
        SNAPSHOT."""
        address = REG_DECODES if values.get(REG_DECODES) else min(a for a, v in values.items() if v)
        self.phase("pll reset")
        self.wait_cycles(4)
        self.command(OP_SNAPSHOT_PLL_RESET, locking << 72 | held << 56 | before << 48 | address << 32
                     | (values[address] & MASK32))
        self.wait_status(0xF, 0x7)
        self.counters_zero()
        self.ahb_read(REG_PLL_CTRL, 0)
        self.core.core_reset(self.time, self.held)
        self.time += hold_cycles + 600

    def probe(self, number, gap=3200):
        """Strobe, one symbol-0 burst on every carrier, and a read of each once readable.

        The read gives data on an enabled carrier and an error on a disabled one, so the reads show
        the carrier enables in use.
        """
        self.sync_count += 1
        self.images.stream.append(0x3 << 124 | self.sync_count)
        self.command(OP_SYNC, self.sync_count)
        self.strobe(number, gap)
        absent = {symbol: dict(absent=True) for symbol in range(1, SYMBOLS)}
        entries = []
        for c in range(4):
            recipe_index, burst = self.render_carrier(number, c, data_air(0, 1, changes=absent))[0]
            entries.append((c, 0, recipe_index, burst, {}))
        segment = self.segment(entries)
        self.wait_segment(segment)
        self.wait_cycles(READABLE_EDGES + 40)
        for c in range(4):
            self.read_one(c, number, 0, 40 * c + 7)
            self.wait_cycles(30)
        self.time += READABLE_EDGES + 160

    # Stream

    def segment(self, entries, gap=0, strobe=None, window=0, gap_probability=0, steady=False):
        """entries: (carrier, symbol tag, recipe, burst, changes). strobe: (offset, number).

        steady: re_ready must be high at every edge that offers one of its beats, and a steady segment
        with no gap right after another one follows it with no idle edge.
        """
        if steady and (strobe is not None or gap_probability):
            raise ValueError("a steady segment has no strobe and no idle edges")
        header = 0x1 << 124 | (gap & 0xFFFF) << 108 | (window & 15) << 104 | gap_probability << 72
        header |= len(entries) << 68 | (1 if steady else 0) << 64 | self.segment_count
        if strobe is not None:
            header |= 1 << 103 | strobe[1] << 96 | strobe[0] << 80
        self.images.stream.append(header)
        plans = []
        for carrier, symbol, recipe_index, burst, changes in entries:
            beats = changes.get("beats", BEATS)
            last_at = changes.get("last_at", beats - 1 if beats == BEATS else 0x3FF)
            first = changes.get("first", True)
            tag = changes.get("tag", symbol)
            self.images.stream.append(0x2 << 124 | carrier << 122 | tag << 118 | beats << 108 | last_at << 98
                                      | (1 if first else 0) << 97 | recipe_index << 64)
            plans.append([carrier, tag, beats, last_at, first, burst, 0])

        # Beats in the testbench's round-robin order. A steady segment right after a steady one starts at the
        # next edge.
        chained = steady and gap == 0 and self.last_steady
        self.last_steady = steady
        self.time += gap
        index = 0
        pointer = 0
        strobe_done = strobe is None
        while True:
            if not strobe_done and index == strobe[0]:
                self.core.strobe(self.time, strobe[1])
                strobe_done = True
            remaining = [k for k in range(len(plans)) if plans[k][6] < plans[k][2]]
            if not remaining:
                break
            chosen = None
            for n in range(len(plans)):
                k = (pointer + n) % len(plans)
                if plans[k][6] < plans[k][2]:
                    chosen = k
                    break
            pointer = (chosen + 1) % len(plans)
            if self.beats in self.hooks:
                self.hooks.pop(self.beats)()
            carrier, tag, beats, last_at, first, burst, sent = plans[chosen]
            raw = burst.raws[sent % BEATS] if burst.needed else 0
            self.core.beat(self.time, carrier, tag, first and sent == 0, sent == last_at, raw, burst,
                           chained and index == 0)
            plans[chosen][6] += 1
            index += 1
            self.time += 1
            self.beats += 1
        if not strobe_done:
            raise ValueError("strobe offset past the end of segment %d" % self.segment_count)
        self.segment_count += 1
        return self.segment_count - 1

    def pause(self, cycles):
        # The RE stream stays idle
        return self.segment([], cycles)

    def strobe(self, number, gap=200):
        return self.segment([], gap, (0, number))

    def subframe(self, number, air, layout="interleaved", window=0, next_strobe=(13, 600), reads=True,
                 latency_sweep=False, gap_probability=0, actions=None, order=(0, 1, 2), early=None):
        """Sends one subframe on all carriers.

        next_strobe: (symbol, offset) inside this subframe where the strobe of the next one falls.
        order: the order of symbols 0 to 2 in the interleaved layout.
        early: {(carrier, symbol): (recipe, burst)} in the staggered layout, an earlier copy of that
        symbol sent just before it, the two as steady segments so that the second re_first follows the
        first re_last at the next edge.
        actions: {symbol: function} run once that symbol's segment is laid out, for control
        steps in the middle of a subframe.
        """
        actions = actions or {}
        bursts = {}
        for c in range(4):
            item = air.get(c, idle_air())
            bursts[c] = self.render_carrier(number, c, item)

        def entries(symbol, carriers=range(4)):
            result = []
            for c in carriers:
                item = air.get(c, idle_air())
                changes = item.changes.get(symbol, {})
                if changes.get("absent"):
                    continue
                recipe_index, burst = bursts[c][symbol]
                result.append((c, symbol, recipe_index, burst, changes))
            return result

        control_at_7 = any(item.control is not None and item.control[0] == 7 for item in air.values())
        strobe_symbol, strobe_offset = next_strobe if next_strobe else (None, None)
        segments = {}

        def send(symbol, carriers=range(4), gap=0, mark=0):
            strobe = None
            if symbol == strobe_symbol and carriers == range(4):
                strobe = (strobe_offset, (number + 1) % 10)
            segments[symbol] = self.segment(entries(symbol, carriers), gap, strobe, mark, gap_probability)

        for c in range(4):
            self.current_window[(number, c)] = window
            item = air.get(c)
            if item is not None and item.start:
                self.planned_starts.add((c, number, item.control[0] if item.control else min(item.occupied)))
        if layout == "staggered":
            lengths = [air[c].control[1] if air.get(c) and air[c].control else 1 for c in range(4)]
            for c in range(4):
                for symbol in range(3):
                    mark = window if c == 3 and symbol == lengths[3] - 1 else 0
                    gap = STAGGER_GAP if c > 0 and symbol == 0 else 0
                    copy = (early or {}).get((c, symbol))
                    if copy is not None:
                        self.segment([(c, symbol) + copy + ({},)], gap, None, 0, steady=True)
                        self.segment(entries(symbol, [c]), 0, None, mark, steady=True)
                    else:
                        self.segment(entries(symbol, [c]), gap, None, mark)
                segments[2] = self.segment_count - 1
        else:
            for symbol in order:
                send(symbol)
        control_end = self.segment_count - 1
        if latency_sweep:
            self.wait_segment(control_end)
            self.command(OP_LATENCY_SWEEP)
        for symbol in range(3, SYMBOLS):
            gap = CONTROL_GAP if symbol == 3 or (symbol == 10 and control_at_7) else 0
            send(symbol, gap=gap)
            if symbol in actions:
                actions[symbol]()

        # Read traffic over the data symbols, quiet while control regions are demapped
        if reads and not control_at_7:
            self.wait_segment(segments[3])
            self.read_mode(1, 24)
            self.wait_segment(segments[12])
            self.read_mode(0)
        return segments

    def read_mode(self, mode, probability=0):
        self.command(OP_READ_MODE, probability << 8 | mode)

    def render_carrier(self, number, carrier, item):
        # One recipe per symbol; the control region retried on a new channel until it decodes as planned
        cell = self.cells[carrier]
        two_ports = bool(cell["two_crs_ports"])
        control_amplitude = AMPLITUDE_HALF if two_ports else AMPLITUDE_FULL
        crs_amplitude = AMPLITUDE_FULL
        if item.power is not None:
            control_amplitude, crs_amplitude = item.power
        control_gain = item.noise or self.noise_gains[carrier]
        attempts = PCFICH_ATTEMPTS if item.pcfich is not None else 12
        for attempt in range(attempts):
            table = self.draw_channel()
            seeds = [self.rng.getrandbits(32) for _ in range(SYMBOLS)]
            control_codes = None
            if item.control is not None:
                l0, length, dcis = item.control
                cces = demap.cce_count(length, cell["phich_ng"])
                placements = [(cce, level, blind.candidate_bits(payload, rnti, level))
                              for payload, level, cce, rnti in dcis]
                block = blind.scramble_block(blind.pdcch_block(cces, placements), number, cell["cell_id"])
                grid = demap.control_tx(cell["cell_id"], two_ports, cell["phich_ng"], number, l0, length, block,
                                        random.Random(seeds[0]))
                control_codes = grid_codes(grid, cell["cell_id"])
                if item.pcfich is not None:
                    # PCFICH REs left empty, so its decision rests on the noise alone
                    for j in demap.pcfich_regs(cell["cell_id"]):
                        for k in demap.reg_subcarriers(0, 6 * j, cell["cell_id"]):
                            control_codes[:, 0, k] = 0

            def recipes_at(gain):
                recipes = {}
                for symbol in range(SYMBOLS):
                    if control_codes is not None and item.control[0] <= symbol < item.control[0] + item.control[1]:
                        codes = np.zeros((2, SUBCARRIERS), dtype=np.int64)
                        offset = symbol - item.control[0]
                        codes[0] = control_codes[0][offset]
                        if two_ports:
                            codes[1] = control_codes[1][offset]
                        recipe = Recipe(MODE_EXPLICIT, seeds[symbol], 0, control_amplitude, crs_amplitude, two_ports,
                                        codes, gain)
                    elif symbol in item.occupied:
                        amplitude = AMPLITUDE_HALF if two_ports else AMPLITUDE_FULL
                        recipe = Recipe(MODE_DATA, seeds[symbol], 0, amplitude, 0, two_ports,
                                        gain=self.noise_gains[carrier])
                    else:
                        recipe = Recipe(MODE_NOISE, seeds[symbol], 0, 0, gain=self.noise_gains[carrier])
                    recipes[symbol] = recipe
                return recipes

            recipes = recipes_at(control_gain)
            if item.control is None:
                break
            if item.pcfich is not None:
                if self.pcfich_case(number, carrier, item, recipes, table):
                    break
                continue
            if item.power is not None:
                if item.edge is not None:
                    recipes = recipes_at(self.edge_gain(number, carrier, item, recipes_at, table))
                break
            if self.control_decodes(number, carrier, item, recipes, table):
                break
        else:
            raise ValueError("carrier %d subframe %d: control region never decoded as planned" % (carrier, number))
        channel = self.images.add_channel(table)
        result = {}
        for symbol in range(SYMBOLS):
            if item.changes.get(symbol, {}).get("absent"):
                continue
            recipe = recipes[symbol]
            recipe.channel = channel
            burst = Burst(recipe, table)
            burst.needed = symbol in (0, 7) or recipe.mode == MODE_EXPLICIT
            result[symbol] = (self.images.add_recipe(recipe), burst)
        return result

    def draw_channel(self):
        # A new channel per carrier-subframe, or one from the run's pool once that is full
        if len(self.channel_pool) < self.channel_pool_size:
            self.channel_pool.append(quantize_gains(demap.random_gains(self.rng, True, True)))
            return self.channel_pool[-1]
        if self.channel_pool:
            return self.rng.choice(self.channel_pool)
        return quantize_gains(demap.random_gains(self.rng, True, True))

    def edge_gain(self, number, carrier, item, recipes_at, table):
        # The noise gain at the edge of decoding for this channel: the last that decodes, or the next
        low = EDGE_GAINS[0]
        high = EDGE_GAINS[1]
        if self.control_decodes(number, carrier, item, recipes_at(high), table):
            return high
        if not self.control_decodes(number, carrier, item, recipes_at(low), table):
            return low
        while high - low > 1:
            middle = (low + high) // 2
            if self.control_decodes(number, carrier, item, recipes_at(middle), table):
                low = middle
            else:
                high = middle
        return low if item.edge == "decodes" else high

    def pcfich_case(self, number, carrier, item, recipes, table):
        # PCFICH sums S(0..2) by position mod 3 that give CFI 1, with S(0) even and T - S(0) = item.pcfich
        l0 = item.control[0]
        words = SymbolWords(recipes, table, l0)
        captured = []
        decision = demap.pcfich_decision

        def capture(sums):
            captured.append(list(sums))
            return decision(sums)

        demap.pcfich_decision = capture
        try:
            demap.demap_job(dict(self.cells[carrier]), number, l0, words)
        finally:
            demap.pcfich_decision = decision
        sums = captured[0]
        best = 0
        for index in (1, 2):
            if sums[index] > sums[best]:
                best = index
        return best == 0 and sums[0] % 2 == 0 and sum(sums) - sums[0] == item.pcfich

    def control_decodes(self, number, carrier, item, recipes, table):
        # The receiver models must find the planned DCI (or none when none is planned)
        l0, length, dcis = item.control
        cell = dict(self.cells[carrier])
        words = SymbolWords(recipes, table, l0)
        ok, decoded_length, cces, soft = demap.demap_job(cell, number, l0, words)
        if not ok or decoded_length != length:
            return False
        soft = [0 if w is None else w for w in soft]
        if item.expect is not None:
            rnti, wanted = item.expect
        elif dcis:
            rnti, wanted = dcis[0][3], dcis[0][0]
        else:
            return True
        found, payload, _ = blind.decode_carrier(soft, cces, number, cell["cell_id"], rnti)
        if wanted is None:
            return not found
        return found and payload == wanted

    # Output

    def start(self):
        # The stream waits at its first line until the configuration is in
        self.command(OP_SYNC, 1)

    def finish(self):
        self.images.stream.append(0xF << 124)
        self.command(OP_END)
        self.check_starts()
        folder = os.path.join(CASES, self.name)
        self.images.write(folder, self.name, self.flags, self.watchdog_us, self.notes)
        return folder


def describe(value):
    kind = {1: "START", 2: "END", 3: "ABORT"}.get(value >> 30, "?")
    return "%s c%d sf%d sym%d cfg%x payload %04x" % (kind, (value >> 28) & 3, (value >> 24) & 15,
                                                      (value >> 20) & 15, (value >> 16) & 15, value & 0x7FFF)


# ---------------------------------------------------------------- runs

def payload_with(config, rng):
    # A 1C payload whose first four bits are the subframe configuration field
    return config << 11 | rng.getrandbits(11)


WORKLOAD_CELLS = [
    dict(cell_id=17, two_crs_ports=0, phich_ng=0),
    dict(cell_id=301, two_crs_ports=1, phich_ng=1),
    dict(cell_id=88, two_crs_ports=1, phich_ng=0),
    dict(cell_id=503, two_crs_ports=0, phich_ng=1),
]


def new_run(name, seed, notes, cells=WORKLOAD_CELLS, enables=(1, 1, 1, 1), **config):
    run = Run(name, seed, notes)
    run.configure(cells=cells, enables=enables, **config)
    run.apply()
    run.start()
    run.strobe(0)
    return run


def run_workload(seed):
    run = new_run("workload", seed, """
Sustained workload: four carriers with bursts over seven subframes, all starting together
after two subframes of noise that set up the detector floors, control regions at L = 3 and
L = 1, random read traffic over the data symbols and one sweep of uncontended reads over
every bank. Subframes 3 and 5 are the blind_cycles measurement: control symbols carrier by
carrier, carrier 3 last, every 1C at AL8 CCE 8, every carrier ending its burst, and
BLIND_CYCLES read after the last END of each with its 24 candidates checked. Subframe 4 is
quiet.
""")
    run.flags = FLAG_FIGURES
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    run.subframe(2, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 4 * c, start=True) for c in range(4)},
                 latency_sweep=True)
    run.subframe(3, {c: burst_air(0, 12, 3, payload_with(8, rng), 8, 8) for c in range(4)},
                 layout="staggered", window=1)
    run.measure_blind(1)
    run.subframe(4, {})
    run.subframe(5, {c: burst_air(0, 14, 1, payload_with(1, rng), 8, 8, start=True) for c in range(4)},
                 layout="staggered", window=2)
    run.measure_blind(2)
    run.subframe(6, {c: data_air(0, 12) for c in range(4)})
    run.snapshot_check()
    return run


def run_reset_core(seed):
    run = new_run("reset_core", seed, """
core_rst_n alone in mid-traffic: the reset falls in the middle of a symbol-12 burst of
subframe 3 while reads are outstanding, a read of a slot that was readable before the
reset is held on the port through the reset and must get an error at the first edge after
it, and APPLY is set while the core is in reset. That handshake opens and stays open while
the core is in reset, and the core must use its configuration (carrier 3 enabled) at once
after the release, with no strobe between. The bursts after the release are rejected until
the next strobe and symbol 0, the floors start again, and new bursts start three subframes
later.

In the phase "snapshot read", after a SNAPSHOT with the stream paused, DECODES is read at
every hclk transfer slot from 12 slots before core_rst_n falls alone to 40 slots after.
Each read must give the captured word up to the fall, then the captured word or 0, and 0
once its address phase is at the fourth hclk edge after the first core edge in reset or
later. DECODES and every other snapshot register read 0 after the release until the next
SNAPSHOT, which must show the counters cleared.

In the phase "pll reset", a burst with no strobe since that reset gives BURST_ERRORS[1] = 1,
and a SNAPSHOT captures it. The word is read at every hclk transfer slot from 8 slots before
the write of PLL_CTRL.RESET = 1 to 40 after it. Each read must give 1 before the write, then 1
or 0, and 0 once its address phase is at the fourth hclk edge after the loss of lock (the edge
that ends the write's data phase) or later. With the PLL held in reset, STATUS must read no lock
and no core running, and the word 0. After PLL_CTRL.RESET is cleared the word is read 200 times
while the PLL locks, and every snapshot register must read 0 until the next SNAPSHOT, which must
show the counters cleared. The handshake outputs must be low from the first core edge after the
lock until rd_req_ready rises, and a probe (one symbol-0 burst per carrier, then a read of each)
shows the core running again.
""", enables=(1, 1, 1, 0))
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    run.subframe(2, {c: burst_air(0, 14, 2, payload_with(7, rng), 4, 0, start=c < 3) for c in range(4)})
    run.core_reset(12 * 1200 + 600 + 3, stale_read=(0, 3, 11, 17), apply_cells=WORKLOAD_CELLS,
                   enables=(1, 1, 1, 1))
    run.subframe(3, {c: burst_air(0, 9, 2, payload_with(8 + 3, rng), 4, 4) for c in range(4)})
    run.subframe(4, {})
    run.subframe(5, {})
    run.subframe(6, {c: burst_air(0, 10, 3, payload_with(8 + 2, rng), 8, 0, start=True) for c in range(4)})
    values = run.snapshot_check()
    run.snapshot_reads_across_core_reset(values)
    run.snapshot_check()

    # A burst with no strobe since the reset is rejected, and the PLL is reset with that count held.
    # A probe after the lock shows the ring in use again.
    run.hold_stream(200)
    bursts = run.render_carrier(7, 1, idle_air())
    run.segment([(1, 3) + bursts[3] + ({},)])
    values = run.snapshot_check()
    run.snapshot_reads_across_pll_reset(values)
    run.snapshot_check()
    run.probe(7)
    run.snapshot_check()
    return run


def run_reset_ahb(seed):
    run = new_run("reset_ahb", seed, """
ahb_hresetn alone in mid-traffic: the core goes on with the configuration it captured,
a write presented during the reset has no effect, and a write in the first cycle after
the release is served and reads back. Then APPLY is set two hclk cycles before a second
ahb_hresetn, so the reset falls inside the handshake: the core must still switch to the
new RNTI at the next strobe, although staging has returned to its reset values.

After a snapshot and a core reset with the stream paused, ahb_hresetn falls alone between
an APPLY write and its acknowledge, with the core running. For a write whose data phase
ends at hclk edge W, the first edge with the reset low is W - 1 (the write's address phase
sees the reset, so nothing changes), W and W + 1 (the APPLY still starts at W + 1, since
the registers see the reset two edges late), and W + 2, 3, 5, 8 and 12 (handshake open or
closing). The reset stays low for three to eight edges. Every trial asks for carriers 0 to
2 to flip their enables and gives carrier 3 a new cell ID and noise shift, so a mix of old
and new fields shows. The transfer in the first cycle after each release is a read or a
write. Staging, PLL_CTRL and CTRL.SNAPSHOT must then read their reset values,
STATUS.PLL_LOCK must read 0 in the first two hclk cycles and 1 from the third,
STATUS.HANDSHAKE_OPEN must fall within 40 hclk cycles, and CTRL.APPLY must read 1 only
while a handshake opened before the reset is open. A strobe and one symbol-0 burst per
carrier follow, and a read of each carrier shows the enables in use. A core reset after the
W - 1 trial must bring the core back on the held copy as it was, and one after the W + 1
trial on the held copy that this APPLY wrote. In the last trial a second APPLY waits
behind the first one's open handshake when the reset falls at W + 1 and is discarded, and
the core reset after it must show the first APPLY's copy. Floors and counters are compared
at the end.
""")
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    run.subframe(2, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 4, start=True) for c in range(4)})
    run.wait_segment(run.segment_count - 8)
    run.ahb_reset((REG_TRACK_CFG, 0x0003_1234, MASK32), during=(REG_DETECT_CFG, 0x0000_0777))
    for address, value in ((REG_DETECT_CFG, 0x318), (REG_CTRL, 0), (REG_PLL_CTRL, 0),
                           (REG_CARRIER_CFG, 0x4000), (REG_CARRIER_CFG + 12, 0x4000), (REG_ID, 0x4C425452)):
        run.ahb_read(address, value)
    run.wait_status(0xF, 0x7)
    run.subframe(3, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 8) for c in range(4)})
    run.configure(rnti=0x1234, max_misses=10, cells=WORKLOAD_CELLS)
    run.ahb_reset((REG_DETECT_CFG, 0x0000_0318, MASK32), apply_before=True)
    run.ahb_read(REG_TRACK_CFG, 0x000A_FFFC)
    run.subframe(4, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 0) for c in range(4)})
    run.subframe(5, {c: burst_air(0, 6, 3, payload_with(8 + 4, rng), 4, 12, rnti=0x1234) for c in range(4)})
    run.snapshot_check()
    run.quiet_core_reset()
    apply_reset_trials(run, 6)
    run.snapshot_check()
    return run


def apply_reset_trials(run, number):
    """ahb_hresetn alone between an APPLY write and its acknowledge, at nine points of the APPLY."""
    rng = run.rng

    def cells_for_trial():
        cells = [dict(c) for c in WORKLOAD_CELLS]
        cells[3]["cell_id"] = rng.randrange(504)
        return cells

    def flipped():
        active = [c["enable"] for c in run.core.active["carrier"]]
        return tuple(1 - active[c] for c in range(3)) + (1,)

    trials = [
        (-1, 4, (REG_CTRL, None, 0x3, False)),
        (0, 4, (REG_CTRL, None, 0x3, False)),
        (1, 4, (REG_TRACK_CFG, 0x0003_1234, MASK32, True)),
        (2, 3, (REG_STATUS, None, 0x7, False)),
        (3, 8, (REG_CARRIER_CFG + 8, 0x0001_2155, MASK32, True)),
        (5, 3, (REG_CTRL, None, 0x3, False)),
        (8, 3, (REG_DETECT_CFG, 0x0000_0420, MASK32, True)),
        (12, 5, (REG_STATUS, None, 0x7, False)),
    ]
    for offset, length, first_access in trials:
        run.configure(noise_shift=rng.randrange(1, 7), cells=cells_for_trial(), enables=flipped())
        run.apply_across_reset(offset, length, first_access)
        run.probe(number % 10)
        number += 1

        # The core comes back on the held copy after a core reset, unchanged by the lost write at W - 1
        if offset in (-1, 1):
            run.quiet_core_reset()
            run.probe(number % 10)
            number += 1

    # A second APPLY behind the first one's handshake is discarded, and the held copy is the first one's
    run.configure(noise_shift=rng.randrange(1, 7), cells=cells_for_trial(), enables=flipped())
    word = carrier_word(dict(run.staging["carrier"][0], enable=1 - run.staging["carrier"][0]["enable"]))
    run.apply_across_reset(1, 4, (REG_STATUS, None, 0x7, False), behind=(REG_CARRIER_CFG, word))
    run.probe(number % 10)
    run.quiet_core_reset()
    run.probe((number + 1) % 10)


def run_backpressure(seed):
    run = new_run("backpressure", seed, """
Backpressure: desc_ready is held low over three subframes in which every carrier gives a
START and an ABORT per subframe (no 1C, MAX_MISSES = 1), so the descriptor FIFO fills and
the rest are dropped and counted in DESC_DROPS, then desc_ready is random. STARTS, ENDS and
ABORTS must count every event, dropped descriptors included. The RE stream has random idle
cycles and the read port random traffic.
""", max_misses=1)
    run.subframe(0, {})
    run.subframe(1, {})
    run.desc_mode(1)
    for number in range(2, 5):
        run.subframe(number, {c: burst_air(0, 7, 1 + (number + c) % 3, start=True) for c in range(4)},
                     gap_probability=48)
    run.wait_segment(run.segment_count - 1)
    run.desc_mode(2, 96, drops=True)
    run.subframe(5, {c: burst_air(0, 7, 2, start=True) for c in range(4)})
    run.snapshot_check()
    return run


def run_ring(seed):
    run = new_run("ring", seed, """
Read port: dense random reads over the data symbols, so that reads meet ingress writes on
the same banks, reads of words 300 to 318 and 319 to 511, of slots already reused and of
the same symbol of an earlier subframe, a read race on carrier 1 across the burst that
reuses its oldest slot, and an uncontended sweep over every bank of every carrier.

Two bursts of one tag then follow each other on one carrier, and the claim of the second
must retire the first. On carrier 2 (phase "same tag, busy") the second re_first comes two
edges after the first re_last, while the first copy is still completing. On carrier 3 (phase
"same tag, ready") it comes 60 edges later, with the first copy readable. Reads of the tag run
at every edge across the second copy's arrival (data before the claim, an error from the claim
on) and over all 319 words once it is readable (the second copy's data).

In phase "claim, other" carrier 3 claims tag (5, 6) twice more, each time 60 edges into a read
span of carrier 2, which holds readable copies of (5, 6) and (5, 0). The first span reads
carrier 2's (5, 6) and the second its (5, 0), and both must give data at every edge, the claim
edge included, because only carrier 3's older copy stops being readable.
""")
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    run.subframe(2, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 0, start=True) for c in range(4)},
                 latency_sweep=True)
    run.wait_segment(run.segment_count - 1)
    run.read_mode(1, 160)
    segments = run.subframe(3, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 4) for c in range(4)},
                            reads=False)
    run.wait_segment(segments[2])
    run.wait_cycles(CONTROL_GAP - 120)
    run.race(1, 260, 1)
    run.wait_segment(segments[12])
    run.read_mode(0)
    run.subframe(4, {c: burst_air(0, 10, 3, payload_with(8 + 3, rng), 4, 8) for c in range(4)})
    run.snapshot_check()

    # Two bursts of one tag: the claim of the second retires the first, still completing on carrier 2
    # and readable on carrier 3
    run.strobe(5)
    for carrier, gap, name in ((2, 0, "same tag, busy"), (3, 60, "same tag, ready")):
        run.phase(name)
        bursts = run.render_carrier(5, carrier, idle_air())
        again = run.render_carrier(5, carrier, idle_air())
        run.segment([(carrier, 0) + bursts[0] + ({},)])
        first = run.segment([(carrier, 6) + bursts[6] + ({},)], 200)
        second = run.segment([(carrier, 6) + again[6] + ({},)], gap)
        run.wait_segment(first)
        if gap:
            run.wait_cycles(READABLE_EDGES + 4)
        run.read_span(carrier, 5, 6, 0, 199)
        run.wait_segment(second)
        run.wait_cycles(READABLE_EDGES + 4)
        run.read_span(carrier, 5, 6)
        run.hold_stream(600)

    # Carrier 3 claims its tag again while carrier 2 holds the same tag, then while carrier 2's other symbol of
    # that subframe is read
    run.phase("claim, other")
    for symbol in (6, 0):
        again = run.render_carrier(5, 3, idle_air())
        start = run.pause(20)
        claim = run.segment([(3, 6) + again[6] + ({},)], 60)
        run.wait_segment(start)
        run.read_span(2, 5, symbol, 0, 199)
        run.wait_segment(claim)
        run.wait_cycles(READABLE_EDGES + 4)
        run.read_span(3, 5, 6)
        run.hold_stream(600)
    run.snapshot_check()
    return run


def run_ahb(seed):
    run = Run("ahb", seed, """
Register file: STATUS in the first cycle after power-up (PLL not locked, core in reset),
reset values after power-up, reserved bits, writes to read-only registers
(BLIND_CYCLES and ACS_UNITS among them), IDLE and BUSY transfers, ERROR for unmapped
addresses, other sizes and misaligned addresses. Both resets were released together after
eight hclk cycles, before the PLL locked, so the held configuration is the reset
configuration: with every carrier disabled, bursts give no descriptor, no error and no
readable slot. Then a configuration is applied and, after two subframes of noise, a burst
starts and ends. The test clock runs in this run.
""")
    run.flags = FLAG_TEST_CLOCK | FLAG_POWER_UP_STATUS
    resets = [(REG_ID, 0x4C425452), (REG_VERSION, 0x00010000), (REG_CTRL, 0), (REG_STATUS, 0x7),
              (REG_PLL_CTRL, 0), (REG_TRACK_CFG, 0x000AFFFC), (REG_DETECT_CFG, 0x318)]
    resets += [(REG_CARRIER_CFG + 4 * c, 0x4000) for c in range(4)]
    resets += [(REG_BLIND_CYCLES, 0), (REG_ACS_UNITS, acs_units())]
    for address, value in resets:
        run.ahb_read(address, value)
    run.counters_zero()

    # Reserved bits and read-only registers
    for address, mask in ((REG_TRACK_CFG, 0x000FFFFF), (REG_DETECT_CFG, 0x7FF), (REG_CARRIER_CFG + 8, 0x171FF)):
        run.command(OP_AHB_WRITE, 2 << 52 | 2 << 48 | address << 32 | MASK32)
        run.ahb_read(address, mask)
    for address in (REG_ID, REG_VERSION, REG_STATUS, REG_STARTS, REG_NOISE_FLOOR + 4, REG_DESC_DROPS, REG_DECODES,
                    REG_BLIND_CYCLES, REG_ACS_UNITS):
        run.command(OP_AHB_WRITE, 2 << 52 | 2 << 48 | address << 32 | 0x5A5A5A5A)
    for address, value in resets[:2] + resets[-2:]:
        run.ahb_read(address, value)
    run.ahb_read(REG_STATUS, 0x7)
    run.ahb_read(REG_STARTS, 0)
    run.ahb_read(REG_DESC_DROPS, 0)

    # IDLE and BUSY have no effect
    run.command(OP_AHB_WRITE, 0 << 52 | 2 << 48 | REG_TRACK_CFG << 32 | 0x00011111)
    run.command(OP_AHB_WRITE, 1 << 52 | 2 << 48 | REG_TRACK_CFG << 32 | 0x00022222)
    run.ahb_read(REG_TRACK_CFG, 0x000FFFFF)

    # ERROR responses, with no effect
    for address in (0x01C, 0x030, 0x03C, 0x0A0, 0x0FC, 0x800, 0xFFC):
        run.ahb_read(address, error=True)
        run.ahb_write(address, 0x1, error=True)
    for size in (0, 1, 3):
        run.ahb_write(REG_DETECT_CFG, 0x123, size=size, error=True)
        run.ahb_read(REG_DETECT_CFG, size=size, error=True)
    run.ahb_write(REG_DETECT_CFG + 2, 0x123, error=True)
    run.ahb_read(REG_DETECT_CFG + 1, error=True)
    run.ahb_read(REG_ACS_UNITS + 2, error=True)
    run.ahb_read(REG_DETECT_CFG, 0x7FF)

    # Back to the reset values, never applied
    run.ahb_write(REG_TRACK_CFG, 0x000AFFFC)
    run.ahb_write(REG_DETECT_CFG, 0x318)
    run.ahb_write(REG_CARRIER_CFG + 8, 0x4000)
    run.staging = reset_config()
    run.start()

    # Power-up configuration: everything disabled, so nothing happens, before the first strobe or after
    early = [run.render_carrier(0, c, idle_air()) for c in range(2)]
    run.segment([(0, 0) + early[0][0] + ({},), (1, 3) + early[1][3] + ({},)], gap=200)
    run.strobe(0)
    rng = run.rng
    run.subframe(0, {c: burst_air(0, 14, 2, payload_with(8 + 1, rng), 4, 0) for c in range(4)}, next_strobe=None)
    run.snapshot_check()

    # Now configured
    run.configure(cells=WORKLOAD_CELLS)
    run.apply()
    run.strobe(1, gap=4000)
    run.subframe(1, {})
    run.subframe(2, {})
    run.subframe(3, {c: burst_air(0, 11, 2, payload_with(8 + 1, rng), 4, 0, start=True) for c in range(4)})
    run.snapshot_check()
    return run


def run_noise(seed):
    cells = [dict(c) for c in WORKLOAD_CELLS]
    run = new_run("noise", seed, """
No bursts: four enabled carriers with noise only, at four noise levels, over four
subframes. No descriptor may come out, and the noise floors must match the model. The
seed is fixed, and a start that the models find here stops the generator. At power-up
core_rst_n is released together with ahb_hresetn, before the PLL locks, so the core must
stay in reset until the lock and leave it through the reset synchronizer.
""", cells=cells)
    run.flags = FLAG_EARLY_CORE_RELEASE | FLAG_POWER_UP_STATUS
    run.noise_gains = [20, 40, 80, 160]
    for number in range(4):
        run.subframe(number, {})
    run.snapshot_check()
    return run


def run_symbol7(seed):
    cells = [dict(cell_id=40, two_crs_ports=0, phich_ng=1), dict(cell_id=233, two_crs_ports=1, phich_ng=2),
             dict(cell_id=5, two_crs_ports=1, phich_ng=0), dict(cell_id=498, two_crs_ports=0, phich_ng=3)]
    run = new_run("symbol7", seed, """
Starts at symbol 7 with one CRS port (L = 2) and with two (L = 3), starts at symbol 0 with
two ports at L = 2 and one port at L = 1, then every burst ends in the next subframe. In
subframes 4 and 5 carrier 3 sends nothing, so neither half closes before the next strobe, which
then closes both in back-to-back cycles: a half 0 with no job, then one with a finished job, each
followed by a half 1 with a symbol-7 start whose END must still come out.

Phase "control order": MAX_MISSES 1 is applied and a core reset puts it in use, then two
subframes of noise, and all four carriers start at symbol 0 with L = 3. In the next subframe
their control symbols come in the order 0, 2, 1, interleaved beat by beat, each with a 1C
carrying 0111 at AL4. Every job must wait for symbol 1 and decode its 1C, so the carriers stay
active with no descriptor.

Phase "control again": the control symbols go carrier by carrier, and carrier 0 (L = 2) sends
symbol 0, then symbol 1 twice with re_first of the second copy at the edge after re_last of the
first. The first copy carries noise alone. The second claim retires the first copy before it can
become readable, so the job must wait for the second copy and decode its 1C (0111 at AL4), with
no ABORT at MAX_MISSES 1. Carrier 0 sends no symbol 2, so symbol 0 keeps its slot until symbol 3
after the pause. In the next subframe every carrier ends with SF_CONFIG 0000.
""", cells=cells)
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    run.subframe(2, {0: burst_air(7, 14, 2, payload_with(7, rng), 4, 4, start=True),
                     1: burst_air(7, 14, 3, payload_with(7, rng), 8, 8, start=True),
                     2: burst_air(0, 14, 2, payload_with(7, rng), 4, 12, start=True),
                     3: burst_air(0, 14, 1, payload_with(7, rng), 4, 0, start=True)})
    run.subframe(3, {0: burst_air(0, 3, 2, payload_with(8 + 5, rng), 4, 0),
                     1: burst_air(0, 9, 2, payload_with(8 + 3, rng), 4, 8),
                     2: burst_air(0, 12, 3, payload_with(8, rng), 8, 0),
                     3: burst_air(0, 14, 1, payload_with(0, rng), 4, 4)})
    run.snapshot_check()

    # Carrier 3 sends nothing, so both halves close only at the strobe, in back-to-back cycles,
    # and the half-0 close can be dispatched at once: first with no carrier, then with carrier 1
    absent = {symbol: dict(absent=True) for symbol in range(SYMBOLS)}
    run.subframe(4, {0: burst_air(7, 14, 2, payload_with(8 + 2, rng), 4, 8, start=True),
                     1: idle_air(), 2: idle_air(), 3: idle_air(absent)}, next_strobe=None)
    run.strobe(5, gap=400)
    run.snapshot_check()
    run.subframe(5, {0: idle_air(),
                     1: burst_air(0, 7, 2, payload_with(8 + 4, rng), 8, 0, start=True),
                     2: burst_air(7, 14, 3, payload_with(8 + 1, rng), 4, 4, start=True),
                     3: idle_air(absent)}, next_strobe=None)
    run.strobe(6, gap=400)
    run.snapshot_check()

    # Control symbols in the order 0, 2, 1 on four active carriers, with one miss enough to abort. The
    # core reset returns carriers 1 and 2 to idle, whose ENDs came after their freeing strobe.
    run.phase("control order")
    run.configure(max_misses=1)
    run.apply()
    run.quiet_core_reset()
    run.hold_stream(200)
    run.strobe(6)
    run.subframe(6, {})
    run.subframe(7, {})
    run.subframe(8, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, cce, start=True)
                     for c, cce in enumerate((0, 4, 8, 0))})
    run.subframe(9, {c: burst_air(0, 14, 3, payload_with(7, rng), 4, cce) for c, cce in enumerate((4, 8, 0, 4))},
                 order=(0, 2, 1))
    run.snapshot_check()

    # Symbol 1 of carrier 0 twice, back to back, the first copy noise alone. Its claim retires the first
    # copy before it can become readable, so the job must demap the second.
    run.phase("control again")
    early = {(0, 1): run.render_carrier(0, 0, idle_air())[1]}
    air = {0: burst_air(0, 14, 2, payload_with(7, rng), 4, 4, changes={2: dict(absent=True)})}
    for c, cce in ((1, 8), (2, 0), (3, 4)):
        air[c] = burst_air(0, 14, 3, payload_with(7, rng), 4, cce)
    run.subframe(0, air, layout="staggered", early=early)
    run.subframe(1, {c: burst_air(0, 3, 1, payload_with(0, rng), 4, 0) for c in range(4)})
    run.snapshot_check()
    return run


def run_multi(seed):
    cells = [dict(c) for c in WORKLOAD_CELLS]
    cells[3] = dict(cell_id=211, two_crs_ports=1, phich_ng=3)
    run = new_run("multi", seed, """
Bursts over several subframes: carrier 0 ends with (-, Y) signalled in subframe 4, carrier
1 with (X, -) in subframe 5. Carrier 2 is sent under another RNTI, so nothing decodes and
the burst is aborted after MAX_MISSES = 3. Carrier 3 has L = 1 and PHICH N_g = 2, so only
13 CCEs exist and the candidates past them are skipped. In subframe 6 carriers 1 and 3,
whose bursts ended with (X, -) in subframe 5, and carrier 0, whose burst ended with
(-, Y) in subframe 5, start new bursts at symbol 0 right after the ended ones.

Phase "missed strobe": carrier 2 starts at symbol 0 of subframe 7 and ends there with (X, -),
and carrier 3 is ending in subframe 7 too. The strobe of subframe 8 never comes. At the strobe
of subframe 9 both are still ending, and carrier 2 starts again at symbol 0 with a 1C carrying
0111: the symbol-0 result must return it to idle first and give START at symbol 0, its job must
decode the 1C, and the strong symbol 7 that follows must start nothing.
""", cells=cells, max_misses=3)
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    wrong = 0x5A5A
    run.subframe(2, {0: burst_air(0, 14, 3, payload_with(7, rng), 4, 0, start=True),
                     1: burst_air(0, 14, 2, payload_with(7, rng), 8, 0, start=True),
                     2: burst_air(0, 14, 3, payload_with(7, rng), 4, 4, rnti=wrong, expect=(0xFFFC, None), start=True),
                     3: burst_air(0, 14, 1, payload_with(7, rng), 4, 8, start=True)})
    run.subframe(3, {0: burst_air(0, 14, 2, payload_with(7, rng), 4, 12),
                     1: burst_air(0, 14, 1, payload_with(7, rng), 4, 4),
                     2: burst_air(0, 14, 2, payload_with(7, rng), 8, 0, rnti=wrong, expect=(0xFFFC, None)),
                     3: burst_air(0, 14, 1, payload_with(7, rng), 8, 0)})
    run.subframe(4, {0: burst_air(0, 14, 1, payload_with(3, rng), 4, 8),
                     1: burst_air(0, 14, 3, payload_with(7, rng), 4, 0),
                     2: burst_air(0, 7, 1, payload_with(7, rng), 4, 8, rnti=wrong, expect=(0xFFFC, None)),
                     3: burst_air(0, 14, 1, payload_with(7, rng), 4, 4)})
    run.subframe(5, {0: data_air(0, 10),
                     1: burst_air(0, 9, 2, payload_with(8 + 3, rng), 4, 12),
                     3: burst_air(0, 12, 1, payload_with(8, rng), 4, 8)})
    run.subframe(6, {0: burst_air(0, 6, 2, payload_with(8 + 4, rng), 4, 4, start=True),
                     1: burst_air(0, 12, 3, payload_with(8, rng), 8, 0, start=True),
                     3: burst_air(0, 14, 1, payload_with(2, rng), 4, 0, start=True)})
    run.snapshot_check()

    # Carriers 2 and 3 end in subframe 7 and the strobe of subframe 8 never comes, so both are idle
    # again at their symbol-0 results of subframe 9, where carrier 2 starts
    run.phase("missed strobe")
    run.subframe(7, {2: burst_air(0, 9, 3, payload_with(8 + 3, rng), 4, 0, start=True),
                     3: data_air(0, 11)}, next_strobe=None)
    run.strobe(9, gap=400)
    run.subframe(9, {2: burst_air(0, 14, 3, payload_with(7, rng), 4, 4, start=True)})
    run.snapshot_check()
    return run


def run_config(seed):
    run = new_run("config", seed, """
Configuration during traffic: carrier 3 is disabled at first (its burst in subframe 0 is
ignored) and enabled by an APPLY in the middle of that burst. In subframe 2 two APPLYs
follow each other, the second during the first one's handshake, with a new RNTI written
between them, so the core must use the second. Carrier 3 starts in subframe 3, after the
four detector results that follow its enable. In subframe 4 carrier 1 stops in the middle
of its symbol-1 burst and sends nothing else in that subframe, while the others carry on:
its job fails at the next strobe, which falls inside symbol 11, and the other carriers'
ENDs still come out. In subframe 6 all four carriers start bursts with L = 2, and the strobe
of subframe 7 comes 260 edges into their symbol-1 bursts, while the demapper is still on the
PCFICH of their jobs: every job fails there, one of them in the middle of its PCFICH phase. In
subframe 7 every carrier must still decode its 1C, which ends the burst.

Phase "late end": in subframe 8 carrier 2 starts at symbol 0 and ends there with (X, -), while
carrier 0's symbol-0 burst is 200 beats long and rejected. Half 0 therefore closes only at the
strobe of subframe 9, and carrier 2's END comes after the strobe that would have freed it. Its
symbol-0 burst of subframe 9 carries a start and a 1C with 0111, which must give START at
symbol 0 and a decoded 1C.
""", enables=(1, 1, 1, 0))
    rng = run.rng

    def enable_carrier3():
        run.configure(cells=WORKLOAD_CELLS, enables=(1, 1, 1, 1))
        run.apply()

    def two_applies():
        run.configure(rnti=0x2222, cells=WORKLOAD_CELLS)
        run.apply(wait=False)
        run.ahb_write(REG_TRACK_CFG, 0x000A_3333)
        run.apply()

    run.subframe(0, {3: burst_air(0, 14, 2, payload_with(7, rng), 4, 4)}, actions={4: enable_carrier3})
    run.subframe(1, {})
    run.subframe(2, {c: burst_air(0, 14, 2, payload_with(7, rng), 4, 4 * c, start=True) for c in range(3)},
                 actions={4: two_applies})
    air = {c: burst_air(0, 14, 3, payload_with(7, rng), 4, 0, rnti=0x3333) for c in range(3)}
    air[3] = burst_air(0, 14, 3, payload_with(7, rng), 4, 0, rnti=0x3333, start=True)
    run.subframe(3, air)
    air = {c: burst_air(0, 14, 3, payload_with(8 + 1, rng), 4, 8, rnti=0x3333) for c in (0, 2, 3)}
    changes = {1: dict(beats=150, last_at=0x3FF)}
    changes.update({symbol: dict(absent=True) for symbol in range(2, SYMBOLS)})
    air[1] = burst_air(0, 14, 3, payload_with(8 + 1, rng), 4, 8, rnti=0x3333, changes=changes)
    run.subframe(4, air, next_strobe=(11, 600))

    # The round that the strobe releases ends before the next symbol 0
    run.pause(BLIND_OVERHEAD + 12 * CANDIDATE_EDGES * 64 // acs_units())
    run.subframe(5, {1: burst_air(0, 6, 2, payload_with(8 + 4, rng), 4, 0, rnti=0x3333)})

    # The strobe cuts the jobs of subframe 6 during their PCFICH phases, and a cut phase must not
    # leave the demapper failing the jobs of subframe 7
    run.subframe(6, {c: burst_air(0, 14, 2, payload_with(7, rng), 4, 4, rnti=0x3333, start=True) for c in range(4)},
                 next_strobe=(1, 260))
    run.subframe(7, {c: burst_air(0, 6, 3, payload_with(8 + 4, rng), 4, 0, rnti=0x3333) for c in range(4)})
    run.snapshot_check()

    # Carrier 0's symbol-0 burst is rejected, so half 0 closes only at the strobe of subframe 9 and
    # carrier 2's END for subframe 8 comes after the strobe that would have freed it
    run.phase("late end")
    run.subframe(8, {0: idle_air({0: dict(beats=200, last_at=199)}),
                     2: burst_air(0, 9, 3, payload_with(8 + 3, rng), 4, 8, rnti=0x3333, start=True)},
                 next_strobe=None)
    run.strobe(9, gap=400)
    run.pause(BLIND_OVERHEAD + 12 * CANDIDATE_EDGES * 64 // acs_units())
    run.subframe(9, {2: burst_air(0, 14, 3, payload_with(7, rng), 4, 0, rnti=0x3333, start=True)})
    run.snapshot_check()
    return run


def run_bursts(seed):
    run = Run("bursts", seed, """
Rejected bursts: a symbol-0 burst before any strobe and a symbol-3 burst before any symbol
0 are sent twice. The first time the applied configuration waits for the first strobe, so
the carriers are still disabled and nothing is counted. A core reset then puts the held
configuration in use at once, and the second time both are counted. After the first strobe
come a burst that ends early, one with 300 beats and no re_last, one of 340 beats whose
re_last comes at beat 339, one of 320 beats with no re_last followed by the next re_first
(each too-long burst counts once, and its beats after beat 299 count nothing more), a
re_first inside an open burst, a symbol above 13 and a run of stray beats, each counted
once in BURST_ERRORS and never readable. A normal burst then starts and ends.

Phase "ingress rate": with the carriers idle and no read in flight, after a symbol-0 burst of
each carrier, symbol 1 of carriers 0 to 3 interleaved beat by beat, then symbols 0 and 2 of
carrier 1, are offered with re_valid high at every edge. The 1,800 beats must take 1,800 edges,
with re_ready high at every one of them. A single burst of carrier 2 is then offered alone, and
its 300 beats must take 300 edges.
""")

    run.configure(cells=WORKLOAD_CELLS)
    run.apply()
    run.start()

    # Before the first strobe the applied configuration waits, and the carriers are still disabled
    early = [run.render_carrier(0, c, idle_air()) for c in range(2)]
    run.segment([(0, 0) + early[0][0] + ({},), (1, 3) + early[1][3] + ({},)], gap=200)
    run.snapshot_check()

    # After a core reset the core takes the held configuration at once, so now they are enabled
    run.core_reset(0)
    run.segment([(0, 0) + early[0][0] + ({},), (1, 3) + early[1][3] + ({},)], gap=200)
    run.strobe(0)

    rng = run.rng
    run.subframe(0, {0: idle_air({2: dict(beats=200, last_at=199), 6: dict(first=False)}),
                     1: idle_air({3: dict(last_at=0x3FF), 8: dict(beats=340, last_at=339)}),
                     2: idle_air({4: dict(beats=150, last_at=0x3FF)}),
                     3: idle_air({5: dict(tag=14), 9: dict(beats=320, last_at=0x3FF)})})
    run.subframe(1, {})
    run.subframe(2, {c: burst_air(0, 12, 2, payload_with(8, rng), 4, 4, start=True) for c in range(4)})
    run.snapshot_check()

    # A beat at every edge with no read in flight: symbol 1 of every carrier interleaved, then symbols 0
    # and 2 of carrier 1 back to back, and later one burst alone
    run.phase("ingress rate")
    air = [run.render_carrier(3, c, idle_air()) for c in range(4)]
    again = run.render_carrier(3, 1, idle_air())
    run.segment([(c, 0) + air[c][0] + ({},) for c in range(4)])
    run.pause(400)
    run.segment([(c, 1) + air[c][1] + ({},) for c in range(4)], steady=True)
    run.segment([(1, 0) + again[0] + ({},)], steady=True)
    run.segment([(1, 2) + air[1][2] + ({},)], steady=True)
    run.pause(400)
    run.segment([(2, 2) + air[2][2] + ({},)], steady=True)
    run.snapshot_check()
    return run


# Control amplitudes of the threshold run, by aggregation level and CRS ports, with the CRS at twice the
# control amplitude. The noise gain of each control region is then set at the edge of decoding for its
# channel.
MARGIN_AMPLITUDES = {(4, 0): 45, (4, 1): 32, (8, 0): 36, (8, 1): 26}

MARGIN_CONFIGS = [
    (0xFFFC, [(17, 0, 0), (301, 1, 1), (88, 0, 2), (503, 1, 3)]),
    (0x4D2B, [(250, 1, 3), (4, 0, 2), (139, 1, 1), (422, 0, 0)]),
    (0xFFFC, [(61, 0, 1), (362, 1, 0), (475, 0, 3), (200, 1, 2)]),
    (0xB2D4, [(333, 1, 2), (95, 0, 3), (12, 1, 0), (287, 0, 1)]),
    (0x0001, [(446, 0, 3), (158, 1, 2), (311, 0, 1), (49, 1, 0)]),
]


def margin_cells(index):
    return [dict(cell_id=cell_id, two_crs_ports=two, phich_ng=ng) for cell_id, two, ng in MARGIN_CONFIGS[index][1]]


def margin_air(run, carrier, rng, rnti):
    # One control region at the edge of decoding, ending the burst with (X, -) when it decodes. Carriers 0
    # and 1 often use the candidates at CCE 0, carrier 3 always the last candidate.
    cell = run.cells[carrier]
    length = rng.choice((1, 1, 2, 3))
    candidates = blind.candidate_list(demap.cce_count(length, cell["phich_ng"]))
    edge = "decodes" if rng.random() < 0.75 else "fails"
    if carrier == 3:
        candidates = candidates[-1:]
        edge = "decodes"
    elif carrier < 2 and rng.random() < 0.5:
        candidates = [entry for entry in candidates if entry[2] == 0]
    _, level, cce = rng.choice(candidates)
    amplitude = MARGIN_AMPLITUDES[(level, cell["two_crs_ports"])]
    payload = payload_with(rng.randrange(8, 14), rng)
    changes = {symbol: dict(absent=True) for symbol in range(3, SYMBOLS)}
    return burst_air(0, 3, length, payload, level, cce, rnti, changes=changes, start=True,
                     power=(amplitude, 2 * amplitude), edge=edge)


def pcfich_air(rng, rnti, excess):
    # L = 1 with a strong 1C at AL8 and no PCFICH, where T - S(0) = excess at CFI 1
    payload = payload_with(rng.randrange(8, 14), rng)
    changes = {symbol: dict(absent=True) for symbol in range(3, SYMBOLS)}
    return burst_air(0, 3, 1, payload, 8, 0, rnti, changes=changes, start=True, noise=255, pcfich=excess)


def run_margin(seed):
    run = new_run("margin", seed, """
Control regions at the edge of decoding: every carrier starts a burst at symbol 0 of every
subframe, with a 1C that ends it with (X, -). Each control region is sent on the first channel
drawn, at the highest noise level at which the receiver models still decode its 1C (three in four,
and every one on carrier 3) or at the next level up, where they no longer do. The bench expects
whatever the models give: an END when the 1C is found, else an ABORT (MAX_MISSES = 1). The CRS
stay strong for the detector. L, the candidate that carries the 1C (carrier 3 always the last one),
the SF_CONFIG and the payload change every time, and the configuration changes every four
subframes (CRS ports of every carrier, cell IDs, PHICH N_g and the RNTI). At the end come two
directed cases of the CFI decision with no PCFICH sent: a total T that exceeds the best S(b) by one
(reserved, so the job fails) and a tie (CFI 1). Counters, floors and the candidate count of the last
round are read after every subframe.
""", cells=margin_cells(0), rnti=MARGIN_CONFIGS[0][0], max_misses=1)
    run.channel_pool_size = 12
    rng = run.rng
    run.subframe(0, {})
    run.subframe(1, {})
    number = 2
    for block in range(len(MARGIN_CONFIGS)):
        rnti = MARGIN_CONFIGS[block][0]
        if block > 0:
            run.configure(rnti=rnti, max_misses=1, cells=margin_cells(block))
            run.apply()
            run.pause(3200 + block)
            run.strobe(number)
        for index in range(4):
            air = {c: margin_air(run, c, rng, rnti) for c in range(4)}
            run.subframe(number, air, next_strobe=None, reads=False)
            run.snapshot_check()
            number = (number + 1) % 10
            if index < 3:
                run.strobe(number)
    run.strobe(number)
    rnti = MARGIN_CONFIGS[-1][0]
    air = {c: margin_air(run, c, rng, rnti) for c in range(4)}
    air[0] = pcfich_air(rng, rnti, 1)
    air[1] = pcfich_air(rng, rnti, 0)
    run.subframe(number, air, next_strobe=None, reads=False)
    run.snapshot_check()
    return run


RUNS = {
    "workload": (run_workload, 11),
    "reset_core": (run_reset_core, 21),
    "reset_ahb": (run_reset_ahb, 31),
    "backpressure": (run_backpressure, 41),
    "ring": (run_ring, 51),
    "ahb": (run_ahb, 61),
    "noise": (run_noise, 71),
    "symbol7": (run_symbol7, 81),
    "multi": (run_multi, 91),
    "config": (run_config, 101),
    "bursts": (run_bursts, 111),
    "margin": (run_margin, 121),
}


def build(name):
    # A start that the models find and the scenario did not plan, or the reverse, stops the generator
    function, seed = RUNS[name]
    try:
        run = function(seed)
        run.check_starts()
    except UnplannedStart as problem:
        sys.exit("%s (seed %d): %s" % (name, seed, problem))
    run.notes = run.notes.strip() + "\n\nSeed %d." % seed
    folder = run.finish()
    return run, folder, seed


def summary(run):
    lines = []
    for carrier, subframe, symbol, metric, floor, start in run.detections:
        lines.append("detect c%d sf%d sym%d metric %d floor %d%s" % (carrier, subframe, symbol, metric, floor,
                                                                     " START" if start else ""))
    for carrier, subframe, half, ok, found, payload, index in run.results:
        lines.append("result c%d sf%d half %d job %s found %s payload %04x candidate %s"
                     % (carrier, subframe, half, "ok" if ok else "failed", found, payload, index))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench vectors to tests/cases/RUN/.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("-v", "--verbose", action="store_true", help="print detections, results and descriptors")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            sys.exit("unknown run %s (known: %s)" % (name, ", ".join(RUNS)))
        run, folder, seed = build(name)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        print("%s (seed %d): %d segments, %d descriptors, %d control lines, %d recipes, %d KB, about %d cycles"
              % (name, seed, run.segment_count, len(run.images.expect), len(run.images.control),
                 len(run.images.recipes), size // 1024, run.time))
        if args.verbose:
            for line in summary(run) + run.log:
                print("  " + line)


if __name__ == "__main__":
    main()
