# Channelizer arithmetic

TWIDDLE = {
    0: (1024, 0),
    1: (946, -392),
    2: (724, -724),
    3: (392, -946),
    4: (0, -1024),
    6: (-724, -724),
    9: (-946, 392),
}


def times_minus_j(value, power):
    re, im = value
    for _ in range(power % 4):
        re, im = im, -re
    return re, im


def rotate(value, e):
    a, b = value
    c, d = TWIDDLE[e]
    return (a * c - b * d + 512) >> 10, (a * d + b * c + 512) >> 10


def fft16(x):
    # Run the first radix-4 stage
    y = [[None] * 4 for _ in range(4)]
    for m0 in range(4):
        for k0 in range(4):
            re = im = 0
            for m1 in range(4):
                term = times_minus_j(x[m0 + 4 * m1], m1 * k0)
                re += term[0]
                im += term[1]
            y[m0][k0] = (re, im)

    # Apply rounded twiddles
    z = [[rotate(y[m0][k0], m0 * k0) for k0 in range(4)] for m0 in range(4)]

    # Run the second radix-4 stage
    out = [None] * 16
    for k0 in range(4):
        for k1 in range(4):
            re = im = 0
            for m0 in range(4):
                term = times_minus_j(z[m0][k0], m0 * k1)
                re += term[0]
                im += term[1]
            out[k0 + 4 * k1] = (re, im)
    return out


def frame_energies(antenna_inputs):
    power = [0] * 16
    for x in antenna_inputs:
        for k, (re, im) in enumerate(fft16(x)):
            power[k] += re * re + im * im
    return [min(65535, p >> 16) for p in power]


def to_signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value
