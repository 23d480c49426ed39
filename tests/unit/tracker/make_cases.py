"""Writes tracker unit cases: stimulus by cycle and the outputs model/tracker.py expects."""

import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import tracker as model  # noqa: E402

GAP = 10


class Case:
    def __init__(self, name, max_misses=10, enabled=(1, 1, 1, 1)):
        self.name = name
        self.model = model.Tracker(max_misses, [bool(e) for e in enabled])
        self.cycle = 20
        self.lines = [f"cycle 0 cfg {max_misses} {mask(enabled)}", "cycle 0 ready 1 1"]
        self.accepted = []
        self.draining = True

    def at(self, text, advance=GAP):
        self.lines.append(f"cycle {self.cycle} {text}")
        self.cycle += advance

    def step(self, result=None, detection=None, strobe=None, advance=GAP):
        before = len(self.model.descriptors)
        drops = self.model.queue.drops
        if detection is not None:
            # The detector writes the floor when the detection leaves its carrier idle, strobe not yet applied
            taken = copy.deepcopy(self.model)
            taken.step(result, detection)
            floor = detection.symbol in (0, 7) and taken.state[detection.carrier] == model.IDLE
        if result is not None:
            r = result
            self.lines.append(f"cycle {self.cycle} res {r.carrier} {r.subframe} {r.half} {int(r.found)} {r.payload}")
        if detection is not None:
            d = detection
            self.lines.append(f"cycle {self.cycle} det {d.carrier} {d.subframe} {d.symbol} {int(d.start)}")
        if strobe is not None:
            self.lines.append(f"cycle {self.cycle} strobe {strobe}")
        if detection is not None:
            self.lines.append(f"cycle {self.cycle + 2} floor {int(floor)}")
        self.model.step(result, detection, strobe)
        if self.draining:
            while self.model.queue.entries:
                self.accepted.append(self.model.queue.pop())
        self.cycle += advance
        return len(self.model.descriptors) - before, self.model.queue.drops - drops

    def det(self, c, s, symbol, start=None, **kw):
        if start is None:
            start = not self.model.busy(c)
        return self.step(detection=model.Detection(c, s, symbol, bool(start)), **kw)

    def res(self, c, s, half, found, payload, **kw):
        return self.step(result=model.Result(c, s, half, bool(found), payload), **kw)

    def strobe(self, s, **kw):
        return self.step(strobe=s, **kw)

    def configure(self, max_misses, enabled):
        self.lines.append(f"cycle {self.cycle} cfg {max_misses} {mask(enabled)}")
        self.model.configure(max_misses, [bool(e) for e in enabled])
        self.cycle += GAP

    def desc_ready(self, mode, settle=40, job_mode=1):
        # Mode 0 holds desc_ready low, 1 high, 2 random; a drain waits long enough to empty the queue
        self.lines.append(f"cycle {self.cycle} ready {mode} {job_mode}")
        self.draining = mode != 0
        self.cycle += settle if mode else GAP
        if self.draining:
            while self.model.queue.entries:
                self.accepted.append(self.model.queue.pop())

    def text(self):
        m = self.model
        out = [f"case {self.name}"] + self.lines + [f"cycle {self.cycle + 40} end"]
        out += [f"expect desc {model.pack(d):08x}" for d in self.accepted]
        out += [f"expect job {j.carrier} {j.subframe} {j.symbol}" for j in m.jobs]
        out += [f"expect close {c.subframe} {c.half} {c.mask}" for c in m.closes]
        out.append(f"expect drops {m.queue.drops}")
        out.append("expect counts " + " ".join(str(v) for v in m.starts + m.ends + m.aborts + [m.decodes]))
        out.append("done")
        return "\n".join(out)


def mask(enabled):
    return sum(1 << c for c, e in enumerate(enabled) if e)


def payload(config, rest=None):
    if rest is None:
        rest = random.getrandbits(11)
    return config << 11 | rest


def case_starts():
    k = Case("start at 0 and 7")
    k.strobe(2)
    k.det(0, 2, 0, True)
    k.det(1, 2, 0, False)
    k.det(2, 2, 0, False)
    k.det(3, 2, 0, False)
    k.det(1, 2, 7, True)
    k.det(0, 2, 7, True)
    k.det(2, 2, 7, False)
    k.det(3, 2, 7, True)
    k.strobe(3)
    k.det(0, 3, 0, False)
    k.det(1, 3, 0, False)
    return k


