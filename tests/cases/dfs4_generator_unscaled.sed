# Long pulses of test=ages at their two-antenna amplitudes, without the antenna scaling
s|^    epoch = Epoch(rng, max(ends) + HISTORY_FRAMES + 4)$|    epoch = Epoch(rng, max(ends) + HISTORY_FRAMES + 4, gain=GAIN / ANTENNA_SCALE)|
