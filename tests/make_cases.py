# ----------------------------------------------------------------------------
# make_cases.py  Testbench vectors from the reference model
# ----------------------------------------------------------------------------

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import icu_model as model

CASES   = ROOT / 'tests' / 'cases'
COMMAND = 'python3 tests/make_cases.py'
BANNER  = f'// Made by {COMMAND} from model/icu_model.py\n'

# Check modes, numbered as in the testbench
CHECK_A      = 0
CHECK_EITHER = 3
CHECK_LOAD   = 4

NO_PYRAMID   = 0xFF
DRAW_WORDS   = 20

DEFAULT = model.Settings()


# ----------------------------------------------------------------------------
# Conditions and candidates
# ----------------------------------------------------------------------------

def settings(control=0b011, depth_bias=0):
    return model.Settings(hiz_enable=bool(control & 1), frustum_enable=bool(control & 2),
                          cull_disable=bool(control & 4), depth_bias=depth_bias)


def control_bits(setting):
    return int(setting.hiz_enable) | int(setting.frustum_enable) << 1 | int(setting.cull_disable) << 2


def settings_word(condition):
    setting, pyramid = condition
    index = NO_PYRAMID if pyramid is None else pyramid
    return index << 24 | control_bits(setting) << 16 | setting.depth_bias


class CaseSet:

    def __init__(self, name, pyramids):
        self.name     = name
        self.pyramids = pyramids
        self.input    = []
        self.draws    = []
        self.expected = []
        self.segments = []
        self.lists    = {}
        self.tag      = 0

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFF
        return tag

    def begin_segment(self):
        self.segments.append([len(self.draws), 0])

    def place(self, beats):
        key = tuple(beats)
        if key not in self.lists:
            self.lists[key] = len(self.expected)
            self.expected.extend(beats)
        return self.lists[key], len(beats)

    def outcome(self, draw, condition):
        setting, pyramid = condition
        pyramid = None if pyramid is None else self.pyramids[pyramid]
        stream = model.survivor_stream([draw], setting, pyramid)
        reasons = [reason for _, reason in model.draw_verdicts(draw, setting, pyramid)]
        frustum = sum(reason in model.FRUSTUM_REASONS for reason in reasons)
        hiz = reasons.count('hiz')
        return stream, frustum, hiz

    # A is the main expectation. B is the other settings or pyramid state,
    # C the stream without Hi-Z, and D the IDs that both A and B keep.
    def add(self, draw, check, a, b=None, c=None):
        b = a if b is None else b
        c = (a[0], None) if c is None else c
        stream_a, frustum_a, hiz_a = self.outcome(draw, a)
        stream_b, frustum_b, hiz_b = self.outcome(draw, b)
        stream_c, frustum_c, hiz_c = self.outcome(draw, c)
        kept = sorted(set(stream_a[:-1]) & set(stream_b[:-1]))
        stream_d = kept + [model.end_beat(draw.tag, len(kept))]

        beats = model.input_beats([draw])
        words = [len(self.input), len(beats), check, draw.control()]
        for stream in (stream_a, stream_b, stream_c, stream_d):
            words.extend(self.place(stream))
        words += [settings_word(a), settings_word(b)]
        words += [frustum_a, hiz_a, frustum_b, hiz_b, frustum_c, hiz_c]
        assert len(words) == DRAW_WORDS

        self.input.extend(beats)
        self.draws.append(words)
        self.segments[-1][1] += 1
        return stream_a, stream_b, stream_c

    def write(self):
        def lines(path, values, width):
            with open(CASES / f'{self.name}_{path}.hex', 'w') as file:
                file.write(BANNER)
                for value in values:
                    file.write(f'{value:0{width}x}\n')

        lines('input', self.input, 32)
        lines('draws', [sum(w << (32 * i) for i, w in enumerate(words)) for words in self.draws],
              8 * DRAW_WORDS)
        lines('expected', self.expected, 8)
        lines('segments', [count << 32 | first for first, count in self.segments], 16)
        lines('sizes', [len(self.draws), len(self.input), len(self.expected), len(self.segments)], 8)
        return len(self.draws), len(self.input), len(self.expected)


