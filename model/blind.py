"""Blind decoder for DCI format 1C: transmitter and bit-exact receiver."""

import sys

from lte import gold, subblock_permutation, GOLD_OFFSET

PAYLOAD_BITS = 15
CRC_BITS = 16
BLOCK_BITS = PAYLOAD_BITS + CRC_BITS
CRC_POLYNOMIAL = 0x1021
GENERATORS = (0o133, 0o171, 0o165)
STATES = 64
PASSES = 3
CCE_BITS = 72
SOFT_WORDS = 144
SOFT_LIMIT = 7
SUM_LIMIT = 30
STEP_LIMIT = 15
SEARCH_SHIFT = 4
METRIC_BITS = 10
METRIC_MASK = (1 << METRIC_BITS) - 1
JUMP_POINTS = 4
JUMP_STRIDE = 4 * CCE_BITS
C_INIT_BITS = 13

# AL4 at CCE 0, 4, 8, 12, then AL8 at CCE 0 and 8
CANDIDATES = ((4, 0), (4, 4), (4, 8), (4, 12), (8, 0), (8, 8))


# Code tables

def _tap_masks():
    # State bit j holds c(t-1-j), generator bit 6 is the input tap and bit 0 the oldest
    masks = []
    for generator in GENERATORS:
        mask = 0
        for delay in range(1, 7):
            if (generator >> (6 - delay)) & 1:
                mask |= 1 << (delay - 1)
        masks.append(mask)
    return tuple(masks)


TAP_MASKS = _tap_masks()


def parity(value):
    return bin(value).count("1") & 1


def branch_output(state, bit):
    # Three coded bits of one transition, stream i at bit i
    output = 0
    for i, mask in enumerate(TAP_MASKS):
        output |= (bit ^ parity(state & mask)) << i
    return output


def _collected_order():
    # Coded bit (stream, index) at each position of the bit collection, dummies removed
    permutation = subblock_permutation()
    order = []
    for stream in range(3):
        for column in range(32):
            if permutation[column] != 0:
                order.append((stream, permutation[column] - 1))
    return tuple(order)


COLLECTED = _collected_order()
CODED_BITS = len(COLLECTED)
POSITION = {coded: position for position, coded in enumerate(COLLECTED)}


# Transmitter

def crc16(bits):
    # Remainder with p0 at bit 15 (TS 36.212, section 5.1.1)
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def payload_bits(payload15):
    # a0 is payload[14]
    return [(payload15 >> (PAYLOAD_BITS - 1 - k)) & 1 for k in range(PAYLOAD_BITS)]


def crc16_rnti(payload15, rnti):
    # Parity bits scrambled with the RNTI, its MSB against p0 (TS 36.212, section 5.3.3.2)
    return crc16(payload_bits(payload15)) ^ (rnti & 0xFFFF)


def code_block(payload15, rnti):
    parity_bits = crc16_rnti(payload15, rnti)
    return payload_bits(payload15) + [(parity_bits >> (15 - k)) & 1 for k in range(CRC_BITS)]


def conv_encode_tailbiting(bits):
    # The register starts with the last six bits (TS 36.212, section 5.1.3.1)
    length = len(bits)
    streams = [[], [], []]
    for k in range(length):
        state = 0
        for j in range(6):
            state |= bits[(k - 1 - j) % length] << j
        output = branch_output(state, bits[k])
        for i in range(3):
            streams[i].append((output >> i) & 1)
    return streams


def rate_match(streams, length):
    # Sub-block interleaving, bit collection and repetition to E bits (TS 36.212, section 5.1.4.2)
    return [streams[stream][index] for stream, index in
            (COLLECTED[k % CODED_BITS] for k in range(length))]


def candidate_bits(payload15, rnti, level):
    return rate_match(conv_encode_tailbiting(code_block(payload15, rnti)), level * CCE_BITS)


def c_init(subframe, cell_id):
    return subframe * 512 + cell_id


