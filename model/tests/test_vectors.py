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

        widths = {'regs': 48, 'writes': 80, 'beats': 192, 'tap': 96, 'mon': 64, 'check': 96,
                  'meta': 32}
        words = {}
        for stem, width in widths.items():
            lines = (folder / f'{stem}.hex').read_text().splitlines()
            assert lines[0] == vectors.HEADER.strip()
            assert all(len(line) == width // 4 for line in lines[1:])
            assert lines[-1] == 'f' * (width // 4)
            words[stem] = [int(line, 16) for line in lines[1:-1]]

    assert words['meta'] == [3, last] + [run.cycle0 for run in engine.passes]
    assert len(words['tap']) == 3 * pue.CARRIERS * pue.BINS
    assert len(words['mon']) == 3 * pue.BINS
    assert words['regs'] == [0x008 << 32 | 0, 0x00C << 32 | 0x00050402]
    assert words['writes'] == []

    # beats sorted by cycle, then carrier
    keys = [(word >> 160, word >> 152 & 0xFF) for word in words['beats']]
    assert keys == sorted(keys)
    assert len(keys) == len(set(keys))
    first = words['beats'][0]
    assert first >> 144 & 1 == 1

    # PASS_COUNT is read back as 3 with a full mask
    assert 0x028 << 80 | 0xFFFFFFFF << 32 | 3 in words['check']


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


# DIRECTED SETS

def outputs(engine):
    return [(run.taps, run.monitor) for run in engine.passes]


def test_edge256_on_every_carrier():
    case = vectors.edge256(2)
    starts = {}
    for beat in case.beats:
        if beat.start:
            starts.setdefault(beat.carrier, []).append(beat.cycle)
    engine = case.play()
    for number in (1, 2):
        resume = engine.passes[number - 1].cycle0 + pue.RESUME_CYCLE
        for carrier in range(pue.CARRIERS):
            late = carrier % 2 == number - 1
            assert (resume if late else resume - 1) in starts[carrier]


def test_holdoff_is_exact_and_steps_wait():
    case = vectors.holdoff(2)
    engine = case.play()
    first, second = engine.passes
    assert second.cycle0 == first.cycle0 + pue.HOLD_OFF
    assert first.members == 0x7F and second.members == 0x80
    assert second.cause == 'holdoff'
    assert first.start < engine.carriers[7].ready_log[0] + pue.READY_TO_START
    assert vectors.check_margins(case, engine) == []

    # without the write the first pass is the same and the second is not
    unchanged = vectors.Case('holdoff', 2, case.registers)
    unchanged.beats = case.beats
    other = unchanged.play()
    assert outputs(other)[0] == outputs(engine)[0]
    assert outputs(other)[1] != outputs(engine)[1]

    # had the first pass taken the new steps, its outputs would differ
    early = vectors.Case('holdoff', 2, case.registers + [(pue.STEP, vectors.STEP_LATER)])
    early.beats = case.beats
    assert outputs(early.play())[0] != outputs(engine)[0]
    assert engine.read(pue.STEP) == vectors.STEP_LATER


def test_each_term_alone():
    case = vectors.terms(2)
    engine = case.play()
    assert len(engine.passes) == 4
    assert engine.settings[pue.STEP] >> 16 & 0xF == 0
    for number, run in enumerate(engine.passes):
        for total in run.totals:
            assert all(value == 0 for position, value in enumerate(total)
                       if position // 2 != number)
        assert any(total[2 * number] & 1 or total[2 * number + 1] & 1 for total in run.totals)


def test_terms_tell_a_left_column_update_apart(monkeypatch):
    case = vectors.terms(2)
    engine = case.play()

    def left_column(m11, m12, m21, m22):
        return (pue.sat(m11[0], 16), pue.sat(m11[1], 16)), (pue.sat(m21[0], 16),
                                                            pue.sat(m21[1], 16))

    monkeypatch.setattr(pue, 'average', left_column)
    other = case.play()
    for run, left in zip(engine.passes, other.passes):
        assert run.monitor != left.monitor


def test_cut_blocks_stay_whole():
    case = vectors.cut(2)
    engine = case.play()
    assert vectors.check_margins(case, engine) == []
    assert len(engine.passes) == 2 * len(vectors.CUTS)
    late = sorted((beat for beat in case.beats if beat.carrier == 7), key=lambda beat: beat.cycle)
    for number, cut_beat in enumerate(vectors.CUTS):
        timed, joined = engine.passes[2 * number], engine.passes[2 * number + 1]
        assert timed.cause == 'timeout' and timed.members == 0x7F
        assert joined.cause == 'all' and joined.members == 0xFF

        # the start samples beat cut_beat of the block, and the next pass drains all of it
        block = late[number * pue.BEATS:(number + 1) * pue.BEATS]
        assert block[cut_beat - 1].cycle == timed.start
        expected = [[0] * pue.TERMS for _ in range(pue.BINS)]
        for beat in block:
            for bin in (2 * beat.index, 2 * beat.index + 1):
                word = beat.data >> (64 * (bin & 1)) & pue.BIN_MASK
                expected[bin] = pue.accumulate(expected[bin], pue.gradient(word))
        assert joined.drains[7] == expected


def test_forward_repeats_on_every_carrier():
    case = vectors.forward(2)
    engine = case.play()
    assert engine.read(pue.ERR_REPEAT) == 0xFF
    for carrier in range(pue.CARRIERS):
        beats = [beat for beat in case.beats if beat.carrier == carrier]
        across = set()
        for block in range(0, len(beats), 2 * pue.BEATS):
            first = beats[block:block + pue.BEATS]
            second = beats[block + pue.BEATS:block + 2 * pue.BEATS]
            for distance in (1, 2, 3):
                assert any(first[position].index == first[position + distance].index
                           for position in range(pue.BEATS - distance))
            for distance in (1, 2, 3):
                if second[distance - 1].index == first[-1].index:
                    across.add(distance)
        assert across == {1, 2, 3}


def test_margins_catch_a_write_near_a_start():
    case = vectors.holdoff(2)
    case.writes = [(case.start(2) - 10, pue.STEP, vectors.STEP_LATER)]
    engine = case.play()
    assert any('near the write' in problem for problem in vectors.check_margins(case, engine))


def test_saturation_reaches_the_positive_rail_of_tap_xy():
    case = vectors.saturation(2)
    engine = case.play()
    assert vectors.check_margins(case, engine) == []
    assert len(engine.passes) == 2
    assert not any(run.fault for run in engine.passes)
    for carrier in engine.carriers:
        for residual in carrier.residuals:
            assert residual[:2] == [0, 0] and residual[4:] == [0] * 4
    rails = [sum(pue.unpack(word, 12, 8)[3] == 2047 for words in run.taps for word in words)
             for run in engine.passes]
    assert 0 < rails[0] < pue.CARRIERS * pue.BINS
    assert rails[1] == pue.CARRIERS * pue.BINS
    assert all(residuals[3] == 32767 for residuals in engine.carriers[0].residuals)


def test_saturation_tells_a_wrong_positive_rail_apart(monkeypatch):
    case = vectors.saturation(2)
    engine = case.play()

    # the positive rail of the xy imaginary part read as zero
    def low_rail(a, b, residual):
        taps = []
        for position, (shared, value) in enumerate(zip(pue.shared_taps(a, b), residual)):
            total = (shared + value) >> 4
            if position == 3 and total > 2047:
                taps.append(0)
            else:
                taps.append(pue.sat(total, 12))
        return taps

    monkeypatch.setattr(pue, 'combine', low_rail)
    other = case.play()
    for run, wrong in zip(engine.passes, other.passes):
        assert run.taps != wrong.taps


def test_blockerr_beats_before_the_first_block_set_nothing(monkeypatch):
    case = vectors.blockerr(2)
    stray = [beat for beat in case.beats if beat.carrier == 7 and beat.cycle < 28]
    assert len(stray) == 28 and not any(beat.start for beat in stray)
    engine = case.play()
    assert engine.read(pue.ERR_LONG) == 0x04

    # armed from the reset, the stray beats would count as a long block
    armed = pue.Carrier.__init__

    def armed_from_reset(self, lanes):
        armed(self, lanes)
        self.long_armed = True

    monkeypatch.setattr(pue.Carrier, '__init__', armed_from_reset)
    assert case.play().read(pue.ERR_LONG) == 0x84


def test_model_fault_faults_where_planned():
    case = vectors.model_fault(2)
    engine = case.play()
    assert vectors.check_margins(case, engine) == []
    assert vectors.fault_bins(engine) == [set(), vectors.FAULT_BINS, set()]
    assert [run.fault for run in engine.passes] == [False, True, False]
    assert engine.read(pue.MODEL_FAULT) == 1
    identity = pue.model_word(pue.IDENTITY, pue.ZERO)
    first, second, third = engine.passes
    assert identity not in first.monitor
    for bin in range(pue.BINS):
        faulted = bin in vectors.FAULT_BINS
        assert (second.monitor[bin] == identity) == faulted
        assert (third.monitor[bin] == identity) == faulted

    # the fault bins that follow a bin without a fault, and so a result other than the identity
    after = [bin for bin in vectors.FAULT_BINS if bin > 0 and bin - 1 not in vectors.FAULT_BINS]
    assert len(after) == 50


def test_fault_bins_of_a_set_without_a_fault():
    case = vectors.fullscale(2)
    engine = case.play()
    assert vectors.fault_bins(engine) == [set(), set(), set()]
    assert not any(run.fault for run in engine.passes)


# A projection that keeps its last result for a faulting bin, instead of the identity.
def test_model_fault_tells_a_kept_result_apart(monkeypatch):
    case = vectors.model_fault(2)
    engine = case.play()
    project = pue.project
    kept = [(pue.IDENTITY, pue.ZERO)]

    def keep_last(a, b, total, model_shift):
        a, b, fault = project(a, b, total, model_shift)
        if fault:
            a, b = kept[0]
        kept[0] = (a, b)
        return a, b, fault

    monkeypatch.setattr(pue, 'project', keep_last)
    other = case.play()
    assert other.passes[0].monitor == engine.passes[0].monitor
    assert other.read(pue.MODEL_FAULT) == 1
    differ = {bin for bin in range(pue.BINS)
              if other.passes[1].monitor[bin] != engine.passes[1].monitor[bin]}
    # What a kept result holds at the pass's first bins depends on the cycles before the pass.
    after = {bin for bin in vectors.FAULT_BINS if bin > 0 and bin - 1 not in vectors.FAULT_BINS}
    assert after <= differ <= vectors.FAULT_BINS
    assert other.passes[1].taps != engine.passes[1].taps
    assert other.passes[2].monitor != engine.passes[2].monitor


# The conjugate-pair average passes the 16-bit range, and so is clamped, in the fullscale and
# projection_range sets, which the top's bench runs; the workload set stays inside it.
def test_sets_that_clamp_the_pair_average(monkeypatch):
    average = pue.average
    clamped = []

    def counted(m11, m12, m21, m22):
        raw = [(m11[0] + m22[0]) >> 1, (m11[1] - m22[1]) >> 1,
               (m21[0] - m12[0]) >> 1, (m21[1] + m12[1]) >> 1]
        clamped.append(sum(not pue.fits(value, 16) for value in raw))
        return average(m11, m12, m21, m22)

    monkeypatch.setattr(pue, 'average', counted)
    counts = {}
    for build in (vectors.fullscale, vectors.projection_range, vectors.workload):
        clamped.clear()
        build(2).play()
        counts[build.__name__] = sum(clamped)
    assert counts['fullscale'] > 0
    assert counts['projection_range'] > 0
    assert counts['workload'] == 0
