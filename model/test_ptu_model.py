import copy
import math
import random

import pytest

from ptu_model import (
    ANCHORS, STATUS_ERROR, STATUS_OK, STATUS_RESET,
    Ptu, align, commit_visibility, encode_probe, frame_cycles, granted_edge,
    interpolate, interpolate_tone, lms_anchor, make_header, pack, parse_header,
    probe_column, probe_element, probe_length, reciprocal, report_beats,
    round_shift, sat16, sm_anchor, sm_scale, sm_weight, split_cycle_word,
    stream_cycle_words, stream_read_edge, symbol_view, unpack, visible_value,
)

LMS_TOLERANCE_LSB = 0.5
SM_TOLERANCE_LSB = 2.0
ONE = 1 << 14


def identity():
    return [pack(ONE, 0) if n % 5 == 0 else 0 for n in range(16)]


def random_word(generator, low=-0x8000, high=0x7FFF):
    return pack(generator.randint(low, high), generator.randint(low, high))


def random_anchors(generator):
    return [[random_word(generator) for _ in range(16)] for _ in range(ANCHORS)]


def part_distance(word, value):
    i, q = unpack(word)
    return max(abs(i - value.real), abs(q - value.imag))


def clamp(value, low=-0x8000, high=0x7FFF):
    return complex(min(max(value.real, low), high), min(max(value.imag, low), high))


# word helpers

def test_pack_and_unpack():
    assert pack(-1, 2) == 0xFFFF0002
    assert pack(0x7FFF, -0x8000) == 0x7FFF8000
    assert unpack(0x80007FFF) == (-0x8000, 0x7FFF)
    assert unpack(pack(-1234, 567)) == (-1234, 567)
    with pytest.raises(ValueError):
        pack(0x8000, 0)
    with pytest.raises(ValueError):
        unpack(1 << 32)


def test_round_shift_is_half_up():
    assert round_shift(1, 1) == 1
    assert round_shift(-1, 1) == 0
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -1
    assert round_shift(-5, 2) == -1
    assert round_shift(-6, 2) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift(6, 2) == 2
    with pytest.raises(ValueError):
        round_shift(5, 0)


def test_saturation():
    assert sat16(40000) == 0x7FFF
    assert sat16(-40000) == -0x8000
    assert sat16(-0x8000) == -0x8000


# scale alignment

def test_align_positive_exponent_saturates():
    assert align(pack(0x7FFF, 0x4000), 1) == pack(0x7FFF, 0x7FFF)
    assert align(pack(-0x4000, -0x4001), 1) == pack(-0x8000, -0x8000)
    assert align(pack(0x3FFF, -3), 1) == pack(0x7FFE, -6)
    assert align(pack(1, -1), 7) == pack(128, -128)


def test_align_negative_exponent_rounds():
    assert align(pack(-3, 3), -1) == pack(-1, 2)
    assert align(pack(0x7FFF, -0x8000), -8) == pack(128, -128)
    assert align(pack(-384, 384), -8) == pack(-1, 2)
    assert align(pack(5, -5), 0) == pack(5, -5)
    with pytest.raises(ValueError):
        align(0, 8)


# reports

def test_header_layout():
    assert make_header(2, 0x1234, -3) == 0x1234D2E5
    assert parse_header(0x1234D2E5) == (2, 0x1234, -3)
    assert parse_header(make_header(3, 0xFFFF, 7)) == (3, 0xFFFF, 7)
    assert parse_header(make_header(0, 0, -8)) == (0, 0, -8)
    assert parse_header(0x1234D2E4) is None
    assert parse_header(0x1234D6E5) is None
    assert parse_header(0x1234DAE5) is None
    assert parse_header(0x1234D2E5 | 1 << 40) is None


def test_report_beats_layout():
    raw = list(range(0x10000, 0x10000 + ANCHORS))
    beats = report_beats(1, 77, -2, raw)
    assert len(beats) == 129
    assert beats[0] == (make_header(1, 77, -2), False)
    assert beats[1] == (0x10000 | 0x10001 << 32, False)
    assert beats[128] == (0x100FE | 0x100FF << 32, True)
    assert sum(last for _, last in beats) == 1


# probe sequences

def test_probe_element_codes():
    words = [0] * 32
    words[0] = 0b01 | 0b11 << 2 | 0b10 << 4 | 0b11 << 30
    assert [probe_element(words, 0, index) for index in (0, 1, 2, 3, 15)] == [1, -1, 0, 0, -1]
    words[18] = 0b01 << 10
    assert probe_element(words, 2, 37) == 1
    assert probe_element(words, 2, 36) == 0
    assert probe_column(words, 128 + 37, 0b0100) == [0, 0, 1, 0]
    assert probe_column(words, 37, 0b0011) == [0, 0, 0, 0]
    assert probe_column(words, 0x8000 + 15, 0b1111) == [-1, 0, 0, 0]


def test_probe_length_field():
    assert [probe_length(field) for field in (0, 1, 5, 127, 128, 129, 200, 255)] == [
        128, 1, 5, 127, 128, 128, 128, 128]
    with pytest.raises(ValueError):
        probe_length(256)


