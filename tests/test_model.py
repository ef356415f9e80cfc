import math
import re
import subprocess
import sys
from decimal import ROUND_FLOOR, Decimal
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path[:0] = [str(ROOT / "model"), str(ROOT / "tests")]
import gen_cases
import rate_tables
import yucay_model as model


def float32_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def float16_bits(values):
    return np.asarray(values, dtype=np.float16).view(np.uint16)


def assert_same_bits(found, expected, what):
    found = np.asarray(found, dtype=np.int64)
    expected = np.asarray(expected, dtype=np.int64)
    wrong = np.flatnonzero(found != expected)
    assert wrong.size == 0, (f"{what}: {wrong.size} of {found.size} differ, first at {wrong[0]}: "
                             f"{found[wrong[0]]:x}, expected {expected[wrong[0]]:x}")


def random_fp32_pairs(rng, count):
    a = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)
    b = rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)

    # near and exact cancellation
    near = a[: count // 4] ^ np.uint32(0x80000000)
    near = near + rng.integers(-3, 4, near.size).astype(np.uint32)
    exact = a[count // 4: count // 2] ^ np.uint32(0x80000000)

    # operands of equal exponent, as in long accumulations
    close = (a[count // 2:] & np.uint32(0xFF800000)) | (b[count // 2:] & np.uint32(0x807FFFFF))
    b = np.concatenate([near, exact, close])

    zeros = np.array([0, 0x80000000], dtype=np.uint32)
    infinities = np.array([0x7F800000, 0xFF800000], dtype=np.uint32)
    specials = np.concatenate([zeros, infinities, np.array([1, 0x807FFFFF, 0x7F7FFFFF], dtype=np.uint32)])
    grid_a, grid_b = np.meshgrid(specials, specials)
    return np.concatenate([a, grid_a.ravel()]), np.concatenate([b, grid_b.ravel()])


# fp32 addition

def test_add32_matches_numpy():
    rng = np.random.default_rng(7)
    a, b = random_fp32_pairs(rng, 40000)
    with np.errstate(all="ignore"):
        reference = float32_bits(a.view(np.float32) + b.view(np.float32))
    found = np.array([model.add32(int(x), int(y)) for x, y in zip(a, b)], dtype=np.uint32)

    nan = np.isnan(reference.view(np.float32))
    assert nan.any() and (reference == 0).sum() > 5000
    assert np.all(found[nan] == model.FP32_NAN)
    assert_same_bits(found[~nan], reference[~nan], "add32")


def test_add32_zero_signs():
    assert model.add32(0x80000000, 0x80000000) == 0x80000000
    assert model.add32(0x80000000, 0) == 0
    assert model.add32(0x3F800000, 0xBF800000) == 0
    assert model.add32(0x7F800000, 0xFF800000) == model.FP32_NAN
    assert model.add32(0x7F812345, 0x3F800000) == model.FP32_NAN


# fp32 to fp16 rounding

def test_numpy_float16_rounds_to_nearest_even():
    below_overflow = np.nextafter(np.float32(65520), np.float32(0))
    tiny = 2.0 ** -24
    cases = [
        (below_overflow, 0x7BFF),
        (65520.0, 0x7C00),
        (-65520.0, 0xFC00),
        (1.0e10, 0x7C00),
        (1.0 + 2.0 ** -11, 0x3C00),
        (1.0 + 3 * 2.0 ** -11, 0x3C02),
        (tiny / 2, 0x0000),
        (-tiny / 2, 0x8000),
        (tiny * 1.5, 0x0002),
        (tiny * 2.5, 0x0002),
        (tiny * 0.5000001, 0x0001),
        (2.0 ** -14 - tiny / 2, 0x0400),
        (1.0e-30, 0x0000),
    ]
    for value, bits in cases:
        single = np.float32(value)
        with np.errstate(over="ignore"):
            assert float16_bits(single) == bits, f"numpy rounds {value!r} to {float16_bits(single):04x}"
        assert model.round16(int(float32_bits(single))) == bits


def test_round16_matches_numpy():
    rng = np.random.default_rng(11)
    count = 60000
    sign = rng.integers(0, 2, count, dtype=np.uint64) << 31
    exponent = rng.integers(95, 146, count, dtype=np.uint64) << 23
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint64)

    # round-bit ties below the fp16 fraction
    fraction[: count // 4] = (fraction[: count // 4] & ~np.uint64(0x1FFF)) | np.uint64(0x1000)
    bits = (sign | exponent | fraction).astype(np.uint32)
    extra = rng.integers(0, 1 << 32, 20000, dtype=np.uint64).astype(np.uint32)
    bits = np.concatenate([bits, extra, np.array([0x7F800000, 0xFF800000, 0x7FC00001, 0xFFFFFFFF], np.uint32)])

    with np.errstate(all="ignore"):
        reference = float16_bits(bits.view(np.float32))
    found = np.array([model.round16(int(x)) for x in bits], dtype=np.uint16)

    nan = np.isnan(reference.view(np.float16))
    assert np.all(found[nan] == model.FP16_NAN)
    subnormal = ((reference >> 10) & 0x1F == 0) & (reference & 0x3FF != 0)
    assert subnormal.sum() > 1000 and (reference & 0x7FFF == 0x7C00).sum() > 1000
    assert_same_bits(found[~nan], reference[~nan], "round16")


# outlier product

def test_outlier_product_is_exact():
    rng = np.random.default_rng(13)
    count = 50000
    finite = rng.integers(0, 0x7C00, (2, count), dtype=np.uint16) | (rng.integers(0, 2, (2, count)) << 15).astype(np.uint16)
    values, activations = finite
    exact = values.view(np.float16).astype(np.float64) * activations.view(np.float16).astype(np.float64)
    found = np.array([model.multiply16(int(v), int(x)) for v, x in zip(values, activations)], dtype=np.uint32)

    assert np.all(found.view(np.float32).astype(np.float64) == exact)
    assert np.all(exact.astype(np.float32).astype(np.float64) == exact)
    assert_same_bits(found, float32_bits(exact), "outlier product")


def test_outlier_product_special_cases():
    cases = [
        (0x7C00, 0x3C00, 0x7F800000),
        (0x7C00, 0xBC00, 0xFF800000),
        (0xFC00, 0x0001, 0xFF800000),
        (0x7C00, 0x0000, model.FP32_NAN),
        (0x8000, 0xFC00, model.FP32_NAN),
        (0x7D55, 0x3C00, model.FP32_NAN),
        (0x3C00, 0xFE01, model.FP32_NAN),
        (0x8000, 0x3C00, 0x80000000),
        (0x8000, 0xBC00, 0x00000000),
        (0x0001, 0x0001, 0x27800000),
    ]
    for value, activation, bits in cases:
        assert model.multiply16(value, activation) == bits


# tile computed a second way

def fp16_value(bits):
    return Fraction(float(np.uint16(bits).view(np.float16)))


def fp16_exponent(bits):
    return max((int(bits) >> 10) & 0x1F, 1)


def independent_tile(activations, weights, scales, records, group):
    rows, columns = weights.shape
    dense = [np.float32(0)] * rows
    for g in range(columns // group):
        span = range(g * group, (g + 1) * group)
        group_exponent = max(fp16_exponent(activations[c]) for c in span)
        aligned = {}
        for c in span:
            value = fp16_value(activations[c])
            step = Fraction(2) ** (group_exponent - 25)
            aligned[c] = int(math.copysign(math.floor(abs(value) / step), value))
        for r in range(rows):
            integer_sum = sum(int(weights[r, c]) * aligned[c] for c in span)
            scale = fp16_value(scales[r, g])
            product = float(integer_sum * scale * Fraction(2) ** (group_exponent - 25))
            dense[r] = dense[r] + np.float32(product)

    outlier = [np.float32(0)] * rows
    for row, column, value in records:
        product = float(fp16_value(value) * fp16_value(activations[column]))
        outlier[row] = outlier[row] + np.float32(product)
    return float16_bits([d + o for d, o in zip(dense, outlier)])


def small_tile(seed, activation_range=(0, 22), scale_range=(0, 12)):
    rng = np.random.default_rng(seed)
    tile = gen_cases.ordinary_tile(rng, 16, 256, 64, 24, activation_range=activation_range,
                                   scale_range=scale_range, value_range=(0, 22))
    tile.activations[::17] = 0x8000
    return tile


@pytest.mark.parametrize("seed, activation_range, scale_range", [
    (1, (0, 22), (0, 12)),
    (2, (0, 22), (0, 12)),
    (3, (0, 6), (18, 30)),
])
def test_dense_tile_against_fractions(seed, activation_range, scale_range):
    tile = small_tile(seed, activation_range, scale_range)
    found = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    with np.errstate(over="ignore"):
        expected = independent_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    assert_same_bits(found, expected, "tile")


def test_records_on_one_row_keep_stream_order():
    tile = gen_cases.one_row_tile(np.random.default_rng(5))
    assert gen_cases.order_matters(tile)
    found = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    expected = independent_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    assert_same_bits(found, expected, "one-row tile")


def test_special_values_in_tile():
    rng = np.random.default_rng(29)
    tile = gen_cases.special_tile(rng)
    results = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    for row, bits in gen_cases.EXPECTED_SPECIAL.items():
        assert results[row] == bits, f"row {row}"

    for specials in [{5: 0x7C00}, {70: 0xFE7F}, {20: 0xFC00, 100: 0x7C01}]:
        tile = gen_cases.special_activation_tile(rng, specials)
        results = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
        assert np.all(results == model.FP16_NAN)


def test_wrong_value_is_caught():
    tile = small_tile(1)
    found = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    largest = max(range(len(tile.records)), key=lambda k: tile.records[k][2] & 0x7FFF)
    row, column, value = tile.records[largest]
    tile.records[largest] = (row, column, value ^ 0x8000)
    with np.errstate(over="ignore"):
        expected = independent_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    with pytest.raises(AssertionError, match="1 of 16 differ"):
        assert_same_bits(found, expected, "tile")


# stream layout

def test_weight_stream_layout():
    assert model.weight_stream_length(1024, 1024, 128) == 8448
    assert model.row_block_roles(64, 64) == [("scale", 0)] + [("weight", k) for k in range(4)]
    assert model.weight_stream_length(512, 1024, 128) * 2 == 8448

    for i, j in [(0, 0), (3, 9), (7, 15)]:
        beat = (0x9 << (64 * i + 4 * j)) | (0x7 << (64 * ((i + 1) % 8) + 4 * j))
        words = np.array([[(beat >> (16 * w)) & 0xFFFF for w in range(32)]], dtype=np.uint16)
        weights = model.weight_beat_nibbles(words)[0]
        assert weights[i, j] == -7 and weights[(i + 1) % 8, j] == 7
        assert np.count_nonzero(weights) == 2


def test_generated_beats_follow_the_bit_layout():
    rng = np.random.default_rng(31)
    tile = gen_cases.ordinary_tile(rng, 16, 320, 64, 3)
    beats = gen_cases.weight_beats(tile)
    lines = gen_cases.hex_lines(beats.last * 2 + beats.user, beats.data, 1)
    assert len(lines) == model.weight_stream_length(16, 320, 64) == 2 * (20 + 2)

    position = 0
    for b in range(2):
        for s in range(2):
            assert lines[position][0] == "1"
            beat = int(lines[position][1:], 16)
            for i in range(8):
                for g in range(4 if s == 0 else 1):
                    assert (beat >> (64 * i + 16 * g)) & 0xFFFF == tile.scales[8 * b + i, 4 * s + g]
            position += 1

            for k in range(16 * s, min(20, 16 * s + 16)):
                assert lines[position][0] == ("2" if position == len(lines) - 1 else "0")
                beat = int(lines[position][1:], 16)
                for i in range(8):
                    for j in range(16):
                        nibble = (beat >> (64 * i + 4 * j)) & 0xF
                        assert nibble - 16 * (nibble >> 3) == tile.weights[8 * b + i, 16 * k + j]
                position += 1


def single_tile_streams(tile, act=None, wgt=None, olr=None, before=()):
    case = gen_cases.Case("stream test", seed=0)
    for extra in before:
        case.add(extra)
    case.add(tile, act=act, wgt=wgt, olr=olr)
    return case.streams()


def test_errors_that_leave_the_tile_exact():
    rng = np.random.default_rng(17)
    tile = gen_cases.ordinary_tile(rng, 32, 256, 64, 12)
    clean, _ = model.run(single_tile_streams(tile))

    wgt = gen_cases.weight_beats(tile)
    wgt.last[-1] = 0
    wgt = gen_cases.join_beats([wgt, gen_cases.make_beats(np.ones((3, 32)), [1, 0, 0], [0, 0, 1])])
    records = tile.records + [(3, 256, 0x4000), (2048, 0, 0x4000), (65535, 1, 0x4000)]
    olr = gen_cases.outlier_beats(records, rng, filler=True, empty_every=2)
    beats, tiles = model.run(single_tile_streams(tile, wgt=wgt, olr=olr))

    assert tiles[0].dropped_records == 3 and tiles[0].discarded_weight_beats == 3
    assert all(beat.user == model.WEIGHT_ERROR | model.OUTLIER_ERROR and beat.check_data for beat in beats)
    assert_same_bits(np.concatenate([b.data for b in beats]), np.concatenate([b.data for b in clean]), "tile")


def test_rejected_tile_sends_no_results():
    rng = np.random.default_rng(19)
    rejected = gen_cases.ordinary_tile(rng, 32, 128, 32, 4)
    tile = gen_cases.ordinary_tile(rng, 32, 128, 64, 4)
    beats, tiles = model.run(single_tile_streams(tile, before=[rejected]))

    assert len(tiles) == 1 and len(beats) == 2
    assert all(beat.user == model.ACTIVATION_ERROR and beat.check_user and beat.check_data for beat in beats)
    expected = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    assert_same_bits(np.concatenate([b.data for b in beats]), expected, "tile after a rejected one")


def test_late_act_tlast_is_certain_from_the_next_tile():
    rng = np.random.default_rng(23)
    first = gen_cases.ordinary_tile(rng, 16, 64, 64, 2)
    second = gen_cases.ordinary_tile(rng, 16, 64, 64, 2)
    act = gen_cases.activation_beats(first)
    act.last[-1] = 0
    act = gen_cases.join_beats([act, gen_cases.make_beats(np.zeros((2, 16)), [0, 0], [0, 1])])

    case = gen_cases.Case("stream test", seed=0)
    case.add(first, act=act)
    case.add(second)
    beats, _ = model.run(case.streams())
    assert [(beat.user, beat.check_user, beat.check_data) for beat in beats] == [
        (0, False, True), (model.ACTIVATION_ERROR, True, True)]


# ECO design

def eco_rows_tile(rng):
    tile = gen_cases.ordinary_tile(rng, 32, 128, 64, 8)
    extra = [(31, 2, 0x4000), (40, 3, 0x4000), (33, 128, 0x4000), (2047, 4, 0x4000), (2048, 5, 0x4000),
             (65535, 6, 0x4000), (5, 200, 0x4000)]
    return gen_cases.with_records(tile, extra)


def test_eco_option_is_off_by_default():
    tile = eco_rows_tile(np.random.default_rng(29))
    beats, tiles = model.run(single_tile_streams(tile))
    assert tiles[0].dropped_records == 4
    assert all(beat.user == model.OUTLIER_ERROR for beat in beats)


def test_eco_drops_rows_at_or_beyond_r():
    tile = eco_rows_tile(np.random.default_rng(29))
    beats, tiles = model.run(single_tile_streams(tile), eco=True)
    assert tiles[0].dropped_records == 6
    assert all(beat.user == model.OUTLIER_ERROR | model.ROW_ERROR and beat.check_data for beat in beats)

    kept = [record for record in tile.records if record[0] < tile.rows and record[1] < tile.columns]
    expected = model.compute_tile(tile.activations, tile.weights, tile.scales, kept, tile.group)
    assert_same_bits(np.concatenate([b.data for b in beats]), expected, "tile without the dropped records")


BOTH_BITS = model.OUTLIER_ERROR | model.ROW_ERROR


@pytest.mark.parametrize("tile_rows, row, bits", [
    (16, 15, 0), (16, 16, model.ROW_ERROR), (16, 2047, model.ROW_ERROR), (16, 2048, BOTH_BITS), (16, 65535, BOTH_BITS),
    (2048, 2047, 0), (2048, 2048, BOTH_BITS), (2048, 65535, BOTH_BITS)])
def test_eco_error_bits_of_one_row(tile_rows, row, bits):
    tile = gen_cases.ordinary_tile(np.random.default_rng(31), tile_rows, 64, 64, 2)
    gen_cases.with_records(tile, [(row, 10, 0x4000)])
    beats, tiles = model.run(single_tile_streams(tile), eco=True)
    assert tiles[0].dropped_records == (row >= tile_rows)
    assert all(beat.user == bits for beat in beats)


def test_eco_keeps_record_order_around_dropped_records():
    tile, olr = gen_cases.dropped_between_tile(np.random.default_rng(41))
    beats, tiles = model.run(single_tile_streams(tile, olr=olr), eco=True)
    assert tiles[0].dropped_records == 9
    expected = model.compute_tile(tile.activations, tile.weights, tile.scales, tile.records, tile.group)
    assert_same_bits(np.concatenate([b.data for b in beats]), expected, "rows around dropped records")
    assert all(beat.user == model.ROW_ERROR for beat in beats)


def test_eco_row_error_is_sticky_across_tiles():
    rng = np.random.default_rng(43)
    first = gen_cases.with_records(gen_cases.ordinary_tile(rng, 16, 64, 64, 2), [(100, 5, 0x4000)])
    case = gen_cases.Case("stream test", seed=0)
    case.add(first)
    case.add(gen_cases.ordinary_tile(rng, 16, 64, 64, 2))
    beats, _ = model.run(case.streams(), eco=True)
    assert [beat.user for beat in beats] == [model.ROW_ERROR, model.ROW_ERROR]


# case files

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_are_current(name):
    case = gen_cases.CASES[name]()
    streams = case.streams()
    lines = gen_cases.case_lines(streams, model.run(streams)[0])
    for stream, text in lines.items():
        assert gen_cases.read_hex(gen_cases.CASES_DIR / name / f"{stream}.hex") == text, f"{name} {stream}.hex"


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_model(name):
    folder = gen_cases.CASES_DIR / name
    streams, flags, data, counts = gen_cases.read_case(folder)
    beats, _ = model.run(streams)

    assert counts == [len(streams.act_last), len(streams.wgt_last), len(streams.olr_last), len(beats)]
    expected = [beat.check_user << 6 | beat.check_data << 5 | beat.last << 4 | beat.user for beat in beats]
    assert_same_bits(flags, expected, f"{name} result flags")
    assert_same_bits(data, np.array([beat.data for beat in beats]), f"{name} result data")


@pytest.mark.parametrize("name", list(gen_cases.ECO_CASES))
def test_eco_case_files_are_current(name):
    case = gen_cases.ECO_CASES[name]()
    streams = case.streams()
    lines = gen_cases.case_lines(streams, model.run(streams, eco=True)[0])
    for stream, text in lines.items():
        assert gen_cases.read_hex(gen_cases.CASES_DIR / name / f"{stream}.hex") == text, f"{name} {stream}.hex"


@pytest.mark.parametrize("name", list(gen_cases.ECO_CASES))
def test_eco_case_files_match_model(name):
    streams, flags, data, counts = gen_cases.read_case(gen_cases.CASES_DIR / name)
    beats, _ = model.run(streams, eco=True)

    assert counts == [len(streams.act_last), len(streams.wgt_last), len(streams.olr_last), len(beats)]
    expected = [beat.check_user << 6 | beat.check_data << 5 | beat.last << 4 | beat.user for beat in beats]
    assert_same_bits(flags, expected, f"{name} result flags")
    assert_same_bits(data, np.array([beat.data for beat in beats]), f"{name} result data")


# outlier-rate statement: the interface's tables and the bench's floors follow the sweeps' CSVs

RATE_SAMPLE_CSV = ROOT / "runs" / "outlier_rate_4096.csv"
RATE_GRID_CSV = ROOT / "runs" / "outlier_rate_64.csv"


def test_interface_rate_tables_match_the_sweeps():
    made = rate_tables.tables(RATE_SAMPLE_CSV, RATE_GRID_CSV)
    text = (ROOT / "doc" / "interface.rst").read_text()
    for name, lines in made.items():
        found, _ = rate_tables.blocks(text, name)
        assert found == ["\n".join(lines)], f"rate table {name} of the interface differs from the CSVs"


def test_rate_table_check_fails_on_a_changed_figure(tmp_path):
    text = (ROOT / "doc" / "interface.rst").read_text()
    start = text.index(rate_tables.BEGIN.format("lane_columns_4"))
    cell = re.compile(r"\((1\.\d\d\d)\)").search(text, start)
    changed = text[:cell.start(1)] + f"{float(cell.group(1)) + 0.001:.3f}" + text[cell.end(1):]
    copy = tmp_path / "interface.rst"
    copy.write_text(changed)
    script = [sys.executable, str(ROOT / "tests" / "rate_tables.py")]
    assert subprocess.run(script + ["--check", str(ROOT / "doc" / "interface.rst")]).returncode == 0
    run = subprocess.run(script + ["--check", str(copy)], capture_output=True, text=True)
    assert run.returncode == 1 and "lane_columns_4 differs" in run.stderr


def tb_array(text, name):
    found = re.search(rf"\b{name} \[RATE_SIZES\] = '\{{([^}}]*)\}};", text)
    assert found, f"{name} not found in the testbench"
    return [value.strip() for value in found.group(1).split(",")]


def test_bench_rate_floors_are_the_sweeps_lowest_rounded_down():
    sample = rate_tables.read(RATE_SAMPLE_CSV)
    grid = rate_tables.read(RATE_GRID_CSV)
    text = (ROOT / "tb" / "yucay_gemv_tb.sv").read_text()
    sizes = zip(tb_array(text, "rate_rows"), tb_array(text, "rate_columns"), tb_array(text, "rate_floor"))
    for rows, columns, floor in sizes:
        key = ("frozen_4", int(rows), int(columns))
        lowest = (sample if key in sample else grid)[key][2]
        expected = Decimal(f"{lowest:.3f}").quantize(Decimal("0.01"), rounding=ROUND_FLOOR)
        assert Decimal(floor) == expected, f"R = {rows} C = {columns}: floor {floor}, lowest {lowest:.3f}"
