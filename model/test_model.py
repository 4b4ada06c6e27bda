# Stoat-IMG model self-tests

import itertools
import math
import pathlib
from collections import Counter
from fractions import Fraction

import numpy
import pytest

import make_cases
import schedule
import stoat_model as model

# Complex rounding error of one rounder, and the largest twiddle error
ROUNDING_ERROR = math.sqrt(2) / 2
TWIDDLE_ERROR = max(abs(complex(*model.TWIDDLES[e]) - 16384 * numpy.exp(2j * numpy.pi * e / 64))
                    for e in range(64))


def error_bound(shifts, peak, total):
    """Bound |model - exact| of every output for inputs of magnitude <= peak and sum <= total.

    A stage adds at most ROUNDING_ERROR, and the twiddle error TWIDDLE_ERROR
    times |y| / 2^(14+s). The error of its four inputs reaches an output
    multiplied by at most 4 (1 + TWIDDLE_ERROR / 16384) / 2^s. The exact |y|
    of stage k is at most 2^-(s_0 + ... + s_(k-1)) times both total and
    4^(k+1) peak, and the computed one adds four input errors.
    """
    error = 0.0
    scale = 1.0
    for stage, shift in enumerate(shifts):
        exact = scale * min(total, 4 ** (stage + 1) * peak)
        computed = exact + 4 * error
        error = (4 * error * (1 + TWIDDLE_ERROR / 16384) / 2 ** shift
                 + computed * TWIDDLE_ERROR / 2 ** (14 + shift) + ROUNDING_ERROR)
        scale /= 2 ** shift
    return error


def random_lattice(seed, count, limit):
    generator = numpy.random.default_rng(seed)
    lattice = model.empty_lattice()
    exact = numpy.zeros((64, 64), complex)
    for _ in range(count):
        u, v = (int(value) for value in generator.integers(0, 64, 2))
        real, imag = (int(value) for value in generator.integers(-limit, limit + 1, 2))
        lattice[u][v] = (real, imag)
        exact[u, v] = complex(real, imag)
    return lattice, exact


def bank_map_problems(bank_function, address_function):
    counts = Counter(bank_function(word) for word in range(model.WORD_COUNT))
    slots = {(bank_function(word), address_function(word)) for word in range(model.WORD_COUNT)}
    problems = [f"bank {bank} holds {count} words" for bank, count in sorted(counts.items()) if count != 256]
    if len(counts) != model.BANK_COUNT:
        problems.append(f"{len(counts)} banks used")
    if len(slots) != model.WORD_COUNT:
        problems.append(f"{model.WORD_COUNT - len(slots)} words share a slot")
    return problems


def butterflies_sharing_words(word_function):
    shared = 0
    for stage in range(model.STAGE_COUNT):
        for pair in range(model.PAIR_COUNT):
            for butterfly in model.pair_butterflies(stage, pair):
                words = [word_function(u, v) for u, v in butterfly.points()]
                if len(set(words)) != 4:
                    shared += 1
    return shared


# Memory map

def test_bank_map_is_one_to_one():
    assert bank_map_problems(model.bank_of, model.bank_address) == []


def test_parity_bank_map_is_rejected():
    # take bank[2] as the parity of all 11 address bits, which overfills two banks
    def parity_bank(word):
        return (bin(word).count("1") & 1) << 2 | (model.bank_of(word) & 3)

    counts = Counter(parity_bank(word) for word in range(model.WORD_COUNT))
    assert counts[1] == 320 and counts[7] == 320
    assert bank_map_problems(parity_bank, model.bank_address)


def test_pairs_use_four_banks_two_in_each_half():
    assert schedule.check_pairs() == 3072


def test_word_holds_partner_samples():
    for word in range(model.WORD_COUNT):
        low, high = model.word_samples(word)
        assert model.word_address(*low) == word and model.word_half(*low) == 0
        assert model.word_address(*high) == word and model.word_half(*high) == 1
        assert high == (low[0] ^ 32, low[1] ^ 32)


def test_word_of_negative_row():
    u, v = model.lattice_point(0, -1)
    assert (u, v) == (0, 63)
    word = model.word_address(u, v)
    assert word == (31 << 6) | (1 << 5) | 0
    assert model.word_half(u, v) == 1
    assert model.word_address(32, 31) == word and model.word_half(32, 31) == 0

    # place the sample in its bank word
    lattice = model.empty_lattice()
    lattice[0][63] = (-2, 5)
    banks = model.memory_image(lattice)
    assert banks[model.bank_of(word)][model.bank_address(word)] == 0x0005_FFFE << 32
    assert butterflies_sharing_words(model.word_address) == 0


def test_old_word_formula_is_rejected():
    def old_word(u, v):
        return ((v & 31) << 6) | u

    assert old_word(0, 63) == 1984 and old_word(32, 31) == 2016
    assert butterflies_sharing_words(old_word) > 0


