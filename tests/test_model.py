"""Known-answer tests of the reference model and its vector files."""

import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from model import ifs_model as m  # noqa: E402
import gen_vectors  # noqa: E402


def zero_window():
    return [[0] * 24 for _ in range(23)]


def flat(value, rows, columns):
    return [[value] * columns for _ in range(rows)]


def random_window(rng):
    return [[rng.randrange(1024) for _ in range(24)] for _ in range(23)]


def random_source(rng):
    return [[rng.randrange(1024) for _ in range(16)] for _ in range(16)]


# kernel tables

def test_every_kernel_row_sums_to_128():
    for kernel in range(3):
        for phase in range(16):
            assert sum(m.kernel_taps(kernel, phase)) == 128


def test_phase_zero_is_the_unit_tap():
    for kernel in range(3):
        assert m.kernel_taps(kernel, 0) == (0, 0, 0, 128, 0, 0, 0, 0)


def test_tables_are_mirror_symmetric():
    # The AV1 kernels at phase 16 - p are those at phase p reversed.
    for kernel in range(3):
        for phase in range(1, 16):
            assert m.kernel_taps(kernel, 16 - phase) == tuple(reversed(m.kernel_taps(kernel, phase)))


def test_hand_picked_taps():
    assert m.kernel_taps(0, 8) == (0, 2, -14, 76, 76, -14, 2, 0)
    assert m.kernel_taps(1, 1) == (0, 2, 28, 62, 34, 2, 0, 0)
    assert m.kernel_taps(2, 8) == (-4, 12, -24, 80, 80, -24, 12, -4)


def test_tables_match_rtl_package():
    text = (ROOT / "rtl" / "ifs_pkg.sv").read_text()
    entries = re.findall(r"\{2'd(\d), 4'd(\d+)\}: taps = \{([^}]*)\};", text)
    assert len(entries) == 45
    for kernel, phase, body in entries:
        taps = tuple(int(sign + digits) for sign, digits in re.findall(r"(-?)9'sd(\d+)", body))
        assert taps == m.kernel_taps(int(kernel), int(phase)), (kernel, phase)
    assert "default: taps = {9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0}" in text


# filter arithmetic

def test_phase_zero_returns_window_centre():
    rng = random.Random(3)
    window = random_window(rng)
    for horizontal in range(3):
        for vertical in range(3):
            pred = m.predict(window, horizontal, vertical, 0, 0)
            assert pred == [[window[y + 3][x + 3] for x in range(16)] for y in range(16)]


def test_horizontal_impulse_rounds_toward_minus_infinity():
    # Regular phase 8 on a lone 1023: 2*1023+4 = 2050 >> 3 = 256, -14*1023+4 = -14318 >> 3 = -1790,
    # 76*1023+4 = 77752 >> 3 = 9719.
    window = zero_window()
    window[5][10] = 1023
    inter = m.hfilter(window, 0, 8)
    assert inter[5] == [0, 0, 0, 0, 256, -1790, 9719, 9719, -1790, 256, 0, 0, 0, 0, 0, 0]
    assert all(value == 0 for r, row in enumerate(inter) if r != 5 for value in row)

    # Phase 0 vertically: (128*h + 1024) >> 11 gives 607, 16, and 0 for the negative lobes.
    pred = m.vfilter(inter, 2, 0)
    assert pred[2] == [0, 0, 0, 0, 16, 0, 607, 607, 0, 16, 0, 0, 0, 0, 0, 0]
    assert all(value == 0 for y, row in enumerate(pred) if y != 2 for value in row)


def test_sharp_step_overshoots_and_clips():
    # Columns 12 and up hold 1023. Sharp phase 8 gives tap sums over the step of -4, 8, -16, 64, 144, 120,
    # 132 and 128, so h = (sum*1023 + 4) >> 3.
    window = [[1023 if c >= 12 else 0 for c in range(24)] for _ in range(23)]
    inter = m.hfilter(window, 2, 8)
    expected_inter = [0, 0, 0, 0, 0, -511, 1023, -2046, 8184, 18414, 15345, 16880, 16368, 16368, 16368, 16368]
    assert all(row == expected_inter for row in inter)

    # 128*18414 rounds to 1151 and 128*16880 to 1055, clipped to 1023; 128*-2046 rounds to -128, clipped to 0.
    pred = m.vfilter(inter, 0, 0)
    expected_pred = [0, 0, 0, 0, 0, 0, 64, 0, 512, 1023, 959, 1023, 1023, 1023, 1023, 1023]
    assert all(row == expected_pred for row in pred)