def case_ends():
    k = Case("end fields")
    sub = 0
    for config in list(range(0, 7)) + list(range(8, 14)):
        for c in range(4):
            k.strobe(sub)
            k.det(c, sub, 0, True)
            k.res(c, sub, 0, True, payload(config))
            nxt = (sub + 1) % 10
            k.strobe(nxt)
            k.det(c, nxt, 0, True)
            k.det(c, nxt, 7, True)
            later = (sub + 2) % 10
            k.strobe(later)
            k.det(c, later, 0, False)
            sub = (sub + 3) % 10
    k.strobe(9)
    k.det(2, 9, 0, True)
    k.res(2, 9, 0, True, payload(0, 0x7FF))
    return k


def case_continuing():
    k = Case("continuing and reserved", max_misses=3)
    k.strobe(4)
    k.det(1, 4, 0, True)
    for sub in range(5, 12):
        s = sub % 10
        k.strobe(s)
        k.det(1, s, 0)
        config = [7, 14, 15, 7, 14, 15, 14][sub - 5]
        k.res(1, s, 0, True, payload(config))
    k.res(1, 1, 0, False, 0)
    return k


def case_misses():
    k = Case("misses to abort", max_misses=4)
    k.strobe(0)
    k.det(3, 0, 0, True)
    for s in range(1, 6):
        k.strobe(s)
        k.det(3, s, 0)
        k.res(3, s, 0, False, 0)
    k.configure(1, (1, 1, 1, 1))
    k.det(0, 5, 7, True)
    k.res(0, 5, 1, True, payload(15))
    k.configure(0, (1, 1, 1, 1))
    k.det(2, 5, 7, True)
    for n in range(20):
        k.res(2, 5, 1, False, 0)
    k.res(2, 5, 1, True, payload(13))
    return k


def case_close():
    k = Case("close at results or strobe", enabled=(1, 0, 1, 1))
    k.strobe(6)
    k.det(0, 6, 0, True)
    k.det(2, 6, 0, False)
    k.det(3, 6, 0, True)
    k.det(0, 6, 7, False)
    k.strobe(7)
    k.det(2, 6, 7, True)
    k.det(0, 7, 0)
    k.configure(10, (0, 0, 0, 0))
    k.strobe(8)
    k.configure(10, (1, 1, 1, 1))
    k.strobe(9)
    k.det(0, 9, 0)
    k.det(1, 9, 0, True)
    k.det(2, 9, 0)
    k.step(detection=model.Detection(3, 9, 0, False), strobe=0)
    k.step(result=model.Result(0, 9, 0, True, payload(3)), detection=model.Detection(1, 0, 0, False))
    k.step(result=model.Result(1, 9, 0, True, payload(9)), detection=model.Detection(2, 0, 0, True))
    k.step(result=model.Result(2, 0, 0, True, payload(1)), detection=model.Detection(2, 0, 7, False))
    return k


def case_end_this_subframe():
    # (X, -) ends in subframe s, and the strobe of s+1 frees the carrier before its symbol 0
    k = Case("end (X, -) then start at the next symbol 0")
    sub = 1
    for n, config in enumerate(range(8, 14)):
        c = n % 4
        k.strobe(sub)
        k.det(c, sub, 0, True)
        k.res(c, sub, 0, True, payload(config))
        k.det(c, sub, 7, True)
        nxt = (sub + 1) % 10
        k.strobe(nxt)
        assert not k.model.busy(c)
        k.det(c, nxt, 0)
        assert k.model.state[c] == model.ACTIVE
        k.res(c, nxt, 0, True, payload(7))
        sub = (nxt + 1) % 10
    return k


