"""RE ingress: compression, burst checks and subframe tagging."""

from collections import namedtuple

BEATS = 300
SYMBOLS = 14
EXPONENT_WORDS = 19

Beat = namedtuple("Beat", "carrier symbol first last data")
Transfer = namedtuple("Transfer", "carrier subframe symbol beat first last good write data exp raw")

IDLE, WRITE, DROP, DISCARD = range(4)


def raw_value(raw, antenna, re, part):
    # part 0 is I, 1 is Q; 12-bit two's complement
    word = (raw >> (24 * (4 * antenna + re) + 12 * part)) & 0xFFF
    return word - 0x1000 if word & 0x800 else word


def pack_raw(values):
    # values[antenna][re] = (i, q)
    raw = 0
    for antenna in range(2):
        for re in range(4):
            i, q = values[antenna][re]
            raw |= ((q & 0xFFF) << 12 | (i & 0xFFF)) << (24 * (4 * antenna + re))
    return raw


def compress_antenna(values):
    # Block floating point over the eight values of one antenna and beat
    for exponent in range(5):
        if all(-128 <= (v >> exponent) <= 127 for v in values):
            return exponent, [v >> exponent for v in values]
    raise ValueError("value outside 12 bits")


def compress_beat(raw):
    data = 0
    exps = 0
    for antenna in range(2):
        values = []
        for re in range(4):
            values += [raw_value(raw, antenna, re, 0), raw_value(raw, antenna, re, 1)]
        exponent, mantissas = compress_antenna(values)
        exps |= exponent << (3 * antenna)
        for re in range(4):
            i = mantissas[2 * re] & 0xFF
            q = mantissas[2 * re + 1] & 0xFF
            data |= (q << 8 | i) << (16 * (4 * antenna + re))
    return data, exps


def decompress_beat(data, exps):
    values = []
    for antenna in range(2):
        exponent = (exps >> (3 * antenna)) & 7
        row = []
        for re in range(4):
            word = (data >> (16 * (4 * antenna + re))) & 0xFFFF
            i = word & 0xFF
            q = word >> 8
            i = i - 0x100 if i & 0x80 else i
            q = q - 0x100 if q & 0x80 else q
            row.append((i << exponent, q << exponent))
        values.append(row)
    return values


def exponent_words(exps):
    words = [0] * EXPONENT_WORDS
    for beat, e in enumerate(exps):
        words[beat // 16] |= e << (6 * (beat % 16))
    return words


def ring_words(raws):
    # Read-port words 0..318 of one carrier-symbol
    data = []
    exps = []
    for raw in raws:
        d, e = compress_beat(raw)
        data.append(d)
        exps.append(e)
    return data + exponent_words(exps)


class Ingress:
    def __init__(self, enables):
        self.enables = list(enables)
        self.subframe = 0
        self.have_strobe = False
        self.mode = [IDLE] * 4
        self.count = [0] * 4
        self.tag = [(0, 0)] * 4
        self.latched = [0] * 4
        self.have_symbol0 = [False] * 4

    def port_cycle(self, beat=None, sf_start=False, sf_num=0):
        # One port cycle: an accepted beat and/or a frame strobe
        if sf_start:
            self.subframe = sf_num
            self.have_strobe = True
        claim = None
        errors = []
        transfers = []
        if beat is None:
            return claim, errors, transfers
        c = beat.carrier
        enabled = self.enables[c]
        mode = self.mode[c]

        if beat.first:
            if mode == WRITE:
                errors.append(c)
                transfers.append(self.marker(c, 0, False))
            if beat.symbol == 0 and self.have_strobe:
                self.latched[c] = self.subframe
                self.have_symbol0[c] = True
            tagged = self.have_strobe if beat.symbol == 0 else self.have_symbol0[c]
            if not enabled:
                mode = DROP
            elif beat.symbol >= SYMBOLS or not tagged:
                errors.append(c)
                mode = DISCARD
            else:
                mode = WRITE
                claim = c
            self.tag[c] = (self.latched[c], beat.symbol)
            self.count[c] = 0
        else:
            if mode == IDLE:
                if enabled:
                    errors.append(c)
                    mode = DISCARD
                else:
                    mode = DROP
            else:
                self.count[c] += 1

        if mode == WRITE:
            index = self.count[c]
            if beat.last or index == BEATS - 1:
                if beat.last and index == BEATS - 1:
                    transfers.append(self.data(c, index, beat))
                else:
                    errors.append(c)
                    transfers.append(self.marker(c, index, index == 0))
                mode = IDLE if beat.last else DISCARD
            else:
                transfers.append(self.data(c, index, beat))
        elif beat.last:
            mode = IDLE
        self.mode[c] = mode
        return claim, errors, transfers

    def data(self, c, index, beat):
        data, exps = compress_beat(beat.data)
        subframe, symbol = self.tag[c]
        return Transfer(c, subframe, symbol, index, index == 0, index == BEATS - 1,
                        index == BEATS - 1, True, data, exps, beat.data)

    def marker(self, c, index, first):
        # Abort marker: no write, last without good. A burst cut at its first beat keeps
        # first so that every claim meets exactly one first transfer.
        subframe, symbol = self.tag[c]
        return Transfer(c, subframe, symbol, index, first, True, False, False, 0, 0, 0)
