# Cascabel-DFS reference model

from dataclasses import dataclass, field

from .fft import fft16, frame_energies, to_signed12
from .lsig import (N_DBPS, conv_encode, decode_header, encode_soft, header_beats, interleave,
                   lsig_bits, packet_frames, random_soft, soft_values)

FRAME_CYCLES = 112
MAX_AGE = 214
SLOTS = 64
DECODER_LATENCY = 484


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
    write_frame: int = None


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


def run_model(samples, sample_cycles, headers, configs=None, antennas=4, queue_capacity=None,
              busy_cycles=None, decoder_latency=DECODER_LATENCY, event_delay=2, timing_tolerance=FRAME_CYCLES):
    raise NotImplementedError("run_model is being written")
