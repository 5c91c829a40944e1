# Cascabel-DFS reference model

from bisect import bisect_left
from dataclasses import dataclass, field, replace

from .fft import fft16, frame_energies, to_signed12
from .lsig import (N_DBPS, conv_encode, decode_header, encode_soft, header_beats, interleave,
                   lsig_bits, packet_frames, random_soft, soft_values)

FRAME_CYCLES = 112
HISTORY_FRAMES = 256
PENDING_FROM = 65536 - HISTORY_FRAMES
HEAD_FRAMES = 2
TRAIN_END = 10
MAX_AGE = 214
SLOTS = 64
MAX_TRAINING_UPDATES = 8
WINDOW_LAST = 111
RUN_LIMIT = 255
SUM_LIMIT = 524287
BLOCK_CAPACITY = 265

# Nominal header timing in clk_core cycles, last beat to hand-off to clk_core
DECODER_LATENCY = 484

# Exact header and slot-write timing as built, in the cycles of the sample and header streams.
# The decoder hands a result to clk_core in the first odd cycle from the last beat plus
# TAKE_DELAY, a slot request no earlier than the builder's decision on the one before it.
TAKE_DELAY = 481
TAKE_TO_DECISION = 3
STROBE_DELAY = 12
DECIDE_FIRST = 68
DECIDE_LAST = 110
UPDATE_LAST = 107
UPDATE_CYCLES = 4

COUNTER_WIDTHS = {
    "SLOT_WRITES": 16,
    "HEADERS_DROPPED": 16,
    "RESIDUAL_FRAMES": 32,
    "OVERRUNS": 16,
    "ORDER_ERRORS": 16,
    "RECORDS": 16,
    "QUEUE_DROPS": 16,
}


@dataclass
class Header:
    first_cycle: int
    last_cycle: int
    p0: int
    age: int
    beats: list
    since_reset_frames: int
    framing_error: bool = False


@dataclass
class Config:
    threshold: int = 0x100
    margin: int = 0x40
    max_run: int = 0x40


@dataclass
class HeaderOutcome:
    kind: str
    slot: int = None
    start: int = None
    end: int = None
    mask: int = None
    rate_code: int = None
    length: int = None
    reference: int = None
    blank_only: bool = False
    write_frame: int = None
    write_cycle: int = None
    latency: int = None


@dataclass
class ModelResult:
    records: list = field(default_factory=list)
    energies: list = field(default_factory=list)
    residual_frames: list = field(default_factory=list)
    header_outcomes: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    order_errors: list = field(default_factory=list)
    overrun_frames: list = field(default_factory=list)
    ambiguous: list = field(default_factory=list)
    templates: list = field(default_factory=list)


@dataclass
class Slot:
    valid: bool = False
    fresh: bool = False
    start: int = 0
    end: int = 0
    mask: int = 0
    blank_only: bool = False
    header: int = None
    template: list = None


def mask_bins(mask):
    bins = set()
    for j in range(8):
        if mask >> j & 1:
            bins.update(((2 * j + 8) % 16, (2 * j + 9) % 16, (2 * j + 10) % 16))
    return bins


def port_frame(sample_cycles, cycle, antennas=4):
    return bisect_left(sample_cycles, cycle) // (16 * antennas)


def record_word(start, bin_index, length, peak, total, last):
    return (start << 48) | (bin_index << 44) | (length << 36) | (peak << 20) | (total << 1) | int(last)


def record_fields(word):
    return {
        "start": word >> 48 & 0xFFFF,
        "bin": word >> 44 & 0xF,
        "length": word >> 36 & 0xFF,
        "peak": word >> 20 & 0xFFFF,
        "sum": word >> 1 & 0x7FFFF,
        "last": word & 1,
    }


def gives_record(length, max_run):
    # A saturated run is reported only with MAX_RUN at 255, as length 255
    return length <= max_run and (length < RUN_LIMIT or max_run == RUN_LIMIT)


def config_for(configs, n):
    chosen = Config()
    for from_frame, config in configs:
        if from_frame <= n:
            chosen = config
    return chosen


def slot_state(f, start, end, blank_only):
    d = (f - start) & 0xFFFF
    if d >= PENDING_FROM:
        return "pending"
    if d > (end - start) & 0xFFFF:
        return "ended"
    if blank_only:
        return "blank"
    if d < HEAD_FRAMES:
        return "head"
    if d < TRAIN_END:
        return "training"
    return "active"