def test_vertical_regular_step():
    # Rows 12 and up hold 1023, so h is 0 or 16368. Regular phase 4 taps over the step sum to 2, -8, 30,
    # 140, 126 and 128: (sum*16368 + 1024) >> 11 gives 16, -64, 240, 1119, 1007 and 1023.
    window = [[1023 if r >= 12 else 0 for _ in range(24)] for r in range(23)]
    inter = m.hfilter(window, 1, 0)
    assert all(value == (16368 if r >= 12 else 0) for r, row in enumerate(inter) for value in row)
    pred = m.vfilter(inter, 0, 4)
    column = [0, 0, 0, 0, 0, 0, 16, 0, 240, 1023, 1007, 1023, 1023, 1023, 1023, 1023]
    assert all(pred[y] == [column[y]] * 16 for y in range(16))


def test_intermediates_stay_in_16_bits():
    # The sharp phase-8 positive taps sum to 184, the negative ones to -56.
    high = [[1023 if (c % 8) in (1, 3, 4, 6) else 0 for c in range(24)] for _ in range(23)]
    assert max(max(row) for row in m.hfilter(high, 2, 8)) == (184 * 1023 + 4) >> 3 == 23529
    low = [[1023 if (c % 8) in (0, 2, 5, 7) else 0 for c in range(24)] for _ in range(23)]
    assert min(min(row) for row in m.hfilter(low, 2, 8)) == (-56 * 1023 + 4) >> 3 == -7161


def test_column_23_is_never_read():
    rng = random.Random(5)
    window = random_window(rng)
    other = [row[:] for row in window]
    for row in other:
        row[23] = 1023 - row[23]
    for kernel in range(3):
        assert m.hfilter(window, kernel, 15) == m.hfilter(other, kernel, 15)


def test_ssd_small_case():
    pred = flat(5, 16, 16)
    source = flat(3, 16, 16)
    source[7][9] = 10
    assert m.ssd(pred, source) == 255 * 4 + 25


def test_out_of_range_inputs_are_refused():
    with pytest.raises(ValueError):
        m.kernel_taps(0, 16)
    with pytest.raises(ValueError):
        m.kernel_taps(3, 0)
    window = zero_window()
    window[0][0] = 1024
    with pytest.raises(ValueError):
        m.hfilter(window, 0, 0)
    with pytest.raises(ValueError):
        m.search(zero_window(), flat(0, 16, 16), 0, 0, 65536, [0] * 9)
    with pytest.raises(ValueError):
        m.search(zero_window(), flat(0, 16, 16), 0, 0, 1, [4096] + [0] * 8)


# search

def test_flat_window_costs_only_lambda_times_rate():
    # Stage 1: 70, 28, 28, so h* = 1 by the tie rule. Stage 2: pairs 4 and 7 cost 63 and 21, and 7 wins.
    # Pairs 5 and 8 are cheaper still but the greedy search never costs them.
    result = m.search(flat(612, 23, 24), flat(612, 16, 16), 9, 6, 7, (10, 4, 4, 2, 9, 1, 3, 3, 0))
    assert result.costs == (70, 28, 28, 63, 21)
    assert result.pairs == (0, 1, 2, 4, 7)
    assert (result.pair, result.cost) == (7, 21)


def test_flat_window_ssd_is_the_same_for_every_pair():
    result = m.search(flat(512, 23, 24), flat(500, 16, 16), 7, 9, 1000, (5,) * 9)
    assert result.costs == (256 * 144 + 5000,) * 5
    assert (result.pair, result.cost) == (0, 41864)