# ----------------------------------------------------------------------------
# Draw helpers
# ----------------------------------------------------------------------------

def culled(cases, rng, count, pyramid, **options):
    return model.random_draw(rng, cases.next_tag(), count, pyramid=pyramid, **options)


def bypass(cases, rng, count):
    return model.random_draw(rng, cases.next_tag(), count, bypass=True)


def mixed(cases, rng, small, large, pyramid):
    roll = rng.random()
    if roll < 0.10:
        return culled(cases, rng, 0, pyramid)
    if roll < 0.15:
        return bypass(cases, rng, 0)
    if roll < 0.30:
        return bypass(cases, rng, rng.randint(1, 700))
    return culled(cases, rng, rng.randint(small, large), pyramid)


# ----------------------------------------------------------------------------
# Arithmetic edge instances
# ----------------------------------------------------------------------------

# Translation words m03, m13 and m23 of a record
TRANSLATION_WORDS = (3, 7, 11)

# Copies of a constructed instance. Records that arrive every three cycles
# fill the four contexts of one lane before the next, so twenty reach five
# lanes.
LANE_COPIES = 20

SPECIAL_WORDS = (model.INFINITY, model.INFINITY | model.SIGN, 0x7F7FFFFF, 0xFF7FFFFF, 0x7149F2CA,
                 0xF149F2CA, 0x00000001, 0x80000000, 0x00000000, model.QNAN, 0x0DA24260)


def f32(value):
    return model.from_float(value)


def order_key(word):
    return -(word & model.MAGNITUDE) if word & model.SIGN else word


def order_word(key):
    return model.SIGN | -key if key < 0 else key


def is_visible(record, terms, setting, pyramid):
    return model.verdict(model.run_program(record, model.table_terms(terms)), terms, setting, pyramid)[0]


# Finds two adjacent binary32 values of one record word across which the
# verdict changes, first by steps that grow away from the current value and
# then by bisection on the ordered bit patterns.
def boundary_pair(rng, record, index, terms, setting, pyramid):
    value = model.to_float(record[index])
    start = is_visible(record, terms, setting, pyramid)
    size = max(abs(value), 0.25)
    trial = list(record)
    for power in range(-12, 6):
        for sign in rng.sample((1.0, -1.0), 2):
            trial[index] = f32(value + sign * size * 2.0 ** power)
            if is_visible(trial, terms, setting, pyramid) == start:
                continue
            low, high = sorted((order_key(record[index]), order_key(trial[index])))
            low_visible = is_visible([*record[:index], order_word(low), *record[index + 1:]], terms, setting,
                                     pyramid)
            while high - low > 1:
                middle = (low + high) // 2
                trial[index] = order_word(middle)
                if is_visible(trial, terms, setting, pyramid) == low_visible:
                    low = middle
                else:
                    high = middle
            return [[*record[:index], order_word(key), *record[index + 1:]] for key in (low, high)]
    return None


def boundary_draw(cases, rng, instances, pyramid):
    source = culled(cases, rng, instances, pyramid)
    records = []
    for record in source.records:
        pair = boundary_pair(rng, record, rng.choice(TRANSLATION_WORDS), source.terms, DEFAULT, pyramid)
        if pair is not None:
            records.extend(pair)
    return model.Draw(source.tag, len(records), False, source.terms, records)


def random_rotation(rng):
    q = [rng.gauss(0.0, 1.0) for _ in range(4)]
    norm = math.sqrt(sum(x * x for x in q))
    r, i, j, k = (x / norm for x in q)
    return [[1 - 2 * (j * j + k * k), 2 * (i * j - k * r), 2 * (i * k + j * r)],
            [2 * (i * j + k * r), 1 - 2 * (i * i + k * k), 2 * (j * k - i * r)],
            [2 * (i * k - j * r), 2 * (j * k + i * r), 1 - 2 * (i * i + j * j)]]


