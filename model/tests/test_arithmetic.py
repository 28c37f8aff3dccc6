import math
import pathlib
import random
import re
from model import pue


# COMMON FUNCTIONS

def test_sat_and_shift():
    assert pue.sat(32768, 16) == 32767
    assert pue.sat(-32769, 16) == -32768
    assert pue.sat(-2049, 12) == -2048
    assert pue.sat(2047, 12) == 2047
    assert -41 >> 3 == -6
    assert pue.signed(0x80, 8) == -128
    assert pue.signed(0x7F, 8) == 127


# PRODUCTS

def test_product_worked():
    # re = (3*7 + (-5)*2) >>> 3 = 11 >>> 3, im = ((-5)*7 - 3*2) >>> 3 = -41 >>> 3
    assert pue.product((3, -5), (7, 2)) == (1, -6)


def test_product_extremes():
    assert pue.product((-128, -128), (-128, -128)) == (4096, 0)
    assert pue.product((-128, -128), (127, 127)) == (-4064, 0)

    # The imaginary part reaches -32640 >>> 3, below the real part's minimum of -4064.
    assert pue.product((-128, -128), (127, -128)) == (16, -4080)
    assert pue.product((-128, 127), (-128, 127)) == (4064, 0)


def test_gradient_term_order():
    # X_x = 8, X_y = 8j, E_x = 16, E_y = -16
    word = 0x00F0001008000008
    assert pue.split_bin(word) == ((8, 0), (0, 8), (16, 0), (-16, 0))

    # xx = 16 * 8 / 8, xy = 16 * -8j / 8, yx = -16 * 8 / 8, yy = -16 * -8j / 8
    assert pue.gradient(word) == [16, 0, 0, -16, -16, 0, 0, 16]


def test_accumulate_saturates():
    assert pue.accumulate([28672] * 8, [4096] * 8) == [32767] * 8
    assert pue.accumulate([-32700, 100, 0, 0, 0, 0, 0, 0], [-4080, -4064, 0, 0, 0, 0, 0, 0]) == \
        [-32768, -3964, 0, 0, 0, 0, 0, 0]

    word = [0] * 8
    for _ in range(8):
        word = pue.accumulate(word, [4096, 0, 4096, 0, 4096, 0, 4096, 0])
    assert word == [32767, 0, 32767, 0, 32767, 0, 32767, 0]


# RESIDUAL

def test_residual_worked():
    # 1000 - 0 - (640 >>> 6)
    assert pue.update_residual([1000] + [0] * 7, [640] + [0] * 7, 6, 0)[0] == 990

    # leak(-1000) = -1000 >>> 4 = -63, so -1000 + 63 - (-1 >>> 2) = -936
    assert pue.update_residual([-1000] + [0] * 7, [-1] + [0] * 7, 2, 4)[0] == -936


def test_residual_saturates():
    assert pue.update_residual([-32768] * 8, [32767] * 8, 0, 0) == [-32768] * 8
    assert pue.update_residual([32767] * 8, [-32768] * 8, 0, 15) == [32767] * 8
    assert pue.leak(-32768, 15) == -1
    assert pue.leak(-32768, 0) == 0


# MODEL UPDATE AND PROJECTION

def test_model_update_worked():
    total = [640, -64, 0, 0, 0, 0, 0, 0]
    m11, m12, m21, m22 = pue.update_model(pue.IDENTITY, pue.ZERO, total, 6)
    assert m11 == (16374, 1)
    assert m12 == (0, 0)
    assert m21 == (0, 0)
    assert m22 == (16384, 0)

    pa, pb = pue.average(m11, m12, m21, m22)
    assert pa == (16379, 0)
    assert pb == (0, 0)

    # n = 16379^2 = 268271641 is below 2^28, so u = 4n = 1073086564 lies in [2, 4): node 63,
    # fraction (u >>> 14) mod 1024 = 983, y = 33027 - ((259 * 983) >>> 10) = 32779
    assert pue.norm(pa, pb) == 268271641
    assert pue.scale(268271641) == (32779, -1)

    # (16379 * 32779 + 2^14) >>> 15 = 16384
    assert pue.project(pue.IDENTITY, pue.ZERO, total, 6) == ((16384, 0), (0, 0), False)


def test_negation_of_most_negative():
    b = (-32768, -32768)
    m11, m12, m21, m22 = pue.update_model(pue.IDENTITY, b, [0] * 8, 0)
    assert m12 == (32768, -32768)
    assert pue.average(m11, m12, m21, m22)[1] == (-32768, -32768)


def test_averaging_saturates():
    total = [-(1 << 18), 0, 0, 0, 0, 0, 0, 0]
    m = pue.update_model((32767, 0), pue.ZERO, total, 0)
    assert m[0] == (294911, 0)
    assert pue.average(*m)[0] == (32767, 0)


def test_rsqrt_table():
    assert len(pue.RSQRT_TABLE) == 65
    assert pue.RSQRT_TABLE[0] == 65536
    assert pue.RSQRT_TABLE[32] == 46341
    assert pue.RSQRT_TABLE[64] == 32768
    assert max(pue.RSQRT_SLOPE) == 1001
    assert min(pue.RSQRT_SLOPE) > 0


def test_rtl_table_matches():
    text = (pathlib.Path(__file__).resolve().parents[2] / 'rtl' / 'pue_projection.sv').read_text()
    for name, width, values in (('RSQRT_TABLE', 17, pue.RSQRT_TABLE[:64]),
                                ('RSQRT_SLOPE', 10, pue.RSQRT_SLOPE)):
        body = re.search(name + r' = \{(.*?)\};', text, re.S).group(1)
        entries = re.findall(r"(\d+)'d(\d+)", body)
        assert all(int(size) == width for size, _ in entries)
        assert [int(value) for _, value in reversed(entries)] == values