def pdcch_scramble_bits(subframe, cell_id, length):
    # TS 36.211, section 6.8.2
    return gold(c_init(subframe, cell_id), length)


def pdcch_block(cce_count, placements):
    # Placements are (cce, level, bits), unused elements stay NIL (None)
    block = [None] * (cce_count * CCE_BITS)
    for cce, level, bits in placements:
        start = cce * CCE_BITS
        if start + level * CCE_BITS > len(block):
            raise ValueError("candidate reaches past the last CCE")
        for k, bit in enumerate(bits):
            block[start + k] = bit
    return block


def scramble_block(block, subframe, cell_id):
    sequence = pdcch_scramble_bits(subframe, cell_id, len(block))
    return [None if bit is None else bit ^ sequence[i] for i, bit in enumerate(block)]


def soft_words(scrambled, rng, amplitude=6.0, noise=0.0):
    # Soft value per bit, positive for 0, NIL and missing bits carry noise only
    words = []
    for word in range(SOFT_WORDS):
        packed = 0
        for j in range(8):
            index = 8 * word + j
            bit = scrambled[index] if index < len(scrambled) else None
            mean = 0.0 if bit is None else (amplitude if bit == 0 else -amplitude)
            value = int(round(mean + rng.gauss(0.0, noise))) if noise > 0 else int(round(mean))
            value = max(-SOFT_LIMIT, min(SOFT_LIMIT, value))
            packed |= (value & 0xF) << (4 * j)
        words.append(packed)
    return words


# Receiver

def soft_value(word, j):
    value = (word >> (4 * j)) & 0xF
    return value - 16 if value & 8 else value


def candidate_list(cce_count):
    return [(index, level, cce) for index, (level, cce) in enumerate(CANDIDATES)
            if cce + level <= cce_count]


def saturate(value, limit):
    return max(-limit, min(limit, value))


