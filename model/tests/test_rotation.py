import math
import random

from model import pue

# Eight carriers of two blocks give K = 16 samples of a bin a pass. With X uniform on
# [-64, 63] (sigma^2 = 2 * (128^2 - 1) / 12 per complex component), an error gain g = 64 and
# S_m = 6, the loop gain is mu = g * K * sigma^2 / (8 * 2^S_m * 2^14) = 1/3 a pass.
GAIN = 64
SAMPLES = 16
MODEL_SHIFT = 6
SIGMA2 = 2 * (128 * 128 - 1) / 12
MU = GAIN * SAMPLES * SIGMA2 / (8 * (1 << MODEL_SHIFT) * (1 << 14))

# The target turns by OMEGA in theta and OMEGA / 2 in phase each pass, so no entry moves by more
# than 1.12 * OMEGA. A first-order loop then lags by at most 1.12 * OMEGA * (1 - mu) / mu
# (0.0045). We allow 1.5 * OMEGA / mu (0.009, 147 LSB) for the scatter of a 16-sample gradient.
OMEGA = 0.002
PASSES = 600
SETTLE = 100
BOUND = 1.5 * OMEGA / MU


def target(number):
    theta = 0.3 + OMEGA * number
    phase = 0.1 + 0.5 * OMEGA * number
    a = (math.cos(theta) * math.cos(phase), math.cos(theta) * math.sin(phase))
    b = (math.sin(theta), 0.0)
    return a, b


def matrix(a, b):
    return [[a, (-b[0], b[1])], [b, (a[0], -a[1])]]


def error_spectra(model, channel, x):
    errors = []
    for row_model, row_channel in zip(model, channel):
        re = 0.0
        im = 0.0
        for entry_model, entry_channel, value in zip(row_model, row_channel, x):
            weight = (entry_model[0] - entry_channel[0], entry_model[1] - entry_channel[1])
            re += weight[0] * value[0] - weight[1] * value[1]
            im += weight[0] * value[1] + weight[1] * value[0]
        errors.append((pue.sat(round(GAIN * re), 8), pue.sat(round(GAIN * im), 8)))
    return errors


def track(update):
    rng = random.Random(5)
    a = pue.IDENTITY
    b = pue.ZERO
    errors = []
    norms = []
    for number in range(PASSES):
        target_a, target_b = target(number)
        model = matrix((a[0] / 16384, a[1] / 16384), (b[0] / 16384, b[1] / 16384))
        channel = matrix(target_a, target_b)

        # each carrier accumulates its own word, the top adds them
        total = [0] * 8
        for _ in range(8):
            word = [0] * 8
            for _ in range(SAMPLES // 8):
                x = [(rng.randint(-64, 63), rng.randint(-64, 63)) for _ in range(2)]
                e = error_spectra(model, channel, x)
                word = pue.accumulate(word, pue.gradient(pue.join_bin(x[0], x[1], e[0], e[1])))
            total = [value + term for value, term in zip(total, word)]
        if not update:
            total = [0] * 8

        a, b, fault = pue.project(a, b, total, MODEL_SHIFT)
        assert not fault
        errors.append(max(abs(a[0] / 16384 - target_a[0]), abs(a[1] / 16384 - target_a[1]),
                          abs(b[0] / 16384 - target_b[0]), abs(b[1] / 16384 - target_b[1])))
        norms.append(pue.norm(a, b) / (1 << 28))
    return errors, norms


def test_rotation_is_tracked():
    assert abs(MU - 1 / 3) < 0.001
    errors, norms = track(update=True)
    assert max(errors[SETTLE:]) < BOUND
    assert max(errors[-SETTLE:]) < BOUND
    assert 0.999 < min(norms[SETTLE:]) and max(norms[SETTLE:]) < 1.001


def test_rotation_without_update_drifts():
    errors, norms = track(update=False)
    assert max(errors[SETTLE:]) > 10 * BOUND
