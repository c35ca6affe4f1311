#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# icu_model.py  Bit-exact reference model of the cull prepass
# ----------------------------------------------------------------------------

import math
import struct
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path
from typing import NamedTuple


# ----------------------------------------------------------------------------
# Binary32 words
# ----------------------------------------------------------------------------

WORD      = 0xFFFFFFFF
SIGN      = 0x80000000
MAGNITUDE = 0x7FFFFFFF
INFINITY  = 0x7F800000
QNAN      = 0x7FC00000

ZERO_BITS       = 0x00000000
ONE_BITS        = 0x3F800000
ONE_MARGIN_BITS = 0x3F800800
U_CENTRE        = 0x41C00000
V_CENTRE        = 0x41800000


def exponent_field(x):
    return (x >> 23) & 0xFF


def flush(x):
    x &= WORD
    if exponent_field(x) == 0:
        return x & SIGN
    return x


def is_nan(x):
    return (x & MAGNITUDE) > INFINITY


def is_infinite(x):
    return (x & MAGNITUDE) == INFINITY


def is_zero(x):
    return (x & MAGNITUDE) == 0


def to_float(x):
    return struct.unpack('<f', struct.pack('<I', x & WORD))[0]


def from_float(value):
    try:
        return struct.unpack('<I', struct.pack('<f', value))[0]
    except OverflowError:
        return INFINITY | (SIGN if value < 0 else 0)


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------

def _significand(x):
    return (x & 0x7FFFFF) | 0x800000


def _round(negative, magnitude, exponent):
    # magnitude * 2^exponent, exact and nonzero
    sign = SIGN if negative else 0
    length = magnitude.bit_length()

    # flush on the exact value
    if length - 1 + exponent < -126:
        return sign

    # nearest, ties to even
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased >= 255:
        return sign | INFINITY
    return sign | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    a = flush(a)
    b = flush(b)
    c = flush(c)

    # rule 1
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    product_sign = (a ^ b) & SIGN
    product_zero = is_zero(a) or is_zero(b)
    product_infinite = is_infinite(a) or is_infinite(b)

    # rule 2
    if product_infinite and product_zero:
        return QNAN
    if product_infinite and is_infinite(c) and product_sign != c & SIGN:
        return QNAN

    # rule 3
    if product_infinite:
        return product_sign | INFINITY
    if is_infinite(c):
        return c

    # rule 4, zero terms
    if product_zero:
        if is_zero(c):
            return product_sign & c
        return c

    # rules 4 to 6, exact sum
    product = _significand(a) * _significand(b)
    product_exponent = exponent_field(a) + exponent_field(b) - 300
    if product_sign:
        product = -product
    if is_zero(c):
        return _round(product < 0, abs(product), product_exponent)

    addend = _significand(c)
    addend_exponent = exponent_field(c) - 150
    if c & SIGN:
        addend = -addend

    if product_exponent >= addend_exponent:
        total = (product << (product_exponent - addend_exponent)) + addend
        exponent = addend_exponent
    else:
        total = product + (addend << (addend_exponent - product_exponent))
        exponent = product_exponent

    if total == 0:
        return ZERO_BITS
    return _round(total < 0, abs(total), exponent)


def fma_paired(a, b, c):
    return fma(a, b, c), fma(a, b ^ SIGN, c)


# ----------------------------------------------------------------------------
# Reciprocal seed
# ----------------------------------------------------------------------------

def _seed_entry(i):
    value = 256 * (Fraction(2) / (1 + Fraction(2 * i + 1, 128)) - 1)
    return math.floor(value + Fraction(1, 2))


SEED_TABLE = tuple(_seed_entry(i) for i in range(64))


def seed(x):
    x = flush(x)
    sign = x & SIGN
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return sign | INFINITY
    if is_infinite(x):
        return sign

    exponent = exponent_field(x)
    if exponent >= 253:
        return sign
    return sign | ((253 - exponent) << 23) | (SEED_TABLE[(x >> 17) & 0x3F] << 15)


# ----------------------------------------------------------------------------
# Lane program
# ----------------------------------------------------------------------------

TERM_NAMES = ('cx', 'cy', 'cz', 'ex', 'ey', 'ez', 's', 'A', 'Bs', 'near', 'far')
TERM_INDEX = {name: index for index, name in enumerate(TERM_NAMES)}