def soft_sums(words, subframe, cell_id, cce, level):
    # Descrambled soft values summed per coded bit in bit-collection order
    length = level * CCE_BITS
    start = cce * CCE_BITS
    sequence = pdcch_scramble_bits(subframe, cell_id, start + length)
    sums = [0] * CODED_BITS
    for k in range(length):
        index = start + k
        value = soft_value(words[index // 8], index % 8)
        if sequence[index]:
            value = -value
        position = k % CODED_BITS
        sums[position] = saturate(sums[position] + value, SUM_LIMIT)
    return sums


def step_value(value, level):
    # AL8 sums are halved, AL4 sums limited, both to -15..15
    if level == 8:
        return value >> 1
    return saturate(value, STEP_LIMIT)


def step_soft(sums, level):
    return [tuple(step_value(sums[POSITION[(stream, t)]], level) for stream in range(3))
            for t in range(BLOCK_BITS)]


def branch_metrics(soft):
    # Distance to each of the eight output patterns, and the correlation
    metrics = []
    correlations = []
    for pattern in range(8):
        metric = 0
        correlation = 0
        for i in range(3):
            expected = (pattern >> i) & 1
            if expected:
                metric += max(soft[i], 0)
                correlation -= soft[i]
            else:
                metric += max(-soft[i], 0)
                correlation += soft[i]
        metrics.append(metric)
        correlations.append(correlation)
    return metrics, correlations


def is_negative(value):
    return (value & METRIC_MASK) >> (METRIC_BITS - 1)


UPPER_OUTPUT = tuple(branch_output(state >> 1, state & 1) for state in range(STATES))
LOWER_OUTPUT = tuple(branch_output((state >> 1) | 32, state & 1) for state in range(STATES))


def viterbi(steps, check=True):
    # Wrap-around Viterbi with three passes, keeping the decisions of the last two.
    # With check set, unbounded metrics confirm every wrapped comparison and the spread bound.
    metrics = [0] * STATES
    exact = [0] * STATES
    survivors = []
    for step in range(PASSES * BLOCK_BITS):
        branch, correlation = branch_metrics(steps[step % BLOCK_BITS])
        new_metrics = [0] * STATES
        new_exact = [0] * STATES
        word = 0
        for state in range(STATES):
            upper = state >> 1
            lower = upper | 32
            metric_upper = branch[UPPER_OUTPUT[state]]
            metric_lower = branch[LOWER_OUTPUT[state]]
            difference = metrics[lower] - metrics[upper] + correlation[UPPER_OUTPUT[state]]
            decision = is_negative(difference)
            if decision:
                new_metrics[state] = (metrics[lower] + metric_lower) & METRIC_MASK
            else:
                new_metrics[state] = (metrics[upper] + metric_upper) & METRIC_MASK
            if check:
                exact_upper = exact[upper] + metric_upper
                exact_lower = exact[lower] + metric_lower
                assert decision == (exact_lower < exact_upper)
                new_exact[state] = min(exact_upper, exact_lower)
            word |= decision << state
        metrics = new_metrics
        if check:
            exact = new_exact
            assert max(exact) - min(exact) <= 6 * 3 * STEP_LIMIT
        if step >= BLOCK_BITS:
            survivors.append(word)
    return metrics, survivors


def best_state(metrics):
    # Pairwise tree on the upper metric bits, the upper index wins only when strictly smaller
    candidates = [(state, metric >> SEARCH_SHIFT) for state, metric in enumerate(metrics)]
    while len(candidates) > 1:
        merged = []
        for k in range(0, len(candidates), 2):
            left = candidates[k]
            right = candidates[k + 1]
            difference = (right[1] - left[1]) & (METRIC_MASK >> SEARCH_SHIFT)
            merged.append(right if difference >> (METRIC_BITS - SEARCH_SHIFT - 1) else left)
        candidates = merged
    return candidates[0][0]


def traceback(survivors, state):
    # From the best state after pass 3 back through pass 3, then pass 2, which gives the bits
    bits = [0] * BLOCK_BITS
    for step in range(PASSES * BLOCK_BITS - 1, BLOCK_BITS + 5, -1):
        if step == 2 * BLOCK_BITS - 1:
            for j in range(6):
                bits[BLOCK_BITS - 1 - j] = (state >> j) & 1
        decision = (survivors[step - BLOCK_BITS] >> state) & 1
        state = (state >> 1) | (decision << 5)
        if step < 2 * BLOCK_BITS:
            bits[step - BLOCK_BITS - 6] = decision
    return bits


def crc_passes(bits, rnti):
    received = 0
    for bit in bits[PAYLOAD_BITS:]:
        received = (received << 1) | bit
    return crc16(bits[:PAYLOAD_BITS]) ^ (rnti & 0xFFFF) == received


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def decode_candidate(words, subframe, cell_id, rnti, cce, level):
    sums = soft_sums(words, subframe, cell_id, cce, level)
    steps = step_soft(sums, level)
    metrics, survivors = viterbi(steps)
    state = best_state(metrics)
    bits = traceback(survivors, state)
    return {
        "cce": cce,
        "level": level,
        "sums": sums,
        "steps": steps,
        "metrics": metrics,
        "survivors": survivors,
        "best_state": state,
        "bits": bits,
        "decoded": bits_to_int(bits),
        "payload": bits_to_int(bits[:PAYLOAD_BITS]),
        "pass": crc_passes(bits, rnti),
    }


def decode_carrier_details(words, cce_count, subframe, cell_id, rnti):
    details = []
    for index, level, cce in candidate_list(cce_count):
        result = decode_candidate(words, subframe, cell_id, rnti, cce, level)
        result["index"] = index
        details.append(result)
    return details


def decode_carrier(words, cce_count, subframe, cell_id, rnti):
    for result in decode_carrier_details(words, cce_count, subframe, cell_id, rnti):
        if result["pass"]:
            return True, result["payload"], result["index"]
    return False, 0, None


# Scrambler jump-ahead

def _windows(initial, feedback_taps, count):
    # 31-bit windows x(n + 1600) .. x(n + 1630) for n = 0, 288, 576, ...
    length = GOLD_OFFSET + (count - 1) * JUMP_STRIDE + 31
    x = [0] * (length + 31)
    for i in range(31):
        x[i] = (initial >> i) & 1
    for n in range(length):
        value = 0
        for tap in feedback_taps:
            value ^= x[n + tap]
        x[n + 31] = value
    windows = []
    for point in range(count):
        base = GOLD_OFFSET + point * JUMP_STRIDE
        windows.append(sum(x[base + i] << i for i in range(31)))
    return windows


X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def x1_windows():
    return _windows(1, X1_TAPS, JUMP_POINTS)


def x2_columns():
    # Column [point][bit] is the x2 window at CCE 4 * point when c_init has only that bit set
    per_bit = [_windows(1 << bit, X2_TAPS, JUMP_POINTS) for bit in range(C_INIT_BITS)]
    return [[per_bit[bit][point] for bit in range(C_INIT_BITS)] for point in range(JUMP_POINTS)]


def x2_windows(value):
    columns = x2_columns()
    windows = []
    for point in range(JUMP_POINTS):
        window = 0
        for bit in range(C_INIT_BITS):
            if (value >> bit) & 1:
                window ^= columns[point][bit]
        windows.append(window)
    return windows


def jump_module_text():
    lines = [
        "// Generated by model/blind.py (python3 model/blind.py jump); do not edit",
        "// PDCCH scrambler states at CCE 0, 4, 8 and 12 (TS 36.211, sections 6.8.2 and 7.2)",
        "module btr_blind_jump (",
        "  input  logic [12:0] c_init,",
        "  output logic [3:0][30:0] x1_state,",
        "  output logic [3:0][30:0] x2_state",
        ");",
        "",
    ]
    x1 = x1_windows()
    columns = x2_columns()
    for point in range(JUMP_POINTS):
        lines.append(f"  assign x1_state[{point}] = 31'h{x1[point]:08x};")
    lines.append("")
    for point in range(JUMP_POINTS):
        for row in range(31):
            taps = [bit for bit in range(C_INIT_BITS) if (columns[point][bit] >> row) & 1]
            if taps:
                terms = " ^ ".join(f"c_init[{bit}]" for bit in taps)
            else:
                terms = "1'b0"
            lines.append(f"  assign x2_state[{point}][{row}] = {terms};")
        lines.append("")
    lines[-1] = "endmodule"
    return "\n".join(lines) + "\n"


# Self test

def _self_test():
    import random
    rng = random.Random(1)

    # Jump-ahead windows reproduce the sequence
    for value in (0, 1, 5111, c_init(7, 301)):
        x1 = x1_windows()
        x2 = x2_windows(value)
        sequence = gold(value, 4 * JUMP_STRIDE)
        for point in range(JUMP_POINTS):
            for i in range(31):
                expected = sequence[point * JUMP_STRIDE + i]
                assert ((x1[point] ^ x2[point]) >> i) & 1 == expected

    # Noiseless round trip at every candidate position
    for trial in range(20):
        payload = rng.randrange(1 << PAYLOAD_BITS)
        rnti = rng.choice((0xFFFC, rng.randrange(1 << 16)))
        subframe = rng.randrange(10)
        cell_id = rng.randrange(504)
        level, cce = CANDIDATES[trial % len(CANDIDATES)]
        bits = candidate_bits(payload, rnti, level)
        block = scramble_block(pdcch_block(16, [(cce, level, bits)]), subframe, cell_id)
        words = soft_words(block, rng, amplitude=3.0)
        found, decoded, where = decode_carrier(words, 16, subframe, cell_id, rnti)
        assert found and decoded == payload, (trial, found, decoded, payload)
        assert where <= CANDIDATES.index((level, cce))
        wrong = decode_carrier(words, 16, subframe, cell_id, rnti ^ 0x0100)
        assert not wrong[0]
    print("blind self test passed")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "jump":
        sys.stdout.write(jump_module_text())
    else:
        _self_test()
