#!/usr/bin/env python3
"""Generate the testbench's case folders from the reference model."""

import argparse
import math
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mirbat_model import config as packets  # noqa: E402
from mirbat_model.bt1120 import ACTIVE_SAMPLES, StreamBuilder, anc_packet  # noqa: E402
from mirbat_model.casefiles import write_case  # noqa: E402
from mirbat_model.coefficients import (  # noqa: E402
    bt709_matrix, sample_curve, sharpen_bank, tent_bank, windowed_sinc_bank)
from mirbat_model.config import Control  # noqa: E402
from mirbat_model.lane import line_address, pack_pairs, run  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
FS_BASE = 0x1000_0000
PACKET_LINES = range(1, 13)
LINE_CAPACITY = ACTIVE_SAMPLES


def ratio_word(ratio):
    return math.floor(ratio * 65536 + 0.5)


def step_word(step):
    return math.floor(step * 4096 + 0.5)


def workload_curve():
    return sample_curve(lambda x: 0.996 * math.exp(-10 * x))


def ratios_curve():
    """Decreasing, but with weight left for the previous field in every segment."""
    return sample_curve(lambda x: 0.9 * (1 - x) ** 2 + 0.06)


# scenes: (time, frame line) -> (luma, chroma) of 1920 samples

X = np.arange(ACTIVE_SAMPLES, dtype=np.int64)


def _noise(x, y, amplitude):
    value = (x * 73856093) ^ (y * 19349663) ^ ((x * y) * 2654435761)
    return (value >> 7) % (amplitude + 1)


def _triangle(x, period, amplitude):
    """Integer triangle wave; the scenes avoid floating point so that the files
    come out the same on every machine."""
    return amplitude * np.abs(2 * np.mod(x, period) - period) // period - amplitude // 2


def _texture(x, y):
    return 420 + _triangle(x + 5 * y, 53, 240) + _triangle(x, 11, 100) + _noise(x, y, 40)


def _background_chroma(x, y):
    blue = 512 + _triangle(x, 700, 220)
    red = 512 + _triangle(x + 19 * y, 300, 180)
    return np.where(x % 2 == 0, blue, red)


def _finish(luma, chroma):
    return np.clip(luma, 64, 940), np.clip(chroma, 64, 960)


class MovingScene:
    """Static texture on the left, a slow pan on the right and a bright block
    that moves 96 pixels a field across the middle frame lines."""

    def __init__(self, frame_lines):
        self.top = frame_lines // 4
        self.bottom = frame_lines - frame_lines // 4

    def __call__(self, time_step, frame_line):
        panned = np.where(X < 960, X, X - 3 * time_step)
        luma = _texture(panned, frame_line)
        chroma = _background_chroma(X, frame_line)
        if self.top <= frame_line < self.bottom:
            left = 200 + 96 * time_step
            inside = (X >= left) & (X < left + 240)
            luma = np.where(inside, 800, luma)
            chroma = np.where(inside, np.where(X % 2 == 0, 350, 650), chroma)
        return _finish(luma, chroma)