def case_end_next_subframe():
    # (-, Y) found in s ends in s+1, so the strobe of s+1 keeps the carrier and that of s+2 frees it
    k = Case("end (-, Y) then start two subframes later")
    sub = 8
    for n, config in enumerate(range(0, 7)):
        c = (n + 1) % 4
        k.strobe(sub)
        k.det(c, sub, 0, True)
        k.res(c, sub, 0, True, payload(config))
        nxt = (sub + 1) % 10
        k.strobe(nxt)
        k.det(c, nxt, 0, True)
        k.det(c, nxt, 7, True)
        assert k.model.state[c] == model.ENDING
        later = (sub + 2) % 10
        k.strobe(later)
        assert not k.model.busy(c)
        if n % 2:
            k.det(c, later, 0, False)
            k.det(c, later, 7)
        else:
            k.det(c, later, 0)
        sub = (later + 1) % 10
    return k


def case_strobe_same_cycle():
    # The result goes first, the detection second and the strobe last
    k = Case("strobe with a detection or result in the same cycle")
    Detection, Result = model.Detection, model.Result
    k.strobe(3)
    k.det(0, 3, 0, True)
    k.res(0, 3, 0, True, payload(10))
    k.step(detection=Detection(0, 3, 7, True), strobe=4)
    assert not k.model.busy(0) and k.model.starts[0] == 1
    k.det(0, 4, 0)

    k.det(1, 4, 0, True)
    k.res(1, 4, 0, True, payload(5))
    k.strobe(5)
    k.step(detection=Detection(1, 6, 0, True), strobe=6)
    assert k.model.state[1] == model.ACTIVE and k.model.starts[1] == 2
    k.det(2, 6, 0, True)
    k.res(2, 6, 0, True, payload(3))
    k.strobe(7)
    k.step(detection=Detection(2, 8, 0, False), strobe=8)
    assert not k.model.busy(2)
    k.det(2, 8, 7, True)

    k.det(3, 8, 0, True)
    k.step(result=Result(3, 8, 0, True, payload(12)), strobe=9)
    assert not k.model.busy(3)
    k.det(3, 9, 0)
    k.step(result=Result(3, 9, 1, True, payload(9)), detection=Detection(3, 9, 7, True), strobe=0)
    assert not k.model.busy(3) and k.model.starts[3] == 2
    k.det(1, 0, 0, True)
    k.step(result=Result(1, 0, 0, True, payload(1)), strobe=1)
    assert k.model.state[1] == model.ENDING
    k.step(detection=Detection(1, 1, 0, True), strobe=2)
    assert not k.model.busy(1) and k.model.starts[1] == 2
    k.det(1, 2, 0)

    k.det(0, 2, 0, True)
    k.det(2, 2, 0, True)
    k.res(0, 2, 0, True, payload(13))
    k.res(2, 2, 0, True, payload(6))
    k.step(detection=Detection(3, 2, 7, True), strobe=3)
    assert [k.model.state[c] for c in (0, 2, 3)] == [model.IDLE, model.ENDING, model.ACTIVE]
    k.det(0, 3, 0)
    k.det(2, 3, 0, True)
    k.strobe(4)
    assert not k.model.busy(2)
    k.det(2, 4, 0)

    k.det(3, 4, 0, True)
    k.res(3, 4, 0, True, payload(11))
    k.strobe(6)
    k.det(3, 6, 0, True)
    k.strobe(8)
    k.det(3, 8, 0)
    k.res(3, 8, 0, True, payload(4))
    k.strobe(10)
    assert k.model.state[3] == model.ENDING
    k.det(3, 0, 0, True)
    assert k.model.starts[3] == 5
    return k


