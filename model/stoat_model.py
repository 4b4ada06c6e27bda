# Stoat-IMG reference model

import math

LATTICE_SIZE = 64
WORD_COUNT = 2048
BANK_COUNT = 8
BANK_WORDS = 256
STAGE_COUNT = 6
PAIR_COUNT = 512
WINDOW_ENTRIES = 256
WINDOW_UNITY = 32768
RADIUS_RESET = 15
SHIFT_RESET = 0xAAA

BEAT_TWO = 0
BEAT_ONE = 1
BEAT_CONFIG = 2
BEAT_END = 3

ADDRESS_RADIUS = 0x40
ADDRESS_SHIFTS = 0x41

ACCEPTED_MAX = 4095
MALFORMED_MAX = 255
OUTSIDE_MAX = 255
STATUS_LOSS = 1 << 28
STATUS_RESET = 1 << 29
STATUS_ROW_SATURATION = 1 << 30
STATUS_COLUMN_SATURATION = 1 << 31

ROUND_HALF_UP = "half_up"
ROUND_HALF_EVEN = "half_even"

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
BUTTERFLY_MIN = -(1 << 17)
BUTTERFLY_MAX = (1 << 17) - 1


# Integer helpers

def sat16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def digit_reverse(value):
    return ((value & 3) << 4) | (value & 12) | ((value >> 4) & 3)


# Twiddle table

def twiddle(exponent):
    angle = 2 * math.pi * exponent / LATTICE_SIZE
    return round_half_away(16384 * math.cos(angle)), round_half_away(16384 * math.sin(angle))


TWIDDLES = [twiddle(exponent) for exponent in range(LATTICE_SIZE)]


# Lattice mapper

def classify(q, r, s, radius):
    if q + r + s != 0:
        return "malformed"
    if max(abs(q), abs(r), abs(s)) > radius:
        return "outside"
    return "accepted"


def lattice_point(q, r):
    return q % LATTICE_SIZE, r % LATTICE_SIZE


def hex_radius2(q, r):
    return q * q + q * r + r * r


def word_address(u, v):
    return ((v & 31) << 6) | ((((u >> 5) ^ (v >> 5)) & 1) << 5) | (u & 31)


def word_half(u, v):
    return (v >> 5) & 1


def word_samples(word):
    low = (word & 63, word >> 6)
    high = (low[0] ^ 32, low[1] ^ 32)
    return low, high


def bank_of(word):
    fields = [(word >> 10) & 1]
    fields += [(word >> shift) & 3 for shift in (8, 6, 4, 2, 0)]
    low_bits = sum(fields) & 3
    top_bit = ((low_bits >> 1) ^ word) & 1
    return (top_bit << 2) | low_bits


def bank_address(word):
    return (((word >> 6) & 7) << 5) | ((word >> 1) & 31)


# Apodizer

def apodize(sample, weight):
    return sat16((sample * weight + 16384) >> 15)


# Rounder

def sticky_bit(product, shift):
    return 1 if product & ((1 << (13 + shift)) - 1) else 0


def scale_round(product, shift, rounding=ROUND_HALF_UP):
    truncated = product >> (14 + shift)
    half = (product >> (13 + shift)) & 1
    if rounding == ROUND_HALF_UP:
        increment = half
    elif rounding == ROUND_HALF_EVEN:
        increment = half & (sticky_bit(product, shift) | (truncated & 1))
    else:
        raise ValueError(f"unknown rounding {rounding}")
    return truncated + increment


# Butterfly

class Butterfly:
    def __init__(self, axis, other, base, digit):
        self.axis = axis
        self.other = other
        self.base = base
        self.digit = digit
        self.n = base % (4 ** digit)

    def points(self):
        step = 4 ** self.digit
        coordinates = [self.base + m * step for m in range(4)]
        if self.axis == "u":
            return [(c, self.other) for c in coordinates]
        return [(self.other, c) for c in coordinates]

    def exponent(self, m):
        return (m * self.n * 4 ** (2 - self.digit)) % LATTICE_SIZE


def stage_axis(stage):
    return "u" if stage < 3 else "v"


def stage_digit(stage):
    return 2 - stage % 3


def insert_digit(rest, digit, value):
    shift = 2 * digit
    below = rest & ((1 << shift) - 1)
    above = rest >> shift
    return (above << (shift + 2)) | (value << shift) | below


def pair_butterflies(stage, pair):
    axis = stage_axis(stage)
    digit = stage_digit(stage)
    other = pair >> 4
    base = insert_digit(pair & 15, digit, 0)
    first = Butterfly(axis, other, base, digit)

    # pair the butterfly holding the samples at coordinates xor (32, 32)
    partner_base = (base ^ 32) & ~(3 << (2 * digit))
    partner = Butterfly(axis, other ^ 32, partner_base, digit)
    return first, partner


