"""Symbol ring: slot tags, the readable rule and read results."""

from collections import namedtuple

CARRIERS = 4
SLOTS = 3
BANKS_PER_CARRIER = 4
SLOT_WORDS = 80
BEATS = 300
EXPONENT_WORDS = 19
READ_WORDS = BEATS + EXPONENT_WORDS

SlotDone = namedtuple("SlotDone", "carrier subframe symbol")


def placement(carrier, slot, word):
    # Bank and row of read word 0..318 (data beats, then exponent words)
    if not 0 <= word < READ_WORDS:
        raise ValueError("no such ring word")
    return BANKS_PER_CARRIER * carrier + word % 4, SLOT_WORDS * slot + word // 4


def exponent_words(exps):
    words = [0] * EXPONENT_WORDS
    for beat, e in enumerate(exps):
        words[beat // 16] |= (e & 0x3F) << (6 * (beat % 16))
    return words


class Ring:
    """Transaction model of the ring.

    Claims and reads are applied in port-cycle order: in one port cycle the claim of an accepted
    re_first is applied before the reads accepted in that cycle. A slot becomes readable at the
    slot_done of its burst; the RTL does so a few cycles after the last beat's transfer.
    """

    def __init__(self):
        self.claim_slot = [SLOTS - 1] * CARRIERS
        self.write_slot = [SLOTS - 1] * CARRIERS
        self.valid = [[False] * SLOTS for _ in range(CARRIERS)]
        self.tag = [[None] * SLOTS for _ in range(CARRIERS)]
        self.words = [[None] * SLOTS for _ in range(CARRIERS)]
        self.reclaimed = [[False] * SLOTS for _ in range(CARRIERS)]
        self.pending_data = [None] * CARRIERS
        self.pending_exps = [None] * CARRIERS
        self.pending_tag = [None] * CARRIERS

    def claim(self, carrier, tag=None):
        # Accepted re_first of an enabled carrier, not rejected at its start. Every other slot that
        # holds the same tag is retired as well, readable or with its burst still completing.
        slot = (self.claim_slot[carrier] + 1) % SLOTS
        self.claim_slot[carrier] = slot
        self.valid[carrier][slot] = False
        self.reclaimed[carrier][slot] = True
        if tag is not None:
            for other in range(SLOTS):
                if self.valid[carrier][other] and self.tag[carrier][other] == tag:
                    self.valid[carrier][other] = False
            if self.pending_data[carrier] is not None and self.pending_tag[carrier] == tag:
                self.reclaimed[carrier][self.write_slot[carrier]] = True
        return slot

    def transfer(self, t):
        # One ingress transfer (model.ingress.Transfer); returns SlotDone or None
        c = t.carrier
        if t.first:
            slot = (self.write_slot[c] + 1) % SLOTS
            self.write_slot[c] = slot
            self.reclaimed[c][slot] = False
            self.pending_data[c] = []
            self.pending_exps[c] = []
            self.pending_tag[c] = (t.subframe, t.symbol)
        if not t.write:
            self.pending_data[c] = None
            self.pending_exps[c] = None
            return None
        if self.pending_data[c] is None:
            raise ValueError("write outside a burst")
        self.pending_data[c].append(t.data)
        self.pending_exps[c].append(t.exp)
        if not (t.last and t.good):
            return None
        slot = self.write_slot[c]
        words = self.pending_data[c] + exponent_words(self.pending_exps[c])
        self.pending_data[c] = None
        self.pending_exps[c] = None
        if self.reclaimed[c][slot]:
            return None
        self.valid[c][slot] = True
        self.tag[c][slot] = (t.subframe, t.symbol)
        self.words[c][slot] = words
        return SlotDone(c, t.subframe, t.symbol)

    def lookup(self, carrier, subframe, symbol):
        # Lowest readable slot with the whole tag, or None
        for slot in range(SLOTS):
            if self.valid[carrier][slot] and self.tag[carrier][slot] == (subframe, symbol):
                return slot
        return None

    def readable(self, carrier, subframe, symbol):
        return self.lookup(carrier, subframe, symbol) is not None

    def read(self, carrier, subframe, symbol, word):
        # Response (data, error) of a read port or demapper request
        slot = self.lookup(carrier, subframe, symbol)
        if slot is None or not 0 <= word < READ_WORDS:
            return 0, True
        return self.words[carrier][slot][word], False


def _self_test():
    from ingress import Transfer

    def burst(ring, carrier, subframe, symbol, seed, abort_at=None, claim=True):
        if claim:
            ring.claim(carrier, (subframe, symbol))
        done = None
        for beat in range(300):
            if beat == abort_at:
                done = ring.transfer(Transfer(carrier, subframe, symbol, beat, beat == 0, True, False,
                                              False, 0, 0, 0))
                break
            done = ring.transfer(Transfer(carrier, subframe, symbol, beat, beat == 0, beat == 299,
                                          beat == 299, True, seed * 1000 + beat, (seed + beat) % 37, 0))
        return done

    ring = Ring()
    assert burst(ring, 1, 3, 0, 1) == SlotDone(1, 3, 0)
    assert ring.read(1, 3, 0, 7) == (1007, False)
    assert ring.read(1, 3, 0, 300)[0] & 0x3F == 1 and ring.read(1, 3, 0, 318)[0] >> 72 == 0
    assert ring.read(1, 3, 0, 319) == (0, True) and ring.read(1, 4, 0, 0) == (0, True)
    burst(ring, 1, 3, 1, 2)
    burst(ring, 1, 3, 2, 3)
    ring.claim(1)
    assert ring.read(1, 3, 0, 7) == (0, True) and ring.read(1, 3, 1, 7) == (2007, False)
    assert burst(Ring(), 0, 5, 0, 4, abort_at=120) is None

    # A claim with a tag that another slot holds retires it, readable or still completing
    ring = Ring()
    burst(ring, 2, 4, 0, 5)
    burst(ring, 2, 4, 6, 6)
    assert ring.read(2, 4, 6, 9) == (6009, False)
    ring.claim(2, (4, 6))
    assert ring.read(2, 4, 6, 9) == (0, True) and ring.read(2, 4, 0, 9) == (5009, False)
    assert burst(ring, 2, 4, 6, 7, claim=False) == SlotDone(2, 4, 6) and ring.read(2, 4, 6, 9) == (7009, False)
    ring = Ring()
    ring.claim(0, (1, 6))
    for beat in range(299):
        ring.transfer(Transfer(0, 1, 6, beat, beat == 0, False, False, True, beat, 0, 0))
    ring.claim(0, (1, 6))
    assert ring.transfer(Transfer(0, 1, 6, 299, False, True, True, True, 299, 0, 0)) is None
    assert ring.read(0, 1, 6, 0) == (0, True)
    assert burst(ring, 0, 1, 6, 8, claim=False) == SlotDone(0, 1, 6) and ring.read(0, 1, 6, 3) == (8003, False)
    assert placement(2, 1, 5) == (9, 81) and placement(3, 2, 318) == (14, 239)


if __name__ == "__main__":
    _self_test()
    print("ring model self-test passed")