def build_frames(samples, antennas):
    per_frame = 16 * antennas
    energies = []

    # Reuse the energies of repeated frames to keep long idle runs fast
    known = {}
    for n in range(len(samples) // per_frame):
        key = tuple((to_signed12(i), to_signed12(q)) for _, i, q in samples[n * per_frame:(n + 1) * per_frame])
        if key not in known:
            inputs = [list(key[position::antennas]) for position in range(antennas)]
            known[key] = frame_energies(inputs)
        energies.append(list(known[key]))
    return energies


def frame_strobes(sample_cycles, frame_count, antennas, event_delay, result):
    per_frame = 16 * antennas

    def event_cycle(n, shift=0):
        index = (n + 1) * per_frame + 15 * antennas - 1 + shift
        if 0 <= index < len(sample_cycles):
            return sample_cycles[index] + event_delay
        return None

    strobes = []
    last_strobe = None
    last_alternatives = None
    for n in range(frame_count):
        cycle = event_cycle(n)
        if cycle is None:
            break
        alternatives = [event_cycle(n, -antennas), event_cycle(n, antennas)]
        overrun = last_strobe is not None and cycle - last_strobe < FRAME_CYCLES

        # A neighbouring trigger sample would decide differently, so the spacing is too close to call
        if last_strobe is not None:
            for here, before in zip(alternatives, last_alternatives):
                if here is not None and before is not None and (here - before < FRAME_CYCLES) != overrun:
                    result.ambiguous.append(f"frame {n}: event spacing {cycle - last_strobe} cycles is near the overrun limit")
                    break

        if overrun:
            result.overrun_frames.append(n)
            continue
        strobes.append((n, cycle))
        last_strobe = cycle
        last_alternatives = alternatives
    return strobes


def first_take(cycle):
    # clk_half samples the result at even cycles, so a hand-off falls in an odd one
    return cycle | 1


class HeaderDecoder:
    """Headers in beat-0 order through capture, decode and hand-off to the template builder.

    The builder holds one slot request at a time. A result that writes a slot is handed off
    only after the builder's decision on the request it holds, and the decoder stays busy
    until then, so the frame loop advances the decoder at each decision.
    """

    def __init__(self, headers, decoder_latency, tolerance, result):
        self.headers = headers
        self.decoder_latency = decoder_latency
        self.tolerance = tolerance
        self.result = result
        self.order = sorted(range(len(headers)), key=lambda index: headers[index].first_cycle)
        self.position = 0
        self.outcomes = [None] * len(headers)
        self.idle_from = None
        self.idle_reason = None
        self.held = None
        self.request = None
        self.nominal = []

    def advance(self, decided=None):
        # Hand off the held result once the builder has decided at cycle decided
        if decided is not None:
            self.request = None
            if self.held is not None:
                index = self.held
                self.held = None
                self.hand_off(index, decided)
        while self.held is None and self.position < len(self.order):
            self.next_header()

    def finish(self):
        # A result still held when the frames end is never handed off, and the decoder stays busy
        if self.held is not None:
            self.nominal.append((self.held, None))
            self.idle_from = None
            self.idle_reason = "held"
        self.held = None
        while self.position < len(self.order):
            self.next_header()

    def hand_off(self, index, builder_free):
        header = self.headers[index]
        ready = first_take(header.last_cycle + TAKE_DELAY)
        take = ready if builder_free is None else first_take(max(ready, builder_free))
        self.idle_from = take
        self.idle_reason = "decode"
        self.request = (index, take + TAKE_TO_DECISION)
        self.nominal.append((index, header.last_cycle + self.decoder_latency + take - ready))

    def next_header(self):
        index = self.order[self.position]
        self.position += 1
        header = self.headers[index]
        tolerance = self.tolerance

        # Drop a beat 0 that finds the decoder busy
        if self.idle_reason == "held":
            self.outcomes[index] = HeaderOutcome("drop_busy")
            return
        if self.idle_from is not None and header.first_cycle < self.idle_from:
            self.outcomes[index] = HeaderOutcome("drop_busy")
            if self.idle_reason == "decode" and self.idle_from - header.first_cycle <= tolerance:
                self.result.ambiguous.append(f"header {index}: beat 0 {self.idle_from - header.first_cycle} "
                                             f"cycles before the decoder is idle")
            return
        since = None if self.idle_from is None else header.first_cycle - self.idle_from
        if self.idle_reason == "decode" and since is not None and since < tolerance:
            self.result.ambiguous.append(f"header {index}: beat 0 {since} cycles after the decoder is idle")
        if self.idle_reason == "framing" and since is not None and since < 8:
            self.result.ambiguous.append(f"header {index}: beat 0 right after a framing drop")

        # A later beat 0 inside the capture interrupts it
        following = self.headers[self.order[self.position]] if self.position < len(self.order) else None
        if following is not None and following.first_cycle <= header.last_cycle:
            self.outcomes[index] = HeaderOutcome("drop_framing")
            self.idle_from = following.first_cycle
            self.idle_reason = "interrupt"
            return
        if header.framing_error:
            self.outcomes[index] = HeaderOutcome("drop_framing")
            self.idle_from = header.last_cycle + 1
            self.idle_reason = "framing"
            return

        # Decode, and hand off a drop at once
        decoded = decode_header(header.beats)
        if decoded is None:
            self.outcomes[index] = HeaderOutcome("drop_no_pass")
            self.idle_from = first_take(header.last_cycle + TAKE_DELAY)
            self.idle_reason = "decode"
            return
        reference, rate_code, length, mask = decoded
        start = (header.p0 - header.age) & 0xFFFF
        end = (start + packet_frames(rate_code, length)) & 0xFFFF
        outcome = HeaderOutcome("drop_age", None, start, end, mask, rate_code, length, reference)
        self.outcomes[index] = outcome
        if header.age > MAX_AGE:
            self.idle_from = first_take(header.last_cycle + TAKE_DELAY)
            self.idle_reason = "decode"
            return
        outcome.kind = "pending"
        outcome.blank_only = header.age > header.since_reset_frames

        # Wait for the builder while it holds a request
        if self.request is None:
            self.hand_off(index, None)
        else:
            self.held = index


def run_model(samples, sample_cycles, headers, configs=None, antennas=4, queue_capacity=None,
              decoder_latency=DECODER_LATENCY, event_delay=2, timing_tolerance=FRAME_CYCLES,
              config_writes=(), config_delay=224, busy_tolerance=None):
    # busy_tolerance is how close a beat 0 may come to the decoder's idle cycle, timing_tolerance by default
    result = ModelResult()
    if busy_tolerance is None:
        busy_tolerance = timing_tolerance
    counters = dict.fromkeys(COUNTER_WIDTHS, 0)

    # Place samples into frames
    for k, (antenna, _, _) in enumerate(samples):
        if antenna != k % antennas:
            result.order_errors.append(k)
    counters["ORDER_ERRORS"] = len(result.order_errors)
    result.energies = build_frames(samples, antennas)

    # Raise F at frame events
    strobes = frame_strobes(sample_cycles, len(result.energies), antennas, event_delay, result)
    counters["OVERRUNS"] = len(result.overrun_frames)
    strobe_cycles = [cycle for _, cycle in strobes]

    # Schedule configurations by frame
    schedule = sorted(configs or [], key=lambda entry: entry[0])
    config_checks = []
    for write_cycle, config in config_writes:
        first = bisect_left(strobe_cycles, write_cycle + 1)
        nominal = bisect_left(strobe_cycles, write_cycle + config_delay // 2 + 1)
        last = bisect_left(strobe_cycles, write_cycle + config_delay + 1)
        if nominal < len(strobes):
            schedule.append((strobes[nominal][0], config))
            schedule.sort(key=lambda entry: entry[0])
        config_checks.append((first, last, config, write_cycle))

    # Fill in missing frame numbers
    numbered = []
    for header in headers:
        if header.p0 is None:
            frame = port_frame(sample_cycles, header.first_cycle, antennas)
            header = replace(header, p0=frame & 0xFFFF, since_reset_frames=frame)
        elif header.since_reset_frames is None:
            header = replace(header, since_reset_frames=header.p0)
        numbered.append(header)
    headers = numbered

    # Decode headers up to the first that waits for the builder
    decoder = HeaderDecoder(headers, decoder_latency, busy_tolerance, result)
    decoder.advance()
    outcomes = decoder.outcomes
    result.header_outcomes = outcomes

    slots = [Slot() for _ in range(SLOTS)]
    trackers = [None] * 16
    queue_count = 0
    free_after_scan = []
    write_positions = {}
    strobe_log = []

    for position, (n, strobe_cycle) in enumerate(strobes):
        f = (n - HISTORY_FRAMES) & 0xFFFF
        primed = n >= HISTORY_FRAMES
        config = config_for(schedule, n)
        energy = result.energies[n - HISTORY_FRAMES] if primed else [0] * 16

        # Scan the slots
        acc = [0] * 16
        blank = [False] * 16
        covered = [False] * 16
        training = []
        for number, slot in enumerate(slots):
            if not slot.valid:
                continue
            state = slot_state(f, slot.start, slot.end, slot.blank_only)
            if state == "pending":
                continue
            if state == "ended":
                slot.valid = False
                continue
            bins = mask_bins(slot.mask)
            if state != "active":
                for k in bins:
                    blank[k] = True
                if state == "training":
                    training.append(number)
                continue
            for k in bins:
                acc[k] += slot.template[k]
                covered[k] = True
        free_after_scan.append(sum(1 << s for s in range(SLOTS) if not slots[s].valid))

        # Compute residual and hits
        unblanked = [max(0, energy[k] - acc[k]) for k in range(16)]
        residual = [unblanked[k] if primed and not blank[k] else 0 for k in range(16)]
        hit_bits = 0
        for k in range(16):
            if residual[k] > config.threshold + (config.margin if covered[k] else 0):
                hit_bits |= 1 << k
        result.residual_frames.append((f, hit_bits, residual))
        counters["RESIDUAL_FRAMES"] += 1

        # Train the first eight training slots, lower slots claiming shared bins. A slot past
        # the eighth keeps its template word, which is zero until its first training frame.
        if training and not primed:
            result.ambiguous.append(f"frame {n}: slots {training} train before the history is primed")
        updates = min(len(training), MAX_TRAINING_UPDATES)
        claimed = set()
        for number in training[:updates]:
            slot = slots[number]
            bins = mask_bins(slot.mask)
            trained = bins - claimed
            claimed |= bins
            if slot.fresh:
                slot.template = [unblanked[k] >> 3 if k in trained else 0 for k in range(16)]
                slot.fresh = False
                continue
            for k in trained:
                slot.template[k] = min(65535, slot.template[k] + (unblanked[k] >> 3))

        # Decide the slot request at the first decision point of the window, cycles 68 to 110
        # after F, that is not inside a training read-modify-write. The latency counts from
        # the last beat to the cycle after that decision.
        frame_start = strobe_cycle + STROBE_DELAY
        started = 0
        busy_until = 0
        for cycle in range(DECIDE_FIRST, DECIDE_LAST + 1):
            now = frame_start + cycle
            if cycle < busy_until:
                continue
            if decoder.request is not None and decoder.request[1] <= now:
                index = decoder.request[0]
                write_slot(slots, outcomes[index], index, n, now, headers[index].last_cycle)
                write_positions[index] = position
                decoder.advance(now)
            elif started < updates and cycle <= UPDATE_LAST:
                started += 1
                busy_until = cycle + UPDATE_CYCLES

        # Track runs and emit records
        frame_records = []
        ended_lengths = []
        for k in range(16):
            tracker = trackers[k]
            if hit_bits >> k & 1:
                if tracker is None:
                    trackers[k] = [1, f, residual[k], residual[k]]
                else:
                    tracker[0] = min(RUN_LIMIT, tracker[0] + 1)
                    tracker[2] = max(tracker[2], residual[k])
                    tracker[3] = min(SUM_LIMIT, tracker[3] + residual[k])
            elif tracker is not None:
                ended_lengths.append(tracker[0])
                if gives_record(tracker[0], config.max_run):
                    frame_records.append((tracker[1], k, tracker[0], tracker[2], tracker[3]))
                trackers[k] = None
        for order, fields in enumerate(frame_records):
            word = record_word(*fields, last=order == len(frame_records) - 1)
            if queue_capacity is not None and queue_count >= queue_capacity:
                counters["QUEUE_DROPS"] += 1
                continue
            queue_count += 1
            result.records.append(word)
        strobe_log.append((residual, covered, ended_lengths, config))

    # Mark requests left without a decision, and drop later headers as busy
    if decoder.request is not None:
        outcomes[decoder.request[0]].kind = "unwritten"
    if decoder.held is not None:
        outcomes[decoder.held].kind = "unwritten"
    decoder.finish()

    # Flag beat 0 next to a frame boundary, since P0 is then open by one
    for index, header in enumerate(headers):
        if outcomes[index].start is None:
            continue
        before = port_frame(sample_cycles, header.first_cycle - 2, antennas)
        after = port_frame(sample_cycles, header.first_cycle + 3, antennas)
        if before != after:
            result.ambiguous.append(f"header {index}: beat 0 at cycle {header.first_cycle} is next to a frame boundary")

    counters["SLOT_WRITES"] = sum(1 for outcome in outcomes if outcome.kind in ("slot", "blank_only"))
    counters["HEADERS_DROPPED"] = sum(1 for outcome in outcomes if outcome.kind.startswith("drop"))
    counters["RECORDS"] = queue_count
    result.templates = [slot.template for slot in slots]

    check_slot_writes(result, decoder.nominal, write_positions, strobes, strobe_cycles, free_after_scan,
                      timing_tolerance)
    check_config_writes(result, config_checks, strobes, strobe_log, schedule)

    result.counters = {name: value & ((1 << COUNTER_WIDTHS[name]) - 1) for name, value in counters.items()}
    return result


def write_slot(slots, outcome, index, n, cycle, last_cycle):
    # Write the lowest free slot, its template word zero, or drop the header when none is free
    outcome.write_frame = n
    outcome.write_cycle = cycle
    free = [s for s in range(SLOTS) if not slots[s].valid]
    if not free:
        outcome.kind = "drop_full"
        return
    number = free[0]
    slot = slots[number]
    slot.valid = True
    slot.fresh = True
    slot.start = outcome.start
    slot.end = outcome.end
    slot.mask = outcome.mask
    slot.blank_only = outcome.blank_only
    slot.header = index
    slot.template = [0] * 16
    outcome.kind = "blank_only" if outcome.blank_only else "slot"
    outcome.slot = number
    outcome.latency = cycle - last_cycle


def window_position(strobe_cycles, cycle):
    # Find the first F whose window is still open at this cycle
    return bisect_left(strobe_cycles, cycle - WINDOW_LAST)


def check_slot_writes(result, writes, write_positions, strobes, strobe_cycles, free_after_scan, tolerance):
    # writes holds each request's nominal write cycle in the order of the builder's decisions,
    # None for a result that was never handed off. A request is decided after the one before
    # it, so its earliest window is that one's, where the slots written before it are taken.
    previous = 0
    taken = {}
    for index, write_cycle in writes:
        outcome = result.header_outcomes[index]
        if write_cycle is None:
            continue
        earliest = max(window_position(strobe_cycles, write_cycle - tolerance), previous)
        latest = window_position(strobe_cycles, write_cycle + tolerance)
        if outcome.kind == "unwritten":
            if earliest < len(strobes):
                result.ambiguous.append(f"header {index}: its slot write may fall inside the run or after it")
            continue
        if latest >= len(strobes):
            result.ambiguous.append(f"header {index}: a late write window would fall after the run")
            latest = len(strobes) - 1

        # Check that every candidate window sees the start ahead
        for position in range(earliest + 1, latest + 2):
            if position >= len(strobes):
                continue
            n = strobes[position][0]
            d = ((n - HISTORY_FRAMES) - outcome.start) & 0xFFFF
            if 1 <= d < PENDING_FROM:
                result.ambiguous.append(f"header {index}: a write in the window of frame {strobes[position - 1][0]} is first scanned at d = {d}")
                break

        # Check that every candidate window picks the same slot
        own = 1 << outcome.slot if outcome.slot is not None else 0
        choices = set()
        for position in range(earliest, latest + 1):
            free = free_after_scan[position] & ~taken.get(position, 0)
            if position > write_positions[index]:
                free |= own
            choices.add((free & -free).bit_length() - 1 if free else None)
        if len(choices) > 1:
            result.ambiguous.append(f"header {index}: the slot chosen depends on the write window ({sorted(choices, key=str)})")
        previous = write_positions[index]
        taken[previous] = taken.get(previous, 0) | own


def check_config_writes(result, config_checks, strobes, strobe_log, schedule):
    for first, last, config, write_cycle in config_checks:
        for position in range(first, last):
            if position >= len(strobe_log):
                break
            n = strobes[position][0]
            residual, covered, ended_lengths, in_effect = strobe_log[position]
            previous = config_for([entry for entry in schedule if entry[1] is not config], n)
            for a, b in ((in_effect, config), (in_effect, previous)):
                differs = any(
                    (residual[k] > a.threshold + (a.margin if covered[k] else 0))
                    != (residual[k] > b.threshold + (b.margin if covered[k] else 0))
                    for k in range(16))
                differs = differs or any(gives_record(length, a.max_run) != gives_record(length, b.max_run)
                                         for length in ended_lengths)
                if differs:
                    result.ambiguous.append(f"configuration written at cycle {write_cycle}: frame {n} depends on when it takes effect")
                    break
            else:
                continue
            break
