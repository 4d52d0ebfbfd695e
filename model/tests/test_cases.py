from pathlib import Path

import numpy as np
import pytest

from mirbat_model import lane
from mirbat_model.bt1120 import LINE_SAMPLES, xyz_word
from mirbat_model.casefiles import read_expected, read_inputs
from mirbat_model.config import SDID_VERTICAL, Curve
from mirbat_model.lane import run
from mirbat_model.video import _trs_positions, parse_stream

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = ["workload", "ratios", "packets", "lines"]
TAPS = 2


@pytest.fixture(scope="module")
def played():
    results = {}
    for name in NAMES:
        words, memory, receiver = read_inputs(CASES / name)
        results[name] = (words, receiver, run(words, memory, receiver, TAPS),
                         read_expected(CASES / name))
    return results


@pytest.mark.parametrize("name", NAMES)
def test_case_matches_model(played, name):
    _, _, result, (beats, fields, flags) = played[name]
    assert result.beats == beats
    assert [(field.sav, field.first_beat, len(field.beats), int(field.processed))
            for field in result.fields] == fields
    assert result.flags == flags


@pytest.mark.parametrize("name", NAMES)
def test_stream_framing(played, name):
    words, receiver, result, _ = played[name]
    luma = (words >> 10) & 0x3FF
    trs = _trs_positions(luma)
    eav = [int(p) for p in trs if luma[p + 3] >> 6 & 1]
    sav = [int(p) for p in trs if not luma[p + 3] >> 6 & 1]
    assert eav[0] == 0 and len(eav) == len(sav)

    # two lines of the other field first, and every field start on a SAV
    first = result.fields[0]
    assert luma[sav[0] + 3] >> 8 & 1 == luma[sav[1] + 3] >> 8 & 1 != first.f
    for field in result.fields:
        assert field.sav in sav
        assert luma[field.sav + 3] == xyz_word(field.f, 1, 0)

    lengths = np.diff(eav + [len(words)])
    assert set(lengths.tolist()) <= set(range(16, LINE_SAMPLES + 1))
    assert lengths[-1] == 16

    # the last field's first blanking line is full length, then one short line
    full = [index for index, length in enumerate(lengths) if length == LINE_SAMPLES]
    assert full[-1] == len(lengths) - 2

    # pixel values keep clear of the reserved codes
    active = np.concatenate([words[start:start + 1920] for start, _ in receiver])
    for channel in (active >> 10, active & 0x3FF):
        assert channel.min() >= 4 and channel.max() <= 1019


@pytest.mark.parametrize("name", NAMES)
def test_tile_framing(played, name):
    _, _, result, _ = played[name]
    for field in result.fields:
        if not field.processed:
            assert field.beats == []
            continue
        height = len(field.image.lines)
        users = [beat[0] for beat in field.beats]
        lasts = [index for index, beat in enumerate(field.beats) if beat[1]]
        assert users[0] == 1 and sum(users) == 1
        assert len(lasts) == height
        assert lasts == [(line + 1) * field.image.width // 2 - 1 for line in range(height)]
        assert all(beat[2] >> 60 == 0 for beat in field.beats)


@pytest.mark.parametrize("name", NAMES)
def test_receiver_lines(played, name):
    words, receiver, result, _ = played[name]
    assert len(receiver) == sum(field.lines for field in result.fields)
    expected = []
    buffer = result.fields[0].index
    for field in result.fields:
        expected += [0x1000_0000 + buffer * 0x80_0000 + line * 0x2000 for line in range(field.lines)]
        buffer = (buffer + 1) % 3
    assert [address for _, address in receiver] == expected


def test_workload_motion_spread(played):
    _, _, result, _ = played["workload"]
    alphas = np.concatenate([np.concatenate(field.image.alphas) for field in result.fields])
    assert len(np.unique(alphas)) > 40
    assert (alphas == 255).mean() > 0.2 and (alphas < 32).mean() > 0.02


def test_ratios_stripes_clamp(played):
    _, _, result, _ = played["ratios"]
    field = result.fields[4]
    assert field.control.v_ratio == 0x8000 and field.control.v_bank == 3
    assert set(field.image.lines[6][0].tolist()) == {1023}
    assert set(field.image.lines[11][0].tolist()) == {0}


def test_ratios_shapes(played):
    _, _, result, _ = played["ratios"]
    shapes = [(len(field.image.lines), field.image.width) for field in result.fields]
    assert shapes == [(14, 854), (13, 768), (10, 480), (4, 240), (16, 240), (5, 960)]


def test_ratios_banks_from_earlier_fields(played):
    words, _, result, _ = played["ratios"]
    parsed = parse_stream(words)
    reused = [number for number, field in enumerate(result.fields)
              if SDID_VERTICAL + field.control.v_bank not in parsed.fields[number].staged]
    assert reused == [1, 2, 4]


def test_ratios_motion_reaches_curve_segments(played, monkeypatch):
    """Each curve segment that luma of 64 to 940 can reach (0 to 13) changes
    some ratios tile when it is left at its reset value."""
    words, memory, receiver = read_inputs(CASES / "ratios")
    _, _, result, _ = played["ratios"]
    process_field = lane.process_field
    for segment in range(14):
        def without_segment(f, current, previous, back, control, curve, *rest):
            c0 = list(curve.c0)
            c1 = list(curve.c1)
            c0[segment] = 0
            c1[segment] = 0
            return process_field(f, current, previous, back, control, Curve(c0, c1), *rest)

        monkeypatch.setattr(lane, "process_field", without_segment)
        assert run(words, memory, receiver, TAPS).beats != result.beats, f"segment {segment}"


def test_packets_case_outcomes(played):
    _, _, result, _ = played["packets"]
    assert [packet.reason for packet in result.bad_packets] == \
        ["checksum", "checksum", "window", "length", "sdid", "cut"]
    assert [field.index for field in result.fields] == [2, 0, 1, 2, 0, 1]
    assert [field.processed for field in result.fields] == [True] * 4 + [False, True]
    assert [field.control.h_bank for field in result.fields] == [0] * 5 + [1]


def test_lines_case_encodes_frame_lines(played):
    _, _, result, _ = played["lines"]
    for field in result.fields:
        assert [int(frame[0][0]) for frame in field.image.frames] == \
            [64 + 48 * line for line in range(16)]
        greys = [int(line[0][0]) for line in field.image.lines]
        assert greys == [88 + 96 * line for line in range(8)]
        for line, grey in enumerate(greys):
            value = (((grey - 64) * 4783 + 2048) >> 12)
            pixel = value << 20 | value << 10 | value
            assert field.beats[line * 480][2] == pixel | pixel << 30


@pytest.mark.parametrize("name", NAMES)
def test_committed_files_are_current(tmp_path, name):
    import gen_cases

    gen_cases.COMMITTED[name](TAPS, tmp_path)
    for path in sorted((CASES / name).glob("*.hex")):
        assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), path.name
    assert sorted(path.name for path in (tmp_path / name).iterdir()) == \
        sorted(path.name for path in (CASES / name).glob("*.hex"))
