# Reference model tests

import cmath
import random

from model.cascabel_model import (BLOCK_CAPACITY, TAKE_DELAY, Config, Header, N_DBPS, conv_encode, first_take,
                                  header_beats, interleave, lsig_bits, mask_bins, record_fields, run_model, slot_state,
                                  soft_values)
from model.fft import fft16
from model.lsig import decode_header, encode_soft, packet_frames, random_soft, subchannel_passes, viterbi
from model.stimulus import nominal_cycles, packet_header, subchannel_tones, tone_samples

FRAME = 112
BEAT0_OFFSET = 50


def beat0_cycle(frame):
    return FRAME * frame + BEAT0_OFFSET


def simulate(frame_count, tones_of_frame, headers, **options):
    samples = tone_samples(frame_count, tones_of_frame)
    result = run_model(samples, nominal_cycles(len(samples)), headers, **options)
    print(f"  {frame_count} frames, {len(headers)} headers: {result.counters}")
    return result


def hit_frames(result, bins=range(16)):
    return [f for f, hits, _ in result.residual_frames if any(hits >> k & 1 for k in bins)]


def combine(*tone_sets):
    combined = {}
    for tones in tone_sets:
        for bin_index, amplitude in tones.items():
            combined[bin_index] = combined.get(bin_index, 0) + amplitude
    return combined


# FFT

def test_fft_matches_direct_dft():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(200):
        x = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]
        out = fft16(x)
        for k in range(16):
            exact = sum(complex(*x[m]) * cmath.exp(-2j * cmath.pi * m * k / 16) for m in range(16))
            worst = max(worst, abs(complex(*out[k]) - exact))
    print(f"  largest FFT error {worst:.2f}")
    assert worst < 8


def test_fft_exact_without_rotation():
    x = [(m * 37 - 300, 5 - m * 11) for m in range(16)]
    out = fft16(x)
    exact = sum(complex(*x[m]) for m in range(16))
    assert complex(*out[0]) == exact


def test_energy_of_full_scale_tone():
    samples = tone_samples(3, lambda n: {5: 2047})
    result = run_model(samples, nominal_cycles(len(samples)), [])
    energy = result.energies[1]
    print(f"  full-scale tone energy {energy[5]}")
    assert 65000 <= energy[5] <= 65535
    assert sum(energy) - energy[5] < 4


# L-SIG coding

def test_lsig_fields():
    bits = lsig_bits(0b1101, 0xABC)
    assert bits[:4] == [1, 1, 0, 1]
    assert bits[4] == 0
    assert sum(bit << i for i, bit in enumerate(bits[5:17])) == 0xABC
    assert sum(bits[:18]) % 2 == 0
    assert bits[18:] == [0] * 6


def test_encoder_matches_generators():
    # Compare the impulse response with 133 and 171 octal
    coded = conv_encode([1] + [0] * 6)
    g0 = coded[0::2]
    g1 = coded[1::2]
    assert g0 == [1, 0, 1, 1, 0, 1, 1]
    assert g1 == [1, 1, 1, 1, 0, 0, 1]


def test_lsig_decodes_back():
    rng = random.Random(5)
    for rate_code in N_DBPS:
        for length in (0, 1, 100, 1500, 4095):
            soft = encode_soft(rate_code, length, rng, noise=2.0, erase=(3, 17, 30))
            bits, best_state, _ = viterbi(soft)
            assert bits == lsig_bits(rate_code, length)
            assert best_state == 0
            decoded = decode_header(header_beats([soft] * 8))
            assert decoded == (0, rate_code, length, 0xFF)
    print("  all eight rates decode at noise 2.0 with three erasures")


def test_parity_reserved_and_rate_failures():
    rng = random.Random(6)
    good_parity = lsig_bits(0b1101, 10)[17]
    cases = [lsig_bits(0b1101, 10, parity=1 - good_parity),
             lsig_bits(0b1101, 10, reserved=1, parity=1 - good_parity),
             lsig_bits(0b1100, 10)]
    for bits in cases:
        soft = soft_values(interleave(conv_encode(bits)), rng)
        decoded_bits, best_state, _ = viterbi(soft)
        assert decoded_bits == bits and best_state == 0
        assert not subchannel_passes(decoded_bits, best_state)
        assert decode_header(header_beats([soft] * 8)) is None