CONSTANT_NAMES = {
    ZERO_BITS:       '0',
    ONE_BITS:        '1.0',
    ONE_MARGIN_BITS: '(1 + 2^-12)',
    U_CENTRE:        '24.0',
    V_CENTRE:        '16.0',
}

RESULT_WORDS = {
    'zmax': 8,
    'zmin': 9,
    'ulo':  2,
    'uhi':  3,
    'vlo':  6,
    'vhi':  12,
    'd':    15,
}

# qn, s / zmin, read beside the results for the Hi-Z test
QN_WORD = 10

RECORD_WORDS  = 12
CONTEXT_WORDS = 16


class Operand(NamedTuple):
    kind: str
    value: object
    modifier: str = 'none'
    other: int = -1


class Operation(NamedTuple):
    number: int
    dest: tuple
    a: Operand
    b: Operand
    c: Operand
    result: str

    @property
    def paired(self):
        return len(self.dest) == 2


def w(n, modifier='none'):
    return Operand('word', n, modifier)


def term(name):
    return Operand('term', name)


def const(bits):
    return Operand('const', bits)


def sel(negative_word, other_word):
    return Operand('sel', negative_word, 'none', other_word)


_PROGRAM_TABLE = (
    # dest    a             b                c                 result
    ((11,),  w(8),         term('cx'),      w(11),            'centre z, step 1'),
    ((12,),  w(8, 'abs'),  term('ex'),      const(ZERO_BITS), 'extent z, step 1'),
    ((11,),  w(9),         term('cy'),      w(11),            'centre z, step 2'),
    ((12,),  w(9, 'abs'),  term('ey'),      w(12),            'extent z, step 2'),
    ((11,),  w(10),        term('cz'),      w(11),            'centre z (zc)'),
    ((12,),  w(10, 'abs'), term('ez'),      w(12),            'extent z (ze)'),
    ((3,),   w(0),         term('cx'),      w(3),             'centre x, step 1'),
    ((8, 9), w(12),        const(ONE_BITS), w(11),            'zmax, zmin'),
    ((13,),  w(0, 'abs'),  term('ex'),      const(ZERO_BITS), 'extent x, step 1'),
    ((10,),  w(9, 'neg'),  w(9, 'seed'),    const(ONE_MARGIN_BITS), 'Newton error, zmin'),
    ((3,),   w(1),         term('cy'),      w(3),             'centre x, step 2'),
    ((11,),  w(8, 'neg'),  w(8, 'seed'),    const(ONE_BITS),  'Newton error, zmax'),
    ((13,),  w(1, 'abs'),  term('ey'),      w(13),            'extent x, step 2'),
    ((10,),  w(9, 'seed'), w(10),           w(9, 'seed'),     '1 / zmin'),
    ((3,),   w(2),         term('cz'),      w(3),             'centre x (xc)'),
    ((11,),  w(8, 'seed'), w(11),           w(8, 'seed'),     '1 / zmax'),
    ((13,),  w(2, 'abs'),  term('ez'),      w(13),            'extent x (xe)'),
    ((10,),  w(10),        term('s'),       const(ZERO_BITS), 's / zmin (qn)'),
    ((7,),   w(4),         term('cx'),      w(7),             'centre y, step 1'),
    ((11,),  w(11),        term('s'),       const(ZERO_BITS), 's / zmax (qf)'),
    ((14,),  w(4, 'abs'),  term('ex'),      const(ZERO_BITS), 'extent y, step 1'),
    ((0, 1), w(13),        const(ONE_BITS), w(3),             'xhi, xlo'),
    ((7,),   w(5),         term('cy'),      w(7),             'centre y, step 2'),
    ((14,),  w(5, 'abs'),  term('ey'),      w(14),            'extent y, step 2'),
    ((7,),   w(6),         term('cz'),      w(7),             'centre y (yc)'),
    ((14,),  w(6, 'abs'),  term('ez'),      w(14),            'extent y (ye)'),
    ((2,),   w(1),         sel(10, 11),     const(U_CENTRE),  'ulo'),
    ((4, 5), w(14),        const(ONE_BITS), w(7),             'yhi, ylo'),
    ((3,),   w(0),         sel(11, 10),     const(U_CENTRE),  'uhi'),
    ((6,),   w(5),         sel(10, 11),     const(V_CENTRE),  'vlo'),
    ((12,),  w(4),         sel(11, 10),     const(V_CENTRE),  'vhi'),
    ((15,),  term('Bs'),   w(10),           term('A'),        'd, nearest depth'),
)