# Arithmetic

def test_twiddle_table():
    assert model.TWIDDLES[0] == (16384, 0)
    assert model.TWIDDLES[8] == (11585, 11585)
    assert model.TWIDDLES[16] == (0, 16384)
    assert model.TWIDDLES[32] == (-16384, 0)
    assert model.TWIDDLES[1] == (16305, 1606)
    for e in range(64):
        cosine, sine = model.TWIDDLES[e]
        assert model.TWIDDLES[(64 - e) % 64] == (cosine, -sine)
        exact = 16384 * numpy.exp(2j * numpy.pi * e / 64)
        assert abs(abs(exact.real) % 1 - 0.5) > 1e-6 and abs(abs(exact.imag) % 1 - 0.5) > 1e-6
    assert model.round_half_away(2.5) == 3 and model.round_half_away(-2.5) == -3


def test_apodizer_rounds_half_up_and_saturates():
    assert model.apodize(1, 16384) == 1
    assert model.apodize(-1, 16384) == 0
    assert model.apodize(-3, 16384) == -1
    assert model.apodize(32767, 65535) == 32767
    assert model.apodize(-32768, 65535) == -32768
    assert model.apodize(1000, 0) == 0
    for sample in range(-32768, 32768, 97):
        assert model.apodize(sample, model.WINDOW_UNITY) == sample


def test_butterfly_outputs_fit_18_bits():
    corners = (-32768, 32767)
    for values in itertools.product(corners, repeat=8):
        samples = list(zip(values[::2], values[1::2]))
        for real, imag in model.radix4(samples):
            assert -(1 << 17) <= real < (1 << 17) and -(1 << 17) <= imag < (1 << 17)


def test_sticky_bit():
    for shift in range(3):
        for product in list(range(-70000, 70000, 37)) + [-(1 << (13 + shift)), 1 << (13 + shift), -1, 0]:
            expected = any((product >> bit) & 1 for bit in range(13 + shift))
            assert model.sticky_bit(product, shift) == int(expected)


def test_half_even_differs_only_on_exact_halves():
    differing = 0
    for shift in range(3):
        half = 1 << (13 + shift)
        products = [k * half + delta for k in range(-300, 301) for delta in (-1, 0, 1)]
        products += list(range(-200000, 200000, 7919))
        for product in products:
            up = model.scale_round(product, shift)
            even = model.scale_round(product, shift, model.ROUND_HALF_EVEN)
            exact = Fraction(product, 2 * half)
            assert up == (product + half) >> (14 + shift)
            assert even == round(exact)
            if up != even:
                differing += 1
                assert exact.denominator == 2 and even % 2 == 0 and up == even + 1
    assert differing > 0


# Transform

@pytest.mark.parametrize("shifts", [[2] * 6, [2, 1, 2, 2, 1, 2], [1, 2, 2, 1, 2, 2]])
def test_transform_matches_numpy(shifts):
    limit = 20000 if shifts == [2] * 6 else 6000
    lattice, exact = random_lattice(sum(shifts), 300, limit)
    result = model.transform(lattice, shifts)
    assert result.events == [0] * 6

    # scale the inverse-direction DFT by the shifts
    reference = numpy.fft.ifft2(exact) * 4096 / 2 ** sum(shifts)
    image = numpy.array(model.pixel_image(result.beats), dtype=float)
    worst = numpy.abs(image - reference.real).max()
    bound = error_bound(shifts, limit * math.sqrt(2), numpy.abs(exact).sum())
    print(f"shifts {shifts}: largest error {worst:.2f}, bound {bound:.2f}")
    assert worst <= bound
    assert bound < 0.05 * numpy.abs(reference.real).max()


def test_quadrants_fold_like_negative_indices():
    points = [(3, 4), (-4, 2), (-2, -9), (6, -1), (0, -1), (-1, 0), (9, -15), (-15, 15), (0, 0)]
    generator = numpy.random.default_rng(7)
    lanes = []
    direct = model.empty_lattice()
    for q, r in points:
        real, imag = (int(value) for value in generator.integers(-16000, 16001, 2))
        lanes.append((q, r, -q - r, real, imag))
        direct[q][r] = (real, imag)
    imager = model.Imager()
    beats = make_cases.lane_beats(lanes) + [model.config_beat(model.ADDRESS_SHIFTS, 0x555), model.end_beat()]
    output = imager.run(beats)
    expected = model.transform(direct, [1] * 6).beats
    assert [beat[1:] for beat in output[1:-1]] == [(index, model.pixel_beat_data(pixels)) for index, pixels in expected]


