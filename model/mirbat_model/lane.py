"""The lane as the testbench sees it: stream and field store in, tile beats out."""

from dataclasses import dataclass, replace

import numpy as np

from .bt1120 import ACTIVE_SAMPLES
from .config import Configuration
from .datapath import process_field
from .video import parse_stream

BUFFER_STRIDE = 0x80_0000
LINE_STRIDE = 0x2000
PAIRS = ACTIVE_SAMPLES // 2

FLAG_FIFO_OVERFLOW = 1 << 0
FLAG_TILE_DROP = 1 << 1
FLAG_LATE_FETCH = 1 << 2
FLAG_AXI_ERROR = 1 << 3
FLAG_BAD_PACKET = 1 << 4


def pack_pairs(line):
    luma = line[0].astype(np.uint64)
    chroma = line[1].astype(np.uint64)
    return (luma[0::2] | chroma[0::2] << np.uint64(10) | luma[1::2] << np.uint64(20)
            | chroma[1::2] << np.uint64(30))


def unpack_pairs(words):
    words = words.astype(np.int64)
    line = np.empty((2, ACTIVE_SAMPLES), dtype=np.int64)
    line[0, 0::2] = words & 0x3FF
    line[1, 0::2] = words >> 10 & 0x3FF
    line[0, 1::2] = words >> 20 & 0x3FF
    line[1, 1::2] = words >> 30 & 0x3FF
    return line


def line_address(fs_base, buffer, line):
    return ((fs_base & ~0x1FFF) + buffer * BUFFER_STRIDE + line * LINE_STRIDE) & 0xFFFF_FFFF


class Store:
    """The field store, 64-bit words by byte address; unwritten words read as zero."""

    def __init__(self, words=None):
        self.lines = {}
        for address, value in (words or {}).items():
            self.write(address, value)

    def _line(self, address):
        base = address & ~(LINE_STRIDE - 1)
        if base not in self.lines:
            self.lines[base] = np.zeros(LINE_STRIDE // 8, dtype=np.uint64)
        return self.lines[base]

    def write(self, address, value):
        if address & 7:
            raise ValueError(f"unaligned store address {address:#x}")
        self._line(address)[(address & (LINE_STRIDE - 1)) >> 3] = value

    def write_line(self, address, line):
        if address & (LINE_STRIDE - 1):
            raise ValueError(f"field line address {address:#x} not on a line")
        self._line(address)[:PAIRS] = pack_pairs(line)

    def read_line(self, address):
        return unpack_pairs(self._line(address)[:PAIRS])

    def words(self):
        for base in sorted(self.lines):
            for offset, value in enumerate(self.lines[base].tolist()):
                if value:
                    yield base + 8 * offset, value


@dataclass
class FieldOutcome:
    f: int
    sav: int
    lines: int
    processed: bool
    index: int
    control: object
    first_beat: int
    beats: list
    image: object


@dataclass
class LaneResult:
    fields: list
    beats: list
    flags: int
    bad_packets: list


def active_line(words, start):
    samples = np.asarray(words[start:start + ACTIVE_SAMPLES], dtype=np.int64)
    return np.stack([samples >> 10 & 0x3FF, samples & 0x3FF])


def run(words, memory, receiver, taps):
    """Model one undisturbed run from reset.

    `memory` maps byte addresses to 64-bit words (the store before the
    stream), `receiver` lists (sample index, line address) of the lines the
    receiver writes while the stream plays.
    """
    words = np.asarray(words, dtype=np.int64)
    parsed = parse_stream(words)
    store = Store(memory)
    config = Configuration()
    writes = sorted(receiver)
    outcomes = []
    beats = []

    first = parsed.fields[0].sav if parsed.fields else len(words)
    for sample, address in writes:
        if sample < first:
            store.write_line(address, active_line(words, sample))

    for order, field in enumerate(parsed.fields):
        end = parsed.fields[order + 1].sav if order + 1 < len(parsed.fields) else len(words)
        processed = False
        index = None
        image = None
        field_beats = []
        if field.committed:
            index = config.commit(field.staged, field.index)
            if index is not None and index > 2:
                raise ValueError(f"field index {index} outside 0 to 2")
            processed = config.control.enable and index is not None

        if processed:
            if not field.ended:
                raise ValueError(f"field at word {field.sav} has no blanking line after video")
            control = config.control
            count = len(field.active)
            previous_buffer = (index + 2) % 3
            back_buffer = (index + 1) % 3
            reads = set()
            previous = []
            back = []
            for line in range(count):
                for buffer, target in ((previous_buffer, previous), (back_buffer, back)):
                    address = line_address(control.fs_base, buffer, line)
                    reads.add(address)
                    target.append(store.read_line(address))
            current = [active_line(words, start) for start in field.active]
            image = process_field(field.f, current, previous, back, control, config.curve,
                                  config.matrix, config.cs_v, config.cs_h, taps)
            field_beats = image.beats
            for sample, address in writes:
                if field.sav <= sample < end and address in reads:
                    raise ValueError(f"receiver writes {address:#x} while the lane reads it")

        outcomes.append(FieldOutcome(field.f, field.sav, len(field.active), processed, index,
                                     replace(config.control), len(beats), field_beats, image))
        beats += field_beats

        for sample, address in writes:
            if field.sav <= sample < end:
                store.write_line(address, active_line(words, sample))

    flags = FLAG_BAD_PACKET if parsed.bad_packets else 0
    return LaneResult(outcomes, beats, flags, parsed.bad_packets)
