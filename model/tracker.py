"""Burst tracker: per-carrier burst state, descriptors, close requests and counters."""

from collections import namedtuple

CARRIERS = 4
SUBFRAMES = 10
QUEUE_DEPTH = 8

IDLE, ACTIVE, ENDING = "IDLE", "ACTIVE", "ENDING"
START, END, ABORT = 1, 2, 3

# Occupied symbols of the ending subframe by the LAA subframe configuration field
# (TS 36.213 section 13A): 0..6 give (-, Y), 8..13 give (X, -), 7 is (14, *), 14 and 15 are reserved.
NEXT_SUBFRAME_SYMBOLS = {0: 14, 1: 12, 2: 11, 3: 10, 4: 9, 5: 6, 6: 3}
THIS_SUBFRAME_SYMBOLS = {8: 12, 9: 11, 10: 10, 11: 9, 12: 6, 13: 3}
CONTINUING = 7

Descriptor = namedtuple("Descriptor", "kind carrier subframe symbol sf_config payload")
Job = namedtuple("Job", "carrier subframe symbol")
Close = namedtuple("Close", "subframe half mask")
Detection = namedtuple("Detection", "carrier subframe symbol start")
Result = namedtuple("Result", "carrier subframe half found payload")


def pack(descriptor):
    d = descriptor
    return (d.kind << 30 | d.carrier << 28 | d.subframe << 24 | d.symbol << 20
            | d.sf_config << 16 | (d.payload & 0x7FFF))


def unpack(word):
    return Descriptor(word >> 30 & 3, word >> 28 & 3, word >> 24 & 15, word >> 20 & 15,
                      word >> 16 & 15, word & 0x7FFF)


class DescriptorQueue:
    """The eight places of the queue and port registers. A push that finds eight held is lost."""

    def __init__(self, depth=QUEUE_DEPTH):
        self.depth = depth
        self.entries = []
        self.drops = 0

    def push(self, descriptor):
        if len(self.entries) >= self.depth:
            self.drops += 1
            return False
        self.entries.append(descriptor)
        return True

    def pop(self):
        return self.entries.pop(0)