@pytest.mark.parametrize("point", [(0, -1), (-7, 3), (-5, -6), (9, -15), (4, 11)])
def test_impulse_matches_analytic_pixels(point):
    q, r = point
    value = complex(20000, -12000)
    lattice = model.empty_lattice()
    u, v = model.lattice_point(q, r)
    lattice[u][v] = (int(value.real), int(value.imag))
    result = model.transform(lattice, [1] * 6)
    image = numpy.array(model.pixel_image(result.beats), dtype=float)

    # evaluate the inverse-direction kernel at the signed coordinates
    ku, kv = numpy.meshgrid(numpy.arange(64), numpy.arange(64), indexing="ij")
    reference = (value * numpy.exp(2j * numpy.pi * (q * ku + r * kv) / 64) / 64).real
    bound = error_bound([1] * 6, abs(value), abs(value))
    worst = numpy.abs(image - reference).max()
    print(f"impulse at {point}: largest error {worst:.2f}, bound {bound:.2f}")
    assert worst <= bound < 0.2 * abs(value) / 64


def test_output_beats_cover_each_pixel_once():
    lattice, _ = random_lattice(3, 500, 20000)
    beats = model.transform(lattice, [2] * 6).beats
    assert len(beats) == 1024
    for number, (index, pixels) in enumerate(beats):
        pair = number // 2
        u = pair >> 4
        v = (pair & 15) << 2
        if number % 2:
            u ^= 32
            v ^= 32
        assert index == (model.digit_reverse(v) << 6) | model.digit_reverse(u)
        assert index >> 6 < 16 and len(pixels) == 4
    image = model.pixel_image(beats)
    assert all(pixel is not None for column in image for pixel in column)
    covered = Counter((index & 63, (index >> 6) + 16 * i) for index, _ in beats for i in range(4))
    assert len(covered) == 4096 and set(covered.values()) == {1}


def test_last_stage_clears_the_lattice():
    lattice, _ = random_lattice(5, 100, 20000)
    model.transform(lattice, [2] * 6)
    assert all(sample == (0, 0) for column in lattice for sample in column)


def test_saturation_events_and_flags():
    beats = make_cases.saturation()
    images = schedule.split_images(beats)
    assert len(images) == 3

    # run the base and the revised status word side by side
    base = model.Imager()
    flagged = model.Imager(saturation_flags=True)
    base.reset()
    flagged.reset()
    words = []
    for image in images:
        for side, data in image:
            base_output = base.accept(side, data)
            flagged_output = flagged.accept(side, data)
        words.append((base_output[-1][2], flagged_output[-1][2], flagged.last_result.events))
    assert all(word >> 30 == 0 for word, _, _ in words)
    assert [flags >> 30 for _, flags, _ in words] == [3, 1, 2]
    assert words[1][2] == [1, 0, 0, 0, 0, 0]
    assert words[2][2] == [0, 0, 0, 64, 0, 0]


# Beats and status

def test_status_word_fields():
    assert model.status_word(reset=True) == 0x2000_0000
    assert model.status_word(accepted=5000, malformed=300, outside=256) == 0x0FFF_FFFF
    assert model.status_word(accepted=721, malformed=3, outside=2) == (2 << 20) | (3 << 12) | 721
    assert model.status_word(loss=True) == 1 << 28
    assert model.status_word(row_saturation=True, column_saturation=True) == 0
    assert model.status_word(row_saturation=True, saturation_flags=True) == 1 << 30
    assert model.status_word(column_saturation=True, saturation_flags=True) == 1 << 31
    assert model.Imager().run([]) == [(1, 0, 0x2000_0000)]
    assert model.Imager().reset(loss=True) == [(1, 0, 0x3000_0000)]


def test_status_counts_belong_to_their_image():
    imager = model.Imager()
    beats = [
        model.visibility_beat((1, 1, 1, 5, 5), (2, -1, -1, 7, 7)),
        model.visibility_beat((-16, 8, 8, 1, 1)),
        model.end_beat(),
        model.visibility_beat((1, 2, 3, 0, 0)),
        model.end_beat(),
    ]
    output = imager.run(beats)
    statuses = [data for last, _, data in output if last]
    assert statuses == [0x2000_0000, (1 << 20) | (1 << 12) | 1, 1 << 12]
    assert imager.lattice == model.empty_lattice()


def test_configuration_registers():
    imager = model.Imager()
    assert imager.window == [32768] * 256 and imager.radius == 15 and imager.shifts() == [2] * 6

    imager.accept(*model.config_beat(5, 0x0004_0003_0002_0001))
    assert imager.window[20:24] == [1, 2, 3, 4]
    imager.accept(*model.config_beat(model.ADDRESS_RADIUS, 0xFFFF_FFF9))
    assert imager.radius == 9
    imager.accept(*model.config_beat(model.ADDRESS_SHIFTS, 0xFFFF_FEC9))
    assert imager.shifts() == [1, 2, 0, 2, 2, 2]

    # leave the registers alone on unused addresses
    before = (list(imager.window), imager.radius, imager.shifts())
    for address in (0x42, 0x80, 0xFF):
        imager.accept(*model.config_beat(address, 0, spare_side=0x3FFFFF))
    assert (imager.window, imager.radius, imager.shifts()) == before

    imager.reset()
    assert imager.window == [32768] * 256 and imager.radius == 15 and imager.shifts() == [2] * 6


