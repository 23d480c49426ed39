"""Control demapper: control-region mapping for test generation and the fixed-point receiver."""

import cmath
import math
import random

import ingress
import lte

RESOURCE_BLOCKS = 100
SUBCARRIERS = 12 * RESOURCE_BLOCKS
BEATS = 300
DATA_WORDS = 300
SOFT_QUADRUPLETS = 144
CCE_MAX = 16
SYMBOL0_REGS = 2 * RESOURCE_BLOCKS

# ceil(Ng * N_RB / 8) for PHICH_NG 0..3 (Ng = 1/6, 1/2, 1, 2), TS 36.211 section 6.9
PHICH_GROUPS = [3, 7, 13, 25]

# Offsets of the three REGs of a PHICH group among the 196 non-PCFICH REGs of symbol 0
PHICH_SPACING = [0, 65, 130]
PHICH_REGS_PER_SYMBOL = SYMBOL0_REGS - 4

# Fixed point of the receiver
ESTIMATE_BITS = 6
PCFICH_SCALE = 7
PDCCH_SCALE = -7
SOFT_LIMIT = 7


def config_field(cfg, name):
    if isinstance(cfg, dict):
        return cfg[name]
    return getattr(cfg, name)


# ---------------------------------------------------------------- control region layout

def cfi_codeword(cfi):
    # TS 36.212 section 5.3.4: CFI 1..3 repeat a 3-bit pattern, CFI 4 is all zeros
    if cfi == 4:
        return [0] * 32
    return [0 if p % 3 == cfi - 1 else 1 for p in range(32)]


