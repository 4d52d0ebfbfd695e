"""Video side: TRS decode, field and line index, active samples and packets."""

from dataclasses import dataclass, field

import numpy as np

from .bt1120 import ACTIVE_SAMPLES, DID_MIRBAT
from .config import SDID_INDEX, packet_length

WINDOW_LAST_LINE = 15
COMMIT_LINE = 16


@dataclass
class Packet:
    position: int
    line: int
    sdid: int
    payload: list
    reason: str


@dataclass
class Field:
    f: int
    sav: int
    staged: dict = field(default_factory=dict)
    index: int = None
    active: list = field(default_factory=list)
    committed: bool = False
    ended: bool = False
    packets: list = field(default_factory=list)


@dataclass
class ParsedStream:
    fields: list
    bad_packets: list


def _trs_positions(luma):
    hits = (luma[:-3] == 0x3FF) & (luma[1:-2] == 0) & (luma[2:-1] == 0)
    return np.flatnonzero(hits)


def _adf_positions(luma):
    hits = (luma[:-2] == 0) & (luma[1:-1] == 0x3FF) & (luma[2:] == 0x3FF)
    return np.flatnonzero(hits)


def _checksum_good(words, checksum):
    return (sum(int(word) & 0x1FF for word in words) & 0x1FF) == (int(checksum) & 0x1FF)


def _scan_packets(luma, adf, start, end, line, current, bad):
    """Parse the packets after the SAV of a blanking line, up to the next TRS."""
    position = start
    while True:
        next_adf = int(np.searchsorted(adf, position))
        if next_adf >= len(adf) or adf[next_adf] + 2 >= end:
            return
        header = int(adf[next_adf])
        if header + 5 >= end:
            return
        did = int(luma[header + 3]) & 0xFF
        sdid = int(luma[header + 4]) & 0xFF
        count = int(luma[header + 5]) & 0xFF
        last = header + 6 + count
        if last >= end:
            if did == DID_MIRBAT:
                bad.append(Packet(header, line, sdid, [], "cut"))
            return
        position = last + 1
        if did != DID_MIRBAT:
            continue

        words = luma[header + 3:last]
        payload = [int(word) & 0xFF for word in luma[header + 6:last]]
        length = packet_length(sdid)
        if line > WINDOW_LAST_LINE:
            reason = "window"
        elif length is None:
            reason = "sdid"
        elif count != length:
            reason = "length"
        elif not _checksum_good(words, luma[last]):
            reason = "checksum"
        else:
            reason = ""

        record = Packet(header, line, sdid, payload, reason)
        current.packets.append(record)
        if reason:
            bad.append(record)
        elif sdid == SDID_INDEX:
            current.index = payload[0]
        else:
            current.staged[sdid] = payload


def parse_stream(words):
    """Split vid_data words into fields as the video side and the core see them."""
    words = np.asarray(words, dtype=np.int64)
    luma = (words >> 10) & 0x3FF
    trs = _trs_positions(luma)
    adf = _adf_positions(luma)
    fields = []
    bad = []
    current = None
    previous_f = None
    line = 0

    for order, position in enumerate(trs):
        position = int(position)
        xyz = int(luma[position + 3])
        if xyz >> 6 & 1:
            continue
        f = xyz >> 8 & 1
        v = xyz >> 7 & 1
        end = int(trs[order + 1]) if order + 1 < len(trs) else len(luma)

        if previous_f is not None and f != previous_f:
            current = Field(f=f, sav=position)
            fields.append(current)
            line = 0
        elif current is not None:
            line = min(line + 1, 1023)
        previous_f = f
        if current is None:
            continue
        if line == COMMIT_LINE:
            current.committed = True

        if v == 0:
            if current.ended:
                raise ValueError(f"active line after blanking at word {position}")
            if end - (position + 4) < ACTIVE_SAMPLES:
                raise ValueError(f"short active line at word {position}")
            current.active.append(position + 4)
        else:
            if current.active:
                current.ended = True
            _scan_packets(luma, adf, position + 4, end, line, current, bad)

    return ParsedStream(fields, bad)