@pytest.mark.parametrize("rates, pair", [
    ((5, 5, 5, 5, 5, 5, 5, 5, 5), 0),
    ((5, 3, 3, 5, 5, 5, 5, 5, 5), 1),
    ((5, 5, 3, 5, 5, 3, 5, 5, 3), 2),
    ((5, 5, 3, 5, 5, 2, 5, 5, 2), 5),
    ((5, 5, 5, 2, 9, 9, 2, 9, 9), 3),
    ((5, 5, 5, 5, 9, 9, 4, 9, 9), 6),
    ((9, 3, 3, 3, 3, 3, 3, 3, 3), 1),
])
def test_ties_go_to_the_lower_pair(rates, pair):
    rng = random.Random(11)
    window = random_window(rng)
    source = random_source(rng)
    # Phase 0 on both axes makes every pair predict the same block, so only the rates differ.
    result = m.search(window, source, 0, 0, 3, rates)
    assert result.pair == pair
    assert len(set(cost - 3 * rates[p] for cost, p in zip(result.costs, result.pairs))) == 1


def test_largest_cost_fits_below_2_to_the_29():
    result = m.search(flat(1023, 23, 24), flat(0, 16, 16), 3, 3, 65535, (4095,) * 9)
    assert result.cost == 256 * 1023 * 1023 + 65535 * 4095 == 536277249
    assert result.cost < 1 << 29