def ratios_scene(time_step, frame_line):
    """Texture with a moving ramp, one-line stripes and a sharp chroma edge.

    In frame lines 0 to 7 a block of 240 pixels rises from black to white and
    moves 120 pixels a field across a black band, so it never overlaps itself
    two fields apart and the motion takes every value from 0 to 876, up to
    curve segment 13.  Frame line 12 is white inside a black band (8 to 16)
    and frame line 22 is black inside a white band (18 to 26), both static.
    The chroma edge is at pixel 1000 on every line.
    """
    luma = _texture(X, frame_line)
    if frame_line < 8:
        left = 640 + 120 * time_step
        luma = np.where((X >= 380) & (X < 1500), 64, luma)
        luma = np.where((X >= left) & (X < left + 240), 64 + (X - left) * 876 // 239, luma)
    elif 8 <= frame_line <= 16:
        luma = np.full(ACTIVE_SAMPLES, 940 if frame_line == 12 else 64)
    elif 18 <= frame_line <= 26:
        luma = np.full(ACTIVE_SAMPLES, 64 if frame_line == 22 else 940)
    left_side = X < 1000
    blue = np.where(left_side, 300, 700)
    red = np.where(left_side, 700, 300)
    chroma = np.where(X % 2 == 0, blue, red)
    return _finish(luma, chroma)


def ramp_scene(time_step, frame_line):
    """Luma that gives the frame line number: 64 + 48 per line."""
    return np.full(ACTIVE_SAMPLES, 64 + 48 * frame_line), np.full(ACTIVE_SAMPLES, 512)


# field plans

@dataclass
class FieldPlan:
    f: int
    lines: int
    packets: list
    late: dict = field(default_factory=dict)
    cut: list = None


def spread(words_per_packet):
    """Put the packets of a window in lines 1 to 12, a few per line, in order."""
    total = sum(len(packet) for packet in words_per_packet)
    target = max(1, -(-total // len(PACKET_LINES)))
    lines = [[]]
    used = 0
    for packet in words_per_packet:
        if lines[-1] and (used + len(packet) > target or used + len(packet) > LINE_CAPACITY):
            lines.append([])
            used = 0
        lines[-1].append(packet)
        used += len(packet)
    if len(lines) > len(PACKET_LINES):
        raise ValueError("too many packets for one window")
    return lines


def config_packets(index, control, curve, matrix, vertical, horizontal):
    """Packets of a full configuration; `index` None leaves out the field index."""
    result = []
    if index is not None:
        result.append(packets.index_packet(index))
    result += [packets.control_packet(control), packets.curve_packet(curve),
               packets.matrix_packet(matrix)]
    result += [packets.vertical_packet(bank, pairs) for bank, pairs in sorted(vertical.items())]
    result += [packets.horizontal_packet(bank, words) for bank, words in sorted(horizontal.items())]
    return result


def payload_id_packet():
    """An ST 352 payload identifier (DID 0x41), which the lane must ignore."""
    return anc_packet(0x41, 0x01, [0x89, 0x4A, 0x00, 0x01])


# stream, store and receiver

def line_number(f, b):
    return (564 if f else 1) + b


def build_stream(plans, scene, first_index):
    stream = StreamBuilder()
    other = plans[0].f ^ 1
    for b in (0, 1):
        stream.blank_line(other, line_number(other, 560 if other else 561) + b)

    receiver = []
    for time_step, plan in enumerate(plans):
        buffer = (first_index + time_step) % 3
        packet_lines = spread(plan.packets)
        for b in range(20):
            line_packets = []
            if b in PACKET_LINES and b - 1 < len(packet_lines):
                line_packets = packet_lines[b - 1]
            cut = b == PACKET_LINES[-1] and plan.cut is not None
            if cut:
                line_packets = line_packets + [plan.cut]
            line_packets = line_packets + plan.late.get(b, [])
            stream.blank_line(plan.f, line_number(plan.f, b), full=b >= 16,
                              packets=line_packets, cut=cut)
        for line in range(plan.lines):
            luma, chroma = scene(time_step, 2 * line + plan.f)
            start = stream.active_line(plan.f, line_number(plan.f, 20 + line), luma, chroma)
            receiver.append((start, line_address(FS_BASE, buffer, line)))
        stream.blank_line(plan.f, line_number(plan.f, 20 + plan.lines), full=True)
        stream.blank_line(plan.f, line_number(plan.f, 21 + plan.lines))
    return stream.words(), receiver


def build_store(plans, scene, first_index):
    """The two fields before the stream, at times -1 and -2."""
    memory = {}
    lines = plans[0].lines
    for time_step, buffer in ((-1, (first_index + 2) % 3), (-2, (first_index + 1) % 3)):
        parity = plans[0].f ^ (time_step & 1)
        for line in range(lines):
            luma, chroma = scene(time_step, 2 * line + parity)
            words = pack_pairs(np.stack([luma, chroma]))
            base = line_address(FS_BASE, buffer, line)
            for pair, value in enumerate(words.tolist()):
                memory[base + 8 * pair] = value
    return memory


def make_case(name, plans, scene, first_index, taps, out):
    words, receiver = build_stream(plans, scene, first_index)
    memory = build_store(plans, scene, first_index)
    result = run(words, memory, receiver, taps)
    if len(result.fields) != len(plans):
        raise RuntimeError(f"{name}: {len(result.fields)} field starts, planned {len(plans)}")
    write_case(Path(out) / name, words, sorted(memory.items()), receiver, result)
    return result


# cases

def workload(taps, out):
    control = Control(v_ratio=0x8000, h_step=0x2000, fs_base=FS_BASE, enable=True)
    vertical = {0: tent_bank(0.5)}
    horizontal = {0: windowed_sinc_bank(2.0, taps)}
    plans = []
    for time_step in range(4):
        window = config_packets(time_step % 3, control, workload_curve(), bt709_matrix(),
                                vertical, horizontal)
        plans.append(FieldPlan(time_step % 2, 8, window + [payload_id_packet()]))
    return make_case("workload", plans, MovingScene(16), 0, taps, out)


def ratios(taps, out):
    settings = [
        (1 / 2.25, 0, 2.25, 0, 0, 0),
        (1 / 2.5, 0x3A5C, 2.5, 0x0B37, 1, 1),
        (1 / 3, 0, 4.0, 0, 2, 2),
        (1 / 8, 0, 8.0, 0, 0, 3),
        (1 / 2, 0, 8.0, 0, 3, 3),
        (1 / 5.5, 0, 2.0, 0, 1, 2),
    ]
    # Banks are sent only when they change, so most fields run on banks
    # committed in an earlier field
    loads = {
        0: ({0: tent_bank(1 / 2.25), 1: tent_bank(1 / 2.5), 2: tent_bank(1 / 3),
             3: sharpen_bank()},
            {bank: windowed_sinc_bank(step, taps)
             for bank, step in enumerate((2.25, 2.5, 4.0, 8.0))}),
        3: ({0: tent_bank(1 / 8)}, {}),
        5: ({1: tent_bank(1 / 5.5)}, {2: windowed_sinc_bank(2.0, taps)}),
    }
    plans = []
    for time_step, (v_ratio, v_phase, h_step, h_phase, v_bank, h_bank) in enumerate(settings):
        vertical, horizontal = loads.get(time_step, ({}, {}))
        control = Control(v_ratio=ratio_word(v_ratio), v_phase=v_phase,
                          h_step=step_word(h_step), h_phase=h_phase, fs_base=FS_BASE,
                          v_bank=v_bank, h_bank=h_bank, enable=True)
        window = config_packets((1 + time_step) % 3, control, ratios_curve(),
                                bt709_matrix(), vertical, horizontal)
        plans.append(FieldPlan(time_step % 2, 16, window))
    return make_case("ratios", plans, ratios_scene, 1, taps, out)


def packet_rules(taps, out):
    curve = workload_curve()
    matrix = bt709_matrix()
    vertical = {0: tent_bank(0.5)}
    set_a = windowed_sinc_bank(2.0, taps)
    set_c = windowed_sinc_bank(6.0, taps)
    set_d = windowed_sinc_bank(3.5, taps)
    set_e = windowed_sinc_bank(3.0, taps)
    set_e2 = windowed_sinc_bank(2.5, taps)
    set_f = windowed_sinc_bank(8.0, taps)
    control = Control(v_ratio=0x8000, h_step=0x2000, fs_base=FS_BASE, enable=True)
    base = packets.control_packet
    plans = []

    # field 0: full load, plus packets of other DIDs (one shaped like a control
    # that would disable the lane if it were taken)
    window = config_packets(2, control, curve, matrix, vertical, {0: set_a, 1: set_e})
    disguised = anc_packet(0x52, packets.SDID_CONTROL, replace(control, enable=False).payload())
    plans.append(FieldPlan(0, 8, window + [disguised, payload_id_packet()]))

    # field 1: the active bank 0 only as a bad checksum; bank 1 good, then bad
    window = config_packets(0, control, curve, matrix, vertical, {})
    window += [packets.horizontal_packet(0, set_c, checksum_error=1),
               packets.horizontal_packet(1, set_e2),
               packets.horizontal_packet(1, set_f, checksum_error=0x40)]
    plans.append(FieldPlan(1, 8, window))

    # field 2: no field index; a control in line 17, outside the window
    window = config_packets(None, control, curve, matrix, vertical, {0: set_a})
    outside = base(replace(control, h_step=0x4000, h_bank=1))
    plans.append(FieldPlan(0, 8, window, late={17: [outside]}))

    # field 3: reload of the active bank; a matrix with a DC of 28
    window = config_packets(2, control, curve, matrix, vertical, {0: set_d})
    swapped = replace(matrix, weights=matrix.weights[6:] + matrix.weights[3:6] + matrix.weights[:3])
    short_matrix = anc_packet(0x51, packets.SDID_MATRIX, swapped.payload()[:28])
    plans.append(FieldPlan(1, 8, window + [short_matrix]))

    # field 4: lane disabled
    window = config_packets(0, replace(control, enable=False), curve, matrix, vertical,
                            {0: set_d})
    plans.append(FieldPlan(0, 8, window))

    # field 5: enabled again on bank 1; an unknown SDID and a packet cut by the EAV
    window = config_packets(1, replace(control, h_bank=1), curve, matrix, vertical, {0: set_d})
    unknown = anc_packet(0x51, 0x7F, [1, 2, 3, 4])
    steep = sample_curve(lambda x: 0.5 * (1 - x))
    cut = packets.curve_packet(steep)[:30]
    plans.append(FieldPlan(1, 8, window + [unknown], cut=cut))

    return make_case("packets", plans, MovingScene(16), 2, taps, out)


def lines(taps, out):
    box = [(8192, 0)] * 16
    control = Control(v_ratio=0x8000, h_step=0x2000, fs_base=FS_BASE, enable=True)
    plans = []
    for time_step in range(4):
        window = config_packets(time_step % 3, control, workload_curve(), bt709_matrix(),
                                {0: box}, {0: windowed_sinc_bank(2.0, taps)})
        plans.append(FieldPlan(time_step % 2, 8, window))
    return make_case("lines", plans, ramp_scene, 0, taps, out)


def full_height(taps, out):
    control = Control(v_ratio=0x8000, h_step=0x2000, fs_base=FS_BASE, enable=True)
    plans = []
    for time_step in range(4):
        window = config_packets(time_step % 3, control, workload_curve(), bt709_matrix(),
                                {0: tent_bank(0.5)}, {0: windowed_sinc_bank(2.0, taps)})
        plans.append(FieldPlan(time_step % 2, 540, window))
    return make_case("full_height", plans, MovingScene(1080), 0, taps, out)


def tall_tiles(taps, out):
    heights = (480, 400, 540)
    steps = (2.25, 2.5, 2.0)
    vertical = {bank: tent_bank(height / 1080) for bank, height in enumerate(heights)}
    horizontal = {bank: windowed_sinc_bank(step, taps) for bank, step in enumerate(steps)}
    plans = []
    for time_step, height in enumerate(heights):
        control = Control(v_ratio=ratio_word(height / 1080), v_phase=0x1234,
                          h_step=step_word(steps[time_step]), h_phase=0x0480,
                          fs_base=FS_BASE, v_bank=time_step, h_bank=time_step, enable=True)
        window = config_packets(time_step % 3, control, workload_curve(), bt709_matrix(),
                                vertical, horizontal)
        plans.append(FieldPlan(time_step % 2, 540, window))
    return make_case("tall_tiles", plans, MovingScene(1080), 0, taps, out)


COMMITTED = {"workload": workload, "ratios": ratios, "packets": packet_rules, "lines": lines}
LONG = {"full_height": full_height, "tall_tiles": tall_tiles}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: the committed set)")
    parser.add_argument("--taps", type=int, default=2, choices=range(2, 7),
                        help="H_TAPS of the lane")
    parser.add_argument("--long", action="store_true", help="generate the long cases")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    arguments = parser.parse_args()

    known = {**COMMITTED, **LONG}
    names = arguments.cases or list(LONG if arguments.long else COMMITTED)
    for name in names:
        if name not in known:
            parser.error(f"unknown case {name}; known: {', '.join(known)}")

    for name in names:
        started = time.time()
        result = known[name](arguments.taps, arguments.out)
        processed = [field for field in result.fields if field.processed]
        shapes = ", ".join(f"{len(field.image.lines)}x{field.image.width}" for field in processed)
        print(f"{name}: {len(result.fields)} fields, {len(processed)} processed ({shapes}), "
              f"{len(result.beats)} beats, flags {result.flags:02X}, "
              f"{time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
