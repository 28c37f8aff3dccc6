from model import pue

A = (12000, 3000)
B = (-5000, 7000)
MODEL_SHIFT = 4
TERM = (1600, -800)     # moves the matrix entry by (100, -50) after the shift


def averaged(position):
    total = [0] * 8
    total[2 * position] = TERM[0]
    total[2 * position + 1] = TERM[1]
    return pue.average(*pue.update_model(A, B, total, MODEL_SHIFT))


def test_no_gradient_keeps_model():
    assert pue.average(*pue.update_model(A, B, [0] * 8, MODEL_SHIFT)) == (A, B)


def test_xx_moves_a():
    # a - (100 - 50j) / 2
    assert averaged(0) == ((11950, 3025), B)


def test_yy_moves_a_by_conjugate():
    # a - conj(100 - 50j) / 2
    assert averaged(3) == ((11950, 2975), B)


def test_yx_moves_b():
    # b - (100 - 50j) / 2
    assert averaged(2) == (A, (-5050, 7025))


def test_xy_moves_b_by_conjugate():
    # m12 = -conj(b) - S_xy, so b = -conj(m12) moves by +conj(100 - 50j) / 2
    assert averaged(1) == (A, (-4950, 7025))


def test_odd_step_rounds_down():
    total = [1616, 0, 0, 0, 0, 0, 0, 0]
    pa, pb = pue.average(*pue.update_model(A, B, total, MODEL_SHIFT))
    assert pa == ((2 * 12000 - 101) >> 1, 3000)
    assert pa == (11949, 3000)


def test_each_term_survives_normalization():
    results = []
    for position in range(4):
        total = [0] * 8
        total[2 * position] = 3200
        results.append(pue.project(pue.IDENTITY, pue.ZERO, total, MODEL_SHIFT))

    # xx and yy: pa = 16284, u = 4 * 16284^2 at node 63, fraction 226, y = 32970
    assert results[0] == ((16384, 0), pue.ZERO, False)
    assert results[3] == ((16384, 0), pue.ZERO, False)

    # xy and yx: pb = +-100, n = 2^28 + 10000 at node 0, fraction 1, y = 65536
    assert results[1] == ((16384, 0), (100, 0), False)
    assert results[2] == ((16384, 0), (-100, 0), False)
