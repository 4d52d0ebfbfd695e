from dataclasses import replace

import numpy as np
import pytest

import gen_cases as cases
from mirbat_model import config as packets
from mirbat_model.bt1120 import anc_packet, checksum_word, crc18, parity_word, xyz_word
from mirbat_model.coefficients import bt709_matrix, tent_bank, windowed_sinc_bank
from mirbat_model.config import Configuration, Control
from mirbat_model.lane import FLAG_BAD_PACKET, run
from mirbat_model.video import parse_stream

LINES = 2
CONTROL = Control(v_ratio=0x8000, h_step=0x2000, fs_base=cases.FS_BASE, enable=True)


def window(index=0, control=CONTROL):
    return cases.config_packets(index, control, cases.workload_curve(), bt709_matrix(),
                                {0: tent_bank(0.5)}, {0: windowed_sinc_bank(2.0, 4)})


def play(plans, first_index=0):
    words, receiver = cases.build_stream(plans, cases.ramp_scene, first_index)
    memory = cases.build_store(plans, cases.ramp_scene, first_index)
    return run(words, memory, receiver, 4)


def reasons(result):
    return [packet.reason for packet in result.bad_packets]


def test_trs_words():
    expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
                (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
    assert {key: xyz_word(*key) for key in expected} == expected


def test_parity_and_checksum():
    assert parity_word(0x51) == 0x151
    assert parity_word(0x00) == 0x200
    assert parity_word(0x03) == 0x203
    assert packets.index_packet(2) == [0x000, 0x3FF, 0x3FF, 0x151, 0x101, 0x101, 0x102, 0x255]
    assert checksum_word([0x1FF, 0x001]) == 0x200


def test_line_crc_table():
    generator = np.random.default_rng(5)
    words = generator.integers(0, 1024, 300).tolist()
    crc = 0
    for word in words:
        for bit in range(10):
            feedback = (crc ^ (word >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= (1 << 17) | (1 << 13) | (1 << 12)
    assert crc18(words) == crc


def test_good_window_is_taken():
    result = play([cases.FieldPlan(0, LINES, window(1))], first_index=1)
    field = result.fields[0]
    assert result.flags == 0 and field.processed and field.index == 1
    assert field.control == CONTROL


def test_first_field_start_needs_a_previous_sav():
    plans = [cases.FieldPlan(1, LINES, window()), cases.FieldPlan(0, LINES, window(1))]
    words, _ = cases.build_stream(plans, cases.ramp_scene, 0)
    assert [field.f for field in parse_stream(words).fields] == [1, 0]

    # without the two opening lines the first SAV has nothing to differ from
    opening = parse_stream(words).fields[0].sav - 8
    assert opening == 2 * 16
    fields = parse_stream(words[opening:]).fields
    assert [field.f for field in fields] == [0]


def edited(packet, position, mask):
    packet = list(packet)
    packet[position] ^= mask
    return packet


@pytest.mark.parametrize("mask, good", [(0x200, True), (0x100, False), (0x001, False)])
def test_checksum_covers_bit_8_not_bit_9(mask, good):
    steeper = replace(CONTROL, h_step=0x4000)
    probe = edited(packets.control_packet(steeper), 8, mask)
    result = play([cases.FieldPlan(0, LINES, window() + [probe])])
    if good:
        assert result.flags == 0
        assert result.fields[0].control.h_step == 0x4000
    else:
        assert reasons(result) == ["checksum"]
        assert result.fields[0].control.h_step == 0x2000


def test_checksum_bit_9_not_checked():
    probe = packets.control_packet(replace(CONTROL, h_step=0x4000))
    probe[-1] ^= 0x200
    result = play([cases.FieldPlan(0, LINES, window() + [probe])])
    assert result.flags == 0 and result.fields[0].control.h_step == 0x4000


@pytest.mark.parametrize("line, taken", [(13, True), (15, True), (16, False), (19, False)])
def test_window_lines(line, taken):
    probe = packets.control_packet(replace(CONTROL, h_step=0x4000))
    plans = [cases.FieldPlan(0, LINES, window(), late={line: [probe]}),
             cases.FieldPlan(1, LINES, window(1)[:1])]
    result = play(plans)
    if taken:
        assert result.flags == 0
        assert result.fields[0].control.h_step == 0x4000
    else:
        assert reasons(result) == ["window"]
        assert result.fields[0].control.h_step == 0x2000
        assert result.fields[1].control.h_step == 0x2000


def test_other_did_ignored():
    disguised = anc_packet(0x52, packets.SDID_CONTROL, replace(CONTROL, enable=False).payload())
    broken = edited(anc_packet(0x41, 0x01, [1, 2, 3, 4]), -1, 0x0FF)
    result = play([cases.FieldPlan(0, LINES, window() + [disguised, broken])])
    assert result.flags == 0 and result.fields[0].processed


@pytest.mark.parametrize("name", ["sdid", "length", "cut"])
def test_dropped_packets(name):
    plan = cases.FieldPlan(0, LINES, window())
    if name == "sdid":
        plan.packets.append(anc_packet(0x51, 0x13, [0] * 16))
    elif name == "length":
        plan.packets.append(anc_packet(0x51, packets.SDID_CONTROL,
                                       replace(CONTROL, enable=False).payload()[:15]))
    else:
        plan.cut = packets.control_packet(replace(CONTROL, enable=False))[:12]
    result = play([plan])
    assert reasons(result) == [name]
    assert result.flags == FLAG_BAD_PACKET
    assert result.fields[0].processed


def test_last_good_copy_wins():
    first = packets.control_packet(replace(CONTROL, h_step=0x3000))
    second = packets.control_packet(replace(CONTROL, h_step=0x4000))
    bad = packets.control_packet(replace(CONTROL, h_step=0x5000), checksum_error=3)
    result = play([cases.FieldPlan(0, LINES, window() + [first, second, bad])])
    assert result.fields[0].control.h_step == 0x4000
    assert reasons(result) == ["checksum"]


def test_bad_coefficients_keep_the_stores():
    good = windowed_sinc_bank(2.0, 4)
    other = windowed_sinc_bank(6.0, 4)
    plans = [cases.FieldPlan(0, LINES, window()),
             cases.FieldPlan(1, LINES, window(1)[:-1] + [packets.horizontal_packet(0, other,
                                                                                   checksum_error=1)]),
             cases.FieldPlan(0, LINES, window(2))]
    result = play(plans)
    assert reasons(result) == ["checksum"]
    reference = play([cases.FieldPlan(0, LINES, window()), cases.FieldPlan(1, LINES, window(1)),
                      cases.FieldPlan(0, LINES, window(2))])
    assert result.beats == reference.beats
    assert good != other


def test_missing_index_advances():
    plans = [cases.FieldPlan(0, LINES, window(2)), cases.FieldPlan(1, LINES, window(None)),
             cases.FieldPlan(0, LINES, window(None))]
    result = play(plans, first_index=2)
    assert [field.index for field in result.fields] == [2, 0, 1]
    assert all(field.processed for field in result.fields)


def test_nothing_before_the_first_index():
    plans = [cases.FieldPlan(0, LINES, window(None)), cases.FieldPlan(1, LINES, window(None)),
             cases.FieldPlan(0, LINES, window(2)), cases.FieldPlan(1, LINES, window(None))]
    result = play(plans)
    assert [field.processed for field in result.fields] == [False, False, True, True]
    assert [field.index for field in result.fields] == [None, None, 2, 0]
    assert result.fields[0].beats == [] and result.fields[2].first_beat == 0


def test_disabled_field_still_counts_the_index():
    plans = [cases.FieldPlan(0, LINES, window(0)),
             cases.FieldPlan(1, LINES, window(1, replace(CONTROL, enable=False))),
             cases.FieldPlan(0, LINES, window(None))]
    result = play(plans)
    assert [field.processed for field in result.fields] == [True, False, True]
    assert [field.index for field in result.fields] == [0, 1, 2]


def test_index_follows_every_committed_field():
    configuration = Configuration()
    disabled = replace(CONTROL, enable=False).payload()
    assert configuration.commit({}, None) is None
    assert configuration.commit({}, 0) == 0
    assert configuration.commit({packets.SDID_CONTROL: disabled}, 2) == 2
    assert configuration.commit({}, None) == 0


def test_built_line_lengths():
    plans = [cases.FieldPlan(0, LINES, window(0)), cases.FieldPlan(1, LINES, window(1))]
    words, receiver = cases.build_stream(plans, cases.ramp_scene, 0)
    luma = (words >> 10) & 0x3FF
    trs = [int(p) for p in np.flatnonzero((luma[:-3] == 0x3FF) & (luma[1:-2] == 0)
                                          & (luma[2:-1] == 0))]
    eav = [p for p in trs if luma[p + 3] >> 6 & 1]
    lengths = np.diff(eav + [len(words)]).tolist()
    # two opening lines, then per field 20 blanking, the video and two more
    assert len(lengths) == 2 + 2 * (20 + LINES + 2)
    full = [length for length in lengths if length == 2200]
    assert len(full) == 2 * (4 + LINES + 1)
    assert lengths[-1] == 16 and lengths[0] == 16
    sav = [p for p in trs if not luma[p + 3] >> 6 & 1]
    assert [start - 4 for start, _ in receiver] == [p for p in sav if luma[p + 3] >> 7 & 1 == 0]


def test_registers_reset_values():
    result = play([cases.FieldPlan(0, LINES, [packets.index_packet(0)])])
    field = result.fields[0]
    assert not field.processed
    assert field.control == Control()
    assert (Control().v_ratio, Control().h_step) == (0x8000, 0x2000)


def test_receiver_rotation_feeds_the_next_field():
    plans = [cases.FieldPlan(0, LINES, window(0)), cases.FieldPlan(1, LINES, window(1)),
             cases.FieldPlan(0, LINES, window(2))]
    words, receiver = cases.build_stream(plans, cases.ramp_scene, 0)
    addresses = [address for _, address in receiver]
    assert addresses[:LINES] == [cases.FS_BASE + line * 0x2000 for line in range(LINES)]
    assert addresses[LINES] == cases.FS_BASE + 0x80_0000
    assert addresses[2 * LINES] == cases.FS_BASE + 0x100_0000
    starts = np.array([sample for sample, _ in receiver])
    parities = np.repeat([0, 1, 0], LINES)
    assert np.array_equal(words[starts - 1] >> 10,
                          [xyz_word(parity, 0, 0) for parity in parities])
