from model import pue

# COMMON FUNCTIONS

def data(weight):
    # X_x = 8 and E_x = weight, so every beat adds weight to xx.re of both bins
    word = pue.join_bin((8, 0), (0, 0), (weight, 0), (0, 0))
    return word | word << 64


def block(carrier, cycle, weight=1, indices=None, start=True, gaps=None):
    indices = range(pue.BEATS) if indices is None else indices
    gaps = gaps or {}
    beats = []
    for position, index in enumerate(indices):
        cycle += gaps.get(position, 0)
        beats.append(pue.Beat(cycle, carrier, start and position == 0, index, data(weight)))
        cycle += 1
    return beats


def play(beats, registers, lanes=2, until=None):
    engine = pue.Engine(lanes)
    for offset, value in registers.items():
        engine.write(offset, value)
    if until is None:
        until = max(beat.cycle for beat in beats) + 2000
    engine.run(beats, until)
    return engine


def counts(words):
    return [word[0] for word in words]


def last(beats):
    return max(beat.cycle for beat in beats)


# READY AND PASS TIMING

def test_all_ready_start():
    beats = []
    for carrier in range(pue.CARRIERS):
        beats += block(carrier, 5 * carrier)
    engine = play(beats, {})
    ready = last(beats)
    assert len(engine.passes) == 1
    run = engine.passes[0]
    assert run.start == ready + 4
    assert run.cycle0 == ready + 8
    assert run.members == 0xFF
    assert run.cause == 'all'
    assert engine.read(pue.PASS_COUNT) == 1
    assert engine.read(pue.MISSED) == 0


def test_needs_every_enabled_carrier():
    beats = block(0, 0) + block(1, 0)
    assert play(beats, {pue.ENABLE: 0x07}).passes == []
    assert len(play(beats, {pue.ENABLE: 0x03}).passes) == 1
    assert play(beats, {pue.ENABLE: 0x00}).passes == []


def test_timeout_start():
    beats = block(0, 0)
    for timeout in (1, 2, 300):
        engine = play(beats, {pue.ENABLE: 0x03, pue.TIMEOUT: timeout})
        run = engine.passes[0]
        assert run.start == last(beats) + 4 + timeout
        assert run.cause == 'timeout'
        assert engine.read(pue.MISSED) == 0x02


def test_first_pass_from_initial_state():
    beats = block(0, 0, weight=0)
    engine = play(beats, {pue.ENABLE: 0x01})
    run = engine.passes[0]
    assert set(run.monitor) == {pue.model_word(pue.IDENTITY, pue.ZERO)}
    for carrier in range(pue.CARRIERS):
        assert set(run.taps[carrier]) == {pue.tap_word([1024, 0, 0, 0, 0, 0, 1024, 0])}


def test_pass_arithmetic():
    beats = block(0, 0, weight=64) + block(1, 0, weight=64)
    engine = play(beats, {pue.ENABLE: 0x03, pue.STEP: 0x00060002})
    run = engine.passes[0]
    assert run.totals[9] == [128, 0, 0, 0, 0, 0, 0, 0]

    # (128 >>> 6) moves m11.re to 16382, pa.re = 16383, u = 4 * 16383^2 at node 63, fraction
    # 1016, y = 32771, a' = (16383 * 32771 + 2^14) >>> 15 = 16384
    assert set(run.monitor) == {pue.model_word((16384, 0), pue.ZERO)}

    # member residual xx.re = -(64 >>> 2) = -16, so (16384 - 16) >>> 4 = 1023
    assert run.taps[0][9] == pue.tap_word([1023, 0, 0, 0, 0, 0, 1024, 0])

    # carrier 2 is disabled and keeps a zero residual
    assert run.taps[2][9] == pue.tap_word([1024, 0, 0, 0, 0, 0, 1024, 0])


def test_pass_active():
    engine = play(block(0, 0), {pue.ENABLE: 0x01}, until=127 + 8)
    assert engine.read(pue.STATUS) == 0x0003
    engine.run([], 127 + 8 + 287)
    assert engine.read(pue.STATUS) & 0x2
    engine.run([], 127 + 8 + 288)
    assert engine.read(pue.STATUS) == 0x0001