def test_lane_decoding_and_classes():
    for q, r, s in itertools.product(range(-16, 16), repeat=3):
        side, data = model.visibility_beat((q, r, s, -32768, 32767))
        assert model.decode_lane(side, data, 0) == (q, r, s, -32768, 32767)
    assert model.classify(15, 15, 2, 15) == "malformed"
    assert model.classify(-16, -16, 0, 15) == "malformed"
    assert model.classify(-16, 8, 8, 15) == "outside"
    assert model.classify(8, 8, -16, 15) == "outside"
    assert model.classify(9, 0, -9, 9) == "accepted"
    assert model.classify(10, -1, -9, 9) == "outside"


def test_beat_types_and_write_order():
    imager = model.Imager()
    imager.accept(*model.config_beat(0, 16384 | (65535 << 16)))

    # ignore lane 1 of a type-1 beat
    side, data = model.visibility_beat((2, 0, -2, 100, 100))
    imager.accept(side | (model.encode_lane(1, 1, 1) << 15), data | (0x1234_5678 << 32))
    assert (imager.accepted, imager.malformed, imager.outside) == (1, 0, 0)

    # keep the later write to one point, within a beat and across beats
    imager.accept(*model.visibility_beat((3, -2, -1, 10, 10), (3, -2, -1, 20, -20)))
    assert imager.lattice[3][62] == (20, -20)
    imager.accept(*model.visibility_beat((3, -2, -1, 30, 30)))
    assert imager.lattice[3][62] == (30, 30)

    # weight by the window written before the visibility
    imager.accept(*model.visibility_beat((0, 0, 0, 1000, -1000), (1, 0, -1, 1000, -1000)))
    assert imager.lattice[0][0] == (500, -500) and imager.lattice[1][0] == (2000, -2000)
    imager.accept(*model.config_beat(0, 0))
    imager.accept(*model.visibility_beat((0, 1, -1, 1000, 1000)))
    assert imager.lattice[0][1] == (0, 0)
    assert imager.accepted == 7


# Schedule and case files

def test_schedule_budget_and_accesses():
    loads = schedule.workload_loads()
    assert [beats for beats, _, _ in loads] == [362] * 3
    assert schedule.budget(4, 4, loads)
    assert schedule.budget(2, 4, loads)


def test_access_check_rejects_a_conflict():
    starts = [[1 + 2 * pair for pair in range(512)] for _ in range(6)]
    for stage in range(1, 6):
        starts[stage] = [edge + 1035 * stage for edge in starts[stage]]
    assert schedule.check_accesses(starts) > 0
    starts[2][7] += 1
    with pytest.raises(AssertionError):
        schedule.check_accesses(starts)


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    values = []
    for line in lines[1:]:
        assert len(line) == digits, (path, line)
        values.append(int(line, 16))
    assert values[0] == len(values) - 1, path
    return values[1:]


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_files_replay(name):
    folder = pathlib.Path(make_cases.CASES_FOLDER) / name
    inputs = read_hex(folder / "input.hex", 24)
    expects = read_hex(folder / "expect.hex", 20)
    beats = [(value >> 64, value & ((1 << 64) - 1)) for value in inputs]
    output = model.Imager().run(beats)
    assert expects == [model.pack_output_beat(*beat) for beat in output]
    assert expects[0] == (1 << 76) | 0x2000_0000
    assert (len(expects) - 1) % 1025 == 0
    for status in expects[1025::1025]:
        assert status >> 76 == 1 and (status >> 32) & ((1 << 44) - 1) == 0


def test_half_even_transform_stays_close():
    lattice, exact = random_lattice(11, 300, 20000)
    copy = [list(column) for column in lattice]
    up = model.pixel_image(model.transform(lattice, [2] * 6).beats)
    even = model.pixel_image(model.transform(copy, [2] * 6, model.ROUND_HALF_EVEN).beats)
    differences = [abs(a - b) for column_up, column_even in zip(up, even) for a, b in zip(column_up, column_even)]
    bound = 2 * error_bound([2] * 6, 20000 * math.sqrt(2), numpy.abs(exact).sum())
    assert 0 < max(differences) <= bound

    # select the rounder through the stream model too
    beats = make_cases.random_beats(make_cases.Source(12), 200) + [model.end_beat()]
    assert model.Imager(rounding=model.ROUND_HALF_EVEN).run(beats) != model.Imager().run(beats)
