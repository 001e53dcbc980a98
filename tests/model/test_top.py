import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import partition
import top


def test_link_beats():
    word = partition.header(0, 5, 320, 8, True, False)
    beats = top.link_beats(word, [1, 2, 3, 4, 5, 6, 7])
    assert beats[:2] == [word & 0xFFFF, word >> 16]
    assert beats[2:] == [0x0201, 0x0403, 0x0605, 0x0007]


def test_pix_beats():
    word = partition.header(2, 167, 16, 16, False, True)
    pixels = list(range(1, 17))
    beats = top.pix_beats(3, word, pixels)
    assert beats[0] == (3 << 32) | word
    assert beats[1] == 0x0807060504030201
    assert beats[2] == 0x100F0E0D0C0B0A09
    beats = top.pix_beats(1, word, [0xAA] * 3)
    assert beats[1] == 0xAAAAAA


def test_header_fields():
    word = partition.header(4, 327, 160, 8, False, True)
    assert partition.unpack_header(word) == {"face": 4, "row": 327, "column": 160, "length": 8,
                                             "first": False, "last": True}
