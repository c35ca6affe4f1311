#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_icu_model.py  Self tests of the reference model
# ----------------------------------------------------------------------------

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icu_model as m

try:
    import numpy
except ImportError:
    numpy = None


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

SPECIFICATION = Path(__file__).resolve().parents[1] / 'doc' / 'specification.rst'

PRINTED_SEED_TABLE = (
    252, 244, 237, 229, 222, 215, 209, 202,
    196, 190, 184, 178, 172, 167, 161, 156,
    151, 146, 141, 136, 132, 127, 123, 118,
    114, 110, 106, 102,  98,  94,  91,  87,
     84,  80,  77,  73,  70,  67,  64,  61,
     58,  55,  52,  49,  46,  43,  41,  38,
     35,  33,  30,  28,  25,  23,  21,  18,
     16,  14,  11,   9,   7,   5,   3,   1,
)

NEGATIVE_ZERO = 0x80000000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000
LARGEST       = 0x7F7FFFFF
SMALLEST      = 0x00800000


def bits(value):
    value = Fraction(value)
    word = m.from_float(float(value))
    assert Fraction(m.to_float(word)) == value, f'{value} is not a binary32 value'
    return word


def power(exponent):
    return bits(Fraction(2) ** exponent)


def reference_fma(a, b, c):
    # Independent of the model: floats classify, fractions add, round() breaks ties to even
    fa, fb, fc = (m.to_float(m.flush(x)) for x in (a, b, c))
    if math.isnan(fa) or math.isnan(fb) or math.isnan(fc):
        return m.QNAN
    product_sign = math.copysign(1.0, fa) * math.copysign(1.0, fb)
    product_infinite = math.isinf(fa) or math.isinf(fb)
    if product_infinite and (fa == 0.0 or fb == 0.0):
        return m.QNAN
    if product_infinite and math.isinf(fc) and product_sign != math.copysign(1.0, fc):
        return m.QNAN
    if product_infinite:
        return m.from_float(product_sign * math.inf)
    if math.isinf(fc):
        return m.from_float(fc)

    value = Fraction(fa) * Fraction(fb) + Fraction(fc)
    if value == 0:
        both_negative = fa * fb == 0 and fc == 0 and product_sign < 0 and math.copysign(1.0, fc) < 0
        return NEGATIVE_ZERO if both_negative else 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < Fraction(1, 2 ** 126):
        return sign

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 2 ** 24:
        significand //= 2
        exponent += 1
    if exponent > 127:
        return sign | POSITIVE_INF
    return sign | ((exponent + 127) << 23) | (significand - 2 ** 23)


def random_word(rng):
    roll = rng.random()
    if roll < 0.03:
        return rng.choice((0, NEGATIVE_ZERO, POSITIVE_INF, NEGATIVE_INF, m.QNAN, 0xFFC00001))
    if roll < 0.06:
        return rng.randrange(0x800000) | rng.choice((0, NEGATIVE_ZERO))
    if roll < 0.10:
        return rng.randrange(1 << 32)
    exponent = rng.randint(90, 164)
    return (rng.randrange(2) << 31) | (exponent << 23) | rng.randrange(1 << 23)


def results_from(zmax=10.0, zmin=9.0, ulo=20.0, uhi=22.0, vlo=10.0, vhi=12.0, d=0.5, qn=2.5):
    values = dict(zmax=zmax, zmin=zmin, ulo=ulo, uhi=uhi, vlo=vlo, vhi=vhi, d=d, qn=qn)
    return {name: (value if isinstance(value, int) else m.from_float(value))
            for name, value in values.items()}


def terms_from(near=1.0, far=100.0):
    return [m.from_float(v) for v in (0, 0, 0, 1, 1, 1, 24, 1.0, -0.25, near, far)]


def flat_pyramid(depth):
    return m.Pyramid.from_levels([[[depth] * width for _ in range(height)]
                                  for width, height, _, _ in m.LEVELS])


def identity_record(x=0.0, y=0.0, z=10.0):
    return [m.from_float(v) for v in (1, 0, 0, x, 0, 1, 0, y, 0, 0, 1, z)]


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------

def test_fma_simple_values():
    assert m.fma(bits(2), bits(3), bits(1)) == bits(7)
    assert m.fma(bits(-1.5), bits(4), bits(0.5)) == bits(-5.5)
    assert m.fma_paired(bits(2), bits(3), bits(1)) == (bits(7), bits(-5))
    assert m.fma_paired(bits(1), bits(1), bits(1)) == (bits(2), 0)


def test_fma_ties_to_even():
    # 1 + 2^-24 lies halfway between 1 and the next value up, whose last bit is odd
    assert m.fma(power(-12), power(-12), bits(1)) == 0x3F800000
    assert m.fma(power(-12), power(-12), 0x3F800001) == 0x3F800002
    assert m.fma(power(-12), power(-12), bits(-2)) == 0xC0000000
    assert m.fma(power(-12), power(-12), bits(-1)) == 0xBF7FFFFF
    assert m.fma(bits(1 + Fraction(1, 2 ** 23)), power(-24), bits(1)) == 0x3F800001


def test_fma_single_rounding():
    # (1 + 2^-23) + 2^-24 (1 - 2^-36) rounds down once, but up when first rounded to double
    a = bits(1 + Fraction(1, 2 ** 18))
    b = bits((1 - Fraction(1, 2 ** 18)) / 2 ** 24)
    c = 0x3F800001
    assert m.fma(a, b, c) == 0x3F800001
    double = m.to_float(a) * m.to_float(b) + m.to_float(c)
    assert m.from_float(double) == 0x3F800002