def test_probe_column_uses_remainder():
    generator = random.Random(13)
    sequences = [[generator.choice((-1, 0, 1)) for _ in range(128)] for _ in range(4)]
    words = encode_probe(sequences)
    for length in range(1, 129):
        for count in (0, length - 1, length, 1000, 0x8001, 0xFFFF):
            expected = [sequences[line][count % length] for line in range(4)]
            assert probe_column(words, count, 0xF, length) == expected
    for field in (0, 129, 255):
        assert probe_column(words, 300, 0xF, field) == probe_column(words, 300, 0xF)
    assert probe_column(words, 300, 0xF) == [sequences[line][44] for line in range(4)]


def test_encode_probe_round_trip():
    generator = random.Random(11)
    sequences = [[generator.choice((-1, 0, 1)) for _ in range(128)] for _ in range(4)]
    words = encode_probe(sequences)
    for line in range(4):
        assert [probe_element(words, line, index) for index in range(128)] == sequences[line]


# update pass

def test_lms_identity_half_error():
    errors = [pack(ONE, 0), 0, 0, 0]
    updated, terms = lms_anchor(identity(), errors, [1, -1, 0, 1], 0)
    assert terms == [pack(8192, 0), 0, 0, 0]
    expected = identity()
    expected[0] = pack(8192, 0)
    expected[1] = pack(8192, 0)
    expected[3] = pack(-8192, 0)
    assert updated == expected


def test_lms_step_size_and_quadrature():
    errors = [pack(0, ONE), 0, 0, 0]
    updated, terms = lms_anchor(identity(), errors, [1, 0, 0, 0], 3)
    assert terms[0] == pack(0, 1024)
    assert updated[0] == pack(ONE, -1024)


def test_lms_zero_term_leaves_matrix():
    matrix = identity()
    matrix[0] = pack(1, 0)
    errors = [pack(8191, -8191), 0, 0, 0]
    updated, terms = lms_anchor(matrix, errors, [1, 1, -1, -1], 0)
    assert terms == [0, 0, 0, 0]
    assert updated == matrix


def test_lms_rounds_half_up():
    matrix = identity()
    matrix[0] = pack(1, 0)
    errors = [pack(16384, -16384), 0, 0, 0]
    updated, terms = lms_anchor(matrix, errors, [1, 0, 0, 0], 0)
    assert terms[0] == pack(1, 0)
    assert updated[0] == pack(0, 0)


def test_lms_entries_saturate_at_both_ends():
    matrix = identity()
    matrix[1] = pack(32000, -32000)
    errors = [pack(ONE, -ONE), 0, 0, 0]
    updated, terms = lms_anchor(matrix, errors, [0, -1, 0, 0], 0)
    assert terms[0] == pack(8192, -8192)
    assert updated[0] == matrix[0]
    assert updated[1] == pack(0x7FFF, -0x8000)


def test_lms_terms_saturate():
    matrix = [pack(0x7FFF, 0)] * 4 + [0] * 12
    updated, terms = lms_anchor(matrix, [pack(0x7FFF, 0)] * 4, [0, 0, 0, 0], 0)
    assert terms[0] == pack(0x7FFF, 0)
    _, terms = lms_anchor(matrix, [pack(-0x8000, 0)] * 4, [0, 0, 0, 0], 0)
    assert terms[0] == pack(-0x8000, 0)


