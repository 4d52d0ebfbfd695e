"""Configuration packets, their staging and the commit."""

from dataclasses import dataclass, field

from .arith import to_signed
from .bt1120 import DID_MIRBAT, anc_packet

SDID_INDEX = 0x01
SDID_CONTROL = 0x10
SDID_CURVE = 0x11
SDID_MATRIX = 0x12
SDID_VERTICAL = 0x20
SDID_HORIZONTAL = 0x30


def packet_length(sdid):
    """DC of a packet type, or None for an unknown SDID."""
    if sdid == SDID_INDEX:
        return 1
    if sdid == SDID_CONTROL:
        return 16
    if sdid == SDID_CURVE:
        return 48
    if sdid == SDID_MATRIX:
        return 30
    if SDID_VERTICAL <= sdid <= SDID_VERTICAL + 3:
        return 64
    if SDID_HORIZONTAL <= sdid <= SDID_HORIZONTAL + 3:
        return 128
    return None


def _le(value, count):
    return [(value >> (8 * index)) & 0xFF for index in range(count)]


def _from_le(data):
    return sum(byte << (8 * index) for index, byte in enumerate(data))


@dataclass
class Control:
    v_ratio: int = 0x8000
    v_phase: int = 0
    h_step: int = 0x2000
    h_phase: int = 0
    fs_base: int = 0
    v_bank: int = 0
    h_bank: int = 0
    enable: bool = False

    def payload(self):
        flags = (self.v_bank & 3) | (self.h_bank & 3) << 2 | int(self.enable) << 7
        return (_le(self.v_ratio, 2) + _le(self.v_phase, 2) + _le(self.h_step, 2)
                + _le(self.h_phase, 2) + _le(self.fs_base, 4) + [flags, 0, 0, 0])

    @classmethod
    def from_payload(cls, data):
        return cls(v_ratio=_from_le(data[0:2]), v_phase=_from_le(data[2:4]),
                   h_step=_from_le(data[4:6]), h_phase=_from_le(data[6:8]),
                   fs_base=_from_le(data[8:12]), v_bank=data[12] & 3,
                   h_bank=(data[12] >> 2) & 3, enable=bool(data[12] >> 7 & 1))


@dataclass
class Curve:
    c0: list = field(default_factory=lambda: [0] * 16)
    c1: list = field(default_factory=lambda: [0] * 16)

    def payload(self):
        data = []
        for start, step in zip(self.c0, self.c1):
            data += _le((start & 0x3FF) | (step & 0x7FF) << 10, 3)
        return data

    @classmethod
    def from_payload(cls, data):
        values = [_from_le(data[3 * index:3 * index + 3]) for index in range(16)]
        return cls(c0=[value & 0x3FF for value in values],
                   c1=[to_signed(value >> 10 & 0x7FF, 11) for value in values])


@dataclass
class Matrix:
    """Rows R, G, B of (Y, Cb, Cr) weights with 12 fraction bits, and offsets."""
    weights: list = field(default_factory=lambda: [0] * 9)
    off_in: list = field(default_factory=lambda: [0] * 3)
    off_out: list = field(default_factory=lambda: [0] * 3)

    def payload(self):
        data = []
        for value in list(self.weights) + list(self.off_in) + list(self.off_out):
            data += _le(value & 0xFFFF, 2)
        return data

    @classmethod
    def from_payload(cls, data):
        values = [_from_le(data[2 * index:2 * index + 2]) for index in range(15)]
        return cls(weights=[to_signed(value, 16) for value in values[:9]],
                   off_in=[value & 0x3FF for value in values[9:12]],
                   off_out=[value & 0x3FF for value in values[12:15]])


def vertical_payload(pairs):
    """16 phases of (c_a, c_b), each two's complement with 14 fraction bits."""
    data = []
    for c_a, c_b in pairs:
        data += _le(c_a & 0xFFFF, 2) + _le(c_b & 0xFFFF, 2)
    return data


def horizontal_payload(words):
    data = []
    for word in words:
        data += _le(word, 8)
    return data


def vertical_words(data):
    return [_from_le(data[4 * phase:4 * phase + 4]) for phase in range(16)]


def horizontal_words(data):
    return [_from_le(data[8 * phase:8 * phase + 8]) for phase in range(16)]


# packet builders

def index_packet(index, **options):
    return anc_packet(DID_MIRBAT, SDID_INDEX, [index], **options)


def control_packet(control, **options):
    return anc_packet(DID_MIRBAT, SDID_CONTROL, control.payload(), **options)


def curve_packet(curve, **options):
    return anc_packet(DID_MIRBAT, SDID_CURVE, curve.payload(), **options)


def matrix_packet(matrix, **options):
    return anc_packet(DID_MIRBAT, SDID_MATRIX, matrix.payload(), **options)


def vertical_packet(bank, pairs, **options):
    return anc_packet(DID_MIRBAT, SDID_VERTICAL + bank, vertical_payload(pairs), **options)


def horizontal_packet(bank, words, **options):
    return anc_packet(DID_MIRBAT, SDID_HORIZONTAL + bank, horizontal_payload(words), **options)


class Configuration:
    """Committed registers, coefficient stores and the field index.

    Coefficient store words that were never loaded stay None, because the
    SRAMs are not cleared; reading one is an error of the stimulus.
    """

    def __init__(self):
        self.control = Control()
        self.curve = Curve()
        self.matrix = Matrix()
        self.cs_v = [None] * 64
        self.cs_h = [None] * 64
        self.last_index = None

    def commit(self, staged, index):
        """Apply the good copies of one window and return the field index used.

        `staged` maps SDID to the payload of the last good packet of that type
        in the window; `index` is the last good field index, or None.
        """
        for sdid, data in staged.items():
            if sdid == SDID_CONTROL:
                self.control = Control.from_payload(data)
            elif sdid == SDID_CURVE:
                self.curve = Curve.from_payload(data)
            elif sdid == SDID_MATRIX:
                self.matrix = Matrix.from_payload(data)
            elif SDID_VERTICAL <= sdid <= SDID_VERTICAL + 3:
                bank = sdid - SDID_VERTICAL
                self.cs_v[16 * bank:16 * bank + 16] = vertical_words(data)
            elif SDID_HORIZONTAL <= sdid <= SDID_HORIZONTAL + 3:
                bank = sdid - SDID_HORIZONTAL
                self.cs_h[16 * bank:16 * bank + 16] = horizontal_words(data)
        if index is not None:
            self.last_index = index
        elif self.last_index is not None:
            self.last_index = (self.last_index + 1) % 3
        return self.last_index