def pcfich_regs(cell_id):
    # Symbol-0 REG indices (k / 6) of PCFICH quadruplets 0..3, TS 36.211 section 6.7.4
    k_bar = 6 * (cell_id % (2 * RESOURCE_BLOCKS))
    return [((k_bar + (i * RESOURCE_BLOCKS // 2) * 6) % SUBCARRIERS) // 6 for i in range(4)]


def phich_regs(cell_id, phich_ng):
    # Symbol-0 REG indices of every PHICH group, normal duration, TS 36.211 section 6.9.3
    pcfich = set(pcfich_regs(cell_id))
    free = [j for j in range(SYMBOL0_REGS) if j not in pcfich]
    regs = set()
    for group in range(PHICH_GROUPS[phich_ng]):
        for spacing in PHICH_SPACING:
            regs.add(free[(cell_id + group + spacing) % PHICH_REGS_PER_SYMBOL])
    return regs


def reg_count(length):
    return SYMBOL0_REGS + 3 * RESOURCE_BLOCKS * (length - 1)


def quadruplet_count(length, phich_ng):
    return reg_count(length) - 4 - 3 * PHICH_GROUPS[phich_ng]


def cce_count(length, phich_ng):
    return min(CCE_MAX, quadruplet_count(length, phich_ng) // 9)


def reg_subcarriers(offset, first, cell_id):
    # Data subcarriers of a REG in increasing k, TS 36.211 section 6.2.4. The first control
    # symbol always leaves out the CRS positions of ports 0 and 1 (every third subcarrier).
    if offset == 0:
        shift = cell_id % 3
        return [first + d for d in range(6) if d % 3 != shift]
    return [first + d for d in range(4)]


def pdcch_regs(cell_id, phich_ng, length):
    # PDCCH REGs in time-first order as (symbol offset, first subcarrier), TS 36.211 section 6.8.5
    used = set(pcfich_regs(cell_id)) | phich_regs(cell_id, phich_ng)
    regs = []
    for k in range(SUBCARRIERS):
        for offset in range(length):
            if offset == 0:
                if k % 6 == 0 and k // 6 not in used:
                    regs.append((0, k))
            elif k % 4 == 0:
                regs.append((offset, k))
    return regs


def interleaved_order(count):
    # Quadruplet indices in the output order of the 32-column sub-block interleaver,
    # TS 36.212 section 5.1.4.2.1, with the NULL fillers removed
    permutation = lte.subblock_permutation()
    rows = (count + 31) // 32
    dummies = 32 * rows - count
    order = []
    for column in range(32):
        for row in range(rows):
            index = 32 * row + permutation[column]
            if index >= dummies:
                order.append(index - dummies)
    return order


def reg_quadruplets(cell_id, phich_ng, length):
    # Quadruplet carried by each PDCCH REG position m' after the cyclic shift by cell_id
    count = quadruplet_count(length, phich_ng)
    order = interleaved_order(count)
    return [order[(m + cell_id) % count] for m in range(count)]


# ---------------------------------------------------------------- transmitter

def qpsk(bit_i, bit_q):
    # TS 36.211 section 7.1.2
    if bit_i is None or bit_q is None:
        return 0j
    return complex(1 - 2 * bit_i, 1 - 2 * bit_q) / math.sqrt(2)


def precode(symbols, two_ports):
    # One port, or SFBC over two ports, TS 36.211 sections 6.3.3.3 and 6.3.4.3
    if not two_ports:
        return [list(symbols)]
    port0 = []
    port1 = []
    for i in range(0, len(symbols), 2):
        x0 = symbols[i]
        x1 = symbols[i + 1]
        port0 += [x0 / math.sqrt(2), x1 / math.sqrt(2)]
        port1 += [-x1.conjugate() / math.sqrt(2), x0.conjugate() / math.sqrt(2)]
    return [port0, port1]


def pcfich_symbols(cfi, subframe, cell_id):
    # Scrambled CFI codeword, TS 36.211 sections 6.7.1 and 6.7.2
    c_init = (subframe + 1) * (2 * cell_id + 1) * (1 << 9) + cell_id
    scrambling = lte.gold(c_init, 32)
    bits = [b ^ c for b, c in zip(cfi_codeword(cfi), scrambling)]
    return [qpsk(bits[2 * i], bits[2 * i + 1]) for i in range(16)]


def control_tx(cell_id, two_ports, phich_ng, subframe, l0, cfi, pdcch_bits, rng=None):
    """Values on every RE of control symbols l0..l0+cfi-1, per transmit port.

    pdcch_bits is the scrambled PDCCH bit block (TS 36.211 section 6.8.2), with None for NIL;
    it is padded with NIL up to 8 bits per PDCCH REG. PHICH REGs carry random QPSK.
    Returns grid[port][symbol offset][subcarrier] as complex values.
    """
    rng = rng or random.Random(0)
    length = cfi
    ports = 2 if two_ports else 1
    grid = [[[0j] * SUBCARRIERS for _ in range(length)] for _ in range(ports)]

    # CRS of the first control symbol
    ns = 2 * subframe + (1 if l0 == 7 else 0)
    crs = lte.crs_symbols(ns, 0, cell_id)
    for port in range(ports):
        for m, k in enumerate(lte.crs_subcarriers(port, 0, cell_id)):
            grid[port][0][k] = qpsk(*crs[m])

    def put(offset, first, quadruplet):
        subcarriers = reg_subcarriers(offset, first, cell_id)
        for port in range(ports):
            for k, value in zip(subcarriers, quadruplet[port]):
                grid[port][offset][k] = value

    # PCFICH
    precoded = precode(pcfich_symbols(cfi, subframe, cell_id), two_ports)
    for i, j in enumerate(pcfich_regs(cell_id)):
        put(0, 6 * j, [p[4 * i:4 * i + 4] for p in precoded])

    # PHICH filler
    for j in sorted(phich_regs(cell_id, phich_ng)):
        symbols = [qpsk(rng.randint(0, 1), rng.randint(0, 1)) for _ in range(4)]
        put(0, 6 * j, precode(symbols, two_ports))

    # PDCCH
    count = quadruplet_count(length, phich_ng)
    bits = list(pdcch_bits) + [None] * (8 * count - len(pdcch_bits))
    symbols = [qpsk(bits[2 * i], bits[2 * i + 1]) for i in range(4 * count)]
    precoded = precode(symbols, two_ports)
    carried = reg_quadruplets(cell_id, phich_ng, length)
    for (offset, first), q in zip(pdcch_regs(cell_id, phich_ng, length), carried):
        put(offset, first, [p[4 * q:4 * q + 4] for p in precoded])
    return grid


# ---------------------------------------------------------------- receiver (bit-exact with RTL)

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def re_value(words, beat, antenna, re):
    # Decompressed (I, Q) of one RE: mantissa shifted left by the beat's exponent
    word = (words[beat] >> (16 * (4 * antenna + re))) & 0xFFFF
    exponent_word = words[DATA_WORDS + beat // 16]
    exponent = (exponent_word >> (6 * (beat % 16) + 3 * antenna)) & 7
    return signed(word, 8), signed(word >> 8, 8), exponent


def estimate(words, rb, crs_bits, cell_id, two_ports):
    """Channel estimate of one RB from the CRS of the first control symbol.

    Each port's two descrambled CRS are summed per antenna, then all used components share
    one right shift so that they fit ESTIMATE_BITS. Returns (g[antenna][port], shift).
    """
    total = [[[0, 0], [0, 0]] for _ in range(2)]
    for position in range(cell_id % 3, 12, 3):
        port = 0 if (position - cell_id % 6) % 6 == 0 else 1
        bit_i, bit_q = crs_bits[2 * rb + position // 6]
        sign_i = 1 - 2 * bit_i
        sign_q = 1 - 2 * bit_q
        beat = 3 * rb + position // 4
        for antenna in range(2):
            i, q, exponent = re_value(words, beat, antenna, position % 4)
            i <<= exponent
            q <<= exponent
            total[antenna][port][0] += sign_i * i + sign_q * q
            total[antenna][port][1] += sign_i * q - sign_q * i

    ports = 2 if two_ports else 1
    magnitude = 0
    for antenna in range(2):
        for port in range(ports):
            for part in range(2):
                value = total[antenna][port][part]
                magnitude |= value if value >= 0 else -value - 1
    shift = max(0, magnitude.bit_length() - (ESTIMATE_BITS - 1))
    g = [[(total[a][p][0] >> shift, total[a][p][1] >> shift) for p in range(2)] for a in range(2)]
    return g, shift


def estimate_power_log(g, shift, two_ports):
    """Twice the log2 of the RB's channel amplitude, in steps of half an octave.

    Each complex component counts as max(|I|, |Q|) + min(|I|, |Q|) / 2. With the sum A of
    bit length b, the result is 2 (shift + b) plus the bit of A below its leading one. Two
    ports sum twice the terms, so they count one step less.
    """
    ports = 2 if two_ports else 1
    amplitude = 0
    for antenna in range(2):
        for port in range(ports):
            i = abs(g[antenna][port][0])
            q = abs(g[antenna][port][1])
            amplitude += max(i, q) + (min(i, q) >> 1)
    length = amplitude.bit_length()
    fraction = (amplitude >> (length - 2)) & 1 if length >= 2 else 0
    return 2 * (shift + length) + fraction - (ports - 1)


def conj_product(g, y):
    # conj(g) * (m << e) as integers
    gi, gq = g
    mi, mq, exponent = y
    return (gi * mi + gq * mq) << exponent, (gi * mq - gq * mi) << exponent


def soft_value(value, shift):
    # Round value / 2^shift half up, then saturate to SOFT_LIMIT; shifts below 1 count as 1
    step = clamp(shift - 1, 0, 31)
    coarse = clamp(value >> step, -16, 15)
    return clamp((coarse + 1) >> 1, -SOFT_LIMIT, SOFT_LIMIT)


def combine_reg(res, g, two_ports, shift):
    """Eight soft bits of one REG from its four data REs.

    res[t][antenna] = (I mantissa, Q mantissa, exponent) of data RE t. One port: MRC over the
    receive antennas. Two ports: SFBC pairs (t = 0, 1) and (2, 3).
    """
    soft = []
    for pair in range(2):
        first = res[2 * pair]
        second = res[2 * pair + 1]
        outputs = []
        if not two_ports:
            for y in (first, second):
                re_part = 0
                im_part = 0
                for antenna in range(2):
                    pi, pq = conj_product(g[antenna][0], y[antenna])
                    re_part += pi
                    im_part += pq
                outputs.append((re_part, im_part))
        else:
            for phase in range(2):
                own = first if phase == 0 else second
                other = second if phase == 0 else first
                s0 = [0, 0]
                s1 = [0, 0]
                for antenna in range(2):
                    pi, pq = conj_product(g[antenna][0], own[antenna])
                    s0[0] += pi
                    s0[1] += pq
                    pi, pq = conj_product(g[antenna][1], other[antenna])
                    s1[0] += pi
                    s1[1] += pq
                if phase == 0:
                    outputs.append((s0[0] + s1[0], s0[1] - s1[1]))
                else:
                    outputs.append((s0[0] - s1[0], s0[1] + s1[1]))
        for re_part, im_part in outputs:
            soft += [soft_value(re_part, shift), soft_value(im_part, shift)]
    return soft


def pack_soft(soft):
    word = 0
    for j, value in enumerate(soft):
        word |= (value & 0xF) << (4 * j)
    return word


def reg_res(words_by_offset, offset, first, rb, cell_id):
    words = words_by_offset[offset]
    res = []
    for k in reg_subcarriers(offset, first, cell_id):
        beat = k // 4
        res.append([re_value(words, beat, antenna, k % 4) for antenna in range(2)])
    return res


def pcfich_decision(sums):
    # Correlation with the CFI codewords: 2 S(cfi-1) - T for CFI 1..3, T for CFI 4.
    # Ties go to the lower CFI.
    total = sum(sums)
    best = 0
    for index in (1, 2):
        if sums[index] > sums[best]:
            best = index
    if total > sums[best]:
        return 4
    return best + 1


def demap_job(cfg_carrier, subframe, l0, ring_words_by_symbol):
    """Receive one control region.

    ring_words_by_symbol[t] holds the 319 read-port words (300 data, 19 exponent) of symbol
    l0 + t. Returns (ok, L, n_cce, soft_words) where soft_words[p] is the 32-bit soft-buffer
    word of quadruplet p, or None where the demapper writes nothing.
    """
    cell_id = config_field(cfg_carrier, "cell_id")
    two_ports = bool(config_field(cfg_carrier, "two_crs_ports"))
    phich_ng = config_field(cfg_carrier, "phich_ng")
    ns = 2 * subframe + (1 if l0 == 7 else 0)
    crs_bits = lte.crs_symbols(ns, 0, cell_id)
    words0 = ring_words_by_symbol[0]

    estimates = {}

    def rb_estimate(rb):
        if rb not in estimates:
            estimates[rb] = estimate(words0, rb, crs_bits, cell_id, two_ports)
        return estimates[rb]

    # PCFICH, each RB scaled by its own shift
    c_init = (subframe + 1) * (2 * cell_id + 1) * (1 << 9) + cell_id
    scrambling = lte.gold(c_init, 32)
    sums = [0, 0, 0]
    log_sum = 0
    for i, j in enumerate(pcfich_regs(cell_id)):
        rb = j // 2
        g, shift = rb_estimate(rb)
        log_sum += estimate_power_log(g, shift, two_ports)
        res = reg_res(ring_words_by_symbol, 0, 6 * j, rb, cell_id)
        soft = combine_reg(res, g, two_ports, shift + PCFICH_SCALE)
        for bit, value in enumerate(soft):
            position = 8 * i + bit
            if scrambling[position]:
                value = -value
            sums[position % 3] += value
    cfi = pcfich_decision(sums)
    soft_words = [None] * SOFT_QUADRUPLETS
    if cfi == 4:
        return False, 0, 0, soft_words
    length = cfi

    # PDCCH, scaled against the mean log power of the PCFICH RBs, so that faded RBs give
    # weak soft bits
    reference = (log_sum + 2) >> 2
    regs = pdcch_regs(cell_id, phich_ng, length)
    carried = reg_quadruplets(cell_id, phich_ng, length)
    for (offset, first), q in zip(regs, carried):
        if q >= SOFT_QUADRUPLETS:
            continue
        rb = first // 12
        g, shift = rb_estimate(rb)
        res = reg_res(ring_words_by_symbol, offset, first, rb, cell_id)
        soft = combine_reg(res, g, two_ports, reference + PDCCH_SCALE - shift)
        soft_words[q] = pack_soft(soft)
    return True, length, cce_count(length, phich_ng), soft_words


# ---------------------------------------------------------------- receive-side test helpers

def receive_grid(grid, gains, noise, scale, rng):
    """Values at the two receive antennas as 12-bit integers, per control symbol offset.

    gains[antenna][port] is either one complex gain or a list of 100 per-RB gains; noise is
    the standard deviation of complex noise per RE relative to unit signal power per port.
    """
    ports = len(grid)
    symbols = len(grid[0])
    out = []
    for offset in range(symbols):
        rows = []
        for antenna in range(2):
            row = []
            for k in range(SUBCARRIERS):
                value = 0j
                for port in range(ports):
                    gain = gains[antenna][port]
                    if isinstance(gain, (list, tuple)):
                        gain = gain[k // 12]
                    value += gain * grid[port][offset][k]
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise)) / math.sqrt(2)
                value *= scale
                row.append((clamp(round(value.real), -2048, 2047), clamp(round(value.imag), -2048, 2047)))
            rows.append(row)
        out.append(rows)
    return out


def ring_symbol(rows):
    # The 319 read-port words of one symbol from rows[antenna][subcarrier] = (I, Q)
    raws = []
    for beat in range(BEATS):
        values = [[rows[a][4 * beat + re] for re in range(4)] for a in range(2)]
        raws.append(ingress.pack_raw(values))
    return ingress.ring_words(raws)


def random_gains(rng, two_ports, selective):
    ports = 2 if two_ports else 1
    gains = []
    for antenna in range(2):
        row = []
        for port in range(ports):
            if selective:
                taps = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(6) for _ in range(3)]
                delays = [0, rng.uniform(0.5, 3), rng.uniform(3, 8)]
                row.append([sum(t * cmath.exp(-2j * math.pi * d * rb / 100) for t, d in zip(taps, delays))
                            for rb in range(RESOURCE_BLOCKS)])
            else:
                row.append(cmath.rect(rng.uniform(0.5, 1.2), rng.uniform(0, 2 * math.pi)))
        gains.append(row)
    return gains


def _self_test():
    rng = random.Random(7)

    # PCFICH REGs are 50 apart, PHICH REGs do not collide
    for cell_id in (0, 1, 77, 199, 200, 503):
        regs = pcfich_regs(cell_id)
        assert len(set(j % 50 for j in regs)) == 1
        for ng in range(4):
            assert len(phich_regs(cell_id, ng)) == 3 * PHICH_GROUPS[ng]
            for length in (1, 2, 3):
                count = quadruplet_count(length, ng)
                assert len(pdcch_regs(cell_id, ng, length)) == count
                assert sorted(reg_quadruplets(cell_id, ng, length)) == list(range(count))

    # Noise-free loop: every soft bit has the sign of its bit and PCFICH decodes
    for trial in range(12):
        cell_id = rng.randrange(504)
        two_ports = trial % 2 == 1
        ng = rng.randrange(4)
        cfi = 1 + trial % 3
        subframe = rng.randrange(10)
        l0 = 7 if trial % 4 == 3 else 0
        count = quadruplet_count(cfi, ng)
        bits = [rng.randint(0, 1) for _ in range(8 * count)]
        grid = control_tx(cell_id, two_ports, ng, subframe, l0, cfi, bits, rng)
        gains = random_gains(rng, two_ports, trial % 3 == 0)
        rx = receive_grid(grid, gains, 0.02, 400, rng)
        words = [ring_symbol(rows) for rows in rx]
        cfg = {"cell_id": cell_id, "two_crs_ports": two_ports, "phich_ng": ng}
        ok, length, cces, soft = demap_job(cfg, subframe, l0, words)
        assert ok and length == cfi, (trial, ok, length, cfi)
        assert cces == cce_count(cfi, ng)
        errors = 0
        magnitude = 0
        written = 0
        for q in range(min(SOFT_QUADRUPLETS, count)):
            assert soft[q] is not None
            written += 1
            for j in range(8):
                value = signed(soft[q] >> (4 * j), 4)
                magnitude += abs(value)
                if (value <= 0) != (bits[8 * q + j] == 1):
                    errors += 1
        assert errors == 0, (trial, errors)
        assert all(s is None for s in soft[count:])
        print("trial %d cell %d ports %d ng %d cfi %d: mean |soft| %.2f"
              % (trial, cell_id, 2 if two_ports else 1, ng, cfi, magnitude / (8 * written)))
    print("demap self test passed")


if __name__ == "__main__":
    _self_test()
