"""BT.1120 line and ancillary packet building."""

from dataclasses import dataclass

import numpy as np

LINE_SAMPLES = 2200
ACTIVE_SAMPLES = 1920
SHORT_BLANK = 4
BLANK_Y = 0x040
BLANK_C = 0x200

DID_MIRBAT = 0x51

# Reflected form of x^18 + x^5 + x^4 + 1 for the line CRC of ST 292
_CRC_POLY = 0x23000


def _crc_table():
    table = []
    for value in range(1024):
        crc = value
        for _ in range(10):
            crc = (crc >> 1) ^ _CRC_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc18(words, crc=0):
    table = _CRC_TABLE
    for word in words:
        crc = (crc >> 10) ^ table[(crc ^ word) & 0x3FF]
    return crc


def xyz_word(f, v, h):
    """Fourth TRS word with its protection bits."""
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return 0x200 | f << 8 | v << 7 | h << 6 | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2


def trs(f, v, h):
    return [0x3FF, 0x000, 0x000, xyz_word(f, v, h)]


def line_number_words(number):
    low = (number & 0x7F) << 2
    high = ((number >> 7) & 0xF) << 2
    return [low | (((low >> 8) & 1) ^ 1) << 9, high | (((high >> 8) & 1) ^ 1) << 9]


def crc_words(crc):
    low = crc & 0x1FF
    high = (crc >> 9) & 0x1FF
    return [low | (((low >> 8) & 1) ^ 1) << 9, high | (((high >> 8) & 1) ^ 1) << 9]


# ancillary packets (ST 291 type 2)

def parity_word(byte):
    """Eight data bits with the ST 291 even parity in bit 8 and its inverse in bit 9."""
    byte &= 0xFF
    parity = bin(byte).count("1") & 1
    return byte | parity << 8 | (parity ^ 1) << 9


def checksum_word(words):
    total = sum(word & 0x1FF for word in words) & 0x1FF
    return total | (((total >> 8) & 1) ^ 1) << 9


def anc_packet(did, sdid, payload, checksum_error=0):
    """Luma words of one packet, from the ADF to the checksum.

    `checksum_error` is XORed into bits 8:0 of the checksum to make a bad packet.
    """
    body = [parity_word(did), parity_word(sdid), parity_word(len(payload))]
    body += [parity_word(byte) for byte in payload]
    checksum = checksum_word(body) ^ (checksum_error & 0x1FF)
    return [0x000, 0x3FF, 0x3FF] + body + [checksum]


@dataclass
class LineRecord:
    eav: int
    sav: int
    f: int
    v: int
    full: bool
    active: int


class StreamBuilder:
    """Builds vid_data words line by line.

    A line is EAV, line number and CRC (full lines only), horizontal blanking,
    SAV and the active part.  The CRC words of a full line cover the words from
    the previous SAV up to the line number, as in ST 292.
    """

    def __init__(self):
        self.luma = []
        self.chroma = []
        self.length = 0
        self.lines = []
        self.crc_luma = 0
        self.crc_chroma = 0

    def _put(self, luma, chroma):
        luma = list(luma)
        chroma = list(chroma)
        self.crc_luma = crc18(luma, self.crc_luma)
        self.crc_chroma = crc18(chroma, self.crc_chroma)
        self.luma.append(np.asarray(luma, dtype=np.uint32))
        self.chroma.append(np.asarray(chroma, dtype=np.uint32))
        self.length += len(luma)

    def _put_same(self, words):
        self._put(words, words)

    def _start(self, f, v, number, full):
        eav = self.length
        self._put_same(trs(f, v, 1))
        if full:
            numbers = line_number_words(number)
            self._put_same(numbers)
            luma_crc = crc_words(self.crc_luma)
            chroma_crc = crc_words(self.crc_chroma)
            self._put(luma_crc, chroma_crc)
            blank = LINE_SAMPLES - ACTIVE_SAMPLES - 12
        else:
            blank = SHORT_BLANK
        self._put([BLANK_Y] * blank, [BLANK_C] * blank)
        sav = self.length
        self._put_same(trs(f, v, 0))
        self.crc_luma = 0
        self.crc_chroma = 0
        return eav, sav

    def blank_line(self, f, number, full=False, packets=(), cut=False):
        """A vertical blanking line (V = 1) carrying `packets` (luma word lists).

        With `cut` the last packet runs into the next line's EAV.
        """
        eav, sav = self._start(f, 1, number, full)
        payload = [word for packet in packets for word in packet]
        if full:
            if len(payload) > ACTIVE_SAMPLES:
                raise ValueError("packets overflow a blanking line")
            tail = ACTIVE_SAMPLES - len(payload)
        else:
            tail = 0 if cut else SHORT_BLANK
        self._put(payload + [BLANK_Y] * tail, [BLANK_C] * (len(payload) + tail))
        self.lines.append(LineRecord(eav, sav, f, 1, full, -1))
        return sav

    def active_line(self, f, number, luma, chroma):
        eav, sav = self._start(f, 0, number, True)
        luma = np.asarray(luma, dtype=np.int64)
        chroma = np.asarray(chroma, dtype=np.int64)
        if luma.shape != (ACTIVE_SAMPLES,) or chroma.shape != (ACTIVE_SAMPLES,):
            raise ValueError("an active line has 1920 samples")
        if min(luma.min(), chroma.min()) < 4 or max(luma.max(), chroma.max()) > 1019:
            raise ValueError("active samples must stay within 4 to 1019")
        active = self.length
        self._put(luma.tolist(), chroma.tolist())
        self.lines.append(LineRecord(eav, sav, f, 0, True, active))
        return active

    def words(self):
        luma = np.concatenate(self.luma)
        chroma = np.concatenate(self.chroma)
        return (luma << 10) | chroma