# BLOCK RULES

def test_short_block():
    beats = block(0, 0, weight=1, indices=range(60))
    beats += block(0, 60, weight=2)
    engine = play(beats, {pue.ENABLE: 0x01, pue.BLOCKS: 1})
    run = engine.passes[0]
    assert run.start == last(beats) + 4
    assert counts(run.drains[0]) == [3] * 120 + [2] * 136
    assert engine.read(pue.ERR_SHORT) == 0x01
    assert engine.read(pue.ERR_LONG) == 0
    assert engine.read(pue.ERR_REPEAT) == 0


def test_short_last_block_ready_at_next_start():
    beats = block(0, 0, weight=1, indices=range(50))
    beats += block(0, 50, weight=5)
    engine = play(beats, {pue.ENABLE: 0x01})
    run = engine.passes[0]
    assert run.start == 50 + 4
    assert counts(run.drains[0]) == [1] * 100 + [0] * 156
    assert engine.read(pue.ERR_SHORT) == 0x01


def test_long_block():
    beats = block(0, 0, weight=1)
    beats += block(0, 128, weight=7, indices=range(5), start=False)
    beats += block(0, 140, weight=2)
    engine = play(beats, {pue.ENABLE: 0x01, pue.BLOCKS: 1})
    assert counts(engine.passes[0].drains[0]) == [3] * 256
    assert engine.read(pue.ERR_LONG) == 0x01
    assert engine.read(pue.ERR_SHORT) == 0


def test_beats_outside_blocks():
    beats = block(0, 0, weight=7, indices=range(10), start=False)
    beats += block(0, 20, weight=1)
    engine = play(beats, {pue.ENABLE: 0x01})
    assert counts(engine.passes[0].drains[0]) == [1] * 256
    assert engine.read(pue.ERR_LONG) == 0


def test_repeated_bin():
    indices = list(range(pue.BEATS))
    indices[6] = 5
    engine = play(block(0, 0, indices=indices), {pue.ENABLE: 0x01})
    expected = [1] * 256
    expected[10:14] = [2, 2, 0, 0]
    assert counts(engine.passes[0].drains[0]) == expected
    assert engine.read(pue.ERR_REPEAT) == 0x01


def test_idle_cycles_do_not_count():
    gaps = {10: 3, 90: 1}
    beats = block(0, 0, gaps=gaps)
    engine = play(beats, {pue.ENABLE: 0x01})
    assert last(beats) == 127 + 4
    assert engine.passes[0].start == last(beats) + 4
    assert counts(engine.passes[0].drains[0]) == [1] * 256


def test_block_after_ready_is_ignored():
    beats = block(0, 0, weight=1) + block(0, 128, weight=3)
    beats += block(1, 300, weight=1)
    engine = play(beats, {pue.ENABLE: 0x03})
    run = engine.passes[0]
    assert run.start == last(beats) + 4
    assert counts(run.drains[0]) == [1] * 256
    assert engine.read(pue.ERR_SHORT) | engine.read(pue.ERR_LONG) == 0


def test_disabled_carrier():
    beats = block(0, 0) + block(1, 0, indices=range(40)) + block(1, 40)
    engine = play(beats, {pue.ENABLE: 0x01})
    run = engine.passes[0]
    assert run.members == 0x01
    assert run.drains[1] is None
    assert engine.read(pue.MISSED) == 0
    assert engine.read(pue.ERR_SHORT) == 0
    assert engine.carriers[1].accumulators[0] == [0] * 8
    assert set(run.taps[1]) == {pue.tap_word(pue.combine(*pue.unpack_model(run.monitor[0]),
                                                        [0] * 8))}


# SEQUENCER

