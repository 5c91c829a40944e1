# L-SIG coding and decoding

N_DBPS = {
    0b1101: 24,
    0b1111: 36,
    0b0101: 48,
    0b0111: 72,
    0b1001: 96,
    0b1011: 144,
    0b0001: 192,
    0b0011: 216,
}

SUBCHANNELS = 8
CODED_BITS = 48
STEPS = 24
START_METRIC = 512


def lsig_bits(rate_code, length, reserved=0, parity=None):
    rate = [(rate_code >> shift) & 1 for shift in (3, 2, 1, 0)]
    length_bits = [(length >> i) & 1 for i in range(12)]
    bits = rate + [reserved] + length_bits
    if parity is None:
        parity = sum(bits) & 1
    return bits + [parity] + [0] * 6


def encoder_outputs(state, bit):
    p = [(state >> i) & 1 for i in range(6)]
    g0 = bit ^ p[4] ^ p[3] ^ p[1] ^ p[0]
    g1 = bit ^ p[5] ^ p[4] ^ p[3] ^ p[0]
    return g0, g1


def conv_encode(bits):
    state = 0
    coded = []
    for bit in bits:
        coded.extend(encoder_outputs(state, bit))
        state = (bit << 5) | (state >> 1)
    return coded


def interleave(coded):
    received = [0] * len(coded)
    for c, bit in enumerate(coded):
        received[3 * (c % 16) + c // 16] = bit
    return received


def deinterleave(received):
    return [received[3 * (c % 16) + c // 16] for c in range(CODED_BITS)]


def soft_values(received_bits, rng, noise=0.0, erase=()):
    soft = []
    for index, bit in enumerate(received_bits):
        if index in erase:
            soft.append(7)
            continue
        value = 15.0 if bit else 0.0
        if noise:
            value += rng.gauss(0.0, noise)
        soft.append(min(15, max(0, int(round(value)))))
    return soft


def random_soft(rng):
    return [rng.randrange(16) for _ in range(CODED_BITS)]


def encode_soft(rate_code, length, rng, noise=0.0, erase=(), **lsig_options):
    received = interleave(conv_encode(lsig_bits(rate_code, length, **lsig_options)))
    return soft_values(received, rng, noise, erase)


def header_beats(soft):
    beats = [0] * (3 * SUBCHANNELS)
    for j, values in enumerate(soft):
        for q, value in enumerate(values):
            beats[3 * j + q // 16] |= (value & 15) << (4 * (q % 16))
    return beats


def subchannel_soft(beats, j):
    return [(beats[3 * j + q // 16] >> (4 * (q % 16))) & 15 for q in range(CODED_BITS)]


# Viterbi decoder

# Tabulate encoder outputs by predecessor and input bit
EXPECTED = [[encoder_outputs(p, u) for u in (0, 1)] for p in range(64)]


def branch_metric(expected, v0, v1):
    e0, e1 = expected
    return (15 - v0 if e0 else v0) + (15 - v1 if e1 else v1)


def viterbi(soft):
    coded = deinterleave(soft)
    metrics = [0] + [START_METRIC] * 63
    rows = []

    # Add, compare and select, one survivor row a step
    for t in range(1, STEPS + 1):
        v0 = coded[2 * t - 2]
        v1 = coded[2 * t - 1]
        new_metrics = [0] * 64
        row = 0
        for s in range(64):
            u = s >> 5
            p0 = (s & 31) << 1
            p1 = p0 | 1
            sum0 = metrics[p0] + branch_metric(EXPECTED[p0][u], v0, v1)
            sum1 = metrics[p1] + branch_metric(EXPECTED[p1][u], v0, v1)
            if sum1 < sum0:
                new_metrics[s] = sum1
                row |= 1 << s
            else:
                new_metrics[s] = sum0
        metrics = new_metrics
        rows.append(row)

    # Pick the best state, lowest on a tie
    best_state = min(range(64), key=lambda s: (metrics[s], s))

    # Trace back
    bits = [0] * STEPS
    state = best_state
    for t in range(STEPS, 0, -1):
        bits[t - 1] = state >> 5
        decision = (rows[t - 1] >> state) & 1
        state = ((state & 31) << 1) | decision
    return bits, best_state, metrics[best_state]


def rate_code_of(bits):
    return (bits[0] << 3) | (bits[1] << 2) | (bits[2] << 1) | bits[3]


def length_of(bits):
    return sum(bit << i for i, bit in enumerate(bits[5:17]))


def subchannel_passes(bits, best_state):
    return best_state == 0 and sum(bits[:18]) % 2 == 0 and bits[4] == 0 and bits[3] == 1


def decode_header(beats):
    results = []
    for j in range(SUBCHANNELS):
        bits, best_state, metric = viterbi(subchannel_soft(beats, j))
        results.append((subchannel_passes(bits, best_state), metric, rate_code_of(bits), length_of(bits)))

    # Choose the reference and the occupied mask
    passing = [j for j in range(SUBCHANNELS) if results[j][0]]
    if not passing:
        return None
    reference = min(passing, key=lambda j: (results[j][1], j))
    rate_code, length = results[reference][2], results[reference][3]
    mask = 0
    for j in passing:
        if results[j][2] == rate_code and results[j][3] == length:
            mask |= 1 << j
    return reference, rate_code, length, mask


def packet_frames(rate_code, length):
    n_sym = -(-(22 + 8 * length) // N_DBPS[rate_code])
    return 201 + 40 * n_sym