def test_signal_field_example_of_the_standard():
    # SIGNAL field of the IEEE 802.11 OFDM example packet (36 Mb/s, LENGTH 100)
    bits = lsig_bits(0b1011, 100)
    assert bits == [int(c) for c in "101100010011000000000000"]
    coded = "110100011010000100000010001111100111000000000000"
    assert conv_encode(bits) == [int(c) for c in coded]


def test_interleave_positions():
    coded = list(range(48))
    received = interleave(coded)
    for c in range(48):
        assert received[3 * (c % 16) + c // 16] == c


def test_packet_length():
    assert packet_frames(0b1101, 4095) == 54841
    assert packet_frames(0b0011, 0) == 241
    assert packet_frames(0b1101, 1) == 281


def test_noise_subchannels_not_chosen_as_reference():
    rng = random.Random(7)
    for trial in range(40):
        primary = trial % 8
        soft = [random_soft(rng) for _ in range(8)]
        soft[primary] = encode_soft(0b0101, rng.randrange(4096), rng, noise=1.5)
        reference, _, _, mask = decode_header(header_beats(soft))
        assert reference == primary
        assert mask == 1 << primary
    print("  40 headers with noise on seven subchannels chose the primary")


# Slots and masking

def test_mask_bins_cover_edges():
    assert mask_bins(1) == {8, 9, 10}
    assert mask_bins(1 << 7) == {6, 7, 8}
    assert mask_bins(1 << 3) == {14, 15, 0}
    assert mask_bins(0xFF) == set(range(16))


def test_slot_states_across_the_wrap():
    start = 65500
    end = (start + 241) & 0xFFFF
    expected = {65244: "pending", 65499: "pending", 65500: "head", 65501: "head", 65502: "training",
                65509: "training", 65510: "active", 0: "active", 205: "active", 206: "ended", 30000: "ended"}
    for f, state in expected.items():
        assert slot_state(f, start, end, False) == state
    assert slot_state(65500, start, end, True) == "blank"
    assert slot_state(206, start, end, True) == "ended"


def test_packet_masked_with_pulse_inside():
    rng = random.Random(11)
    start, age = 300, 30
    pulse = range(420, 423)

    def tones(n):
        packet = subchannel_tones(3) if start <= n < start + 240 else {}
        return combine(packet, {15: 300}) if n in pulse else packet

    header = packet_header(rng, 0b0011, 0, 1 << 3, beat0_cycle(start + age), age)
    result = simulate(820, tones, [header])
    outcome = result.header_outcomes[0]
    assert outcome.kind == "slot" and outcome.start == start and outcome.end == start + 241
    assert outcome.mask == 1 << 3
    assert result.ambiguous == []
    assert len(result.records) == 1
    fields = record_fields(result.records[0])
    print(f"  pulse inside the packet: {fields}")
    assert fields["start"] == 420 and fields["bin"] == 15 and fields["length"] == 3 and fields["last"] == 1
    assert hit_frames(result) == [420, 421, 422]


def test_unmasked_packet_leaves_hits():
    def tones(n):
        return subchannel_tones(3) if 300 <= n < 540 else {}

    result = simulate(820, tones, [])
    assert len(hit_frames(result)) == 240
    assert result.records == []


def test_radar_pulse_record():
    def tones(n):
        return {5: 500} if 400 <= n < 403 else {}

    result = simulate(700, tones, [])
    energy = result.energies[400][5]
    assert len(result.records) == 1
    fields = record_fields(result.records[0])
    print(f"  pulse record {fields}, energy {energy}")
    assert fields == {"start": 400, "bin": 5, "length": 3, "peak": energy, "sum": 3 * energy, "last": 1}
    assert result.counters["RECORDS"] == 1


def test_records_in_bin_order_and_max_run():
    def tones(n):
        if 400 <= n < 402:
            return {3: 500, 9: 500}
        if 500 <= n < 570:
            return {6: 500}
        return {}

    result = simulate(900, tones, [])
    words = [record_fields(word) for word in result.records]
    assert [(w["bin"], w["last"]) for w in words] == [(3, 0), (9, 1)]

    longer = simulate(900, tones, [], configs=[(0, Config(max_run=70))])
    assert [record_fields(word)["length"] for word in longer.records] == [2, 2, 70]


# Long runs by bin, as first frame and length
LONG_RUNS = {2: (20, 254), 7: (20, 255), 11: (20, 256), 14: (20, 1000)}


def long_runs(n):
    return {k: 260 for k, (first, length) in LONG_RUNS.items() if first <= n < first + length}


def test_long_pulse_record_at_max_run_255():
    result = simulate(1300, long_runs, [], configs=[(0, Config(max_run=255))])
    words = [record_fields(word) for word in result.records]
    print(f"  records at MAX_RUN 255: {words}")
    assert [(w["bin"], w["start"], w["length"]) for w in words] == [(2, 20, 254), (7, 20, 255), (11, 20, 255),
                                                                    (14, 20, 255)]
    assert [w["last"] for w in words] == [1, 1, 1, 1]
    assert result.counters["RECORDS"] == 4

    # Check the peak and the saturating sum over the whole run
    for w in words:
        first, length = LONG_RUNS[w["bin"]]
        energies = [result.energies[n][w["bin"]] for n in range(first, first + length)]
        assert w["peak"] == max(energies)
        assert w["sum"] == min(524287, sum(energies))
    assert words[2]["sum"] > 255 * words[2]["peak"] and words[3]["sum"] == 524287


def test_long_pulse_below_max_run_255_unchanged():
    at_254 = simulate(1300, long_runs, [], configs=[(0, Config(max_run=254))])
    assert [(record_fields(word)["bin"], record_fields(word)["length"]) for word in at_254.records] == [(2, 254)]
    assert simulate(1300, long_runs, []).records == []


def test_long_pulse_max_run_at_the_end_decides():
    def tones(n):
        return {9: 260} if 20 <= n < 1020 else {}

    samples = tone_samples(1300, tones)
    cycles = nominal_cycles(len(samples))

    # Write 254 while the run is open, after it has reached 255
    lowered = run_model(samples, cycles, [], configs=[(0, Config(max_run=255))],
                        config_writes=[(FRAME * (256 + 600), Config(max_run=254))])
    assert lowered.records == [] and lowered.ambiguous == []

    # Raise it to 255 before the run ends
    raised = run_model(samples, cycles, [], configs=[(0, Config(max_run=254))],
                       config_writes=[(FRAME * (256 + 600), Config(max_run=255))])
    assert [record_fields(word)["length"] for word in raised.records] == [255] and raised.ambiguous == []

    # Flag a write that lands next to the end of a saturated run
    late = run_model(samples, cycles, [], configs=[(0, Config(max_run=255))],
                     config_writes=[(FRAME * (256 + 1020), Config(max_run=254))])
    print(f"  late MAX_RUN write: {late.ambiguous}")
    assert late.ambiguous


def test_slot_written_ahead_stays_pending():
    rng = random.Random(13)
    p0, age = 1000, 205
    start = p0 - age

    def tones(n):
        return subchannel_tones(5) if start <= n < start + 240 else {}

    header = packet_header(rng, 0b0011, 0, 1 << 5, beat0_cycle(p0), age)
    result = simulate(start + 256 + 300, tones, [header])
    outcome = result.header_outcomes[0]
    assert outcome.kind == "slot" and outcome.start == start
    assert result.ambiguous == []
    assert hit_frames(result) == []


def test_edge_bins_masked_on_every_subchannel():
    rng = random.Random(17)
    start = 300
    headers = []
    for order, j in enumerate((0, 2, 4, 6)):
        age = 30 + 8 * order
        headers.append(packet_header(rng, 0b0011, 0, 1 << j, beat0_cycle(start + age), age))
    for order, j in enumerate((1, 3, 5, 7)):
        age = 30 + 8 * order
        headers.append(packet_header(rng, 0b0011, 0, 1 << j, beat0_cycle(start + 300 + age), age))

    def tones(n):
        if start <= n < start + 240:
            return combine(*(subchannel_tones(j, 300, 200) for j in (0, 2, 4, 6)))
        if start + 300 <= n < start + 540:
            return combine(*(subchannel_tones(j, 300, 200) for j in (1, 3, 5, 7)))
        return {}

    result = simulate(start + 256 + 600, tones, headers)
    assert [outcome.kind for outcome in result.header_outcomes] == ["slot"] * 8
    assert result.ambiguous == []
    assert hit_frames(result) == []
    assert result.records == []


def test_blank_only_at_reset():
    rng = random.Random(19)
    p0, age = 20, 50

    def tones(n):
        return subchannel_tones(2) if n < p0 - age + 240 else {}

    header = packet_header(rng, 0b0011, 0, 1 << 2, beat0_cycle(p0), age)
    result = simulate(600, tones, [header])
    outcome = result.header_outcomes[0]
    print(f"  blank-only outcome {outcome}")
    assert outcome.kind == "blank_only" and outcome.start == (p0 - age) & 0xFFFF
    assert result.counters["SLOT_WRITES"] == 1
    assert result.ambiguous == []
    assert hit_frames(result) == []


def test_age_equal_to_frames_since_reset_is_not_blank_only():
    rng = random.Random(19)
    header = packet_header(rng, 0b0011, 0, 1, beat0_cycle(40), 40)
    result = simulate(300, lambda n: {}, [header])
    assert result.header_outcomes[0].kind == "slot"


def test_shared_bin_trains_residual_only():
    rng = random.Random(23)
    first_start, second_start = 300, 340
    first = subchannel_tones(0, 400, 250)
    second = subchannel_tones(1, 400, 300)

    def tones(n):
        on = []
        if first_start <= n < first_start + 240:
            on.append(first)
        if second_start <= n < second_start + 240:
            on.append(second)
        return combine(*on)

    headers = [packet_header(rng, 0b0011, 0, 1, beat0_cycle(first_start + 30), 30),
               packet_header(rng, 0b0011, 0, 2, beat0_cycle(second_start + 30), 30)]
    result = simulate(900, tones, headers)
    assert [outcome.slot for outcome in result.header_outcomes] == [0, 1]
    assert result.ambiguous == []

    # Compare each template with its own share of bin 10
    alone = result.energies[first_start + 5][10]
    both = result.energies[second_start + 5][10]
    print(f"  bin 10 energy alone {alone}, both {both}, templates {result.templates[0][10]}, {result.templates[1][10]}")
    assert abs(result.templates[0][10] - alone) < 8
    assert abs(result.templates[1][10] - (both - alone)) < 16
    assert hit_frames(result) == []


def test_same_frame_training_claims_lower_slot():
    rng = random.Random(29)
    start = 300

    def tones(n):
        return combine(subchannel_tones(0), subchannel_tones(1)) if start <= n < start + 240 else {}

    headers = [packet_header(rng, 0b0011, 0, 1, beat0_cycle(start + 30), 30),
               packet_header(rng, 0b0011, 0, 2, beat0_cycle(start + 38), 38)]
    result = simulate(820, tones, headers)
    assert result.ambiguous == []
    both = result.energies[start + 5][10]
    assert abs(result.templates[0][10] - both) < 8
    assert result.templates[1][10] == 0
    assert hit_frames(result) == []


def test_largest_accepted_age():
    rng = random.Random(31)
    headers = [packet_header(rng, 0b0011, 0, 1, beat0_cycle(500), 214),
               packet_header(rng, 0b0011, 0, 1, beat0_cycle(520), 215)]
    result = simulate(560, lambda n: {}, headers)
    kinds = [outcome.kind for outcome in result.header_outcomes]
    print(f"  ages 214 and 215: {kinds}")
    assert kinds == ["slot", "drop_age"]
    assert result.counters["HEADERS_DROPPED"] == 1 and result.counters["SLOT_WRITES"] == 1
    assert result.ambiguous == []


# Header drops

def test_busy_and_framing_drops():
    rng = random.Random(37)
    first = packet_header(rng, 0b0011, 0, 1, beat0_cycle(300), 10)
    busy = packet_header(rng, 0b0011, 0, 1, first.last_cycle + 200, 10)
    broken = packet_header(rng, 0b0011, 0, 1, beat0_cycle(320), 10)
    broken.framing_error = True
    broken.last_cycle = broken.first_cycle + 9
    interrupted = packet_header(rng, 0b0011, 0, 1, beat0_cycle(340), 10)
    interrupting = packet_header(rng, 0b0011, 0, 1, interrupted.first_cycle + 12, 10)
    noise = Header(beat0_cycle(360), beat0_cycle(360) + 23, None, 10, header_beats([random_soft(rng) for _ in range(8)]), None)
    result = simulate(400, lambda n: {}, [first, busy, broken, interrupted, interrupting, noise])
    kinds = [outcome.kind for outcome in result.header_outcomes]
    print(f"  outcomes {kinds}")
    assert kinds == ["slot", "drop_busy", "drop_framing", "drop_framing", "slot", "drop_no_pass"]
    assert result.counters["HEADERS_DROPPED"] == 4
    assert result.ambiguous == []


def test_busy_edge_is_ambiguous():
    rng = random.Random(41)
    first = packet_header(rng, 0b0011, 0, 1, beat0_cycle(300), 10)
    second = packet_header(rng, 0b0011, 0, 1, first.last_cycle + 490, 10)
    result = simulate(340, lambda n: {}, [first, second])
    assert any("header 1" in note for note in result.ambiguous)


def paused_cycles(count, pause_at, resume):
    # Nominal sample cycles with the stream stopped before sample pause_at and started again at resume
    cycles = nominal_cycles(count)
    return cycles[:pause_at] + [cycle - cycles[pause_at] + resume for cycle in cycles[pause_at:]]


def test_decoder_held_while_a_request_waits():
    rng = random.Random(53)
    samples = tone_samples(40, lambda n: {})
    pause_at = 20 * 64
    stop = nominal_cycles(pause_at)[-1]
    a = packet_header(rng, 0b1011, 40, 0x0F, stop + 300, 3)
    b = packet_header(rng, 0b1011, 41, 0xF0, a.last_cycle + 700, 4)
    for shift in (0, 1):
        cycles = paused_cycles(len(samples), pause_at, b.last_cycle + 2000 + shift)
        result = run_model(samples, cycles, [a, b], busy_tolerance=0)
        first, second = result.header_outcomes
        assert [first.kind, second.kind] == ["slot", "slot"] and [first.slot, second.slot] == [0, 1]
        assert cycles[pause_at] < first.write_cycle < second.write_cycle
        assert first.latency == first.write_cycle - a.last_cycle

        # B's decode ended long before A's write, so the decoder stays busy until the first odd cycle from it
        idle = first_take(max(b.last_cycle + TAKE_DELAY, first.write_cycle))
        print(f"  A written in cycle {first.write_cycle}, decoder idle from {idle}")
        assert idle == first.write_cycle | 1 and idle > b.last_cycle + TAKE_DELAY + 1000
        for offset, kind in ((-1, "drop_busy"), (0, "slot")):
            c = packet_header(rng, 0b1011, 42, 0x3C, idle + offset, 5)
            held = run_model(samples, cycles, [a, b, c], busy_tolerance=0)
            assert held.header_outcomes[2].kind == kind and held.ambiguous == []
            assert held.counters["SLOT_WRITES"] == 2 + (kind == "slot")
            assert held.counters["HEADERS_DROPPED"] == (kind == "drop_busy")

        # With the default tolerance a beat 0 that close is left open
        assert any("header 2" in note for note in run_model(samples, cycles, [a, b, c]).ambiguous)


def test_ninth_training_slot_subtracts_zero():
    rng = random.Random(59)
    start = 360
    headers = []

    # Slot 8 first holds a strong packet on subchannel 0 that trains alone and ends before the nine
    for order in range(8):
        headers.append(packet_header(rng, 0b1011, 10, 1 << order, beat0_cycle(20 + 6 * order), 20 + 6 * order))
    headers.append(packet_header(rng, 0b1011, 10, 1, beat0_cycle(68), 54))
    for order in range(9):
        age = 156 + 6 * order
        headers.append(packet_header(rng, 0b1011, 10 + order, 1 << (order % 8), beat0_cycle(start + age), age))

    def tones(n):
        on = []
        if 14 <= n < 254:
            on.append(subchannel_tones(0, 300, 200))
        if start <= n < start + 240:
            on += [subchannel_tones(order % 8, 50, 30) for order in range(9)]
        if n == start + 12:
            on.append({9: 300})
        return combine(*on)

    result = simulate(start + 256 + 30, tones, headers)
    assert [outcome.slot for outcome in result.header_outcomes] == list(range(9)) * 2
    assert result.ambiguous == []

    # Slot 0 trains the shared bins, slot 8 never trains and its old template was cleared at the write
    print(f"  templates of slots 0 and 8 on bins 8 to 10: {result.templates[0][8:11]}, {result.templates[8][8:11]}")
    assert min(result.templates[0][8:11]) > 0
    assert result.templates[8] == [0] * 16
    fields = [record_fields(word) for word in result.records]
    assert [(w["start"], w["bin"], w["length"]) for w in fields] == [(start + 12, 9, 1)]


def test_full_slot_table():
    rng = random.Random(43)
    headers = []
    for index in range(65):
        headers.append(packet_header(rng, 0b1101, 4095, 1, beat0_cycle(300 + 6 * index), 10))
    result = simulate(300 + 6 * 66, lambda n: {}, headers)
    kinds = [outcome.kind for outcome in result.header_outcomes]
    assert kinds[:64] == ["slot"] * 64 and kinds[64] == "drop_full"
    assert [outcome.slot for outcome in result.header_outcomes[:64]] == list(range(64))


# Frame timing and ports

def test_order_errors_and_overruns():
    samples = tone_samples(6, lambda n: {})
    samples[70] = (3, 0, 0)
    cycles = nominal_cycles(len(samples))

    # Squeeze the end of frame 2 so that its event comes early
    squeezed = cycles[:190] + [cycle - 30 for cycle in cycles[190:]]
    result = run_model(samples, squeezed, [])
    assert result.counters["ORDER_ERRORS"] == 1 and result.order_errors == [70]
    print(f"  overrun frames {result.overrun_frames}")
    assert result.overrun_frames == [2]
    assert result.counters["OVERRUNS"] == 1


def test_queue_capacity():
    def tones(n):
        if 300 <= n < 320 and n % 2 == 0:
            return {k: 120 for k in range(16)}
        return {}

    result = simulate(600, tones, [], queue_capacity=100, configs=[(0, Config(threshold=100))])
    assert result.counters["RECORDS"] == 100
    assert result.counters["QUEUE_DROPS"] == 60
    assert len(result.records) == 100

    # Fill the whole block with rpt_tready held low
    def many(n):
        if 300 <= n < 340 and n % 2 == 0:
            return {k: 120 for k in range(16)}
        return {}

    held = simulate(600, many, [], queue_capacity=BLOCK_CAPACITY, configs=[(0, Config(threshold=100))])
    assert held.counters["RECORDS"] == 265 and held.counters["QUEUE_DROPS"] == 320 - 265
    assert record_fields(held.records[-1])["bin"] == 264 % 16


def test_packet_across_the_frame_wrap():
    rng = random.Random(47)
    start, age = 65450, 100
    pulse = range(65580, 65583)

    def tones(n):
        packet = subchannel_tones(6) if start <= n < start + 240 else {}
        return combine(packet, {6: 300}) if n in pulse else packet

    header = packet_header(rng, 0b0011, 0, 1 << 6, beat0_cycle(start + age), age)
    result = simulate(start + 256 + 300, tones, [header])
    outcome = result.header_outcomes[0]
    assert outcome.kind == "slot" and outcome.start == start and outcome.end == (start + 241) & 0xFFFF
    assert result.ambiguous == []
    fields = [record_fields(word) for word in result.records]
    print(f"  record after the wrap {fields}")
    assert [(w["start"], w["bin"], w["length"]) for w in fields] == [(65580 & 0xFFFF, 6, 3)]


def test_configuration_write_timing():
    def tones(n):
        return {4: 160} if n in (200, 201, 500, 501) else {}

    energy = (160 * 16) ** 2 * 4 >> 16
    assert 0x100 < energy < 0x200

    # Hide only the second pulse with an early write
    samples = tone_samples(800, tones)
    cycles = nominal_cycles(len(samples))
    result = run_model(samples, cycles, [], config_writes=[(FRAME * 600, Config(threshold=0x200))])
    assert [record_fields(word)["start"] for word in result.records] == [200]
    assert result.ambiguous == []

    # Flag a write that lands next to the second pulse
    late = run_model(samples, cycles, [], config_writes=[(FRAME * (500 + 256), Config(threshold=0x200))])
    print(f"  late configuration write: {late.ambiguous}")
    assert late.ambiguous