def test_unit_norm_is_exact():
    assert pue.scale(1 << 28) == (65536, 0)
    pa = (8192, 8192)
    pb = (8192, -8192)
    assert pue.norm(pa, pb) == 1 << 28
    assert pue.normalize(pa, pb) == (pa, pb, False)
    assert pue.project(pue.IDENTITY, pue.ZERO, [0] * 8, 8) == (pue.IDENTITY, pue.ZERO, False)


def test_norm_below_half():
    assert pue.normalize((8191, 0), (0, 0)) == (pue.IDENTITY, pue.ZERO, True)
    assert pue.normalize((0, 0), (0, 0)) == (pue.IDENTITY, pue.ZERO, True)

    # n = 2^26 exactly is kept: u = 4n = 2^28, y = 65536, (8192 * 65536 + 2^14) >>> 15 = 16384
    assert pue.scale(1 << 26) == (65536, -1)
    assert pue.normalize((8192, 0), (0, 0)) == ((16384, 0), (0, 0), False)


def test_large_norms():
    # A component at -2.0 alone: n = 2^30, u = 2^28, y = 65536, a' = -2^31 >>> 17 = -16384
    assert pue.scale(1 << 30) == (65536, 1)
    assert pue.normalize((-32768, 0), (0, 0)) == ((-16384, 0), (0, 0), False)

    # Every component at full scale: n = 4 * 32767^2 = 4294705156, u = n >>> 2 = 1073676289,
    # node 63, fraction 1019, y = 33027 - ((259 * 1019) >>> 10) = 32770
    pa = (32767, 32767)
    assert pue.norm(pa, pa) == 4294705156
    assert pue.scale(4294705156) == (32770, 1)
    assert pue.normalize(pa, pa) == ((8192, 8192), (8192, 8192), False)

    # The largest norm that pa and pb can hold, 4 * 2^30 = 2^32
    pa = (-32768, -32768)
    assert pue.scale(1 << 32) == (65536, 2)
    assert pue.normalize(pa, pa) == ((-8192, -8192), (-8192, -8192), False)


def test_scale_error():
    # Every node and fraction, at both ends of the fraction's range of u
    worst = 0.0
    for u in range(1 << 28, 1 << 30, 1 << 13):
        for end in (u, u + (1 << 13) - 1):
            y, exponent = pue.scale(end)
            assert exponent == 0
            worst = max(worst, abs(y / 65536 * math.sqrt(end / (1 << 28)) - 1))
    assert worst < 2 ** -13


def test_result_norm():
    rng = random.Random(7)
    for _ in range(20000):
        size = math.exp(rng.uniform(math.log(0.5), math.log(4.0)))
        vector = [rng.gauss(0, 1) for _ in range(4)]
        factor = size * 16384 / math.sqrt(sum(value * value for value in vector))
        parts = [pue.sat(round(value * factor), 16) for value in vector]
        a, b, fault = pue.normalize(tuple(parts[:2]), tuple(parts[2:]))
        if pue.norm(tuple(parts[:2]), tuple(parts[2:])) < pue.NORM_FLOOR:
            assert fault
            continue
        assert not fault
        assert abs(pue.norm(a, b) - (1 << 28)) <= 1 << 17


def test_normalize_rounding():
    # n = 299000000 lies in [1, 2): node 3, fraction (n >>> 13) mod 1024 = 659,
    # y = 62664 - ((876 * 659) >>> 10) = 62101
    pa = (12000, -5000)
    pb = (-7000, 9000)
    assert pue.norm(pa, pb) == 299000000
    assert pue.scale(299000000) == (62101, 0)

    # (value * 62101 + 2^15) >>> 16, towards minus infinity
    assert pue.normalize(pa, pb) == ((11371, -4738), (-6633, 8528), False)


# TAP COMBINER

def test_combine_identity():
    assert pue.combine(pue.IDENTITY, pue.ZERO, [0] * 8) == [1024, 0, 0, 0, 0, 0, 1024, 0]


def test_combine_worked():
    # shared taps 1000-2000j, -300-400j, 300-400j, 1000+2000j
    residual = [16, -16, 32, 0, -8, 7, 0, 15]
    taps = pue.combine((1000, -2000), (300, -400), residual)
    assert taps == [63, -126, -17, -25, 18, -25, 62, 125]


def test_combine_saturates():
    residual = [32767, -32768, 0, 0, 0, 0, -32768, 0]
    assert pue.combine(pue.IDENTITY, pue.ZERO, residual)[:2] == [2047, -2048]
    assert pue.combine((-16384, 0), pue.ZERO, residual)[6] == -2048

    # -conj(b) of b.re = -32768 is +32768, and conj(a) of a.im = -32768 too
    residual = [0, 0, 32767, 0, 0, 0, 0, -1]
    taps = pue.combine((0, -32768), (-32768, 0), residual)
    assert taps[2] == 2047
    assert taps[7] == 2047


# WORDS

def test_word_layout():
    assert pue.model_word((1, -1), (-32768, 32767)) == 0x7FFF8000FFFF0001
    assert pue.tap_word([1, -1, 0, 0, 0, 0, 0, 0]) == 0xFFF001
    assert pue.tap_word([0, 0, 0, 0, 0, 0, -2048, 2047]) == 0x7FF800 << 72
    assert pue.pack([-1, 2], 16) == 0x0002FFFF