def case_idle_first():
    # An ending carrier goes back to idle at a symbol-0 detection of another subframe, so a power step
    # starts it and a detection without one has the floor written, whatever strobe came or was missed
    k = Case("ending carrier back to idle at symbol 0")
    Detection, Result = model.Detection, model.Result
    k.strobe(3)
    k.det(0, 3, 0, True)
    k.res(0, 3, 0, True, payload(11))
    k.strobe(5)
    assert k.model.state[0] == model.ENDING
    k.det(0, 5, 0, True)
    assert k.model.state[0] == model.ACTIVE and k.model.starts[0] == 2
    k.res(0, 5, 0, True, payload(7))
    k.det(0, 5, 7, True)

    k.det(1, 5, 0, True)
    k.strobe(6)
    k.res(1, 5, 0, True, payload(9))
    k.det(1, 6, 0, True)
    assert k.model.state[1] == model.ACTIVE and k.model.starts[1] == 2

    k.det(2, 6, 0, True)
    k.res(2, 6, 0, True, payload(12))
    k.det(2, 6, 7, False)
    k.det(2, 6, 0, False)
    assert k.model.state[2] == model.ENDING
    k.strobe(8)
    k.det(2, 8, 7, True)
    assert k.model.state[2] == model.ENDING
    k.det(2, 8, 0, False)
    assert k.model.state[2] == model.IDLE
    k.det(2, 8, 7, False)

    k.det(3, 8, 0, True)
    k.res(3, 8, 0, True, payload(2))
    k.strobe(0)
    k.step(result=Result(3, 9, 0, False, 0), detection=Detection(3, 0, 0, True))
    assert k.model.state[3] == model.ACTIVE and k.model.starts[3] == 2
    k.res(3, 0, 0, True, payload(8))
    k.step(result=Result(0, 5, 1, True, payload(13)), detection=Detection(0, 1, 0, False), strobe=1)
    assert k.model.state[0] == model.IDLE
    k.step(detection=Detection(3, 1, 0, False), strobe=2)
    assert k.model.state[3] == model.IDLE
    return k


def case_queue():
    k = Case("descriptor queue full")
    k.desc_ready(0)
    sub = 0
    k.strobe(sub)
    for n in range(14):
        c = n % 4
        k.det(c, sub, 0, True)
        k.res(c, sub, 0, True, payload(8 + n % 6))
        sub = (sub + 1) % 10
        k.strobe(sub)
    k.det(2, sub, 0, True)
    offered, drops = k.step(result=model.Result(2, sub, 0, True, payload(9)),
                            detection=model.Detection(3, sub, 0, True))
    assert offered == 2 and drops == 2
    k.desc_ready(1, settle=60)
    k.desc_ready(2)
    for n in range(12):
        c = n % 4
        k.det(c, sub, 0, True, advance=14)
        k.res(c, sub, 0, True, payload(n % 7), advance=14)
        sub = (sub + 1) % 10
        k.strobe(sub, advance=14)
    k.desc_ready(1)
    return k


def case_random(seed):
    random.seed(seed)
    k = Case(f"random {seed}", max_misses=random.randint(1, 4))
    enabled = [1, 1, 1, 1]
    sub = random.randint(0, 9)
    k.strobe(sub)
    k.desc_ready(2, job_mode=2)
    for frame in range(30):
        if random.random() < 0.1:
            enabled = [random.randint(0, 1) for _ in range(4)]
            k.configure(random.choice([0, 1, 2, 3, 10]), enabled)
        jobs = {}
        for half in (0, 1):
            for c in random.sample(range(4), 4):
                if not enabled[c] or random.random() < 0.1:
                    continue
                symbol = 7 * half
                start = not k.model.busy(c) and random.random() < 0.4
                jobs_before = len(k.model.jobs)
                k.det(c, sub, symbol, start)
                if len(k.model.jobs) > jobs_before:
                    jobs[(c, half)] = True
        for (c, half) in jobs:
            found = random.random() < 0.7
            config = random.choice([0, 1, 2, 3, 4, 5, 6, 7, 7, 7, 7, 8, 9, 10, 11, 12, 13, 14, 15])
            k.res(c, sub, half, found, payload(config) if found else random.getrandbits(15))
        sub = (sub + 1) % 10
        k.strobe(sub)
    return k


def main():
    out = sys.argv[1]
    cases = [case_starts(), case_ends(), case_continuing(), case_misses(), case_close(), case_queue()]
    cases += [case_end_this_subframe(), case_end_next_subframe(), case_strobe_same_cycle(), case_idle_first()]
    cases += [case_random(seed) for seed in range(1, 5)]
    with open(out, "w") as f:
        f.write("# generated by tests/unit/tracker/make_cases.py from model/tracker.py\n")
        for k in cases:
            f.write(k.text() + "\n")
    drops = sum(k.model.queue.drops for k in cases)
    print(f"{len(cases)} cases, {drops} drops expected")


if __name__ == "__main__":
    main()