PROGRAM = [Operation(number, *row) for number, row in enumerate(_PROGRAM_TABLE)]


def _format_operand(operand, a=None):
    if operand.kind == 'term':
        return operand.value
    if operand.kind == 'const':
        return CONSTANT_NAMES[operand.value]
    if operand.kind == 'sel':
        return f'sel({_format_operand(a)} : w{operand.value}, w{operand.other})'
    name = f'w{operand.value}'
    if operand.modifier == 'neg':
        return '-' + name
    if operand.modifier == 'abs':
        return f'|{name}|'
    if operand.modifier == 'seed':
        return f'seed({name})'
    return name


def format_operation(operation):
    a = _format_operand(operation.a)
    b = _format_operand(operation.b, operation.a)
    c = _format_operand(operation.c)
    if operation.paired:
        return f'{c} +/- {a} * {b}'
    return f'{a} * {b} + {c}'


def words_read(operation):
    for operand in (operation.a, operation.b, operation.c):
        if operand.kind == 'word':
            yield operand.value
        elif operand.kind == 'sel':
            yield operand.value
            yield operand.other


def check_program(program=None):
    program = PROGRAM if program is None else program
    problems = []
    if len(program) != 32:
        problems.append(f'program has {len(program)} operations, not 32')

    # back-to-back reads and undefined words
    written = set(range(RECORD_WORDS))
    for index, operation in enumerate(program):
        reads = set(words_read(operation))
        if index > 0:
            for word in sorted(reads & set(program[index - 1].dest)):
                problems.append(f'op {index} reads w{word}, the result of op {index - 1}')
        for word in sorted(reads - written):
            problems.append(f'op {index} reads w{word} before it is written')
        written |= set(operation.dest)

    # The last operation writes back after the next instance's record has been loaded
    # into the same context, so it must not target a record word.
    for word in sorted(set(program[-1].dest) & set(range(RECORD_WORDS))):
        problems.append(f'op {len(program) - 1} writes record word w{word} after the next load')

    return problems


def _fetch(operand, words, terms, a_value):
    if operand.kind == 'word':
        raw = words[operand.value]
    elif operand.kind == 'term':
        raw = terms[TERM_INDEX[operand.value]]
    elif operand.kind == 'const':
        raw = operand.value
    else:
        chosen = operand.value if a_value & SIGN else operand.other
        raw = words[chosen]
    if raw is None:
        raise ValueError('read of an undefined context word')

    value = flush(raw)
    if operand.modifier == 'neg':
        return value ^ SIGN
    if operand.modifier == 'abs':
        return value & MAGNITUDE
    if operand.modifier == 'seed':
        return seed(value)
    return value


def run_program(record, terms, program=None):
    program = PROGRAM if program is None else program
    if len(record) != RECORD_WORDS or len(terms) != len(TERM_NAMES):
        raise ValueError('record needs 12 words and terms 11')
    words = [x & WORD for x in record] + [None] * (CONTEXT_WORDS - RECORD_WORDS)

    for operation in program:
        a = _fetch(operation.a, words, terms, None)
        b = _fetch(operation.b, words, terms, a)
        c = _fetch(operation.c, words, terms, None)
        if operation.paired:
            words[operation.dest[0]], words[operation.dest[1]] = fma_paired(a, b, c)
        else:
            words[operation.dest[0]] = fma(a, b, c)

    results = {name: words[index] for name, index in RESULT_WORDS.items()}
    results['qn'] = words[QN_WORD]
    results['words'] = words
    return results


# ----------------------------------------------------------------------------
# Draw table
# ----------------------------------------------------------------------------

EXTENT_STEP_SHIFT = 4
EXTENT_STEP_RANGE = 19
SMALLEST_NORMAL   = 0x00800000


def widened_extent(extent, centre):
    # Each half-extent grows by at least 2^-21 (|ck| + ek) as the header is
    # taken, so that the box covers the rounding of the lanes' depth sums
    # when it lies far from its object's origin. The step is 2^(E - 146) for
    # the larger exponent field E, added to the magnitude bits as
    # 2^(E - ek + 4) units. The stored value is positive and never below
    # 2^-126, because the lanes flush a subnormal operand.
    extent, centre = flush(extent) & MAGNITUDE, flush(centre)
    extent_exponent = exponent_field(extent)
    top = max(extent_exponent, exponent_field(centre))
    if top == 0xFF:
        return extent
    if top - extent_exponent > EXTENT_STEP_RANGE:
        return (top - EXTENT_STEP_RANGE + 1) << 23
    step = 1 << (top - extent_exponent + EXTENT_STEP_SHIFT)
    return max(min(extent + step, INFINITY), SMALLEST_NORMAL)