def test_fma_cancellation_and_zero_signs():
    assert m.fma(bits(1), bits(2), bits(-2)) == 0
    assert m.fma(bits(-1), bits(2), bits(2)) == 0
    assert m.fma(NEGATIVE_ZERO, bits(1), NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert m.fma(NEGATIVE_ZERO, bits(-1), NEGATIVE_ZERO) == 0
    assert m.fma(0, bits(1), NEGATIVE_ZERO) == 0
    assert m.fma(bits(-3), 0, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert m.fma_paired(bits(1), bits(2), bits(2)) == (bits(4), 0)

    # (1 + 2^-23)(1 - 2^-24) - 1 leaves 2^-24 - 2^-47 exactly
    a = bits(1 + Fraction(1, 2 ** 23))
    b = bits(1 - Fraction(1, 2 ** 24))
    assert m.fma(a, b, bits(-1)) == bits(Fraction(1, 2 ** 24) - Fraction(1, 2 ** 47))


def test_fma_flushes_inputs():
    assert m.fma(0x00000001, power(127), 0) == 0
    assert m.fma(0x80000001, bits(1), NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert m.fma(bits(3), bits(5), 0x007FFFFF) == bits(15)
    assert m.fma(POSITIVE_INF, 0x00000001, bits(1)) == m.QNAN
    assert m.fma(bits(2), bits(3), 0x807FFFFF) == bits(6)


def test_fma_flushes_before_rounding():
    # 2^-126 - 2^-151 rounds to 2^-126 but is flushed on its exact value
    assert m.fma(power(-75), bits(-Fraction(1, 2 ** 76)), SMALLEST) == 0
    assert m.fma(power(-75), power(-76), SMALLEST | 0x80000000) == NEGATIVE_ZERO
    assert m.fma(power(-63), power(-63), 0) == SMALLEST
    assert m.fma(power(-64), power(-63), 0) == 0
    assert m.fma(bits(-Fraction(1, 2 ** 64)), power(-63), 0) == NEGATIVE_ZERO


def test_fma_overflow():
    assert m.fma(power(127), bits(2), 0) == POSITIVE_INF
    assert m.fma(power(127), bits(-2), 0) == NEGATIVE_INF
    assert m.fma(LARGEST, bits(1), LARGEST) == POSITIVE_INF
    assert m.fma(power(103), bits(1), LARGEST) == POSITIVE_INF
    assert m.fma(power(102), bits(1), LARGEST) == LARGEST
    assert m.fma(power(103), bits(-1), LARGEST | 0x80000000) == NEGATIVE_INF


def test_fma_nan_and_infinity():
    assert m.fma(0x7F800001, bits(1), bits(1)) == m.QNAN
    assert m.fma(bits(1), 0xFFC12345, bits(1)) == m.QNAN
    assert m.fma(bits(1), bits(1), 0x7FFFFFFF) == m.QNAN
    assert m.fma(POSITIVE_INF, 0, bits(1)) == m.QNAN
    assert m.fma(NEGATIVE_ZERO, NEGATIVE_INF, POSITIVE_INF) == m.QNAN
    assert m.fma(POSITIVE_INF, bits(1), NEGATIVE_INF) == m.QNAN
    assert m.fma(POSITIVE_INF, bits(-1), NEGATIVE_INF) == NEGATIVE_INF
    assert m.fma(POSITIVE_INF, bits(2), bits(5)) == POSITIVE_INF
    assert m.fma(NEGATIVE_INF, bits(-2), LARGEST) == POSITIVE_INF
    assert m.fma(bits(1), bits(2), NEGATIVE_INF) == NEGATIVE_INF
    assert m.fma_paired(POSITIVE_INF, bits(1), POSITIVE_INF) == (POSITIVE_INF, m.QNAN)


def test_fma_against_fraction_reference():
    rng = random.Random(11)
    for _ in range(20000):
        a, b = random_word(rng), random_word(rng)
        if rng.random() < 0.5:
            # addend close to the product, for cancellation
            c = m.fma(a, b, 0) ^ rng.choice((0, 0x80000000))
            c = (c + rng.randint(-40, 40)) & 0xFFFFFFFF if rng.random() < 0.7 else c
        else:
            c = random_word(rng)
        assert m.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_fma_against_float64():
    # Where the double sum is exact, one narrowing to binary32 is the single rounding
    rng = random.Random(12)
    checked = 0
    while checked < 5000:
        a = (rng.randrange(2) << 31) | (rng.randint(100, 150) << 23) | rng.randrange(1 << 23)
        b = (rng.randrange(2) << 31) | (rng.randint(100, 150) << 23) | rng.randrange(1 << 23)
        c = (rng.randrange(2) << 31) | (rng.randint(60, 170) << 23) | rng.randrange(1 << 23)
        fa, fb, fc = m.to_float(a), m.to_float(b), m.to_float(c)
        double = fa * fb + fc
        if Fraction(double) != Fraction(fa) * Fraction(fb) + Fraction(fc):
            continue
        if double != 0.0 and abs(double) < 2.0 ** -126:
            expected = 0x80000000 if double < 0 else 0
        elif numpy is not None:
            with numpy.errstate(over='ignore'):
                expected = int(numpy.float32(double).view(numpy.uint32))
        else:
            expected = m.from_float(double)
        assert m.fma(a, b, c) == expected, (hex(a), hex(b), hex(c))
        checked += 1


# ----------------------------------------------------------------------------
# Reciprocal seed
# ----------------------------------------------------------------------------

def test_seed_table_matches_printed_table():
    assert m.SEED_TABLE == PRINTED_SEED_TABLE


def test_seed_special_values():
    assert m.seed(bits(1)) == 0x3F7E0000
    assert m.seed(bits(-1)) == 0xBF7E0000
    assert m.seed(bits(9)) == bits(Fraction(113, 1024))
    assert m.seed(0) == POSITIVE_INF
    assert m.seed(NEGATIVE_ZERO) == NEGATIVE_INF
    assert m.seed(0x00000001) == POSITIVE_INF
    assert m.seed(0x80400000) == NEGATIVE_INF
    assert m.seed(POSITIVE_INF) == 0
    assert m.seed(NEGATIVE_INF) == NEGATIVE_ZERO
    assert m.seed(0x7F800001) == m.QNAN
    assert m.seed(0xFFC00000) == m.QNAN
    assert m.seed(253 << 23) == 0
    assert m.seed(0x80000000 | (254 << 23) | 0x7FFFFF) == NEGATIVE_ZERO
    assert m.seed(252 << 23) == (1 << 23) | (252 << 15)
    assert m.seed((1 << 23) | 0x7FFFFF) == (252 << 23) | (1 << 15)


def test_newton_reciprocal_accuracy():
    worst = 0.0
    for fraction in range(0, 1 << 23, 509):
        z = (127 << 23) | fraction
        s0 = m.seed(z)
        error = m.fma(z ^ 0x80000000, s0, m.ONE_BITS)
        reciprocal = m.fma(s0, error, s0)
        worst = max(worst, abs(1.0 - m.to_float(z) * m.to_float(reciprocal)))
    assert worst < 2.0 ** -13


# ----------------------------------------------------------------------------
# Lane program
# ----------------------------------------------------------------------------

def test_program_is_hazard_free():
    assert len(m.PROGRAM) == 32
    assert m.check_program() == []


def test_hazard_check_reports_swapped_operations():
    # op 7 moved up reads w12 straight after op 5 writes it
    swapped = list(m.PROGRAM)
    swapped[6], swapped[7] = swapped[7], swapped[6]
    problems = m.check_program(swapped)
    assert 'op 6 reads w12, the result of op 5' in problems

    # op 3 moved ahead of op 1 reads w12 before anything writes it
    swapped = list(m.PROGRAM)
    swapped[1], swapped[3] = swapped[3], swapped[1]
    problems = m.check_program(swapped)
    assert 'op 1 reads w12 before it is written' in problems

    # a last operation that lands in the next record
    changed = list(m.PROGRAM)
    changed[31] = changed[31]._replace(dest=(5,))
    assert 'op 31 writes record word w5 after the next load' in m.check_program(changed)


def test_program_matches_specification_table():
    if not SPECIFICATION.exists():
        return
    rows = []
    for line in SPECIFICATION.read_text().splitlines():
        fields = [f.strip().replace('``', '') for f in line.split('  ') if f.strip()]
        if len(fields) == 4 and fields[0].isdigit() and fields[1].startswith('w'):
            rows.append(fields)
    assert len(rows) == 32
    for operation, (number, dest, text, result) in zip(m.PROGRAM, rows):
        assert int(number) == operation.number
        assert dest == ', '.join(f'w{d}' for d in operation.dest), number
        assert text == m.format_operation(operation), number
        assert result == operation.result, number


def test_program_on_identity_transform():
    # Unit box at z = 10, s = 24, d = 1 - 0.25 s / z
    record = identity_record()
    terms = [m.from_float(v) for v in (0, 0, 0, 1, 1, 1, 24, 1.0, -0.25, 1, 100)]
    results = m.run_program(record, terms)

    # seed(9) = 113/1024, Newton error 29/4096 against 1 + 2^-12, 1/9 ~ 466125/2^22,
    # qn = 1398375/2^19
    qn = Fraction(1398375, 2 ** 19)
    assert m.run_program(record, terms)['words'][10] == bits(qn)
    assert results['zmax'] == bits(11)
    assert results['zmin'] == bits(9)
    assert results['ulo'] == bits(24 - qn)
    assert results['uhi'] == bits(24 + qn)
    assert results['vlo'] == bits(16 - qn)
    assert results['vhi'] == bits(16 + qn)
    assert results['d'] == bits(1 - qn / 4)

    words = results['words']
    assert words[0] == bits(1) and words[1] == bits(-1)
    assert words[4] == bits(1) and words[5] == bits(-1)
    assert words[7] == 0 and words[13] == bits(1) and words[14] == bits(1)

    # the far factor s / zmax from seed(11) = 185/2048, error 13/2048
    qf = 24 * (Fraction(185, 2048) + Fraction(185, 2048) * Fraction(13, 2048))
    assert words[11] == bits(qf)


def test_program_uses_far_factor_on_the_near_side():
    # box left of the axis, so its right edge takes s / zmax
    record = identity_record(x=-5.0)
    terms = [m.from_float(v) for v in (0, 0, 0, 1, 1, 1, 24, 1.0, -0.25, 1, 100)]
    results = m.run_program(record, terms)
    words = results['words']
    assert results['uhi'] == m.fma(bits(-4), words[11], bits(24))
    assert results['ulo'] == m.fma(bits(-6), words[10], bits(24))


def test_program_against_float64():
    rng = random.Random(13)
    for _ in range(300):
        camera = m.random_camera(rng)
        extent = [rng.uniform(0.1, 5.0) for _ in range(3)]
        centre = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        terms = m.header_terms(centre, extent, camera)
        record = m.random_instance(rng, 'visible', terms, camera)
        results = m.run_program(record, terms)

        matrix = [[m.to_float(record[4 * k + j]) for j in range(4)] for k in range(3)]
        ce = [m.to_float(t) for t in terms[0:6]]
        view = [sum(matrix[k][j] * ce[j] for j in range(3)) + matrix[k][3] for k in range(3)]
        half = [sum(abs(matrix[k][j]) * ce[3 + j] for j in range(3)) for k in range(3)]
        zmin, zmax = view[2] - half[2], view[2] + half[2]
        scale = m.to_float(terms[6])
        assert math.isclose(m.to_float(results['zmin']), zmin, rel_tol=1e-5, abs_tol=1e-5)
        assert math.isclose(m.to_float(results['zmax']), zmax, rel_tol=1e-5, abs_tol=1e-5)

        xlo, xhi = view[0] - half[0], view[0] + half[0]
        ulo = 24 + scale * xlo / (zmin if xlo < 0 else zmax)
        uhi = 24 + scale * xhi / (zmax if xhi < 0 else zmin)
        assert abs(m.to_float(results['ulo']) - ulo) < 0.01 * max(1.0, abs(ulo - 24))
        assert abs(m.to_float(results['uhi']) - uhi) < 0.01 * max(1.0, abs(uhi - 24))
        d = m.to_float(terms[7]) + m.to_float(terms[8]) * scale / zmin
        assert abs(m.to_float(results['d']) - d) < 1e-3


# ----------------------------------------------------------------------------
# Cull rules
# ----------------------------------------------------------------------------

def test_texel_floor_and_depth_code():
    assert m.texel_floor(NEGATIVE_INF) == -2
    assert m.texel_floor(POSITIVE_INF) == 64
    assert m.texel_floor(bits(100.5)) == 64
    assert m.texel_floor(bits(-5)) == -2
    assert m.texel_floor(bits(-0.5)) == -1
    assert m.texel_floor(NEGATIVE_ZERO) == 0
    assert m.texel_floor(bits(3.75)) == 3
    assert m.texel_floor(bits(64)) == 64

    assert m.depth_code(0) == 0
    assert m.depth_code(NEGATIVE_ZERO) == 0
    assert m.depth_code(bits(-0.5)) == 0
    assert m.depth_code(NEGATIVE_INF) == 0
    assert m.depth_code(bits(0.5)) == 32768
    assert m.depth_code(0x3F7FFFFF) == 65535
    assert m.depth_code(bits(1)) == 65535
    assert m.depth_code(POSITIVE_INF) == 65535
    assert m.depth_code(bits(Fraction(1, 65536))) == 1
    assert m.depth_code(bits(Fraction(1, 65536)) - 1) == 0


def outcome(settings=None, pyramid=None, near=1.0, **results):
    settings = settings or m.Settings()
    return m.verdict(results_from(**results), terms_from(near=near), settings, pyramid)


def test_verdict_rule_1_cull_disable():
    settings = m.Settings(cull_disable=True)
    assert outcome(settings, zmax=0.5, zmin=0.2) == (True, 'cull_disable')
    assert outcome(settings, d=m.QNAN) == (True, 'cull_disable')


def test_verdict_rule_2_nan():
    for name in m.RESULT_WORDS:
        results = dict(zmin=500.0)
        results[name] = 0xFFC00000
        assert outcome(**results) == (True, 'nan'), name


def test_verdict_rule_3_near_plane():
    assert outcome(zmax=0.9, zmin=0.5) == (False, 'behind_near')
    assert outcome(zmax=1.5, zmin=0.5) == (True, 'near_plane')
    assert outcome(zmax=1.0, zmin=0.5) == (True, 'near_plane')
    assert outcome(m.Settings(frustum_enable=False), zmax=0.9, zmin=0.5) == (True, 'near_plane')

    # crossing boxes skip the Hi-Z test
    assert outcome(pyramid=flat_pyramid(0), zmax=1.5, zmin=0.5, d=0.9) == (True, 'near_plane')

    # -0 equals +0
    assert outcome(near=0.0, zmax=1.0, zmin=NEGATIVE_ZERO) == (True, 'visible')


def test_verdict_rule_4_far_plane():
    assert outcome(zmax=120.0, zmin=100.5) == (False, 'beyond_far')
    assert outcome(zmax=120.0, zmin=100.0) == (True, 'visible')
    assert outcome(m.Settings(frustum_enable=False), zmax=120.0, zmin=100.5) == (True, 'visible')


def test_verdict_rule_5_viewport():
    culled = (False, 'outside_viewport')
    visible = (True, 'visible')
    cases = (
        (dict(uhi=-1.5), culled),
        (dict(uhi=-1.0), visible),
        (dict(uhi=NEGATIVE_INF, ulo=NEGATIVE_INF), culled),
        (dict(ulo=49.0, uhi=50.0), culled),
        (dict(ulo=48.99, uhi=50.0), visible),
        (dict(vhi=-1.01), culled),
        (dict(vhi=-1.0), visible),
        (dict(vlo=33.0, vhi=34.0), culled),
        (dict(vlo=32.5, vhi=34.0), visible),
        (dict(ulo=POSITIVE_INF, uhi=POSITIVE_INF), culled),
    )
    for change, expected in cases:
        assert outcome(**change) == expected, change
    assert outcome(m.Settings(frustum_enable=False), flat_pyramid(0), uhi=-1.5) == visible


def test_verdict_rule_6_hiz():
    code = m.depth_code(bits(0.5))
    assert outcome(pyramid=flat_pyramid(code - 1), d=0.5) == (False, 'hiz')
    assert outcome(pyramid=flat_pyramid(code), d=0.5) == (True, 'visible')
    assert outcome(pyramid=None, d=0.5) == (True, 'visible')
    assert outcome(m.Settings(hiz_enable=False), flat_pyramid(0), d=0.5) == (True, 'visible')
    assert outcome(m.Settings(depth_bias=1), flat_pyramid(code - 1), d=0.5) == (True, 'visible')

    # the bias sum does not wrap
    assert outcome(m.Settings(depth_bias=0xFFFF), flat_pyramid(0xFFFF), d=1.0) == (True, 'visible')
    assert outcome(m.Settings(depth_bias=0xFFFF), flat_pyramid(0), d=1.0) == (True, 'visible')
    assert outcome(m.Settings(depth_bias=0xFFFE), flat_pyramid(0), d=1.0) == (False, 'hiz')

    # a rectangle too wide for every level passes
    assert outcome(pyramid=flat_pyramid(0), ulo=-10.0, uhi=60.0, d=0.9) == (True, 'visible')


def test_hiz_footprint_levels():
    assert m.hiz_footprint((10, 11, 4, 5)) == (0, 10, 4)
    assert m.hiz_footprint((8, 11, 4, 5)) == (1, 4, 2)
    assert m.hiz_footprint((9, 12, 4, 5)) == (2, 2, 1)
    assert m.hiz_footprint((47, 49, 31, 33)) == (0, 46, 30)
    assert m.hiz_footprint((-3, 0, -3, 0)) == (0, 0, 0)
    assert m.hiz_footprint((32, 65, 16, 31)) == (3, 4, 2)
    assert m.hiz_footprint((32, 65, 0, 31)) is None
    assert m.hiz_footprint((16, 47, 0, 3)) is None
    assert m.hiz_footprint((48, 50, 4, 5)) is None
    assert m.hiz_footprint((10, 11, -3, -1)) is None


def test_hiz_reads_the_footprint_texels():
    # widened rectangle 16..23 x 4..11 selects level 2 at texel (4, 1)
    results = results_from(ulo=17.5, uhi=22.5, vlo=5.5, vhi=10.25, d=0.5)
    code = m.depth_code(results['d'])
    assert m.hiz_footprint(m.widened_rectangle(results)) == (2, 4, 1)

    levels = [[[0xFFFF] * width for _ in range(height)] for width, height, _, _ in m.LEVELS]
    for i in (0, 1):
        for j in (0, 1):
            levels[2][1 + j][4 + i] = code - 1
    pyramid = m.Pyramid.from_levels(levels)
    assert m.verdict(results, terms_from(), m.Settings(), pyramid) == (False, 'hiz')

    levels[2][2][5] = code
    pyramid = m.Pyramid.from_levels(levels)
    assert m.verdict(results, terms_from(), m.Settings(), pyramid) == (True, 'visible')


# ----------------------------------------------------------------------------
# Nearest depth against the exact geometry
# ----------------------------------------------------------------------------

# The case of specification section 13.1. A cube of half-size 1/64 on the
# axis with its near face at z = 1.01562727, near 1.0, far 2.0 and s 32, has
# an exact nearest depth of 2016.78 codes and lies in front of texels at 2017.
EXAMPLE_TERMS = (
    0x00000000, 0x00000000, 0x00000000, 0x3C800000,
    0x3C800000, 0x3C800000, 0x42000000, 0x40000000,
    0xBD800000, 0x3F800000, 0x40000000,
)
EXAMPLE_RECORD = (
    0x3F800000, 0x00000000, 0x00000000, 0x00000000,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x00000000, 0x00000000, 0x3F800000, 0x3F840013,
)
EXAMPLE_TEXEL = 0x07E1

# A box of half-size 1/64 on a mesh stored in world coordinates, 6,839 units
# along z from its origin, seen by a view turned about y from 6,838 units along
# z, with near 1.0, far 2.0 and s 32. Its exact nearest depth is 1,981.77 codes
# and lies in front of texels at 1,982.
WORLD_TERMS = (
    0x3F546C44, 0x00000000, 0x45D5B893, 0x3C800000,
    0x3C800000, 0x3C800000, 0x42000000, 0x40000000,
    0xBD800000, 0x3F800000, 0x40000000,
)
WORLD_RECORD = (
    0x3F19999A, 0x00000000, 0xBF4CCCCD, 0x45AAF614,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x3F4CCCCD, 0x00000000, 0x3F19999A, 0xC580388F,
)
WORLD_TEXEL = 0x07BE

# Depths near 1e-35, with near 2^-116 and far 2^-115. The lanes flush the
# depth extent |m22| ez, which lies just below 2^-126, so their zmin is the
# centre's. The exact nearest depth is 1,937.02 codes.
FLUSH_TERMS = (
    0x00000000, 0x00000000, 0x00000000, 0x03800000,
    0x03800000, 0x0A000000, 0x42000000, 0x40000000,
    0x83800000, 0x05800000, 0x06000000,
)
FLUSH_RECORD = (
    0x3F800000, 0x00000000, 0x00000000, 0x00000000,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x00000000, 0x00000000, 0x35800000, 0x0581FB85,
)
FLUSH_TEXEL = 0x0792

# A box flat in x and z, its centre below 2^-108, under a view turned about y
# whose x and z columns scale by about 2^125. Widened by their step alone,
# ex and ez would be subnormal. The exact nearest depth is 72.95 codes.
FLAT_TERMS = (
    0x068A10EF, 0x00000000, 0x08A62228, 0x00000000,
    0x3C800000, 0x00000000, 0x42000000, 0x40000000,
    0xBD800000, 0x3F800000, 0x40000000,
)
FLAT_RECORD = (
    0x7DFF6CCC, 0x00000000, 0xFC09308F, 0x44213828,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x7C09308F, 0x00000000, 0x7DFF6CCC, 0xC726559B,
)
FLAT_TEXEL = 0x0049

# A box flat in z with ez = -0, 100 units along z from its origin, with near
# 1.0, far 2.0 and s 32. The exact nearest depth is 1,981.58 codes.
SIGNED_ZERO_TERMS = (
    0x00000000, 0x00000000, 0x42C80000, 0x3C800000,
    0x3C800000, 0x80000000, 0x42000000, 0x40000000,
    0xBD800000, 0x3F800000, 0x40000000,
)
SIGNED_ZERO_RECORD = (
    0x3F800000, 0x00000000, 0x00000000, 0x00000000,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x00000000, 0x00000000, 0x3F800000, 0xC2C5F824,
)
SIGNED_ZERO_TEXEL = 0x07BE

# Two boxes on the view axis with near 2^126 and far 2^127 at s 32, and with
# near 1.5 x 2^106 and far 3 x 2^106 at s 2^-20. The seed of the first zmin
# is zero, and the second's s / zmin lies below 2^-126, so qn is zero in
# both. The exact nearest depth is 1,981.51 and 1,981.50 codes.
RECIPROCAL_TERMS = (
    0x00000000, 0x00000000, 0x00000000, 0x7B800000,
    0x7B800000, 0x7B800000, 0x42000000, 0x40000000,
    0xFC800000, 0x7E800000, 0x7F000000,
)
RECIPROCAL_RECORD = (
    0x3F800000, 0x00000000, 0x00000000, 0x00000000,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x00000000, 0x00000000, 0x3F800000, 0x7E83F6FB,
)
FACTOR_TERMS = (
    0x00000000, 0x00000000, 0x00000000, 0x71C00000,
    0x71C00000, 0x71C00000, 0x35800000, 0x40000000,
    0xFF400000, 0x74C00000, 0x75400000,
)
FACTOR_RECORD = (
    0x3F800000, 0x00000000, 0x00000000, 0x00000000,
    0x00000000, 0x3F800000, 0x00000000, 0x00000000,
    0x00000000, 0x00000000, 0x3F800000, 0x74C5F278,
)
LARGE_TEXEL = 0x07BE

RECIPROCAL_LOW  = Fraction(17, 100000)
RECIPROCAL_HIGH = Fraction(25, 100000)
TERM_LIMIT      = 50
FAR_RATIOS      = (1.25, 1.5, 2.0, 3.0, 4.0, 6.0, 10.0, 100.0, 1000.0)
LARGER_BIASES   = (6, 16, 255, 4096, 65535)


def exact_view_z(record, terms):
    # zmin and the terms that form it, on the words as sent
    t = [Fraction(m.to_float(m.flush(x))) for x in terms]
    r = [Fraction(m.to_float(m.flush(x))) for x in record]
    centre = [r[8 + k] * t[k] for k in range(3)]
    extent = [abs(r[8 + k]) * t[3 + k] for k in range(3)]
    zmin = sum(centre) + r[11] - sum(extent)
    return zmin, [r[11]] + centre + extent


def exact_nearest_depth(record, terms):
    # d = A + Bs s / zmin without the lanes' reciprocal
    t = [Fraction(m.to_float(m.flush(x))) for x in terms]
    return t[7] + t[8] * t[6] / exact_view_z(record, terms)[0]


def exact_code(depth):
    return min(max(math.floor(65536 * depth), 0), 0xFFFF)


def bounded_reciprocal(z):
    # Operations 0 to 13 on a point at depth z leave the lanes' 1 / zmin in w10
    record = [m.ONE_BITS, 0, 0, 0, 0, m.ONE_BITS, 0, 0, 0, 0, m.ONE_BITS, z]
    terms = [0] * 6 + terms_from()[6:]
    return m.run_program(record, terms, m.PROGRAM[:14])['words'][10]


def random_camera(rng, ratio):
    near = m._f32(math.exp(rng.uniform(math.log(0.05), math.log(20.0))))
    scale = rng.choice((32.0, 32.0, 24.0, 60.0, m._f32(rng.uniform(16.0, 64.0))))
    return scale, near, m._f32(near * ratio)


def near_faces(rng, near, far, count):
    # from the near plane to 1.7 near, and short of a far plane closer than that
    top = min(1.7, 0.999 * far / near) - 1
    return [m._f32(near * (1 + top * (k + rng.random()) / count)) for k in range(count)] + [near]


def deep_faces(rng, near, far, count):
    # spread over depths 0 to 0.99
    return [m._f32(m._z_at_depth(0.99 * (k + rng.random()) / count, near, far))
            for k in range(count)]


def axis_box(camera, face, half, depth):
    terms = m.header_terms([0.0, 0.0, 0.0], [half, half, depth], camera)
    record = identity_record(z=face + depth)
    return record, terms


def origin_offset(rng, linear, reach):
    # object-space centre in a random direction, its view-space image reach long
    while True:
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        image = [sum(linear[k][j] * direction[j] for j in range(3)) for k in range(3)]
        length = math.sqrt(sum(x * x for x in image))
        if length > 1e-3:
            return [m._f32(reach * x / length) for x in direction]


def placed_record(linear, centre, target):
    # the transform rows, with m03 to m23 putting the centre at the target
    record = []
    for k in range(3):
        record += [m.from_float(x) for x in linear[k]]
        record.append(m.from_float(target[k] - sum(linear[k][j] * centre[j] for j in range(3))))
    return record


def rotated_box(rng, camera, face, distance=None):
    # A scaled rotation with the box placed on screen, its centre words up to
    # 40 times zmin for cancellation. Draws outside the term limit are redrawn.
    # Given a distance, the object's origin lies that many near-face depths
    # from the box instead, with no limit on the terms.
    scale, near, far = camera
    while True:
        linear = m._random_linear(rng)
        extent = [m._f32(face * rng.uniform(0.002, 0.03) * 32 / scale) for _ in range(3)]
        if distance is None:
            reach = rng.choice((0.1, 1.0, 40.0))
            centre = [m._f32(face * reach * rng.uniform(-1.0, 1.0) / max(abs(linear[2][j]), 0.05))
                      for j in range(3)]
        else:
            centre = origin_offset(rng, linear, face * distance)

        view_extent = sum(abs(linear[2][j]) * extent[j] for j in range(3))
        target = ((rng.uniform(6.0, 42.0) - 24.0) * face / scale,
                  (rng.uniform(6.0, 26.0) - 16.0) * face / scale,
                  face + view_extent)
        record = placed_record(linear, centre, target)
        terms = m.header_terms(centre, extent, camera)

        zmin, parts = exact_view_z(record, terms)
        if distance is not None and near <= zmin < far:
            return record, terms
        if distance is None and zmin >= near and all(abs(part) < TERM_LIMIT * zmin for part in parts):
            return record, terms


def flat_box(rng, camera, column):
    # A box flat in x and z, its centre words below 2^-108, under a view
    # turned about y whose x and z columns scale by the column factor
    scale, near, far = camera
    angle = rng.uniform(-math.pi, math.pi)
    cos, sin = column * math.cos(angle), column * math.sin(angle)
    linear = [[m._f32(cos), 0.0, m._f32(-sin)], [0.0, 1.0, 0.0], [m._f32(sin), 0.0, m._f32(cos)]]
    while True:
        face = m._f32(near * rng.uniform(1.0, min(1.7, 0.999 * far / near)))
        centre = [m._f32(rng.uniform(-1.0, 1.0) * 2.0 ** -rng.uniform(108.0, 122.0)), 0.0,
                  m._f32(rng.uniform(-1.0, 1.0) * 2.0 ** -rng.uniform(108.0, 122.0))]
        extent = [0.0, m._f32(face * rng.uniform(0.002, 0.03) * 32 / scale), 0.0]
        target = ((rng.uniform(6.0, 42.0) - 24.0) * face / scale,
                  (rng.uniform(6.0, 26.0) - 16.0) * face / scale,
                  face)
        record = placed_record(linear, centre, target)
        terms = m.header_terms(centre, extent, camera)
        if near <= exact_view_z(record, terms)[0] < far:
            return record, terms


def words_text(words):
    return ' '.join(f'{x:08X}' for x in words)


def check_nearest_depth(record, terms, tally, biases=range(6), through_table=False):
    # The lanes read the header words as sent, or as the draw table stores them
    # with widened extents, and then the verdict is taken on the whole block path.
    draw = m.Draw(0, 1, False, terms, [record])
    results = m.run_program(record, m.table_terms(terms) if through_table else terms)
    exact = exact_nearest_depth(record, terms)
    lane = m.depth_code(results['d'])
    case = f'D {lane}, exact {float(65536 * exact):.2f}, terms {words_text(terms)}, record {words_text(record)}'
    # D is bounded where the Hi-Z test can read it
    near = m.to_float(terms[m.TERM_INDEX['near']])
    if m.to_float(results['zmin']) >= near and m.depth_bounded(results):
        assert lane <= exact_code(exact), case

    pyramid = flat_pyramid(min(max(math.ceil(65536 * exact), 0), 0xFFFF))
    for bias in biases:
        settings = m.Settings(depth_bias=bias)
        if through_table:
            [(visible, reason)] = m.draw_verdicts(draw, settings, pyramid)
        else:
            visible, reason = m.verdict(results, terms, settings, pyramid)
        assert visible, f'{reason} at depth bias {bias}: {case}'
    tested = reason == 'visible' and m.hiz_footprint(m.widened_rectangle(results)) is not None
    tally[tested] = tally.get(tested, 0) + 1


def depth_bias_case_lines(tag=0):
    terms, record, texel = list(EXAMPLE_TERMS), list(EXAMPLE_RECORD), EXAMPLE_TEXEL
    draw = m.Draw(tag, 1, False, terms, [record])
    results = m.run_program(record, terms)
    level, xb, yb = m.hiz_footprint(m.widened_rectangle(results))
    pyramid = flat_pyramid(texel)
    exact = exact_nearest_depth(record, terms)

    lines = ['header terms  ' + words_text(terms), 'record        ' + words_text(record)]
    for number, beat in enumerate(draw.header_beats() + draw.record_beats(0)):
        lines.append(f'in_data {number}     {beat:032X}')
    lines.append(f'hz_data       {pyramid.beats()[0][0]:016X} on all 512 beats, hz_last on beat 511')
    lines.append(f'footprint     level {level}, texels ({xb}..{xb + 1}, {yb}..{yb + 1}), each {texel}')
    lines.append(f'depth         exact {float(65536 * exact):.4f} codes, lane D {m.depth_code(results["d"])}')
    for bias in (0, 5):
        stream = m.survivor_stream([draw], m.Settings(depth_bias=bias), pyramid)
        lines.append(f'depth_bias {bias}  surv_data ' + words_text(stream))
    return lines


def test_bounded_reciprocal_is_an_upper_bound():
    # both ends of every seed interval, then a sample of mantissas and exponents
    words = [(127 << 23) | (i << 17) | end for i in range(64) for end in (0, 0x1FFFF)]
    rng = random.Random(41)
    words += [(rng.randint(100, 160) << 23) | rng.randrange(1 << 23) for _ in range(3000)]
    for z in words:
        error = Fraction(m.to_float(bounded_reciprocal(z))) * Fraction(m.to_float(z)) - 1
        assert RECIPROCAL_LOW <= error <= RECIPROCAL_HIGH, (f'{z:08X}', float(error))


def test_culled_instances_hold_to_the_exact_depth():
    rng = random.Random(42)
    ratios = list(FAR_RATIOS) + [math.exp(rng.uniform(math.log(1.25), math.log(1000.0)))
                                 for _ in range(27)]
    tally = {}
    for ratio in ratios:
        for _ in range(2):
            camera = random_camera(rng, ratio)
            _, near, far = camera
            for face in near_faces(rng, near, far, 24):
                half = m._f32(near * rng.choice((1 / 64, 1 / 32, 0.1)))
                depth = rng.choice((half, half, m._f32(face * rng.uniform(1.0, 45.0))))
                check_nearest_depth(*axis_box(camera, face, half, depth), tally)
            for face in near_faces(rng, near, far, 24):
                check_nearest_depth(*rotated_box(rng, camera, face), tally)

    # the fault's own family, near 1, far 2 and s 32, near faces 1/4096 apart
    camera = (32.0, 1.0, 2.0)
    for k in range(2867):
        check_nearest_depth(*axis_box(camera, 1 + k / 4096, 1 / 64, 1 / 64), tally)
    assert tally.get(True, 0) >= 0.9 * sum(tally.values()), tally


def test_example_kept_at_the_reset_bias():
    terms, record = list(EXAMPLE_TERMS), list(EXAMPLE_RECORD)
    exact = 65536 * exact_nearest_depth(record, terms)
    assert abs(exact - Fraction(201678, 100)) < Fraction(1, 100)
    assert m.depth_code(m.run_program(record, terms)['d']) == 1994

    draw = m.Draw(0, 1, False, terms, [record])
    pyramid = flat_pyramid(EXAMPLE_TEXEL)
    for bias in (0, 5):
        assert m.draw_verdicts(draw, m.Settings(depth_bias=bias), pyramid) == [(True, 'visible')]


def test_boxes_far_from_their_origin_hold_to_the_exact_depth():
    # origins 10 to 100,000 near-face depths from the box, log-uniform
    rng = random.Random(43)
    ratios = list(FAR_RATIOS) + [math.exp(rng.uniform(math.log(1.25), math.log(1000.0)))
                                 for _ in range(27)]
    tally = {}
    for ratio in ratios:
        for _ in range(3):
            camera = random_camera(rng, ratio)
            _, near, far = camera
            for face in near_faces(rng, near, far, 24) + deep_faces(rng, near, far, 24):
                distance = math.exp(rng.uniform(math.log(10.0), math.log(100000.0)))
                biases = (5, rng.choice(LARGER_BIASES))
                check_nearest_depth(*rotated_box(rng, camera, face, distance), tally, biases, True)
    assert tally.get(True, 0) >= 0.75 * sum(tally.values()), tally


def check_example_kept(terms, record, texel, code):
    # kept at the reset bias against texels one code behind the exact depth
    terms, record = list(terms), list(record)
    exact = 65536 * exact_nearest_depth(record, terms)
    assert abs(exact - code) < Fraction(1, 100)
    assert exact < texel

    draw = m.Draw(0, 1, False, terms, [record])
    settings = m.Settings(depth_bias=5)
    pyramid = flat_pyramid(texel)
    verdicts = m.draw_verdicts(draw, settings, pyramid)
    assert verdicts[0][0]
    assert m.survivor_stream([draw], settings, pyramid) == [m.id_beat(0, 0), m.end_beat(0, 1)]
    return verdicts


def test_world_coordinate_example_kept_at_the_reset_bias():
    verdicts = check_example_kept(WORLD_TERMS, WORLD_RECORD, WORLD_TEXEL, Fraction(198177, 100))
    assert verdicts == [(True, 'visible')]
    assert m.depth_code(m.run_program(list(WORLD_RECORD), m.table_terms(list(WORLD_TERMS)))['d']) <= 1981


def test_flushed_depth_extent_example_kept_at_the_reset_bias():
    check_example_kept(FLUSH_TERMS, FLUSH_RECORD, FLUSH_TEXEL, Fraction(193702, 100))


def test_flat_box_example_kept_at_the_reset_bias():
    check_example_kept(FLAT_TERMS, FLAT_RECORD, FLAT_TEXEL, Fraction(7295, 100))
    stored = m.table_terms(list(FLAT_TERMS))
    assert stored[3] == stored[5] == 0x00800000


def test_negative_zero_extent_example_kept_at_the_reset_bias():
    check_example_kept(SIGNED_ZERO_TERMS, SIGNED_ZERO_RECORD, SIGNED_ZERO_TEXEL, Fraction(198158, 100))
    assert m.table_terms(list(SIGNED_ZERO_TERMS))[5] & m.SIGN == 0


def test_zero_reciprocal_example_kept_at_the_reset_bias():
    check_example_kept(RECIPROCAL_TERMS, RECIPROCAL_RECORD, LARGE_TEXEL, Fraction(198151, 100))
    assert m.run_program(list(RECIPROCAL_RECORD), m.table_terms(list(RECIPROCAL_TERMS)))['qn'] == 0


def test_flushed_near_factor_example_kept_at_the_reset_bias():
    check_example_kept(FACTOR_TERMS, FACTOR_RECORD, LARGE_TEXEL, Fraction(198150, 100))
    assert m.run_program(list(FACTOR_RECORD), m.table_terms(list(FACTOR_TERMS)))['qn'] == 0


def test_boxes_near_the_largest_normal_hold_to_the_exact_depth():
    # axis boxes with near planes from 2^110 to 2^126.5, and s down to where
    # Bs reaches 2^127.5, so that qn can be zero
    rng = random.Random(47)
    tally = {}
    for ratio in (1.25, 1.5, 2.0, 3.0, 4.0, 10.0):
        for _ in range(8):
            near = m._f32(2.0 ** rng.uniform(110.0, min(126.5, 127.9 - math.log2(ratio))))
            far = m._f32(near * ratio)
            lowest = math.log2(ratio / (ratio - 1) * near) - 127.5
            camera = (m._f32(2.0 ** rng.uniform(lowest, 6.0)), near, far)
            for face in near_faces(rng, near, far, 12):
                half = m._f32(near * rng.choice((1 / 64, 1 / 32, 0.1)))
                depth = rng.choice((half, m._f32(face * rng.uniform(0.01, 0.3))))
                check_nearest_depth(*axis_box(camera, face, half, depth), tally, (5,), True)


def test_boxes_near_the_smallest_normal_hold_to_the_exact_depth():
    # near planes from 3e-37 to 3e-36, where sums of operations 0 to 7 flush
    rng = random.Random(44)
    tally = {}
    for ratio in FAR_RATIOS:
        for _ in range(4):
            scale, _, _ = random_camera(rng, ratio)
            near = m._f32(math.exp(rng.uniform(math.log(3e-37), math.log(3e-36))))
            camera = (scale, near, m._f32(near * ratio))
            for face in near_faces(rng, near, camera[2], 8):
                check_nearest_depth(*rotated_box(rng, camera, face), tally, (5,), True)


def test_flat_boxes_under_large_columns_hold_to_the_exact_depth():
    # x and z columns scaled by 2^122 to 2^127
    rng = random.Random(45)
    tally = {}
    for ratio in FAR_RATIOS:
        for _ in range(12):
            camera = random_camera(rng, ratio)
            for _ in range(16):
                column = 2.0 ** rng.uniform(122.0, 127.0)
                check_nearest_depth(*flat_box(rng, camera, column), tally, (5,), True)


def test_negative_zero_extents_hold_to_the_exact_depth():
    # one to three half-extents of -0, origins 10 to 100,000 zmin away
    rng = random.Random(46)
    tally = {}
    for ratio in FAR_RATIOS:
        for _ in range(3):
            camera = random_camera(rng, ratio)
            _, near, far = camera
            for face in near_faces(rng, near, far, 12):
                while True:
                    distance = math.exp(rng.uniform(math.log(10.0), math.log(100000.0)))
                    record, terms = rotated_box(rng, camera, face, distance)
                    for k in rng.sample(range(3), rng.randint(1, 3)):
                        terms[3 + k] = NEGATIVE_ZERO
                    if near <= exact_view_z(record, terms)[0] < far:
                        break
                check_nearest_depth(record, terms, tally, (5,), True)
    assert tally.get(True, 0) >= 0.75 * sum(tally.values()), tally


# ----------------------------------------------------------------------------
# Hi-Z pyramid
# ----------------------------------------------------------------------------

def direct_bank_words(pyramid):
    banks = [[None] * m.BANK_WORDS for _ in range(4)]
    for level, (_, height, stored, _) in enumerate(m.LEVELS):
        for y in range(height):
            for x in range(stored):
                bank, word, upper = m.texel_address(level, x, y)
                previous = banks[bank][word] or 0
                value = pyramid.texel(level, x, y)
                if upper:
                    banks[bank][word] = (previous & 0xFFFF) | (value << 16)
                else:
                    banks[bank][word] = (previous & 0xFFFF0000) | value
    return banks


def test_pyramid_levels_are_maxima():
    pyramid = m.Pyramid.random(random.Random(21))
    for level in range(1, 4):
        width, height = m.LEVELS[level][0], m.LEVELS[level][1]
        for y in range(height):
            for x in range(width):
                below = [pyramid.texel(level - 1, 2 * x + i, 2 * y + j)
                         for i in (0, 1) for j in (0, 1)]
                assert pyramid.texel(level, x, y) == max(below)
    assert all(pyramid.texel(3, x, y) == 0xFFFF for x in (6, 7) for y in range(4))


def test_pyramid_beats():
    pyramid = m.Pyramid.random(random.Random(22))
    beats = pyramid.beats()
    assert len(beats) == 512
    assert [index for index, (_, last) in enumerate(beats) if last] == [511]
    assert m.BEAT_POSITIONS[384] == (1, 0, 0)
    assert m.BEAT_POSITIONS[480] == (2, 0, 0)
    assert m.BEAT_POSITIONS[504] == (3, 0, 0)
    assert beats[13][0] & 0xFFFF == pyramid.texel(0, 4, 1)
    assert beats[13][0] >> 48 == pyramid.texel(0, 7, 1)


def test_pyramid_round_trip():
    pyramid = m.Pyramid.random(random.Random(23))
    banks = pyramid.bank_words()
    assert banks == direct_bank_words(pyramid)
    for level, (_, height, stored, _) in enumerate(m.LEVELS):
        for y in range(height):
            for x in range(stored):
                assert m.bank_texel(banks, level, x, y) == pyramid.texel(level, x, y)
    assert m.Pyramid.from_bank_words(banks).levels == pyramid.levels


def test_footprint_reads_each_bank_once():
    for level, (width, height, _, _) in enumerate(m.LEVELS):
        for yb in range(height - 1):
            for xb in range(width - 1):
                banks = sorted(m.texel_address(level, xb + i, yb + j)[0]
                               for i in (0, 1) for j in (0, 1))
                assert banks == [0, 1, 2, 3]


def test_loader_valid_flag():
    pyramid = m.Pyramid.random(random.Random(24))
    beats = pyramid.beats()
    loader = m.HizLoader()
    for data, last in beats:
        loader.beat(data, last)
    assert loader.valid and loader.pyramid().levels == pyramid.levels

    # short load
    for data, _ in beats[:300]:
        loader.beat(data, False)
    loader.beat(beats[300][0], True)
    assert not loader.valid and loader.pyramid() is None

    # long load: beats past 511 are not written
    other = m.Pyramid.random(random.Random(25))
    for data, _ in other.beats():
        loader.beat(data, False)
    loader.beat(0, False)
    loader.beat(0, True)
    assert not loader.valid and m.Pyramid.from_bank_words(loader.banks).levels == other.levels

    # reset in mid-load, then a good load
    for data, _ in beats[:200]:
        loader.beat(data, False)
    loader.reset()
    for data, last in beats:
        loader.beat(data, last)
    assert loader.valid and loader.pyramid().levels == pyramid.levels


# ----------------------------------------------------------------------------
# Draws and survivor stream
# ----------------------------------------------------------------------------

def test_beat_layout():
    terms = [0x100 + i for i in range(11)]
    draw = m.Draw(tag=0xA5, count=1, bypass=False, terms=terms, records=[list(range(12))])
    header = draw.header_beats()
    assert header[0] == 0x103 << 96 | 0x102 << 64 | 0x101 << 32 | 0x100
    assert header[2] & 0xFFFFFFFF == 0x108
    assert header[2] >> 96 == 1 | 0xA5 << 17
    assert draw.record_beats(0)[1] == 7 << 96 | 6 << 64 | 5 << 32 | 4

    big = m.Draw(tag=3, count=65536, bypass=True, terms=terms)
    assert big.header_beats()[2] >> 96 == 0x80000000 | 3 << 17 | 1 << 16

    assert m.id_beat(0xA5, 0x1234) == 0x00A51234
    assert m.end_beat(0xA5, 65536) == 0x80000000 | 0xA5 << 17 | 0x10000
    assert m.end_beat(0, 0) == 0x80000000


def test_input_beats():
    terms = terms_from()
    draws = [
        m.Draw(1, 2, False, terms, [identity_record(), identity_record()]),
        m.Draw(2, 7, True, terms),
        m.Draw(3, 0, False, terms),
        m.Draw(4, 1, False, terms, [identity_record()]),
    ]
    beats = m.input_beats(draws)
    assert len(beats) == 3 * (1 + 2) + 3 + 3 + 3 * (1 + 1)
    assert beats[9:12] == draws[1].header_beats()
    assert beats[15:18] == draws[3].header_beats()


def test_survivor_stream_bypass_and_zero_count():
    terms = terms_from()
    draws = [
        m.Draw(5, 4, True, terms),
        m.Draw(6, 0, False, terms),
        m.Draw(7, 0, True, terms),
    ]
    expected = [m.id_beat(5, i) for i in range(4)]
    expected += [m.end_beat(5, 4), m.end_beat(6, 0), m.end_beat(7, 0)]
    assert m.survivor_stream(draws, m.Settings(), flat_pyramid(0)) == expected


def test_survivor_stream_culled_draw():
    terms = terms_from(near=1.0, far=100.0)
    nan_record = identity_record(z=500.0)
    nan_record[1] = 0x7F800001
    records = [
        identity_record(z=10.0),
        identity_record(z=-5.0),
        identity_record(x=-200.0),
        identity_record(z=500.0),
        nan_record,
        identity_record(z=1.2),
    ]
    draw = m.Draw(9, len(records), False, terms, records)
    reasons = [reason for _, reason in m.draw_verdicts(draw, m.Settings(), None)]
    assert reasons == ['visible', 'behind_near', 'outside_viewport',
                       'beyond_far', 'nan', 'near_plane']
    expected = [m.id_beat(9, 0), m.id_beat(9, 4), m.id_beat(9, 5), m.end_beat(9, 3)]
    assert m.survivor_stream([draw]) == expected

    # a near pyramid hides the visible one, and cull_disable brings every one back
    hidden = m.survivor_stream([draw], m.Settings(), flat_pyramid(0))
    assert hidden == [m.id_beat(9, 4), m.id_beat(9, 5), m.end_beat(9, 2)]
    every = m.survivor_stream([draw], [m.Settings(cull_disable=True)], [None])
    assert every == [m.id_beat(9, i) for i in range(6)] + [m.end_beat(9, 6)]


def test_random_draw_mix():
    rng = random.Random(31)
    pyramid = m.Pyramid.random(rng)
    counts = {}
    total = 0
    for tag in range(4):
        draw = m.random_draw(rng, tag, 256, pyramid=pyramid)
        scale, a_term, bs_term, near, far = (m.to_float(t) for t in draw.terms[6:11])
        assert 24 <= scale <= 60 and 0.1 <= near <= 1 and 50 <= far <= 200
        assert abs(a_term + bs_term * scale / near) < 1e-4
        assert abs(a_term + bs_term * scale / far - 1) < 1e-4
        for _, reason in m.draw_verdicts(draw, m.Settings(), pyramid):
            counts[reason] = counts.get(reason, 0) + 1
            total += 1
    visible = sum(counts.get(r, 0) for r in m.VISIBLE_REASONS) / total
    assert 0.25 <= visible <= 0.5, counts
    for reason in m.CULLED_REASONS + ('nan', 'near_plane', 'visible'):
        assert counts.get(reason, 0) > 0, reason

    every = m.random_draw(rng, 8, 50, visible_fraction=1.0, nan_rate=0.0, near_rate=0.0,
                          pyramid=pyramid)
    assert all(reason == 'visible' for _, reason in m.draw_verdicts(every, m.Settings(), pyramid))

    bypass = m.random_draw(rng, 9, 100, bypass=True)
    assert bypass.bypass and bypass.records == [] and bypass.count == 100


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def run_all():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith('test_') and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f'FAIL {name}: {type(error).__name__} {error}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    return failed


if __name__ == '__main__':
    if sys.argv[1:2] == ['--depth-bias-case']:
        print('\n'.join(depth_bias_case_lines()))
        sys.exit(0)
    sys.exit(1 if run_all() else 0)