class Tracker:
    """Transaction model. step() takes what arrives in one cycle: the result first, then the
    detection, then the frame strobe; the RTL orders them the same way. A detection that comes
    with a strobe belongs to a burst that went on air before that strobe, so it goes first."""

    def __init__(self, max_misses=10, enabled=(True,) * CARRIERS):
        self.max_misses = max_misses
        self.enabled = list(enabled)
        self.state = [IDLE] * CARRIERS
        self.end_subframe = [0] * CARRIERS
        self.misses = [0] * CARRIERS
        self.queue = DescriptorQueue()
        self.descriptors = []
        self.jobs = []
        self.closes = []
        self.windows = [None, None]
        self.starts = [0] * CARRIERS
        self.ends = [0] * CARRIERS
        self.aborts = [0] * CARRIERS
        self.decodes = 0

    def busy(self, carrier):
        return self.state[carrier] != IDLE

    def busy_at(self, carrier, subframe, symbol):
        # State in which a detector result of this cycle is taken: an ending carrier whose freeing
        # strobe was missed is idle again at a symbol-0 result of another subframe
        if symbol == 0 and self.state[carrier] == ENDING and subframe != self.end_subframe[carrier]:
            return False
        return self.busy(carrier)

    def configure(self, max_misses=None, enabled=None):
        if max_misses is not None:
            self.max_misses = max_misses
        if enabled is not None:
            self.enabled = list(enabled)
        self._close_complete()

    def _emit(self, descriptor):
        self.descriptors.append(descriptor)
        self.queue.push(descriptor)

    def _result(self, r):
        c = r.carrier
        if r.found:
            self.decodes += 1
        if self.state[c] != ACTIVE:
            return
        config = r.payload >> 11 & 15
        if r.found and config in NEXT_SUBFRAME_SYMBOLS:
            end = (r.subframe + 1) % SUBFRAMES
            self._emit(Descriptor(END, c, end, NEXT_SUBFRAME_SYMBOLS[config], config, r.payload))
            self.ends[c] += 1
            self.state[c] = ENDING
            self.end_subframe[c] = end
        elif r.found and config == CONTINUING:
            self.misses[c] = 0
        elif r.found and config in THIS_SUBFRAME_SYMBOLS:
            self._emit(Descriptor(END, c, r.subframe, THIS_SUBFRAME_SYMBOLS[config], config, r.payload))
            self.ends[c] += 1
            self.state[c] = ENDING
            self.end_subframe[c] = r.subframe
        else:
            misses = min(self.misses[c] + 1, 15)
            if self.max_misses != 0 and misses >= self.max_misses:
                self._emit(Descriptor(ABORT, c, r.subframe, 0, 0, 0))
                self.aborts[c] += 1
                self.state[c] = IDLE
            else:
                self.misses[c] = misses

    def _detection(self, d):
        c = d.carrier
        job = False
        if d.symbol == 0:
            if self.state[c] == ENDING and d.subframe != self.end_subframe[c]:
                self.state[c] = IDLE
            if self.state[c] == IDLE and d.start:
                self._start(d)
                job = True
            elif self.state[c] == ACTIVE:
                job = True
        elif d.symbol == 7:
            if self.state[c] == IDLE and d.start:
                self._start(d)
                job = True
        if job:
            self.jobs.append(Job(c, d.subframe, d.symbol))
        if d.symbol in (0, 7):
            window = self.windows[d.symbol // 7]
            if window is not None and window["subframe"] == d.subframe:
                window["seen"].add(c)
                if job:
                    window["mask"].add(c)

    def _release(self, subframe):
        # The strobe of the subframe after the last occupied one ends the burst on air, so the
        # detector sees the carrier idle when that subframe's symbol 0 lands.
        for c in range(CARRIERS):
            if self.state[c] == ENDING and subframe == (self.end_subframe[c] + 1) % SUBFRAMES:
                self.state[c] = IDLE

    def _start(self, d):
        self._emit(Descriptor(START, d.carrier, d.subframe, d.symbol, 0, 0))
        self.starts[d.carrier] += 1
        self.state[d.carrier] = ACTIVE
        self.misses[d.carrier] = 0

    def _close(self, half):
        window = self.windows[half]
        mask = sum(1 << c for c in window["mask"])
        self.closes.append(Close(window["subframe"], half, mask))
        self.windows[half] = None

    def _close_complete(self):
        enabled = {c for c in range(CARRIERS) if self.enabled[c]}
        for half in range(2):
            if self.windows[half] is not None and enabled <= self.windows[half]["seen"]:
                self._close(half)

    def step(self, result=None, detection=None, strobe=None):
        if result is not None:
            self._result(result)
        if detection is not None:
            self._detection(detection)
        if strobe is not None:
            self._release(strobe)
            for half in range(2):
                if self.windows[half] is not None:
                    self._close(half)
            self.windows = [{"subframe": strobe, "seen": set(), "mask": set()} for _ in range(2)]
        self._close_complete()

    def detection(self, carrier, subframe, symbol, start):
        self.step(detection=Detection(carrier, subframe, symbol, start))

    def result(self, carrier, subframe, half, found, payload):
        self.step(result=Result(carrier, subframe, half, found, payload))

    def strobe(self, subframe):
        self.step(strobe=subframe)


def _self_test():
    t = Tracker(max_misses=3)
    t.strobe(2)
    t.detection(0, 2, 0, True)
    assert t.descriptors[-1] == Descriptor(START, 0, 2, 0, 0, 0)
    assert t.jobs[-1] == Job(0, 2, 0) and t.busy(0)
    for c in (1, 2, 3):
        t.detection(c, 2, 0, False)
    assert t.closes == [Close(2, 0, 0b0001)]
    t.result(0, 2, 0, True, 2 << 11 | 0x123)
    assert t.descriptors[-1] == Descriptor(END, 0, 3, 11, 2, 2 << 11 | 0x123)
    t.strobe(3)
    assert t.closes[-1] == Close(2, 1, 0)
    t.detection(0, 3, 0, True)
    assert t.state[0] == ENDING and t.jobs[-1] == Job(0, 2, 0)
    t.detection(0, 4, 0, True)
    assert t.descriptors[-1] == Descriptor(START, 0, 4, 0, 0, 0)
    t.result(0, 4, 0, True, 12 << 11)
    assert t.descriptors[-1] == Descriptor(END, 0, 4, 6, 12, 12 << 11)
    t.strobe(6)
    assert t.state[0] == ENDING and not t.busy_at(0, 6, 0) and t.busy_at(0, 4, 0) and t.busy_at(0, 6, 7)
    t.strobe(5)
    assert not t.busy(0)
    t.result(3, 5, 0, True, 0)
    t.detection(3, 5, 0, True)
    t.result(3, 5, 0, True, 4 << 11)
    t.strobe(6)
    assert t.state[3] == ENDING and t.end_subframe[3] == 6
    t.step(detection=Detection(3, 6, 7, True), strobe=7)
    assert not t.busy(3) and t.descriptors[-1].kind == END
    t.step(result=Result(3, 7, 0, True, 0), detection=Detection(3, 7, 0, True), strobe=8)
    assert t.state[3] == ACTIVE and t.descriptors[-1] == Descriptor(START, 3, 7, 0, 0, 0)
    t.detection(1, 5, 7, True)
    assert t.descriptors[-1] == Descriptor(START, 1, 5, 7, 0, 0)
    t.result(1, 5, 1, False, 0)
    t.result(1, 5, 1, True, 14 << 11)
    t.result(1, 5, 1, True, 7 << 11)
    t.result(1, 5, 1, True, 15 << 11)
    t.result(1, 5, 1, False, 0)
    assert t.state[1] == ACTIVE
    t.result(1, 6, 0, False, 0)
    assert t.descriptors[-1] == Descriptor(ABORT, 1, 6, 0, 0, 0) and not t.busy(1)
    t.configure(max_misses=0)
    t.detection(2, 6, 0, True)
    for _ in range(20):
        t.result(2, 6, 0, False, 0)
    assert t.busy(2)
    assert pack(Descriptor(END, 3, 9, 14, 0, 0x7FF)) == 0xB9E007FF
    assert unpack(0xB9E007FF) == Descriptor(END, 3, 9, 14, 0, 0x7FF)
    queue = DescriptorQueue()
    assert all(queue.push(n) for n in range(8)) and not queue.push(8) and queue.drops == 1


if __name__ == "__main__":
    _self_test()
    print("tracker model self-test passed")