def lms_reference(matrix, errors, probes, mu_shift):
    entries = [complex(*unpack(word)) / 2 ** 14 for word in matrix]
    error_values = [complex(*unpack(word)) / 2 ** 15 for word in errors]
    terms = []
    for row in range(4):
        total = sum(entries[4 * row + column] * error_values[column] for column in range(4))
        terms.append(clamp(total / 2 ** mu_shift * 2 ** 14))
    updated = [clamp(entries[n] * 2 ** 14 - probes[n % 4] * terms[n // 4]) for n in range(16)]
    return updated, terms


def test_lms_against_floating_point():
    generator = random.Random(2024)
    worst = 0.0
    for _ in range(2000):
        matrix = [random_word(generator) for _ in range(16)]
        errors = [random_word(generator) for _ in range(4)]
        probes = [generator.choice((-1, 0, 1)) for _ in range(4)]
        mu_shift = generator.randint(0, 15)
        updated, terms = lms_anchor(matrix, errors, probes, mu_shift)
        reference_updated, reference_terms = lms_reference(matrix, errors, probes, mu_shift)
        for word, value in zip(updated + terms, reference_updated + reference_terms):
            worst = max(worst, part_distance(word, value))
    assert worst <= LMS_TOLERANCE_LSB


# sherman-morrison pass

def test_reciprocal_limits():
    assert reciprocal(0) == ((1 << 24) - 1, True)
    assert reciprocal(1) == ((1 << 24) - 1, True)
    assert reciprocal(1 << 20) == ((1 << 24) - 1, True)
    assert reciprocal((1 << 20) + 1) == ((1 << 24) - 16, False)
    assert reciprocal(1 << 28) == (1 << 16, False)
    assert reciprocal(1 << 31) == (1 << 13, False)


def test_weight_values():
    assert sm_weight(pack(ONE, 0)) == (ONE, 0, False)
    assert sm_weight(pack(0, ONE)) == (0, -ONE, False)
    assert sm_weight(pack(1024, 0)) == (1 << 18, 0, True)
    assert sm_weight(pack(1024, 1)) == (1 << 18, -256, False)
    assert sm_weight(0) == (0, 0, True)
    assert sm_weight(pack(ONE // 2, 0)) == (2 * ONE, 0, False)


def extreme_pivots():
    corners = (-0x8000, -0x7FFF, -1, 0, 1, 0x7FFF)
    pivots = {pack(a, b) for a in corners for b in corners}
    for a in range(-0x8000, 0x8000):
        pivots.update(pack(a, b) for b in (0, a, -a) if b != 0x8000)
        pivots.add(pack(0, a))
    # the weight peaks where |P(k,k)|^2 meets the overflow limit of 2^20
    for a in range(-1100, 1101):
        edge = math.isqrt(max(0, (1 << 20) - a * a))
        for b in range(edge - 2, edge + 3):
            pivots.add(pack(a, b))
            pivots.add(pack(a, -b))
    return pivots


def test_sm_weight_and_row_widths():
    row_corners = [pack(i, q) for i in (-0x8000, 0x7FFF) for q in (-0x8000, 0x7FFF)]
    weights = {sm_weight(pivot)[:2] for pivot in extreme_pivots()}
    weight_peak = max(max(abs(part) for part in weight) for weight in weights)
    row_peak = max(max(abs(part) for part in sm_scale(word, weight))
                   for weight in weights for word in row_corners)
    assert weight_peak < 1 << 19
    assert row_peak < 1 << 20
    assert weight_peak >= 1 << 18
    assert row_peak >= 1 << 19


def test_sm_unit_pivot():
    matrix = identity()
    matrix[1] = pack(8192, 0)
    matrix[13] = pack(0, 8192)
    matrix[6] = pack(4096, 0)
    matrix[7] = pack(0, 4096)
    matrix[2] = pack(100, -200)
    matrix[3] = pack(-300, 400)
    matrix[14] = pack(50, 60)
    updated, overflow = sm_anchor(matrix, 1)
    expected = [
        pack(ONE, 0), 0, pack(100 - 2048, -200), pack(-300, 400 - 2048),
        0, 0, 0, 0,
        0, 0, pack(ONE, 0), 0,
        0, 0, pack(50, 60 - 2048), pack(ONE + 2048, 0),
    ]
    assert not overflow
    assert updated == expected


def test_sm_zero_pivot_keeps_other_entries():
    generator = random.Random(5)
    matrix = [random_word(generator) for _ in range(16)]
    matrix[10] = 0
    updated, overflow = sm_anchor(matrix, 2)
    assert overflow
    for n in range(16):
        row, column = divmod(n, 4)
        assert updated[n] == (0 if 2 in (row, column) else matrix[n])


def test_sm_overflow_at_limit():
    matrix = identity()
    matrix[0] = pack(1024, 0)
    _, overflow = sm_anchor(matrix, 0)
    assert overflow
    matrix[0] = pack(1024, 1)
    _, overflow = sm_anchor(matrix, 0)
    assert not overflow


def test_sm_corrections_saturate():
    matrix = identity()
    matrix[0] = pack(ONE // 2, 0)
    matrix[1] = pack(24576, 0)
    matrix[4] = pack(-24576, 24576)
    matrix[5] = pack(ONE, -ONE)
    updated, overflow = sm_anchor(matrix, 0)
    assert not overflow
    assert updated[5] == pack(0x7FFF, -0x8000)


def test_sm_correction_is_not_saturated():
    matrix = identity()
    matrix[0] = pack(ONE // 2, 0)
    matrix[1] = pack(20480, 0)
    matrix[4] = pack(ONE, 0)
    matrix[5] = pack(24576, 0)
    updated, _ = sm_anchor(matrix, 0)
    assert updated[5] == pack(-ONE, 0)


def test_sm_row_and_column_zero():
    generator = random.Random(7)
    for k in range(4):
        matrix = [random_word(generator) for _ in range(16)]
        updated, _ = sm_anchor(matrix, k)
        assert all(updated[4 * k + column] == 0 for column in range(4))
        assert all(updated[4 * row + k] == 0 for row in range(4))


def random_sm_matrix(generator, k):
    matrix = [random_word(generator, -8192, 8192) for _ in range(16)]
    while True:
        a = generator.randint(-24576, 24576)
        b = generator.randint(-24576, 24576)
        if ONE // 2 <= abs(complex(a, b)) <= 1.5 * ONE:
            break
    matrix[5 * k] = pack(a, b)
    return matrix


def test_sm_against_floating_point():
    generator = random.Random(99)
    worst = 0.0
    for _ in range(2000):
        k = generator.randrange(4)
        matrix = random_sm_matrix(generator, k)
        entries = [complex(*unpack(word)) for word in matrix]
        updated, overflow = sm_anchor(matrix, k)
        assert not overflow
        for n in range(16):
            row, column = divmod(n, 4)
            if k in (row, column):
                continue
            reference = entries[n] - entries[4 * row + k] * entries[4 * k + column] / entries[5 * k]
            worst = max(worst, part_distance(updated[n], reference))
    assert worst <= SM_TOLERANCE_LSB


# interpolation and stream

def pair_anchors(first, second, anchor=0):
    anchors = [[0] * 16 for _ in range(ANCHORS)]
    anchors[anchor] = [first] * 16
    anchors[anchor + 1] = [second] * 16
    return anchors


def test_interpolation_of_known_pair():
    anchors = pair_anchors(pack(0, 0), pack(8, -3))
    tones = [interpolate_tone(anchors, tone)[0] for tone in range(8)]
    assert [unpack(word) for word in tones] == [
        (0, 0), (1, 0), (2, -1), (3, -1), (4, -1), (5, -2), (6, -2), (7, -3)]
    assert interpolate_tone(anchors, 8)[0] == pack(8, -3)


def test_interpolation_rounds_at_midpoint():
    anchors = pair_anchors(pack(100, -100), pack(101, -101), anchor=40)
    parts = [unpack(interpolate_tone(anchors, 320 + offset)[7]) for offset in range(8)]
    assert [i for i, _ in parts] == [100, 100, 100, 100, 101, 101, 101, 101]
    assert [q for _, q in parts] == [-100, -100, -100, -100, -100, -101, -101, -101]


def test_interpolation_holds_last_anchor():
    generator = random.Random(3)
    anchors = random_anchors(generator)
    tones = interpolate(anchors)
    assert len(tones) == 2048
    for tone in range(2040, 2048):
        assert tones[tone] == anchors[255]
    assert tones[2032] == anchors[254]
    assert tones[2039] != anchors[255]


def test_interpolation_matches_slice_accumulators():
    generator = random.Random(17)
    anchors = random_anchors(generator)
    anchors[10] = [pack(-0x8000, 0x7FFF)] * 16
    anchors[11] = [pack(0x7FFF, -0x8000)] * 16
    tones = interpolate(anchors)
    for anchor in range(ANCHORS):
        following = anchors[anchor + 1] if anchor < 255 else anchors[anchor]
        for n in range(16):
            for part in range(2):
                low = unpack(anchors[anchor][n])[part]
                diff = unpack(following[n])[part] - low
                even = 8 * low + 4
                odd = even + diff
                for step in range(4):
                    assert unpack(tones[8 * anchor + 2 * step][n])[part] == even >> 3
                    assert unpack(tones[8 * anchor + 2 * step + 1][n])[part] == odd >> 3
                    even += 2 * diff
                    odd += 2 * diff


def test_stream_cycle_layout():
    generator = random.Random(23)
    anchors = random_anchors(generator)
    tones = interpolate(anchors)
    cycles = stream_cycle_words(anchors)
    assert len(cycles) == 1024
    assert all(0 <= value < 1 << 1024 for value in cycles)
    assert cycles[0] & 0xFFFFFFFF == tones[0][0]
    assert cycles[0] >> (512 + 32 * 5) & 0xFFFFFFFF == tones[1][5]
    assert cycles[17] >> (32 * 15) & 0xFFFFFFFF == tones[34][15]
    assert cycles[1019] >> 480 & 0xFFFFFFFF == tones[2038][15]
    assert cycles[1019] >> 992 & 0xFFFFFFFF == tones[2039][15]
    assert cycles[1023] >> 992 & 0xFFFFFFFF == anchors[255][15]
    assert split_cycle_word(cycles[300]) == (tones[600], tones[601])


# hazard rule

HAZARD_PATTERN = ["new", "new", "new", "held", "old", "old", "old"]


@pytest.mark.parametrize("anchor, read_edge", [(0, 2), (1, 4), (2, 8), (3, 12), (100, 400), (255, 1020)])
@pytest.mark.parametrize("strobe_edge", [0, 5001])
def test_hazard_rule_around_read(anchor, read_edge, strobe_edge):
    assert stream_read_edge(anchor) == read_edge
    outcomes = [visible_value(anchor, strobe_edge + read_edge + offset, strobe_edge)
                for offset in range(-4, 3)]
    assert outcomes == HAZARD_PATTERN


def test_hazard_commit_at_strobe():
    assert visible_value(0, 0, 0) == "new"
    assert visible_value(255, -1, 0) == "new"
    assert visible_value(0, 1, 0) == "held"
    assert granted_edge(0, 1, 0, 8) == 9
    assert visible_value(0, 9, 0) == "old"
    assert granted_edge(5, 7, 0, 6) == 7


def test_frame_lengths():
    assert [frame_cycles(lanes) for lanes in (1, 2, 3)] == [16, 8, 6]


@pytest.mark.parametrize("frame", [6, 8, 16])
def test_symbol_overtakes_pass(frame):
    generator = random.Random(frame)
    old = random_anchors(generator)
    new = random_anchors(generator)
    start = -(frame * 10 - 39)
    edges = [start + frame * anchor for anchor in range(ANCHORS)]
    boundary = next(anchor for anchor in range(ANCHORS)
                    if edges[anchor] > stream_read_edge(anchor) - 2)
    assert boundary == 10
    sources = commit_visibility(edges, 0, frame)
    assert sources == ["new"] * boundary + ["old"] * (ANCHORS - boundary)
    view = symbol_view(old, new, edges, 0, frame)
    assert view[:boundary] == new[:boundary]
    assert view[boundary:] == old[boundary:]


def test_symbol_view_with_hold():
    sources = commit_visibility([-41 + 8 * anchor for anchor in range(ANCHORS)], 0, 8)
    assert visible_value(10, -41 + 80, 0) == "held"
    assert sources == ["new"] * 10 + ["old"] * 246
    sources = commit_visibility({0: 1, 3: 10, 7: 100}, 0, 8)
    assert sources[0] == "old"
    assert sources[3] == "new"
    assert sources[7] == "old"
    assert sources.count("new") == 1


# block state

def complete_report(ptu, line, count, exponent=0, raw=None):
    if raw is None:
        raw = [0] * ANCHORS
    ptu.report(report_beats(line, count, exponent, raw))


def random_raw(generator):
    return [random_word(generator) for _ in range(ANCHORS)]


def test_report_writes_aligned_errors():
    generator = random.Random(31)
    ptu = Ptu()
    raw = random_raw(generator)
    complete_report(ptu, 2, 0x4321, -2, raw)
    assert ptu.errors[2] == [align(word, -2) for word in raw]
    assert ptu.complete == [False, False, True, False]
    assert ptu.complete_count[2] == 0x4321
    assert ptu.reports_dropped == 0
    assert ptu.latched is None


def test_short_report_clears_flag():
    ptu = Ptu()
    complete_report(ptu, 0, 5)
    beats = report_beats(0, 6, 0, [0] * ANCHORS)[:62]
    beats[-1] = (beats[-1][0], True)
    ptu.report(beats)
    assert ptu.reports_dropped == 1
    assert not ptu.complete[0]
    for line in (1, 2, 3):
        complete_report(ptu, line, 5)
    assert ptu.latched is None
    complete_report(ptu, 0, 5)
    assert ptu.latched == (5, 0xF)


def test_long_report_is_discarded():
    ptu = Ptu()
    beats = report_beats(1, 9, 0, [0] * ANCHORS)
    beats[-1] = (beats[-1][0], False)
    ptu.report(beats + [(make_header(1, 9, 0), False), (0, True)])
    assert ptu.reports_dropped == 1
    assert not ptu.complete[1]
    complete_report(ptu, 1, 9)
    assert ptu.complete[1]
    assert ptu.reports_dropped == 1


@pytest.mark.parametrize("header", [0x000900E4, 0x000904E5, 0x000908E5, 0x000900E5 | 1 << 40])
def test_wrong_header_is_discarded(header):
    generator = random.Random(header & 0xFFFF)
    ptu = Ptu()
    raw = random_raw(generator)
    beats = report_beats(0, 9, 0, raw)
    ptu.report([(header, False)] + beats[1:])
    assert ptu.reports_dropped == 1
    assert not any(ptu.complete)
    assert ptu.errors[0] == [0] * ANCHORS
    complete_report(ptu, 0, 9, 0, raw)
    assert ptu.complete[0]
    assert ptu.reports_dropped == 1


def test_last_on_header_is_dropped():
    ptu = Ptu()
    ptu.take_beat(make_header(3, 4, 0), True)
    assert ptu.reports_dropped == 1
    complete_report(ptu, 3, 4)
    assert ptu.complete[3]
    assert ptu.reports_dropped == 1


def test_report_of_inactive_line_is_dropped():
    generator = random.Random(41)
    ptu = Ptu()
    ptu.write_lines(0b1110)
    raw = random_raw(generator)
    complete_report(ptu, 0, 3, 0, raw)
    assert ptu.reports_dropped == 1
    assert not ptu.complete[0]
    assert ptu.errors[0] == [0] * ANCHORS


def lines_written_off_and_on(ptu):
    ptu.write_lines(0b0001)
    ptu.write_lines(0b0101)


def line_left_and_written_on(ptu):
    assert ptu.leave(2) == STATUS_OK
    ptu.run_jobs()
    assert ptu.active == 0b0001
    ptu.write_lines(0b0101)


# a full report, and one whose last comes early on data beat 99
@pytest.mark.parametrize("length", [129, 101])
@pytest.mark.parametrize("inactive", [lines_written_off_and_on, line_left_and_written_on])
def test_report_of_line_made_inactive_completes_nothing(inactive, length):
    generator = random.Random(43)
    ptu = Ptu(random_anchors(generator))
    ptu.write_lines(0b0101)
    raw = random_raw(generator)
    beats = report_beats(2, 5, 0, raw)[:length]
    beats[-1] = (beats[-1][0], True)

    # header and data beats 0 to 88 taken while line 2 is active
    ptu.report(beats[:90])
    inactive(ptu)
    ptu.report(beats[90:])
    assert ptu.status_word() == 0x500
    assert ptu.reports_dropped == 0
    assert ptu.errors[2][:178] == [align(word, 0) for word in raw[:178]]
    assert ptu.errors[2][178:] == [0] * (ANCHORS - 178)

    # the set waits for a new report of line 2
    complete_report(ptu, 0, 5)
    assert ptu.latched is None
    assert ptu.status_word() == 0x510
    complete_report(ptu, 2, 5, 0, raw)
    assert ptu.latched == (5, 0b0101)
    assert ptu.errors[2] == [align(word, 0) for word in raw]
    assert ptu.reports_dropped == 0


@pytest.mark.parametrize("header", [0x000501E4, 0x000505E5, 0x000509E5, 0x000501E5 | 1 << 63])
def test_failed_header_changes_no_flag(header):
    ptu = Ptu()
    complete_report(ptu, 1, 5)
    complete_report(ptu, 2, 5)
    ptu.report([(header, False), (0, False), (0, True)])
    assert ptu.reports_dropped == 1
    assert ptu.complete == [False, True, True, False]
    complete_report(ptu, 0, 5)
    complete_report(ptu, 3, 5)
    assert ptu.latched == (5, 0xF)


def test_inactive_header_changes_no_flag():
    ptu = Ptu()
    complete_report(ptu, 0, 6)
    complete_report(ptu, 1, 6)
    ptu.write_lines(0b1110)
    complete_report(ptu, 0, 7)
    ptu.take_beat(make_header(0, 8, 0), True)
    assert ptu.reports_dropped == 2
    assert ptu.complete == [False, True, False, False]
    ptu.write_lines(0b0011)
    assert ptu.latched is None
    complete_report(ptu, 0, 6)
    assert ptu.latched == (6, 0b0011)


def test_header_with_last_changes_no_flag():
    ptu = Ptu()
    complete_report(ptu, 1, 4)
    ptu.take_beat(make_header(1, 5, 0), True)
    assert ptu.reports_dropped == 1
    assert ptu.complete[1]
    assert ptu.complete_count[1] == 4


def test_no_set_without_active_line():
    ptu = Ptu()
    ptu.write_lines(0b0001)
    assert ptu.leave(0) == STATUS_OK
    ptu.run_jobs()
    assert ptu.active == 0
    assert ptu.latched is None
    complete_report(ptu, 2, 3)
    ptu.write_lines(0)
    assert ptu.latched is None
    assert ptu.ready
    assert ptu.read_register(0x0004) == (STATUS_OK, 0)
    ptu.write_lines(0b0100)
    assert ptu.latched is None
    complete_report(ptu, 2, 3)
    assert ptu.latched == (3, 0b0100)


def test_set_needs_one_count():
    ptu = Ptu()
    for line, count in enumerate((7, 7, 8, 7)):
        complete_report(ptu, line, count)
    assert ptu.latched is None
    complete_report(ptu, 2, 7)
    assert ptu.latched == (7, 0xF)
    assert ptu.complete == [False] * 4
    assert not ptu.ready


def test_set_latches_when_line_leaves():
    ptu = Ptu()
    for line in range(3):
        complete_report(ptu, line, 9)
    assert ptu.leave(3) == STATUS_OK
    assert ptu.latched is None
    ptu.run_sm_pass()
    assert ptu.active == 0b0111
    assert ptu.latched == (9, 0b0111)
    assert ptu.leave_queued is None


def test_set_latches_when_lines_written():
    ptu = Ptu()
    complete_report(ptu, 1, 12)
    ptu.write_lines(0b0010)
    assert ptu.latched == (12, 0b0010)


def test_update_pass_uses_active_lines_of_set():
    generator = random.Random(51)
    ptu = Ptu(random_anchors(generator))
    sequences = [[generator.choice((-1, 1)) for _ in range(128)] for _ in range(4)]
    ptu.probe = encode_probe(sequences)
    ptu.mu_shift = 4
    for line in range(4):
        complete_report(ptu, line, 130, -1, random_raw(generator))
    before = copy.deepcopy(ptu.anchors)
    ptu.write_lines(0b1011)
    ptu.run_update_pass()
    probes = [sequences[0][2], sequences[1][2], 0, sequences[3][2]]
    for anchor in range(ANCHORS):
        errors = [ptu.errors[line][anchor] if line != 2 else 0 for line in range(4)]
        expected, _ = lms_anchor(before[anchor], errors, probes, 4)
        assert ptu.anchors[anchor] == expected
    assert ptu.last_count == 130
    assert ptu.passes == 1
    assert ptu.latched is None
    assert ptu.ready


def test_update_pass_uses_probe_length():
    generator = random.Random(53)
    sequences = [[generator.choice((-1, 1)) for _ in range(128)] for _ in range(4)]
    for field, count, index in ((7, 0xFFFF, 1), (100, 250, 50), (0, 250, 122), (200, 250, 122)):
        ptu = Ptu(random_anchors(generator))
        ptu.probe = encode_probe(sequences)
        assert ptu.write_register(0x0006, field) == STATUS_OK
        for line in range(4):
            complete_report(ptu, line, count, 0, random_raw(generator))
        ptu.write_register(0x0006, 3)
        before = copy.deepcopy(ptu.anchors)
        ptu.run_update_pass()
        probes = [sequences[line][index] for line in range(4)]
        for anchor in range(0, ANCHORS, 15):
            errors = [ptu.errors[line][anchor] for line in range(4)]
            assert ptu.anchors[anchor] == lms_anchor(before[anchor], errors, probes, 0)[0]


def test_jobs_run_sherman_morrison_first():
    generator = random.Random(61)
    ptu = Ptu(random_anchors(generator))
    ptu.probe = encode_probe([[1] * 128] * 4)
    for line in range(4):
        complete_report(ptu, line, 1, 0, random_raw(generator))
    assert ptu.leave(1) == STATUS_OK
    reversed_order = copy.deepcopy(ptu)
    expected = copy.deepcopy(ptu)
    expected.run_sm_pass(1)
    expected.run_update_pass()
    ptu.run_jobs()
    assert ptu.anchors == expected.anchors
    assert ptu.active == 0b1101
    reversed_order.run_update_pass()
    reversed_order.run_sm_pass(1)
    assert reversed_order.anchors != ptu.anchors


def test_beat_after_latch_waits_for_pass():
    generator = random.Random(71)
    ptu = Ptu(random_anchors(generator))
    ptu.probe = encode_probe([[-1] * 128] * 4)
    for line in range(4):
        complete_report(ptu, line, 2, 0, random_raw(generator))
    expected = copy.deepcopy(ptu)
    expected.run_update_pass()
    raw = random_raw(generator)
    overwritten = copy.deepcopy(ptu)
    overwritten.errors[0] = [align(word, 0) for word in raw]
    overwritten.run_update_pass()
    complete_report(ptu, 0, 3, 0, raw)
    assert ptu.passes == 1
    assert ptu.errors[0] == overwritten.errors[0]
    assert ptu.anchors == expected.anchors
    assert ptu.anchors != overwritten.anchors


def test_sm_pass_counts_overflows():
    generator = random.Random(81)
    anchors = random_anchors(generator)
    small = {4, 90, 200}
    for anchor in range(ANCHORS):
        anchors[anchor][15] = pack(100, -100) if anchor in small else pack(ONE, 0)
    ptu = Ptu(anchors)
    assert ptu.leave(3) == STATUS_OK
    ptu.run_jobs()
    assert ptu.recip_overflows == 3
    for anchor in range(ANCHORS):
        assert ptu.anchors[anchor] == sm_anchor(anchors[anchor], 3)[0]
    assert ptu.leave(3) == STATUS_ERROR


def test_commit_range_is_inclusive():
    ptu = Ptu()
    staged = [pack(n, -n) for n in range(16)]
    assert ptu.commit(250, 5, staged) == STATUS_OK
    assert ptu.anchors[249] == [0] * 16
    assert all(ptu.anchors[anchor] == staged for anchor in range(250, 256))
    assert ptu.commit(3, 0, staged) == STATUS_OK
    assert ptu.anchors[3] == staged
    assert ptu.anchors[2] == [0] * 16
    assert ptu.anchors[4] == [0] * 16
    assert ptu.commit(0, 255, staged) == STATUS_OK
    assert all(anchor == staged for anchor in ptu.anchors)


def test_commit_past_last_anchor_writes_nothing():
    generator = random.Random(89)
    anchors = random_anchors(generator)
    ptu = Ptu(anchors)
    staged = [random_word(generator) for _ in range(16)]
    assert ptu.commit(251, 5, staged) == STATUS_ERROR
    assert ptu.commit(1, 255, staged) == STATUS_ERROR
    assert ptu.anchors == anchors
    ptu.stage = list(staged)
    for data in (0x05FB, 0xFF01, 0xFFFF, 0x0001_0000, 0x8000_0300, 0x0100_00FA):
        assert ptu.write_register(0x0110, data) == STATUS_ERROR
    assert ptu.anchors == anchors
    assert ptu.write_register(0x0110, 0x04FB) == STATUS_OK
    assert ptu.anchors[250] == anchors[250]
    assert all(ptu.anchors[anchor] == staged for anchor in range(251, 256))


def test_ring_load_and_read():
    generator = random.Random(91)
    ptu = Ptu(random_anchors(generator))
    staged = [random_word(generator) for _ in range(16)]
    for n, word in enumerate(staged):
        assert ptu.write_register(0x0100 + n, word) == STATUS_OK
    assert ptu.write_register(0x0110, 0x0201) == STATUS_OK
    assert ptu.anchors[0] != staged
    assert ptu.anchors[1] == staged
    assert ptu.anchors[3] == staged
    assert ptu.anchors[4] != staged
    expected = list(ptu.anchors[77])
    assert ptu.write_register(0x0111, 77) == STATUS_OK
    assert [ptu.read_register(0x0100 + n) for n in range(16)] == [(STATUS_OK, word) for word in expected]


def test_ring_commit_waits_for_pass():
    generator = random.Random(93)
    ptu = Ptu(random_anchors(generator))
    ptu.probe = encode_probe([[1] * 128] * 4)
    for line in range(4):
        complete_report(ptu, line, 0, 0, random_raw(generator))
    staged = [random_word(generator) for _ in range(16)]
    ptu.stage = list(staged)
    assert ptu.write_register(0x0110, 0x0000) == STATUS_OK
    assert ptu.passes == 1
    assert ptu.anchors[0] == staged


def test_register_map():
    ptu = Ptu()
    assert ptu.read_register(0x0000) == (STATUS_OK, 0x50540100)
    assert ptu.write_register(0x0000, 1) == STATUS_ERROR
    assert ptu.read_register(0x0002) == (STATUS_OK, 0xF)
    assert ptu.write_register(0x0001, 0x1234) == STATUS_OK
    assert ptu.read_register(0x0001) == (STATUS_OK, 4)
    for address in (0x0003, 0x0110, 0x0111):
        assert ptu.read_register(address) == (STATUS_ERROR, 0)
    for address in (0x0004, 0x0005, 0xFF01):
        assert ptu.write_register(address, 0) == STATUS_ERROR
    for address in (0x0007, 0x000C, 0x0112, 0x0220, 0x1000, 0xFF02):
        assert ptu.read_register(address) == (STATUS_ERROR, 0)
        assert ptu.write_register(address, 0) == STATUS_ERROR
    assert ptu.write_register(0x021F, 0xDEADBEEF) == STATUS_OK
    assert ptu.read_register(0x021F) == (STATUS_OK, 0xDEADBEEF)
    assert probe_element(ptu.probe, 3, 127) == -1
    assert ptu.read_register(0x0006) == (STATUS_OK, 0x80)
    assert ptu.write_register(0x0006, 0x1234) == STATUS_OK
    assert ptu.read_register(0x0006) == (STATUS_OK, 0x34)


def test_status_word():
    ptu = Ptu()
    complete_report(ptu, 1, 4)
    complete_report(ptu, 3, 4)
    assert ptu.read_register(0x0004) == (STATUS_OK, 0xF00 | 0b1010 << 4)
    assert ptu.write_register(0x0003, 2) == STATUS_OK
    assert ptu.read_register(0x0004) == (STATUS_OK, 0xF00 | 0b1010 << 4 | 0b10)
    assert ptu.write_register(0x0003, 0) == STATUS_ERROR
    ptu.write_lines(0b1010)
    assert ptu.read_register(0x0004) == (STATUS_OK, 0xA00 | 0b1010)
    assert ptu.status_word(update_running=True, stream_running=True) == 0xA00 | 0b1111


def test_counters_saturate_and_clear():
    ptu = Ptu()
    ptu.reports_dropped = 0xFFFE
    for _ in range(3):
        ptu.take_beat(0, True)
    assert ptu.read_register(0x0009) == (STATUS_OK, 0xFFFF)
    assert ptu.write_register(0x0009, 0x1234) == STATUS_OK
    assert ptu.read_register(0x0009) == (STATUS_OK, 0)
    assert ptu.strobe(False)
    assert not ptu.strobe(True)
    assert ptu.read_register(0x0008) == (STATUS_OK, 1)


def test_leave_of_inactive_line():
    ptu = Ptu()
    ptu.write_lines(0b0111)
    assert ptu.write_register(0x0003, 3) == STATUS_ERROR
    assert ptu.leave_queued is None
    assert ptu.write_register(0x0003, 0) == STATUS_OK
    assert ptu.write_register(0x0003, 1) == STATUS_ERROR


def test_core_reset():
    generator = random.Random(101)
    anchors = random_anchors(generator)
    ptu = Ptu(anchors)
    raw = random_raw(generator)
    complete_report(ptu, 0, 1, 0, raw)
    ptu.write_register(0x0001, 9)
    ptu.write_register(0x0002, 0b0011)
    ptu.write_register(0x0200, 0x5)
    ptu.write_register(0x0006, 9)
    ptu.assert_core_reset()
    assert not ptu.ready
    assert not ptu.strobe(True)
    assert ptu.strobes_ignored == 0
    assert ptu.read_register(0x0000) == (STATUS_RESET, 0)
    assert ptu.write_register(0x0001, 1) == STATUS_RESET
    assert ptu.read_register(0xFF00) == (STATUS_OK, 2)
    assert ptu.read_register(0xFF01) == (STATUS_OK, 1)
    with pytest.raises(RuntimeError):
        ptu.take_beat(make_header(0, 1, 0), False)
    ptu.release_core_reset()
    assert ptu.read_register(0xFF01) == (STATUS_OK, 0)
    assert ptu.read_register(0x0001) == (STATUS_OK, 0)
    assert ptu.read_register(0x0002) == (STATUS_OK, 0xF)
    assert ptu.read_register(0x0200) == (STATUS_OK, 0)
    assert ptu.read_register(0x0006) == (STATUS_OK, 0x80)
    assert ptu.complete == [False] * 4
    assert ptu.anchors == anchors
    assert ptu.errors[0] == [align(word, 0) for word in raw]
    assert ptu.read_register(0xFF00) == (STATUS_OK, 2)
    assert ptu.write_register(0xFF00, 0) == STATUS_OK
    assert ptu.read_register(0xFF00) == (STATUS_OK, 0)
    ptu.ring_refused = 7
    ptu.ring_reset()
    assert ptu.ring_refused == 0
