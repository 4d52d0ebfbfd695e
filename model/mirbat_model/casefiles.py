"""Reading and writing the testbench's case files."""

from pathlib import Path

import numpy as np


def _write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        if lines:
            handle.write("\n")


def _read_fields(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def write_case(folder, words, memory, receiver, result):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    _write_lines(folder / "vid.hex", [f"{word:05X}" for word in np.asarray(words).tolist()])
    _write_lines(folder / "mem.hex",
                 [f"{address:08X} {value:016X}" for address, value in memory])
    _write_lines(folder / "rx.hex",
                 [f"{sample:08X} {address:08X}" for sample, address in receiver])
    _write_lines(folder / "tiles.hex",
                 [f"{user} {last} {data:016X}" for user, last, data in result.beats])
    _write_lines(folder / "fields.hex",
                 [f"{field.sav:08X} {field.first_beat:08X} {len(field.beats):08X} "
                  f"{int(field.processed)}" for field in result.fields])
    _write_lines(folder / "expect.hex", [f"{result.flags:02X}"])


def read_inputs(folder):
    """vid.hex, mem.hex and rx.hex of a case: words, memory dict, receiver list."""
    folder = Path(folder)
    with open(folder / "vid.hex") as handle:
        words = np.array([int(line, 16) for line in handle if line.strip()], dtype=np.int64)
    memory = {int(address, 16): int(value, 16)
              for address, value in _read_fields(folder / "mem.hex")}
    receiver = [(int(sample, 16), int(address, 16))
                for sample, address in _read_fields(folder / "rx.hex")]
    return words, memory, receiver


def read_expected(folder):
    """tiles.hex, fields.hex and expect.hex of a case."""
    folder = Path(folder)
    beats = [(int(user), int(last), int(data, 16))
             for user, last, data in _read_fields(folder / "tiles.hex")]
    fields = [(int(sav, 16), int(first, 16), int(count, 16), int(processed))
              for sav, first, count, processed in _read_fields(folder / "fields.hex")]
    flags = int(_read_fields(folder / "expect.hex")[0][0], 16)
    return beats, fields, flags