def radix4(samples):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = samples
    outputs = [
        (r0 + r1 + r2 + r3, i0 + i1 + i2 + i3),
        (r0 - i1 - r2 + i3, i0 + r1 - i2 - r3),
        (r0 - r1 + r2 - r3, i0 - i1 + i2 - i3),
        (r0 + i1 - r2 - i3, i0 - r1 - i2 + r3),
    ]
    for real, imag in outputs:
        assert BUTTERFLY_MIN <= real <= BUTTERFLY_MAX
        assert BUTTERFLY_MIN <= imag <= BUTTERFLY_MAX
    return outputs


def twiddle_product(value, exponent):
    real, imag = value
    cosine, sine = TWIDDLES[exponent]
    return real * cosine - imag * sine, real * sine + imag * cosine


def butterfly_outputs(butterfly, samples, shift, rounding=ROUND_HALF_UP):
    """Return the four rounded outputs and the number of clamped components."""
    events = 0
    results = []
    for m, value in enumerate(radix4(samples)):
        products = twiddle_product(value, butterfly.exponent(m))
        components = []
        for product in products:
            scaled = scale_round(product, shift, rounding)
            clamped = sat16(scaled)
            if clamped != scaled:
                events += 1
            components.append(clamped)
        results.append(tuple(components))
    return results, events


# Transform

def empty_lattice():
    return [[(0, 0)] * LATTICE_SIZE for _ in range(LATTICE_SIZE)]


class TransformResult:
    def __init__(self, beats, events):
        self.beats = beats
        self.events = events

    def row_saturation(self):
        return any(self.events[:3])

    def column_saturation(self):
        return any(self.events[3:])


def transform(lattice, shifts, rounding=ROUND_HALF_UP):
    """Run the six stages on lattice[u][v] = (I, Q) in place.

    Returns the stage-5 pixel beats as (index, four pixels) in output order
    and the saturation events of each stage. The lattice is left all zero.
    """
    events = [0] * STAGE_COUNT
    beats = []
    for stage in range(STAGE_COUNT):
        for pair in range(PAIR_COUNT):
            for butterfly in pair_butterflies(stage, pair):
                points = butterfly.points()
                samples = [lattice[u][v] for u, v in points]
                outputs, count = butterfly_outputs(butterfly, samples, shifts[stage], rounding)
                events[stage] += count

                # write back, or send real parts and clear in the last stage
                if stage < STAGE_COUNT - 1:
                    for (u, v), value in zip(points, outputs):
                        lattice[u][v] = value
                    continue
                for u, v in points:
                    lattice[u][v] = (0, 0)
                u, base_v = points[0]
                index = (digit_reverse(base_v) << 6) | digit_reverse(u)
                beats.append((index, [real for real, _ in outputs]))
    return TransformResult(beats, events)


def pixel_image(beats):
    """Place the pixels of 1,024 beats at image[ku][kv]; None where missing."""
    image = [[None] * LATTICE_SIZE for _ in range(LATTICE_SIZE)]
    for index, pixels in beats:
        ku = index & 63
        kv = index >> 6
        for i, pixel in enumerate(pixels):
            image[ku][kv + 16 * i] = pixel
    return image


def memory_image(lattice):
    """Return the eight banks as lists of 256 words of 64 bits."""
    banks = [[0] * BANK_WORDS for _ in range(BANK_COUNT)]
    for word in range(WORD_COUNT):
        value = 0
        for half, (u, v) in enumerate(word_samples(word)):
            real, imag = lattice[u][v]
            value |= (((imag & 0xFFFF) << 16) | (real & 0xFFFF)) << (32 * half)
        banks[bank_of(word)][bank_address(word)] = value
    return banks


# Status word

def status_word(accepted=0, malformed=0, outside=0, loss=False, reset=False,
                row_saturation=False, column_saturation=False, saturation_flags=False):
    word = min(accepted, ACCEPTED_MAX)
    word |= min(malformed, MALFORMED_MAX) << 12
    word |= min(outside, OUTSIDE_MAX) << 20
    if loss:
        word |= STATUS_LOSS
    if reset:
        word |= STATUS_RESET
    if saturation_flags and row_saturation:
        word |= STATUS_ROW_SATURATION
    if saturation_flags and column_saturation:
        word |= STATUS_COLUMN_SATURATION
    return word


# Beat encoding