def camera_terms(extent, scale=30.0, near=0.5, far=100.0):
    a_term = far / (far - near)
    bs_term = near * far / ((near - far) * scale)
    return [0, 0, 0, *(f32(e) for e in extent), f32(scale), f32(a_term), f32(bs_term), f32(near), f32(far)]


# Boxes at a depth of about one that reach a near plane at 1e-6, so that
# zmin = zc - ze cancels some twenty bits. The box lies right of the viewport
# and is culled unless it crosses the plane, and each pair sits on either side
# of that change.
def cancellation_draw(cases, rng, instances, pyramid):
    extent = [rng.uniform(0.5, 2.0) for _ in range(3)]
    terms = camera_terms(extent, near=1.0e-6)
    records = []
    while len(records) < 2 * instances:
        rotation = random_rotation(rng)
        record = []
        for row in rotation:
            record += [*(f32(m) for m in row), 0]
        xe, _, ze = (sum(abs(m) * e for m, e in zip(row, extent)) for row in rotation)
        record[3] = f32(xe + 2.0 * ze + 1.0)
        record[7] = f32(rng.uniform(-0.5, 0.5))
        record[11] = f32(ze + 1.0e-6)
        pair = boundary_pair(rng, record, 11, terms, DEFAULT, pyramid)
        if pair is not None:
            records.extend(pair)
    return model.Draw(cases.next_tag(), len(records), False, terms, records)


# The extent along x or y overflows to infinity in its first step, so the
# paired operation that forms the rectangle edges has an infinite product.
# The draw table stores a half-extent of -1e30 as its magnitude, so either
# sign gives a rectangle across the viewport, which is visible.
def overflow_draw(cases, axis, extent_sign):
    extent = [1.0, 1.0, 1.0]
    extent[axis] = extent_sign * 1.0e30
    terms = camera_terms(extent)
    records = []
    for copy in range(LANE_COPIES):
        record = [f32(1.0), 0, 0, f32(0.5 * copy), 0, f32(1.0), 0, f32(-0.25 * copy), 0, 0, f32(1.0), f32(10.0 + copy)]
        record[5 * axis] = f32((-1.0) ** copy * 1.0e10)
        records.append(record)
    draw = model.Draw(cases.next_tag(), len(records), False, terms, records)
    results = model.run_program(records[0], model.table_terms(terms))
    assert model.is_infinite(results['words'][13 + axis]), 'extent did not overflow'
    return draw


# |m20| * ex is an exact tie that rounds to even, and zmin = m23 - ze then
# equals near, so one unit more in ze would make the box cross the near plane.
# The header's ex lies one widening step below the 1.5 that the draw table
# stores. The box lies right of the viewport and is culled.
def tie_draw(cases):
    m20 = 0x3F800003
    ex = f32(1.5)
    ze = model.fma(m20, ex, 0)
    zmin = model.fma(ze, f32(-1.0), f32(2.0))
    terms = camera_terms([1.0, 1.0, 1.0], near=model.to_float(zmin))
    terms[model.TERM_INDEX['ex']] = ex - (1 << model.EXTENT_STEP_SHIFT)
    assert model.table_terms(terms)[model.TERM_INDEX['ex']] == ex
    record = [f32(1.0), 0, 0, f32(40.0), 0, f32(1.0), 0, 0, m20, 0, 0, f32(2.0)]
    assert model.run_program(record, model.table_terms(terms))['zmin'] == zmin
    assert not is_visible(record, terms, DEFAULT, None)
    crossing = list(terms)
    crossing[model.TERM_INDEX['near']] = zmin + 1
    assert is_visible(record, crossing, DEFAULT, None)
    return model.Draw(cases.next_tag(), LANE_COPIES, False, terms, [record] * LANE_COPIES)


