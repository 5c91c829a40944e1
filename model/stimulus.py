# Stimulus helpers for the model's tests

import math

from .cascabel_model import Header
from .lsig import encode_soft, header_beats, random_soft

SAMPLE_LIMIT = 2047


def nominal_cycles(count, first_cycle=0):
    return [first_cycle + 7 * (k // 4) + k % 4 for k in range(count)]


def tone_block(tones):
    block = []
    for m in range(16):
        i = q = 0.0
        for bin_index, amplitude in tones:
            angle = 2 * math.pi * bin_index * m / 16
            i += amplitude * math.cos(angle)
            q += amplitude * math.sin(angle)
        block.append((clip(round(i)), clip(round(q))))
    return block


def clip(value):
    return max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, value))


def tone_samples(frame_count, tones_of_frame, antennas=4):
    # Build each distinct tone set once
    cache = {}
    samples = []
    for n in range(frame_count):
        key = tuple(sorted(tones_of_frame(n).items()))
        if key not in cache:
            cache[key] = tone_block(key)
        for m, (i, q) in enumerate(cache[key]):
            for antenna in range(antennas):
                samples.append((antenna, i, q))
    return samples


def subchannel_tones(j, centre=400, edge=250):
    return {(2 * j + 8) % 16: edge, (2 * j + 9) % 16: centre, (2 * j + 10) % 16: edge}


def packet_header(rng, rate_code, length, mask, first_cycle, age, noise=0.0, gap=1):
    soft = []
    for j in range(8):
        if mask >> j & 1:
            soft.append(encode_soft(rate_code, length, rng, noise))
        else:
            soft.append(random_soft(rng))
    return Header(first_cycle, first_cycle + 23 * gap, None, age, header_beats(soft), None)