def reference_prediction(window, horizontal, vertical, phase_x, phase_y):
    fh = m.KERNELS[horizontal][phase_x]
    fv = m.KERNELS[vertical][phase_y]
    pred = []
    for y in range(16):
        row = []
        for x in range(16):
            column = [(sum(fh[t] * window[y + v][x + t] for t in range(8)) + 4) // 8 for v in range(8)]
            value = (sum(fv[v] * column[v] for v in range(8)) + 1024) // 2048
            row.append(min(max(value, 0), 1023))
        pred.append(row)
    return pred


def test_search_matches_a_direct_two_stage_selection():
    rng = random.Random(2024)
    for _ in range(6):
        window = random_window(rng)
        source = random_source(rng)
        phase_x = rng.randrange(16)
        phase_y = rng.randrange(16)
        lam = rng.randrange(65536)
        rates = [rng.randrange(4096) for _ in range(9)]

        def cost(pair):
            pred = reference_prediction(window, pair % 3, pair // 3, phase_x, phase_y)
            distortion = sum((pred[y][x] - source[y][x]) ** 2 for y in range(16) for x in range(16))
            return distortion + lam * rates[pair]

        best_horizontal = min((0, 1, 2), key=lambda pair: (cost(pair), pair))
        candidates = (best_horizontal, 3 + best_horizontal, 6 + best_horizontal)
        expected = min(candidates, key=lambda pair: (cost(pair), pair))

        result = m.search(window, source, phase_x, phase_y, lam, rates)
        assert result.pair == expected
        assert result.cost == cost(expected)
        assert result.costs == tuple(cost(pair) for pair in (0, 1, 2) + candidates[1:])


# beat and word formats

def test_window_beat_layout():
    window = zero_window()
    for c in range(6):
        window[0][c] = c + 1
    window[5][13] = 0x2AB
    beats = m.pack_window(window)
    assert len(beats) == 92
    assert beats[0] == 0x0018_0501_0030_0801
    assert beats[22] == 0x2AB << 10
    assert all(beat == 0 for n, beat in enumerate(beats) if n not in (0, 22))


def test_window_ignored_bits():
    rng = random.Random(8)
    window = random_window(rng)
    junk = [rng.getrandbits(64) for _ in range(92)]
    beats = m.pack_window(window, junk)
    assert any(beat >> 60 for beat in beats)
    assert m.unpack_window(beats) == window


def test_source_beat_layout_and_tag():
    source = flat(0, 16, 16)
    beats = m.pack_source(source, 0xABCD)
    assert beats[0] == 0x0000_2800_BC00_3400
    assert all(beat == 0 for beat in beats[1:])

    assert m.pack_source(source, 0x1234)[0] == 0x0000_0400_2000_D000

    source[3][9] = 1023
    beats = m.pack_source(source, 0)
    assert beats[4 * 3 + 2] == 1023 << 16


def test_source_ignored_bits():
    rng = random.Random(9)
    source = random_source(rng)
    junk = [(1 << 64) - 1] * 64
    beats = m.pack_source(source, 0x5A5A, junk)
    assert beats[0] >> 58 == 0x3F
    assert (beats[1] >> 10) & 0x3F == 0x3F
    assert m.unpack_source(beats) == (0x5A5A, source)


def test_descriptor_and_result_words():
    assert m.pack_descriptor(0xBEEF, 9, 3) == 0xBEEF93
    assert m.unpack_descriptor(0xBEEF93) == (0xBEEF, 9, 3)
    assert m.pack_result(0x1234, False, 7, 0x89ABCDEF) == 0x1234_0007_89AB_CDEF
    assert m.malformed_result(5).word == 0x0005_8000_FFFF_FFFF
    assert m.unpack_result(0x0005_8000_FFFF_FFFF) == (5, True, 0, 0xFFFFFFFF)


# stream rules

def block(rng, tag, ref_beats=92, src_beats=64, source_tag=None):
    window = random_window(rng)
    source = random_source(rng)
    return (m.Window(tag, rng.randrange(16), rng.randrange(16), window, beats=ref_beats),
            m.SourceBlock(tag if source_tag is None else source_tag, source, beats=src_beats))


def test_matching_tags_search_normally():
    rng = random.Random(21)
    window, source = block(rng, 0x0042)
    outcome = m.run_stream_detailed([window], [source], 12, list(range(9)))
    found = m.search(window.samples, source.samples, window.phase_x, window.phase_y, 12, list(range(9)))
    assert [result.word for result in outcome.results] == [m.pack_result(0x0042, False, found.pair, found.cost)]
    assert not (outcome.ref_frame_error or outcome.src_frame_error or outcome.tag_mismatch)


@pytest.mark.parametrize("ref_beats, src_beats", [(91, 64), (93, 64), (1, 64), (92, 63), (92, 65), (184, 1)])
def test_malformed_blocks_are_answered_with_error(ref_beats, src_beats):
    rng = random.Random(22)
    window, source = block(rng, 0x0100, ref_beats, src_beats)
    outcome = m.run_stream_detailed([window], [source])
    assert [result.word for result in outcome.results] == [0x0100_8000_FFFF_FFFF]
    assert outcome.ref_frame_error == (ref_beats != 92)
    assert outcome.src_frame_error == (src_beats != 64)
    assert not outcome.tag_mismatch


def test_older_source_is_discarded():
    rng = random.Random(23)
    stale = block(rng, 0x0009)[1]
    window, source = block(rng, 0x000A)
    outcome = m.run_stream_detailed([window], [stale, source])
    assert outcome.discarded_sources == [0]
    assert len(outcome.results) == 1 and not outcome.results[0].error
    assert outcome.tag_mismatch


def test_newer_source_answers_the_window_and_waits():
    rng = random.Random(24)
    lost_window = block(rng, 0x0009)[0]
    window, source = block(rng, 0x000A)
    outcome = m.run_stream_detailed([lost_window, window], [source])
    assert outcome.results[0].word == 0x0009_8000_FFFF_FFFF
    assert outcome.results[1].tag == 0x000A and not outcome.results[1].error
    assert outcome.discarded_sources == []
    assert outcome.tag_mismatch


@pytest.mark.parametrize("window_tag, source_tag, discarded", [
    (0x0000, 0xFFFF, True),
    (0xFFFF, 0x0000, False),
    (0x8000, 0x0001, True),
    (0x8000, 0x0000, False),
    (0x0000, 0x8000, False),
    (0x7FFF, 0x0000, True),
])
def test_serial_number_comparison(window_tag, source_tag, discarded):
    rng = random.Random(25)
    window = block(rng, window_tag)[0]
    source = block(rng, source_tag)[1]
    outcome = m.run_stream_detailed([window], [source])
    if discarded:
        assert outcome.results == [] and outcome.pending_windows == 1 and outcome.discarded_sources == [0]
    else:
        assert [result.word for result in outcome.results] == [m.malformed_result(window_tag).word]
        assert outcome.buffered_sources == 1


def test_window_waits_without_a_source():
    rng = random.Random(26)
    window = block(rng, 3)[0]
    assert m.run_stream([window], []) == []


def test_lost_ref_last_merges_two_windows():
    rng = random.Random(27)
    first, first_source = block(rng, 0x0020)
    second, second_source = block(rng, 0x0021)
    third, third_source = block(rng, 0x0022)
    ref_beats = []
    for window in (first, second, third):
        desc = m.pack_descriptor(window.tag, window.phase_y, window.phase_x)
        beats = m.pack_window(window.samples)
        ref_beats += [(data, desc, n == 91) for n, data in enumerate(beats)]
    ref_beats[91] = (ref_beats[91][0], ref_beats[91][1], False)

    src_beats = []
    for source in (first_source, second_source, third_source):
        src_beats += [(data, n == 63) for n, data in enumerate(m.pack_source(source.samples, source.tag))]

    windows = m.frame_windows(ref_beats)
    sources = m.frame_sources(src_beats)
    assert [(window.tag, window.beats) for window in windows] == [(0x0020, 184), (0x0022, 92)]
    assert [source.tag for source in sources] == [0x0020, 0x0021, 0x0022]

    outcome = m.run_stream_detailed(windows, sources)
    assert [result.tag for result in outcome.results] == [0x0020, 0x0022]
    assert outcome.results[0].error and not outcome.results[1].error
    assert outcome.discarded_sources == [1]
    assert outcome.ref_frame_error and outcome.tag_mismatch


def test_lost_src_last_realigns_at_the_next_shared_tag():
    # Sources 7 and 8 merge into one malformed block tagged 7. Window 7 is answered as malformed, window 8
    # meets source 9 (d = 65535) and is answered as malformed, and window 9 pairs with source 9.
    rng = random.Random(28)
    blocks = [block(rng, tag) for tag in (7, 8, 9)]
    src_beats = []
    for _, source in blocks:
        src_beats += [(data, n == 63) for n, data in enumerate(m.pack_source(source.samples, source.tag))]
    src_beats[63] = (src_beats[63][0], False)
    sources = m.frame_sources(src_beats)
    assert [(source.tag, source.beats) for source in sources] == [(7, 128), (9, 64)]

    outcome = m.run_stream_detailed([window for window, _ in blocks], sources)
    assert [(result.tag, result.error) for result in outcome.results] == [(7, True), (8, True), (9, False)]
    assert outcome.src_frame_error and outcome.tag_mismatch and not outcome.ref_frame_error
    assert outcome.discarded_sources == []


def test_per_window_configuration():
    window = m.Window(1, 0, 0, flat(7, 23, 24), config=(2, (1, 2, 3, 4, 5, 6, 7, 8, 9)))
    source = m.SourceBlock(1, flat(7, 16, 16))
    assert m.run_stream([window], [source], 100, (0,) * 9) == [m.pack_result(1, False, 0, 2)]


# vector files

def read_vectors(path):
    lines = path.read_text().splitlines()
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    return lines, words


def test_vector_files_are_current(tmp_path):
    gen_vectors.main(["--out", str(tmp_path)])
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["ifs_vectors.hex", "ifs_workload.hex"]
    total = 0
    for name in names:
        committed = (ROOT / "tests" / "cases" / name).read_text()
        assert committed == (tmp_path / name).read_text(), f"{name} is stale; rerun gen_vectors.py"
        assert committed.startswith("// Generated by tests/cases/gen_vectors.py")
        total += len(committed)
    assert total < 300_000


@pytest.mark.parametrize("name", ["ifs_vectors.hex", "ifs_workload.hex"])
def test_vector_records_decode_to_their_results(name):
    _, words = read_vectors(ROOT / "tests" / "cases" / name)
    count, length = words[0], words[1]
    assert length == 169 and len(words) == 2 + count * length

    windows, sources, expected = [], [], []
    for number in range(count):
        record = words[2 + number * length: 2 + (number + 1) * length]
        control, ref, desc, src = record[0], record[1:93], record[93], record[94:158]
        lam, rates, result = record[158], tuple(record[159:168]), record[168]
        ref_count, src_count = control & 0xFFFF, (control >> 16) & 0xFFFF
        assert control >> 32 == 0 and desc >> 24 == 0
        if ref_count:
            tag, phase_y, phase_x = m.unpack_descriptor(desc)
            windows.append(m.Window(tag, phase_x, phase_y, m.unpack_window(ref), beats=ref_count,
                                    config=(lam, rates)))
            expected.append(result)
        if src_count:
            tag, samples = m.unpack_source(src)
            sources.append(m.SourceBlock(tag, samples, beats=src_count))

    outcome = m.run_stream_detailed(windows, sources)
    assert [result.word for result in outcome.results] == expected
    assert outcome.pending_windows == 0 and outcome.buffered_sources == 0


# revision B

def test_id_value_of_each_revision():
    assert m.id_value() == m.id_value(m.REVISION_A) == 0x4B49_0104
    assert m.id_value(m.REVISION_B) == 0x4B49_0204
    assert m.id_value(m.REVISION_B, lanes=2) == 0x4B49_0202
    assert (m.id_value(m.REVISION_B) >> 8) & 0xFF == 2
    with pytest.raises(ValueError):
        m.id_value(3)


def test_revision_a_id_matches_rtl():
    # The frozen RTL is revision A and builds the value from LANES.
    text = (ROOT / "rtl" / "ifs_apb_regs.sv").read_text()
    assert "ID_VALUE = 32'h4B49_0100 + 32'(LANES);" in text
    assert m.id_value(m.REVISION_A) == 0x4B49_0100 + m.LANES


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        m.run_stream([], [], revision=0)


def test_tag_mismatch_bit_in_result_words():
    assert m.pack_result(5, True, 0, 0xFFFFFFFF, tag_mismatch=True) == 0x0005_C000_FFFF_FFFF
    assert m.malformed_result(5, tag_mismatch=True).word == 0x0005_C000_FFFF_FFFF
    assert m.result_tag_mismatch(0x0005_C000_FFFF_FFFF)
    assert not m.result_tag_mismatch(0x0005_8000_FFFF_FFFF)
    assert m.unpack_result(0x0005_C000_FFFF_FFFF) == (5, True, 0, 0xFFFFFFFF)


def test_revision_b_normal_result_has_bit_46_clear():
    rng = random.Random(31)
    window, source = block(rng, 0x0042)
    words_a = m.run_stream([window], [source], 12, list(range(9)))
    words_b = m.run_stream([window], [source], 12, list(range(9)), revision=m.REVISION_B)
    assert words_b == words_a
    assert not m.result_tag_mismatch(words_b[0]) and not m.unpack_result(words_b[0])[1]


@pytest.mark.parametrize("ref_beats, src_beats", [(91, 64), (93, 64), (92, 63), (92, 65), (90, 66)])
def test_revision_b_malformed_at_zero_distance_has_bit_46_clear(ref_beats, src_beats):
    rng = random.Random(32)
    window, source = block(rng, 0x0100, ref_beats, src_beats)
    outcome = m.run_stream_detailed([window], [source], revision=m.REVISION_B)
    assert [result.word for result in outcome.results] == [0x0100_8000_FFFF_FFFF]
    assert not outcome.tag_mismatch


@pytest.mark.parametrize("window_tag, source_tag", [
    (0x0009, 0x000A),
    (0xFFFF, 0x0000),
    (0x0000, 0x8000),
    (0x8000, 0x0000),
    (0x1234, 0x9233),
])
@pytest.mark.parametrize("ref_beats", [92, 91])
def test_revision_b_newer_source_sets_bit_46(window_tag, source_tag, ref_beats):
    # A window that is itself malformed still reports the newer source, because that is what answered it.
    rng = random.Random(33)
    window = block(rng, window_tag, ref_beats=ref_beats)[0]
    source = block(rng, source_tag)[1]
    assert m.serial_distance(window_tag, source_tag) >= 0x8000
    word_a = m.run_stream([window], [source])
    word_b = m.run_stream([window], [source], revision=m.REVISION_B)
    assert word_a == [m.malformed_result(window_tag).word]
    assert word_b == [word_a[0] | 1 << 46]
    assert word_b == [(window_tag << 48) | 0xC000_FFFF_FFFF]


def test_revision_b_older_source_is_discarded_without_a_mark():
    rng = random.Random(34)
    stale = block(rng, 0x0009)[1]
    window, source = block(rng, 0x000A)
    outcome = m.run_stream_detailed([window], [stale, source], revision=m.REVISION_B)
    assert outcome.discarded_sources == [0] and outcome.tag_mismatch
    assert len(outcome.results) == 1
    assert not outcome.results[0].error and not outcome.results[0].tag_mismatch


def test_revision_b_slip_example():
    rng = random.Random(28)
    blocks = [block(rng, tag) for tag in (7, 8, 9)]
    src_beats = []
    for _, source in blocks:
        src_beats += [(data, n == 63) for n, data in enumerate(m.pack_source(source.samples, source.tag))]
    src_beats[63] = (src_beats[63][0], False)
    sources = m.frame_sources(src_beats)
    windows = [window for window, _ in blocks]

    words = m.run_stream(windows, sources, revision=m.REVISION_B)
    assert [m.result_tag_mismatch(word) for word in words] == [False, True, False]
    assert words[:2] == [0x0007_8000_FFFF_FFFF, 0x0008_C000_FFFF_FFFF]
    assert words[2] == m.run_stream(windows, sources)[2]
    assert not m.unpack_result(words[2])[1]


def replay_vectors(name, revision):
    _, words = read_vectors(ROOT / "tests" / "cases" / name)
    count, length = words[0], words[1]
    windows, sources, expected = [], [], []
    for number in range(count):
        record = words[2 + number * length: 2 + (number + 1) * length]
        control, ref, desc, src = record[0], record[1:93], record[93], record[94:158]
        ref_count, src_count = control & 0xFFFF, (control >> 16) & 0xFFFF
        if ref_count:
            tag, phase_y, phase_x = m.unpack_descriptor(desc)
            windows.append(m.Window(tag, phase_x, phase_y, m.unpack_window(ref), beats=ref_count,
                                    config=(record[158], tuple(record[159:168]))))
            expected.append(record[168])
        if src_count:
            tag, samples = m.unpack_source(src)
            sources.append(m.SourceBlock(tag, samples, beats=src_count))
    return m.run_stream(windows, sources, revision=revision), expected


def test_revision_b_vector_file_is_current(tmp_path):
    gen_vectors.main(["--out", str(tmp_path), "--revision", "B"])
    assert sorted(path.name for path in tmp_path.iterdir()) == ["ifs_vectors_b.hex"]
    committed = (ROOT / "tests" / "cases" / "ifs_vectors_b.hex").read_text()
    assert committed == (tmp_path / "ifs_vectors_b.hex").read_text(), "rerun gen_vectors.py --revision B"
    assert committed.startswith("// Generated by tests/cases/gen_vectors.py --revision B")


def test_revision_b_vectors_differ_only_in_bit_46():
    # The one window answered for a newer source is the record left without its source block.
    _, words_a = read_vectors(ROOT / "tests" / "cases" / "ifs_vectors.hex")
    _, words_b = read_vectors(ROOT / "tests" / "cases" / "ifs_vectors_b.hex")
    assert len(words_a) == len(words_b)
    differences = [(a, b) for a, b in zip(words_a, words_b) if a != b]
    assert differences == [(0x0006_8000_FFFF_FFFF, 0x0006_C000_FFFF_FFFF)]

    results, expected = replay_vectors("ifs_vectors_b.hex", m.REVISION_B)
    assert results == expected


def test_workload_results_do_not_depend_on_revision():
    for revision in m.REVISIONS:
        results, expected = replay_vectors("ifs_workload.hex", revision)
        assert results == expected
        assert not any(m.result_tag_mismatch(word) for word in results)


# lane count

@pytest.mark.parametrize("lanes, passes, interval, latency, interval_limit, latency_limit", [
    (4, 92, 471, 496, 480, 520),
    (8, 46, 241, 266, 250, 290),
])
def test_schedule_at_each_lane_count(lanes, passes, interval, latency, interval_limit, latency_limit):
    assert m.pass_cycles(lanes) == passes
    assert m.block_interval(lanes) == interval
    assert m.result_latency(lanes) == latency
    assert m.block_interval_limit(lanes) == interval_limit
    assert m.result_latency_limit(lanes) == latency_limit
    # At either count a register between the intermediate read and the stage-1 decision may add at most 9 cycles.
    assert interval_limit - interval == 9
    assert latency_limit - latency == 24


def test_two_lane_limits_and_no_table():
    assert (m.pass_cycles(2), m.block_interval_limit(2), m.result_latency_limit(2)) == (184, 940, 980)
    with pytest.raises(ValueError):
        m.block_interval(2)
    with pytest.raises(ValueError):
        m.result_latency(2)


@pytest.mark.parametrize("lanes", [0, 1, 3, 5, 6, 16])
def test_unsupported_lane_counts_are_refused(lanes):
    for figure in (m.block_interval_limit, m.result_latency_limit, m.pass_cycles, m.word_beats):
        with pytest.raises(ValueError):
            figure(lanes)
    with pytest.raises(ValueError):
        m.id_value(m.REVISION_B, lanes)


def test_id_value_at_eight_lanes():
    assert m.id_value(m.REVISION_B, 8) == 0x4B49_0208
    assert m.id_value(m.REVISION_A, 8) == 0x4B49_0108
    assert m.id_value(m.REVISION_B, 4) == 0x4B49_0200 + 4


def test_lane_counts_match_rtl_package():
    text = (ROOT / "rtl" / "ifs_pkg.sv").read_text()
    supported = re.search(r"LANES_SUPPORTED = ([^;]*);", text)[1]
    assert tuple(int(count) for count in re.findall(r"LANES == (\d+)", supported)) == m.LANE_COUNTS
    assert "WORD_BEATS = (LANES == 8) ? 2 : 1;" in text


@pytest.mark.parametrize("lanes, beats_a_word, words", [(4, 1, 92), (8, 2, 46)])
def test_reference_words(lanes, beats_a_word, words):
    rng = random.Random(41)
    window = random_window(rng)
    beats = m.pack_window(window, [rng.getrandbits(64) for _ in range(92)])
    stored = m.reference_words(beats, lanes)
    assert m.word_beats(lanes) == beats_a_word and len(stored) == words
    assert all(word >> (60 * beats_a_word) == 0 for word in stored)
    # sample x[r][c] at word (4r + c // 6) / beats a word, in its beat's 60 bits
    for r in range(23):
        for c in range(24):
            address, part = m.reference_place(4 * r + c // 6, lanes)
            assert address == (4 // beats_a_word) * r + c // (6 * beats_a_word)
            assert (stored[address] >> (60 * part + 10 * (c % 6))) & 1023 == window[r][c]


def test_reference_places_at_eight_lanes():
    assert [m.reference_place(beat, 8) for beat in (0, 1, 2, 90, 91)] == [(0, 0), (0, 1), (1, 0), (45, 0), (45, 1)]
    assert [m.reference_place(beat, 4) for beat in (0, 1, 91)] == [(0, 0), (1, 0), (91, 0)]
    beats = list(range(1, 93))
    assert m.reference_words(beats, 8)[45] == 91 | 92 << 60
    with pytest.raises(ValueError):
        m.reference_place(92, 8)


@pytest.mark.parametrize("lanes, columns, words", [(4, 4, 92), (8, 8, 46)])
def test_intermediate_words(lanes, columns, words):
    rng = random.Random(42)
    inter = m.hfilter(random_window(rng), 2, 8)
    assert any(value < 0 for row in inter for value in row)
    stored = m.intermediate_words(inter, lanes)
    assert m.word_columns(lanes) == columns and len(stored) == words
    assert all(word >> (16 * columns) == 0 for word in stored)
    for r in range(23):
        for g in range(16 // columns):
            address = m.intermediate_address(r, g, lanes)
            assert address == (16 // columns) * r + g
            for j in range(columns):
                field = (stored[address] >> (16 * j)) & 0xFFFF
                assert field - (field >> 15 << 16) == inter[r][columns * g + j]


def test_intermediate_address_at_eight_lanes():
    assert [m.intermediate_address(r, g, 8) for r, g in ((0, 0), (0, 1), (1, 0), (22, 1))] == [0, 1, 2, 45]
    assert m.intermediate_address(22, 3, 4) == 91
    with pytest.raises(ValueError):
        m.intermediate_address(0, 2, 8)


@pytest.mark.parametrize("lanes, columns, words", [(4, 4, 64), (8, 8, 32)])
def test_source_words(lanes, columns, words):
    rng = random.Random(43)
    source = random_source(rng)
    beats = m.pack_source(source, 0xBEEF, [rng.getrandbits(64) for _ in range(64)])
    stored = m.source_words(beats, lanes)
    assert len(stored) == words
    for r in range(16):
        for g in range(16 // columns):
            address = (16 // columns) * r + g
            assert m.source_word_samples(stored[address], lanes) == source[r][columns * g: columns * (g + 1)]


def test_source_places_by_half():
    assert [m.source_place(half, beat, 8) for half, beat in ((0, 0), (0, 1), (0, 63), (1, 0), (1, 63))] == \
        [(0, 0), (0, 1), (31, 1), (32, 0), (63, 1)]
    assert [m.source_place(half, beat, 4) for half, beat in ((0, 63), (1, 0), (1, 63))] == [(63, 0), (64, 0), (127, 0)]
    with pytest.raises(ValueError):
        m.source_place(2, 0, 8)