def test_timeout_at_every_beat_of_a_non_member_block():
    timeout = 10
    start = 127 + 4 + timeout
    for beat in range(pue.BEATS):
        beats = block(0, 0) + block(1, start - beat, weight=1)
        engine = play(beats, {pue.ENABLE: 0x03, pue.TIMEOUT: timeout})
        first, second = engine.passes[:2]
        assert first.start == start
        assert first.members == 0x01
        assert first.drains[1] is None
        assert second.members == 0x02
        assert counts(second.drains[1]) == [1] * 256

        # carrier 0 has not refilled by the second pass, so it is missed too
        assert engine.read(pue.MISSED) == 0x03


def test_earliest_second_pass():
    # carrier 1 is seen ready one edge after the timeout start and stays ready through the pass
    timeout = 5
    start = 127 + 4 + timeout
    beats = block(0, 0) + block(1, start + 1 - 4 - 127)
    engine = play(beats, {pue.ENABLE: 0x03, pue.TIMEOUT: timeout})
    first, second = engine.passes
    assert first.start == start
    assert first.members == 0x01
    assert second.members == 0x02
    assert second.cause == 'holdoff'
    assert second.cycle0 - first.cycle0 == 288


def test_counter_runs_through_pass():
    # The counter is not cleared by a start, so with a timeout longer than the hold-off the
    # carrier left out still goes at the end of the hold-off.
    timeout = 400
    start = 127 + 4 + timeout
    beats = block(0, 0) + block(1, start + 1 - 4 - 127)
    engine = play(beats, {pue.ENABLE: 0x03, pue.TIMEOUT: timeout})
    first, second = engine.passes
    assert first.members == 0x01
    assert second.start - first.start == 288


def test_resume_at_pass_cycle_256():
    beats = block(0, 0) + block(1, 0) + block(2, 0)
    cycle0 = 127 + 8
    beats += block(0, cycle0 + 256, weight=2)
    beats += block(1, cycle0 + 255, weight=3)
    beats += block(1, cycle0 + 255 + 128, weight=4)
    beats += block(2, cycle0 + 300, weight=1)
    engine = play(beats, {pue.ENABLE: 0x07})
    first, second = engine.passes
    assert first.cycle0 == cycle0
    assert second.start == cycle0 + 255 + 255 + 4
    assert counts(second.drains[0]) == [2] * 256
    assert counts(second.drains[1]) == [4] * 256
    for offset in (pue.ERR_SHORT, pue.ERR_LONG, pue.ERR_REPEAT, pue.MISSED):
        assert engine.read(offset) == 0


def test_block_before_pass_cycle_256_is_ignored():
    beats = block(0, 0) + block(0, 127 + 8 + 255, weight=2)
    engine = play(beats, {pue.ENABLE: 0x01})
    assert len(engine.passes) == 1
    assert engine.read(pue.STATUS) == 0x0001


def test_non_member_block_straddles_pass():
    # carrier 1 keeps accumulating while carrier 0 drains
    beats = block(0, 0) + block(1, 100, weight=3)
    engine = play(beats, {pue.ENABLE: 0x03, pue.TIMEOUT: 1})
    first, second = engine.passes
    assert first.members == 0x01
    assert second.members == 0x02
    assert counts(second.drains[1]) == [3] * 256


# ONE LANE

def test_one_lane_alternate_bins():
    beats = block(0, 0, weight=1)
    engine = play(beats, {pue.ENABLE: 0x01}, lanes=1)
    assert engine.passes == []

    beats += block(0, 128, weight=2)
    engine = play(beats, {pue.ENABLE: 0x01}, lanes=1)
    run = engine.passes[0]
    assert run.start == 255 + 4
    assert counts(run.drains[0]) == [1, 2] * 128


def test_one_lane_two_blocks_a_pass():
    beats = []
    for number, weight in enumerate((1, 2, 4, 8)):
        beats += block(0, 128 * number, weight=weight)
    engine = play(beats, {pue.ENABLE: 0x01, pue.BLOCKS: 1}, lanes=1)
    assert engine.passes[0].start == 511 + 4
    assert counts(engine.passes[0].drains[0]) == [5, 10] * 128

    engine = play(beats[:384], {pue.ENABLE: 0x01, pue.BLOCKS: 1}, lanes=1)
    assert engine.passes == []