# Depths at the largest exponents, for the seed of a huge depth and for
# depth sums that overflow
def huge_depth_draw(cases, rng):
    terms = camera_terms([1.0, 1.0, 1.0])
    records = []
    for depth in (1.0e38, 3.0e38, 2.0e37, 8.6e37):
        records.append([f32(1.0), 0, 0, 0, 0, f32(1.0), 0, 0, 0, 0, f32(1.0), f32(depth)])
    records.append([f32(1.0), 0, 0, 0, 0, f32(1.0), 0, 0, 0, 0, f32(3.0e38), f32(3.0e38)])
    records.append([f32(1.0), 0, 0, 0, 0, f32(1.0), 0, 0, 0, 0, f32(-3.0e38), f32(3.0e38)])
    rng.shuffle(records)
    return model.Draw(cases.next_tag(), len(records), False, terms, records)


# Random instances with one or two words replaced by infinities, the largest
# finite values, subnormals, zeros or a NaN
def special_word_draw(cases, rng, count, pyramid, header):
    draw = culled(cases, rng, count, pyramid, nan_rate=0.0)
    if header:
        draw.terms[rng.randrange(len(model.TERM_NAMES))] = rng.choice(SPECIAL_WORDS)
    for record in draw.records:
        for _ in range(rng.randint(1, 2)):
            record[rng.randrange(model.RECORD_WORDS)] = rng.choice(SPECIAL_WORDS)
    return draw


# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------

def workload(pyramids):
    cases = CaseSet('workload', pyramids)
    rng = random.Random(4101)
    at_p0 = (DEFAULT, 0)
    cases.begin_segment()
    window = None
    while window is None or window < 4096:
        draw = culled(cases, rng, rng.randint(64, 512), pyramids[0])
        cases.add(draw, CHECK_A, at_p0)
        window = 0 if window is None else window + draw.count
    return cases


def idle(pyramids):
    cases = CaseSet('idle', pyramids)
    rng = random.Random(4102)
    condition = (settings(0b011, 0x0040), 0)
    cases.begin_segment()
    for draw in (culled(cases, rng, 8, pyramids[0]), culled(cases, rng, 0, pyramids[0]),
                 bypass(cases, rng, 12), culled(cases, rng, 20, pyramids[0])):
        cases.add(draw, CHECK_A, condition)
    return cases


def backpressure(pyramids):
    cases = CaseSet('backpressure', pyramids)
    rng = random.Random(4103)
    at_p0 = (DEFAULT, 0)

    cases.begin_segment()
    for _ in range(40):
        cases.add(mixed(cases, rng, 1, 150, pyramids[0]), CHECK_A, at_p0)

    cases.begin_segment()
    for _ in range(15):
        cases.add(culled(cases, rng, rng.randint(10, 80), pyramids[0]), CHECK_LOAD, at_p0, at_p0)

    cases.begin_segment()
    for _ in range(15):
        cases.add(mixed(cases, rng, 1, 100, pyramids[0]), CHECK_A, at_p0)

    # One segment for each periodic surv_ready pattern
    patterns = random.Random(4112)
    for _ in range(4):
        cases.begin_segment()
        for _ in range(6):
            cases.add(mixed(cases, patterns, 1, 60, pyramids[0]), CHECK_A, at_p0)

    # Enough bypass IDs to use every survivor credit, then more records than
    # the record buffer holds
    cases.begin_segment()
    cases.add(bypass(cases, patterns, 2500), CHECK_A, at_p0)
    cases.add(culled(cases, patterns, 400, pyramids[0]), CHECK_A, at_p0)
    return cases


def bypass_latency(pyramids):
    cases = CaseSet('bypass', pyramids)
    rng = random.Random(4104)
    at_p0 = (DEFAULT, 0)
    sequences = (
        [('bypass', 16)],
        [('culled', 1), ('bypass', 16)],
        [('culled', 256), ('bypass', 16)],
        [('bypass', 100), ('bypass', 8)],
    )
    for sequence in sequences:
        cases.begin_segment()
        for kind, count in sequence:
            draw = bypass(cases, rng, count) if kind == 'bypass' else culled(cases, rng, count, pyramids[0])
            cases.add(draw, CHECK_A, at_p0)

    for size in (1, 2, 4, 8):
        cases.begin_segment()
        for _ in range(32):
            cases.add(culled(cases, rng, size, pyramids[0]), CHECK_A, at_p0)
    return cases