def table_terms(terms):
    stored = list(terms)
    for k in range(3):
        stored[TERM_INDEX['ex'] + k] = widened_extent(terms[TERM_INDEX['ex'] + k], terms[k])
    return stored


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    hiz_enable: bool = True
    frustum_enable: bool = True
    cull_disable: bool = False
    depth_bias: int = 0


# ----------------------------------------------------------------------------
# Hi-Z pyramid
# ----------------------------------------------------------------------------

VIEW_WIDTH  = 48
VIEW_HEIGHT = 32
LOAD_BEATS  = 512
BANK_WORDS  = 256
FAR_DEPTH   = 0xFFFF

# A zmin below 2^-100 passes the test, because flushed sums of operations 0
# to 7 can move it by more than operation 9's margin there, and so does a
# zero qn, which leaves d at A.
HIZ_ZMIN_EXPONENT = 27

# level: texels wide, texels high, stored width, base word
LEVELS = (
    (48, 32, 48, 0),
    (24, 16, 24, 192),
    (12,  8, 12, 240),
    ( 6,  4,  8, 252),
)


def _beat_positions():
    positions = []
    for level, (_, height, stored, _) in enumerate(LEVELS):
        for y in range(height):
            for k in range(stored // 4):
                positions.append((level, y, k))
    return positions


BEAT_POSITIONS = _beat_positions()


def texel_address(level, x, y):
    stored, base = LEVELS[level][2], LEVELS[level][3]
    bank = 2 * (y % 2) + (x % 2)
    word = base + (y // 2) * (stored // 4) + (x // 4)
    upper = (x // 2) % 2 == 1
    return bank, word, upper


def bank_texel(banks, level, x, y):
    bank, word, upper = texel_address(level, x, y)
    value = banks[bank][word]
    return (value >> 16) & 0xFFFF if upper else value & 0xFFFF


def _build_levels(level0):
    levels = [level0]
    for level in range(1, len(LEVELS)):
        below = levels[-1]
        width, height = LEVELS[level][0], LEVELS[level][1]
        levels.append([[max(below[2 * y][2 * x], below[2 * y][2 * x + 1],
                            below[2 * y + 1][2 * x], below[2 * y + 1][2 * x + 1])
                        for x in range(width)] for y in range(height)])
    return levels


class Pyramid:

    def __init__(self, levels):
        if len(levels) != len(LEVELS):
            raise ValueError('a pyramid has four levels')
        self.levels = []
        for level, rows in enumerate(levels):
            width, height, stored, _ = LEVELS[level]
            if len(rows) != height:
                raise ValueError(f'level {level} needs {height} rows')
            copied = []
            for row in rows:
                if len(row) not in (width, stored):
                    raise ValueError(f'level {level} needs rows of {width} or {stored} texels')
                copied.append([t & 0xFFFF for t in row] + [FAR_DEPTH] * (stored - len(row)))
            self.levels.append(copied)

    @classmethod
    def from_levels(cls, levels):
        return cls(levels)

    @classmethod
    def from_bank_words(cls, banks):
        return cls([[[bank_texel(banks, level, x, y) for x in range(stored)]
                     for y in range(height)]
                    for level, (_, height, stored, _) in enumerate(LEVELS)])

    @classmethod
    def random(cls, rng, occluders=8, ground=True):
        level0 = [[FAR_DEPTH] * VIEW_WIDTH for _ in range(VIEW_HEIGHT)]

        # Ground plane below the horizon. Its depth is linear in v because d is close
        # to 1 - near / z and z grows as 1 / (horizon - v).
        horizon = rng.uniform(14.0, 22.0)
        if ground:
            bottom_depth = rng.uniform(0.6, 0.85)
            for y in range(VIEW_HEIGHT):
                if y + 1 < horizon:
                    depth = 1.0 - (1.0 - bottom_depth) * (horizon - (y + 1)) / horizon
                    level0[y] = [_depth_value_code(depth)] * VIEW_WIDTH

        # walls standing on the ground, the nearest surface wins
        for _ in range(occluders):
            width = rng.randint(8, 24)
            tall = rng.randint(6, 26)
            left = rng.randint(-width // 2, VIEW_WIDTH - width // 2)
            bottom = rng.randint(0, max(0, int(horizon) - 4))
            depth = rng.uniform(0.7, 0.95)
            slope = rng.uniform(-0.004, 0.004)
            for x in range(max(left, 0), min(left + width, VIEW_WIDTH)):
                code = _depth_value_code(min(max(depth + slope * (x + 1 - left), 0.5), 0.999))
                for y in range(max(bottom, 0), min(bottom + tall, VIEW_HEIGHT)):
                    level0[y][x] = min(level0[y][x], code)

        return cls(_build_levels(level0))

    def texel(self, level, x, y):
        return self.levels[level][y][x]

    def beats(self):
        beats = []
        for index, (level, y, k) in enumerate(BEAT_POSITIONS):
            row = self.levels[level][y]
            data = 0
            for j in range(4):
                data |= row[4 * k + j] << (16 * j)
            beats.append((data, index == LOAD_BEATS - 1))
        return beats

    def bank_words(self):
        loader = HizLoader()
        for data, last in self.beats():
            loader.beat(data, last)
        return loader.banks


class HizLoader:

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(4)]
        self.index = 0
        self.valid = False

    def reset(self):
        self.index = 0
        self.valid = False

    def beat(self, data, last):
        if self.index == 0:
            self.valid = False

        if self.index < LOAD_BEATS:
            level, y, k = BEAT_POSITIONS[self.index]
            stored, base = LEVELS[level][2], LEVELS[level][3]
            word = base + (y // 2) * (stored // 4) + k
            texels = [(data >> (16 * j)) & 0xFFFF for j in range(4)]
            even = 2 * (y % 2)
            self.banks[even][word] = texels[0] | (texels[2] << 16)
            self.banks[even + 1][word] = texels[1] | (texels[3] << 16)

        if last:
            self.valid = self.index == LOAD_BEATS - 1
            self.index = 0
        else:
            self.index += 1

    def pyramid(self):
        return Pyramid.from_bank_words(self.banks) if self.valid else None


# ----------------------------------------------------------------------------
# Cull rules
# ----------------------------------------------------------------------------

VISIBLE_REASONS = ('cull_disable', 'nan', 'near_plane', 'visible', 'bypass')
CULLED_REASONS  = ('behind_near', 'beyond_far', 'outside_viewport', 'hiz')
FRUSTUM_REASONS = ('behind_near', 'beyond_far', 'outside_viewport')


def texel_floor(u):
    value = to_float(u)
    if value == -math.inf:
        return -2
    if value == math.inf:
        return 64
    return min(max(math.floor(value), -2), 64)


def widened_rectangle(results):
    return (texel_floor(results['ulo']) - 1, texel_floor(results['uhi']) + 1,
            texel_floor(results['vlo']) - 1, texel_floor(results['vhi']) + 1)


def depth_code(d):
    return _depth_value_code(to_float(d))


def _depth_value_code(d):
    if d <= 0.0:
        return 0
    if d >= 1.0:
        return 0xFFFF
    return math.floor(65536 * d)


def hiz_footprint(rectangle):
    xl, xh, yl, yh = rectangle
    x0, x1 = max(xl, 0), min(xh, VIEW_WIDTH - 1)
    y0, y1 = max(yl, 0), min(yh, VIEW_HEIGHT - 1)
    if x0 > x1 or y0 > y1:
        return None
    for level in range(len(LEVELS)):
        if (x1 >> level) - (x0 >> level) <= 1 and (y1 >> level) - (y0 >> level) <= 1:
            xb = min(x0 >> level, (VIEW_WIDTH >> level) - 2)
            yb = min(y0 >> level, (VIEW_HEIGHT >> level) - 2)
            return level, xb, yb
    return None


def depth_bounded(results):
    return (exponent_field(results['zmin']) >= HIZ_ZMIN_EXPONENT
            and exponent_field(results['qn']) != 0)


def hiz_culls(rectangle, depth, pyramid, depth_bias=0):
    footprint = hiz_footprint(rectangle)
    if pyramid is None or footprint is None:
        return False
    level, xb, yb = footprint
    largest = max(pyramid.texel(level, xb + i, yb + j) for i in (0, 1) for j in (0, 1))
    return depth > largest + depth_bias


def verdict(results, terms, settings, pyramid):
    settings = Settings() if settings is None else settings

    # Near and far are compared as sent, without the operand flush of the lanes.
    near = to_float(terms[TERM_INDEX['near']])
    far = to_float(terms[TERM_INDEX['far']])
    zmax = to_float(results['zmax'])
    zmin = to_float(results['zmin'])

    # rules 1 and 2
    if settings.cull_disable:
        return True, 'cull_disable'
    if any(is_nan(results[name]) for name in RESULT_WORDS):
        return True, 'nan'

    # rule 3
    if zmin < near:
        if settings.frustum_enable and zmax < near:
            return False, 'behind_near'
        return True, 'near_plane'

    # rules 4 and 5
    rectangle = widened_rectangle(results)
    if settings.frustum_enable:
        if zmin > far:
            return False, 'beyond_far'
        xl, xh, yl, yh = rectangle
        if xh < 0 or xl > VIEW_WIDTH - 1 or yh < 0 or yl > VIEW_HEIGHT - 1:
            return False, 'outside_viewport'

    # rule 6
    if settings.hiz_enable and depth_bounded(results) and hiz_culls(rectangle, depth_code(results['d']),
                                                                    pyramid, settings.depth_bias):
        return False, 'hiz'
    return True, 'visible'


# ----------------------------------------------------------------------------
# Draws and beats
# ----------------------------------------------------------------------------

MAX_COUNT = 65536


def _pack_beat(words):
    beat = 0
    for k, word in enumerate(words):
        beat |= (word & WORD) << (32 * k)
    return beat


@dataclass
class Draw:
    tag: int
    count: int
    bypass: bool
    terms: list
    records: list = field(default_factory=list)

    def __post_init__(self):
        if not 0 <= self.count <= MAX_COUNT or not 0 <= self.tag <= 0xFF:
            raise ValueError('count or tag out of range')
        if len(self.terms) != len(TERM_NAMES):
            raise ValueError('a header has 11 terms')
        if self.bypass and self.records:
            raise ValueError('a bypass draw carries no records')
        if not self.bypass and len(self.records) != self.count:
            raise ValueError('a culled draw carries count records')

    def control(self):
        return self.count | (self.tag << 17) | (SIGN if self.bypass else 0)

    def header_beats(self):
        words = list(self.terms) + [self.control()]
        return [_pack_beat(words[4 * k:4 * k + 4]) for k in range(3)]

    def record_beats(self, i):
        record = self.records[i]
        return [_pack_beat(record[4 * k:4 * k + 4]) for k in range(3)]


def input_beats(draws):
    beats = []
    for draw in draws:
        beats.extend(draw.header_beats())
        if not draw.bypass:
            for i in range(draw.count):
                beats.extend(draw.record_beats(i))
    return beats


def id_beat(tag, id):
    return ((tag & 0xFF) << 16) | (id & 0xFFFF)


def end_beat(tag, count):
    return SIGN | ((tag & 0xFF) << 17) | (count & 0x1FFFF)


def _per_draw(value, draws):
    if isinstance(value, (list, tuple)):
        if len(value) != len(draws):
            raise ValueError('one entry per draw is needed')
        return list(value)
    return [value] * len(draws)


def draw_verdicts(draw, settings=None, pyramid=None):
    if draw.bypass:
        return [(True, 'bypass')] * draw.count
    terms = table_terms(draw.terms)
    return [verdict(run_program(record, terms), draw.terms, settings, pyramid)
            for record in draw.records]


def survivor_stream(draws, settings=None, pyramid=None):
    # settings and pyramid may also be lists with one entry per draw
    beats = []
    for draw, draw_settings, draw_pyramid in zip(draws, _per_draw(settings, draws),
                                                 _per_draw(pyramid, draws)):
        if draw.bypass:
            ids = list(range(draw.count))
        else:
            ids = [i for i, (visible, _) in
                   enumerate(draw_verdicts(draw, draw_settings, draw_pyramid)) if visible]
        beats.extend(id_beat(draw.tag, i) for i in ids)
        beats.append(end_beat(draw.tag, len(ids)))
    return beats


# ----------------------------------------------------------------------------
# Random draws
# ----------------------------------------------------------------------------

NAN_WORDS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF, 0xFFA5A5A5)

SIDE_CATEGORIES = ('left', 'right', 'below', 'above')

EXPECTED_REASON = {
    'visible':  'visible',
    'hiz':      'hiz',
    'left':     'outside_viewport',
    'right':    'outside_viewport',
    'below':    'outside_viewport',
    'above':    'outside_viewport',
    'far':      'beyond_far',
    'behind':   'behind_near',
    'crossing': 'near_plane',
    'nan':      'nan',
}

# shares of the culled instances
CULLED_SHARES = {
    'behind': 0.06,
    'far':    0.06,
    'left':   0.075,
    'right':  0.075,
    'below':  0.075,
    'above':  0.075,
    'hiz':    0.58,
}

PLACEMENT_TRIES = 48


def _f32(value):
    return to_float(from_float(value))


def random_camera(rng):
    scale = _f32(rng.uniform(24.0, 60.0))
    near = _f32(rng.uniform(0.1, 1.0))
    far = _f32(rng.uniform(50.0, 200.0))
    return scale, near, far


def header_terms(centre, extent, camera):
    # Forward depth, d = 0 at the near plane and 1 at the far plane, because the
    # pyramid keeps maximum depths and the Hi-Z test culls on D > M.
    scale, near, far = camera
    a_term = far / (far - near)
    bs_term = near * far / ((near - far) * scale)
    values = list(centre) + list(extent) + [scale, a_term, bs_term, near, far]
    return [from_float(v) for v in values]


def _z_at_depth(d, near, far):
    return near * far / (far - d * (far - near))


def _random_rotation(rng):
    # axis-aligned about y
    if rng.random() < 0.25:
        quarter = rng.randrange(4)
        cos, sin = ((1.0, 0.0), (0.0, 1.0), (-1.0, 0.0), (0.0, -1.0))[quarter]
        return [[cos, 0.0, sin], [0.0, 1.0, 0.0], [-sin, 0.0, cos]]
    q = [rng.gauss(0.0, 1.0) for _ in range(4)]
    norm = math.sqrt(sum(x * x for x in q)) or 1.0
    r, i, j, k = (x / norm for x in q)
    return [[1 - 2 * (j * j + k * k), 2 * (i * j - k * r), 2 * (i * k + j * r)],
            [2 * (i * j + k * r), 1 - 2 * (i * i + k * k), 2 * (j * k - i * r)],
            [2 * (i * k - j * r), 2 * (j * k + i * r), 1 - 2 * (i * i + j * j)]]


def _random_linear(rng):
    rotation = _random_rotation(rng)
    if rng.random() < 0.7:
        scales = [rng.uniform(0.5, 2.0)] * 3
    else:
        scales = [rng.uniform(0.3, 3.0) for _ in range(3)]
    return [[_f32(rotation[k][j] * scales[j]) for j in range(3)] for k in range(3)]


def _zero_word(rng, value):
    # exact zeros become -0 or a subnormal now and then, which the lane flushes
    bits = from_float(value)
    if value == 0.0:
        roll = rng.random()
        if roll < 0.3:
            return SIGN
        if roll < 0.4:
            return rng.choice((0x00000001, 0x007FFFFF, 0x80012345))
    return bits


def _place(rng, category, linear, centre, extent, camera):
    scale, near, far = camera
    view_centre = [sum(linear[k][j] * centre[j] for j in range(3)) for k in range(3)]
    ex, ey, ez = (sum(abs(linear[k][j]) * extent[j] for j in range(3)) for k in range(3))

    # depth of the box centre
    if category == 'far':
        z = far + ez + far * rng.uniform(0.01, 0.5)
    elif category == 'behind':
        z = near - ez - (near + ez) * rng.uniform(0.01, 2.0)
    elif category == 'crossing':
        z = near + ez * rng.uniform(-0.9, 0.9)
    elif category == 'hiz':
        half_size = rng.uniform(0.3, 3.0)
        z = max(scale * max(ex, ey) / half_size, _z_at_depth(0.95, near, far))
        z = max(min(z, 0.97 * far - ez), near * 1.02 + ez)
    else:
        if category in SIDE_CATEGORIES:
            d = rng.uniform(0.3, 0.999)
        else:
            d = rng.uniform(0.2, 0.75)
        z = max(_z_at_depth(d, near, far), near * 1.02 + ez)

    # screen position of the box centre
    ratio = max(z, near) / scale
    x = (rng.uniform(-3.0, 51.0) - 24.0) * ratio
    y = (rng.uniform(-3.0, 35.0) - 16.0) * ratio
    if category == 'hiz':
        y = (rng.uniform(-2.0, 20.0) - 16.0) * ratio
    zmax_ratio = (z + ez) / scale
    if category == 'left':
        x = (rng.uniform(-16.0, -2.5) - 24.0) * zmax_ratio - ex
    elif category == 'right':
        x = (rng.uniform(49.5, 64.0) - 24.0) * zmax_ratio + ex
    elif category == 'below':
        y = (rng.uniform(-16.0, -2.5) - 16.0) * zmax_ratio - ey
    elif category == 'above':
        y = (rng.uniform(33.5, 48.0) - 16.0) * zmax_ratio + ey

    target = (x, y, z)
    record = []
    for k in range(3):
        record.extend(_zero_word(rng, linear[k][j]) for j in range(3))
        record.append(from_float(target[k] - view_centre[k]))

    if category == 'nan':
        record[rng.randrange(RECORD_WORDS)] = rng.choice(NAN_WORDS)
    return record


def random_instance(rng, category, terms, camera, pyramid=None):
    centre = [to_float(t) for t in terms[0:3]]
    extent = [to_float(t) for t in terms[3:6]]
    expected = EXPECTED_REASON[category]
    if category == 'hiz' and pyramid is None:
        expected = 'visible'

    for _ in range(PLACEMENT_TRIES):
        record = _place(rng, category, _random_linear(rng), centre, extent, camera)
        _, reason = verdict(run_program(record, table_terms(terms)), terms, Settings(), pyramid)
        if reason == expected:
            break
    return record


def category_weights(visible_fraction, nan_rate, near_rate):
    weights = {
        'nan':      nan_rate,
        'crossing': near_rate,
        'visible':  max(visible_fraction - nan_rate - near_rate, 0.0),
    }
    culled = max(1.0 - visible_fraction, 0.0)
    for category, share in CULLED_SHARES.items():
        weights[category] = culled * share
    return weights


def random_draw(rng, tag, count, visible_fraction=0.33, bypass=False, nan_rate=0.01,
                near_rate=0.03, pyramid=None):
    # Instances aimed at the Hi-Z test are placed deep in the frustum. Given the pyramid,
    # each placement is retried until its verdict matches, so visible_fraction is met in
    # expectation; without it a Pyramid.random pyramid hides most but not all of them.
    camera = random_camera(rng)
    extent = [math.exp(rng.uniform(math.log(0.1), math.log(5.0))) for _ in range(3)]
    centre = [e * rng.uniform(-0.5, 0.5) for e in extent]
    terms = header_terms(centre, extent, camera)
    if bypass:
        return Draw(tag, count, True, terms, [])

    weights = category_weights(visible_fraction, nan_rate, near_rate)
    categories = rng.choices(list(weights), weights=list(weights.values()), k=count)
    records = [random_instance(rng, category, terms, camera, pyramid) for category in categories]
    return Draw(tag, count, False, terms, records)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def workload_statistics(rng, instances=4096, draw_size=256, pyramid_known=False):
    pyramid = Pyramid.random(rng)
    shares = {}
    total = 0
    tag = 0
    while total < instances:
        count = min(draw_size, instances - total)
        draw = random_draw(rng, tag, count, pyramid=pyramid if pyramid_known else None)
        for _, reason in draw_verdicts(draw, Settings(), pyramid):
            shares[reason] = shares.get(reason, 0) + 1
        total += count
        tag = (tag + 1) & 0xFF
    return {reason: number / total for reason, number in sorted(shares.items())}


def _check():
    problems = check_program()
    for problem in problems:
        print('program:', problem)

    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import test_icu_model
    failures = test_icu_model.run_all()
    return 1 if problems or failures else 0


def _statistics(arguments):
    import random
    instances = int(arguments[0]) if arguments else 4096
    for known in (False, True):
        shares = workload_statistics(random.Random(1), instances, pyramid_known=known)
        visible = sum(v for r, v in shares.items() if r in VISIBLE_REASONS)
        frustum = sum(v for r, v in shares.items() if r in FRUSTUM_REASONS)
        print(f'pyramid {"given" if known else "unknown"} to random_draw')
        print(f'  {"visible":18s} {visible:6.1%}')
        print(f'  {"frustum culled":18s} {frustum:6.1%}')
        for reason, share in shares.items():
            print(f'    {reason:16s} {share:6.1%}')
    return 0


if __name__ == '__main__':
    if sys.argv[1:2] == ['--check']:
        sys.exit(_check())
    if sys.argv[1:2] == ['--stats']:
        sys.exit(_statistics(sys.argv[2:]))
    print('usage: icu_model.py --check | --stats [instances]')
    sys.exit(2)