def encode_lane(q, r, s):
    return (q & 31) | ((r & 31) << 5) | ((s & 31) << 10)


def encode_sample(real, imag):
    assert SAMPLE_MIN <= real <= SAMPLE_MAX and SAMPLE_MIN <= imag <= SAMPLE_MAX
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def visibility_beat(lane0, lane1=None):
    """Build a type-0 or type-1 beat from lanes (q, r, s, real, imag)."""
    q, r, s, real, imag = lane0
    side = encode_lane(q, r, s)
    data = encode_sample(real, imag)
    if lane1 is None:
        return (BEAT_ONE << 30) | side, data
    q, r, s, real, imag = lane1
    side |= encode_lane(q, r, s) << 15
    data |= encode_sample(real, imag) << 32
    return (BEAT_TWO << 30) | side, data


def config_beat(address, data, spare_side=0):
    return (BEAT_CONFIG << 30) | (spare_side << 8) | address, data


def end_beat(side=0, data=0):
    return (BEAT_END << 30) | side, data


def decode_lane(side, data, lane):
    field = side >> (15 * lane)
    sample = data >> (32 * lane)
    q = signed(field, 5)
    r = signed(field >> 5, 5)
    s = signed(field >> 10, 5)
    return q, r, s, signed(sample, 16), signed(sample >> 16, 16)


def pack_input_beat(side, data):
    return (side << 64) | data


def pack_output_beat(last, index, data):
    return (last << 76) | (index << 64) | data


def pixel_beat_data(pixels):
    data = 0
    for i, pixel in enumerate(pixels):
        data |= (pixel & 0xFFFF) << (16 * i)
    return data


# Beat parser and image sequencing

class Imager:
    """Stream-level model of the block: correlator beats in, formatter beats out.

    Formatter beats are (last, index, data) tuples. The rounding argument and
    the saturation flags select the revised rounder and status word; the
    defaults are the base design.
    """

    def __init__(self, rounding=ROUND_HALF_UP, saturation_flags=False):
        self.rounding = rounding
        self.saturation_flags = saturation_flags
        self.loss_pending = False
        self.last_result = None
        self.reset()

    def reset(self, loss=False):
        self.window = [WINDOW_UNITY] * WINDOW_ENTRIES
        self.radius = RADIUS_RESET
        self.shift_field = SHIFT_RESET
        self.lattice = empty_lattice()
        self.accepted = 0
        self.malformed = 0
        self.outside = 0
        self.loss_pending = False
        return [(1, 0, status_word(loss=loss, reset=True))]

    def flag_loss(self):
        self.loss_pending = True

    def shifts(self):
        return [min((self.shift_field >> (2 * stage)) & 3, 2) for stage in range(STAGE_COUNT)]

    def configure(self, address, data):
        if address < WINDOW_ENTRIES // 4:
            for offset in range(4):
                self.window[4 * address + offset] = (data >> (16 * offset)) & 0xFFFF
        elif address == ADDRESS_RADIUS:
            self.radius = data & 15
        elif address == ADDRESS_SHIFTS:
            self.shift_field = data & 0xFFF

    def load(self, q, r, s, real, imag):
        verdict = classify(q, r, s, self.radius)
        if verdict == "malformed":
            self.malformed += 1
            return
        if verdict == "outside":
            self.outside += 1
            return
        self.accepted += 1
        weight = self.window[hex_radius2(q, r)]
        u, v = lattice_point(q, r)
        self.lattice[u][v] = (apodize(real, weight), apodize(imag, weight))

    def end_image(self):
        counts = (self.accepted, self.malformed, self.outside)
        self.accepted = 0
        self.malformed = 0
        self.outside = 0

        result = transform(self.lattice, self.shifts(), self.rounding)
        self.last_result = result
        beats = [(0, index, pixel_beat_data(pixels)) for index, pixels in result.beats]

        status = status_word(*counts, loss=self.loss_pending,
                             row_saturation=result.row_saturation(),
                             column_saturation=result.column_saturation(),
                             saturation_flags=self.saturation_flags)
        self.loss_pending = False
        beats.append((1, 0, status))
        return beats

    def accept(self, side, data):
        kind = (side >> 30) & 3
        if kind in (BEAT_TWO, BEAT_ONE):
            lanes = 2 if kind == BEAT_TWO else 1
            for lane in range(lanes):
                self.load(*decode_lane(side, data, lane))
            return []
        if kind == BEAT_CONFIG:
            self.configure(side & 0xFF, data)
            return []
        return self.end_image()

    def run(self, beats):
        output = self.reset()
        for side, data in beats:
            output += self.accept(side, data)
        return output