def corner(pyramids):
    cases = CaseSet('corner', pyramids)
    rng = random.Random(4105)
    at_p0 = (DEFAULT, 0)

    def add(draws):
        cases.begin_segment()
        for draw in draws:
            cases.add(draw, CHECK_A, at_p0)

    def c(count):
        return culled(cases, rng, count, pyramids[0])

    def b(count):
        return bypass(cases, rng, count)

    # Zero-count draws between normal draws, more in a row than draw slots
    add([c(20), c(0), c(10), b(0), c(0), c(0), c(0), c(0), c(0), c(8), b(5), c(0), c(12), b(0), b(0)])

    # Long bypass draw, then one-instance draws
    add([b(4096), c(1), c(1), c(1), c(1), c(1)])

    # Normal draws behind bypass draws larger than the survivor buffer
    add([b(4000), c(64), b(3000), c(100)])

    # Six visible instances
    while True:
        draw = culled(cases, rng, 6, pyramids[0], visible_fraction=1.0, nan_rate=0.0, near_rate=0.0)
        stream, _, _ = cases.outcome(draw, at_p0)
        if len(stream) == 7:
            break
    add([draw])

    # Largest count
    add([b(65536), c(1), c(3)])

    # Infinite products in paired operations, a tie, huge depths and special
    # words, then a bypass draw of one group
    special = random.Random(4110)
    draws = [overflow_draw(cases, axis, sign) for axis in (0, 1) for sign in (1.0, -1.0)]
    draws += [tie_draw(cases), huge_depth_draw(cases, special)]
    draws += [special_word_draw(cases, special, 24, pyramids[0], header) for header in (False, False, True, True)]
    add(draws + [b(3)])

    # Pairs of instances one unit apart in a translation word, on either
    # side of a change of verdict, the last with a deep cancellation
    boundary = random.Random(4111)
    cancellation = random.Random(4113)
    add([boundary_draw(cases, boundary, 16, pyramids[0]) for _ in range(12)]
        + [cancellation_draw(cases, cancellation, 12, pyramids[0]) for _ in range(2)])
    return cases


def hiz(pyramids):
    cases = CaseSet('hiz', pyramids)
    rng = random.Random(4106)

    # A pyramid index of None means the flag is clear
    def segment(draws, check, before, after='same', target=0):
        cases.begin_segment()
        for _ in range(draws):
            draw = culled(cases, rng, rng.randint(8, 32), pyramids[target])
            cases.add(draw, check, (DEFAULT, before), None if after == 'same' else (DEFAULT, after))

    segment(6, CHECK_A, None)              # no load since reset
    segment(6, CHECK_A, 0)                 # first pyramid
    segment(16, CHECK_LOAD, 0, 1, 1)       # second pyramid loaded during traffic
    segment(6, CHECK_A, 1, target=1)
    segment(16, CHECK_LOAD, 1, None, 1)    # short load
    segment(16, CHECK_LOAD, None, 0)       # good load after the short ones
    segment(16, CHECK_LOAD, 0, None)       # long load
    segment(6, CHECK_A, 1, target=1)       # good load after the long one
    segment(16, CHECK_LOAD, 1, 0)          # core reset in mid-load
    segment(8, CHECK_A, None)              # rest of the cut load
    segment(16, CHECK_LOAD, None, 0)       # good load after the cut one
    segment(16, CHECK_LOAD, 0, 1, 1)       # core reset in mid-load
    segment(16, CHECK_LOAD, None, 1, 1)    # new load after the reset
    segment(4, CHECK_A, 1, target=1)
    return cases


