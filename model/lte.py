"""LTE primitives shared by the Lundy-BTR reference model."""

GOLD_OFFSET = 1600
MAX_RB = 110
CARRIER_RB = 100
CRS_PER_SYMBOL = 2 * CARRIER_RB
CONV_PERMUTATION = [1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30]


def gold(c_init, length):
    # Pseudo-random sequence, TS 36.211 section 7.2
    total = GOLD_OFFSET + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) & 1
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) & 1
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def crs_c_init(ns, l, cell_id):
    # TS 36.211 section 6.10.1.1, normal cyclic prefix
    return (1 << 10) * (7 * (ns + 1) + l + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def crs_symbols(ns, l, cell_id):
    # r(m') for m' = m + 10, m = 0..199, as sign bits of I and Q
    offset = MAX_RB - CARRIER_RB
    c = gold(crs_c_init(ns, l, cell_id), 2 * (CRS_PER_SYMBOL + offset))
    return [(c[2 * (m + offset)], c[2 * (m + offset) + 1]) for m in range(CRS_PER_SYMBOL)]


def crs_subcarriers(port, l_in_slot, cell_id):
    # TS 36.211 section 6.10.1.2, ports 0 and 1
    if port not in (0, 1):
        raise ValueError("only CRS ports 0 and 1 have a slot-independent shift")
    if l_in_slot not in (0, 4):
        raise ValueError("CRS of ports 0 and 1 are in symbols 0 and 4 of a slot")
    v = 0 if (port == 0) == (l_in_slot == 0) else 3
    shift = (v + cell_id % 6) % 6
    return [6 * m + shift for m in range(CRS_PER_SYMBOL)]


def subblock_permutation():
    # TS 36.212 section 5.1.4.2.1, convolutionally coded channels
    return list(CONV_PERMUTATION)


def _self_test():
    # Gold sequence against a packed 31-bit Fibonacci LFSR pair
    for c_init in (0, 1, 0x5A5A5A5, (1 << 31) - 1, crs_c_init(7, 0, 301)):
        x1 = 1
        x2 = c_init
        out = []
        for n in range(GOLD_OFFSET + 100):
            if n >= GOLD_OFFSET:
                out.append((x1 ^ x2) & 1)
            f1 = (x1 ^ (x1 >> 3)) & 1
            f2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
            x1 = (x1 >> 1) | (f1 << 30)
            x2 = (x2 >> 1) | (f2 << 30)
        assert out == gold(c_init, 100), c_init

    # x1 part alone has period 2^31 - 1, so c differs for different c_init
    assert gold(1, 64) != gold(2, 64)

    # c_init fits 31 bits for every slot, symbol and cell identity
    assert max(crs_c_init(19, 6, 503), crs_c_init(19, 0, 503)) < (1 << 31)

    # CRS subcarriers: spacing 6, shift from the cell identity, port 1 offset by 3
    for cell_id in (0, 1, 5, 6, 503):
        k0 = crs_subcarriers(0, 0, cell_id)
        k1 = crs_subcarriers(1, 0, cell_id)
        assert k0[0] == cell_id % 6
        assert all(b - a == 6 for a, b in zip(k0, k0[1:]))
        assert k1[0] == (cell_id + 3) % 6
        assert k0[-1] < 1200

    # Permutation is a permutation, the turbo table with halves swapped
    p = subblock_permutation()
    assert sorted(p) == list(range(32))
    assert p[16:] == [2 * bit_reverse for bit_reverse in
                      [int(format(i, "04b")[::-1], 2) for i in range(16)]]
    print("lte self test passed")


if __name__ == "__main__":
    _self_test()
