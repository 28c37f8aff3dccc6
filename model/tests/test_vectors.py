import pathlib
import random
import tempfile

from model import pue
from model import vectors


def test_set_is_deterministic():
    first = vectors.edge256(2)
    second = vectors.edge256(2)
    assert first.beats == second.beats
    assert first.registers == second.registers


def test_set_files():
    case = vectors.edge256(2)
    engine = case.play()
    assert vectors.check_margins(case, engine) == []
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        last = vectors.write_case(case, engine, folder)
        assert last == engine.passes[-1].cycle0 + 275

        widths = {'regs': 48, 'beats': 192, 'tap': 96, 'mon': 64, 'check': 96, 'meta': 32}
        words = {}
        for stem, width in widths.items():
            lines = (folder / f'{stem}.hex').read_text().splitlines()
            assert lines[0] == vectors.HEADER.strip()
            assert all(len(line) == width // 4 for line in lines[1:])
            assert lines[-1] == 'f' * (width // 4)
            words[stem] = [int(line, 16) for line in lines[1:-1]]

    assert words['meta'] == [2, last]
    assert len(words['tap']) == 2 * pue.CARRIERS * pue.BINS
    assert len(words['mon']) == 2 * pue.BINS
    assert words['regs'] == [0x008 << 32 | 0, 0x00C << 32 | 0x00050402]

    # beats sorted by cycle, then carrier
    keys = [(word >> 160, word >> 152 & 0xFF) for word in words['beats']]
    assert keys == sorted(keys)
    assert len(keys) == len(set(keys))
    first = words['beats'][0]
    assert first >> 144 & 1 == 1

    # PASS_COUNT is read back as 2 with a full mask
    assert 0x028 << 80 | 0xFFFFFFFF << 32 | 2 in words['check']


def test_margins_catch_a_late_carrier():
    # carrier 1 is seen ready three edges after the timeout start, so a one-cycle doubt in the
    # timeout would change the member set
    case = vectors.Case('late', 2, [(pue.ENABLE, 0x03), (pue.TIMEOUT, 10)])
    source = vectors.Source(0, random.Random(1))
    source.blocks(case.beats, 0, 1)
    other = vectors.Source(1, random.Random(2))
    other.blocks(case.beats, 127 + 4 + 10 + 3 - 4 - 127, 1)
    engine = case.play()
    assert engine.passes[0].members == 0x01
    assert any('carrier 1 ready just after' in problem
               for problem in vectors.check_margins(case, engine))