def settings_changes(pyramids):
    cases = CaseSet('settings', pyramids)
    rng = random.Random(4107)
    states = [settings(0b011, 0), settings(0b001, 0), settings(0b111, 0), settings(0b011, 0),
              settings(0b011, 0x0200), settings(0b011, 0xFFFF), settings(0b010, 0xFFFF),
              settings(0b000, 0xFFFF)]
    final = settings(0b011, 0x0010)

    def segment(draws, check, old, new=None):
        cases.begin_segment()
        for _ in range(draws):
            draw = culled(cases, rng, rng.randint(16, 48), pyramids[0])
            cases.add(draw, check, (old, 0), None if new is None else (new, 0))

    segment(4, CHECK_A, states[0])
    for old, new in zip(states, states[1:]):
        segment(8, CHECK_EITHER, old, new)
        segment(3, CHECK_A, new)
    segment(4, CHECK_A, final)
    return cases


def ahb(pyramids):
    cases = CaseSet('ahb', pyramids)
    rng = random.Random(4108)
    cases.begin_segment()
    for _ in range(8):
        cases.add(mixed(cases, rng, 1, 60, pyramids[0]), CHECK_A, (DEFAULT, 0))
    cases.begin_segment()
    for _ in range(3):
        cases.add(culled(cases, rng, rng.randint(10, 30), pyramids[0]), CHECK_A, (settings(0b010), 0))
    return cases


def reset(pyramids):
    cases = CaseSet('reset', pyramids)
    rng = random.Random(4109)
    at_p0 = (DEFAULT, 0)

    # Traffic cut by resets, with the same pyramid reloaded meanwhile
    cases.begin_segment()
    for _ in range(24):
        if rng.random() < 0.15:
            draw = bypass(cases, rng, rng.randint(50, 300))
        else:
            draw = culled(cases, rng, rng.randint(10, 60), pyramids[0])
        cases.add(draw, CHECK_LOAD, at_p0, at_p0)

    # First draws after a core reset, while the pyramid is reloaded
    cases.begin_segment()
    for _ in range(8):
        cases.add(culled(cases, rng, rng.randint(10, 40), pyramids[0]), CHECK_LOAD, (DEFAULT, None), at_p0)

    # Check draw whose stream differs with the pyramid, with cull_disable and
    # without the pyramid
    cases.begin_segment()
    while True:
        draw = culled(cases, rng, 12, pyramids[0], visible_fraction=0.3)
        streams = cases.outcome(draw, at_p0)[0], cases.outcome(draw, (settings(0b111), 0))[0], \
            cases.outcome(draw, (DEFAULT, None))[0]
        if len(set(map(tuple, streams))) == 3:
            break
    cases.add(draw, CHECK_A, at_p0, (settings(0b111), 0), (DEFAULT, None))

    # Fabric reset during traffic with a depth bias that the reset clears
    cases.begin_segment()
    for _ in range(16):
        draw = culled(cases, rng, rng.randint(10, 60), pyramids[0])
        cases.add(draw, CHECK_EITHER, (settings(0b011, 0xFFFF), 0), at_p0)

    cases.begin_segment()
    for _ in range(3):
        cases.add(culled(cases, rng, rng.randint(10, 40), pyramids[0]), CHECK_A, at_p0)

    # Enough work to fill the survivor buffer and the record buffer
    cases.begin_segment()
    cases.add(bypass(cases, rng, 3000), CHECK_A, at_p0)
    for _ in range(6):
        cases.add(culled(cases, rng, 100, pyramids[0]), CHECK_A, at_p0)
    return cases


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_pyramids(pyramids):
    with open(CASES / 'pyramids.hex', 'w') as file:
        file.write(BANNER)
        for pyramid in pyramids:
            for data, last in pyramid.beats():
                file.write(f'{int(last):x}{data:016x}\n')


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    pyramid_rng = random.Random(4100)
    pyramids = [model.Pyramid.random(pyramid_rng), model.Pyramid.random(pyramid_rng)]
    write_pyramids(pyramids)
    for build in (workload, idle, backpressure, bypass_latency, corner, hiz, settings_changes, ahb, reset):
        cases = build(pyramids)
        draws, beats, expected = cases.write()
        print(f'{cases.name:13s} {draws:5d} draws {beats:6d} input beats {expected:6d} expected beats')
    return 0


if __name__ == '__main__':
    sys.exit(main())
