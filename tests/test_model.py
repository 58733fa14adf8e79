import functools
import sys
import time
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import decode  # noqa: E402
import pictures  # noqa: E402
import wve_model as model  # noqa: E402

BUDGETS = (120, 240, 360)
HEIGHT = 8


@functools.lru_cache(maxsize=None)
def picture(name, height, seed=5):
    return pictures.PICTURES[name](height, seed)


@functools.lru_cache(maxsize=None)
def encoded(name, height, budget):
    cfg = model.Config(height=height, budget=budget)
    return cfg, list(model.encode_precincts(picture(name, height), cfg))


def frame_groups(rgb):
    low_rows, high_rows = model.vertical_rows(model.color_transform(rgb))
    grouped = model.groups(model.horizontal(low_rows, high_rows))
    return [
        [[(counts[index], words[index]) for counts, words in component] for component in grouped]
        for index in range(low_rows.shape[0])
    ]


def zero_flag_groups(grouped, levels):
    skipped = 0
    for component in range(model.COMPONENTS):
        for band in range(model.BANDS_PER_COMPONENT):
            counts = np.asarray(grouped[component][band][0])
            truncation = levels[model.band_index(component, band)]
            for start in range(0, len(counts), model.RUN_GROUPS):
                run = counts[start:start + model.RUN_GROUPS]
                if not np.any(run > truncation):
                    skipped += len(run)
    return skipped


# TRANSFORMS

def test_transforms_invert_exactly():
    rgb = picture("noise", 6)
    ycc = model.color_transform(rgb)
    assert ycc[..., 0].min() >= -128 and ycc[..., 0].max() <= 127
    assert np.abs(ycc[..., 1:]).max() <= 255
    assert np.array_equal(decode.inverse_color(ycc), rgb)

    rows = model.vertical(ycc)
    rebuilt = [decode.inverse_horizontal(model.horizontal(low, high)) for low, high in rows]
    for (low, high), (low_again, high_again) in zip(rows, rebuilt):
        assert np.array_equal(low, low_again)
        assert np.array_equal(high, high_again)
    assert np.array_equal(decode.inverse_vertical(rebuilt), ycc)


def test_vertical_history_form():
    rng = np.random.default_rng(3)
    lines = rng.integers(-255, 256, size=(10, 1920, 3))
    lines[..., 0] = rng.integers(-128, 128, size=(10, 1920))
    _, high_rows = model.vertical_rows(lines)
    for k in range(5):
        below = lines[2 * k + 2] if 2 * k + 2 < 10 else lines[8]
        history = 2 * lines[2 * k + 1] - lines[2 * k]
        assert np.array_equal(high_rows[k], -((below - history) // 2))
        assert np.abs(history[..., 0]).max() < 512
        assert np.abs(history[..., 1:]).max() < 1024


def test_band_sizes_and_order():
    bands = model.horizontal(*model.vertical(model.color_transform(picture("photo", 2)))[0])
    for component in bands:
        assert [len(band) for band in component] == [4 * groups for groups in model.BAND_GROUPS]
    assert list(np.cumsum((0,) + model.BAND_GROUPS[:-1])) == list(model.BAND_BASE)


# GROUPS

def test_group_word_layout():
    coefficients = np.array([5, -1, 0, -1163, 0, 0, 0, 0])
    counts, words = model.group_words(coefficients)
    assert list(counts) == [11, 0]
    word = int(words[0])
    assert word & 0xF == 11
    assert word >> 4 & 0xF == 0b1010
    assert [word >> (8 + 11 * position) & 0x7FF for position in range(4)] == [5, 1, 0, 1163]
    assert word >> 52 == 0
    assert int(words[1]) == 0


def test_group_word_overflow_is_caught():
    with pytest.raises(OverflowError):
        model.group_words(np.array([2048, 0, 0, 0]))


def test_precinct_buffer_banks():
    grouped = frame_groups(picture("photo", 8))
    for index in range(4):
        banks = [bank for bank, _ in model.precinct_buffer(index, grouped[index])]
        assert banks == [(3 * index + component) % 4 for component in range(3)]
        assert banks[2] not in [bank for bank, _ in model.precinct_buffer(index + 1, grouped[index])]
    words = model.precinct_buffer(0, grouped[0])[1][1]
    assert len(words) == model.GROUPS_PER_COMPONENT
    assert np.array_equal(words[model.BAND_BASE[3]:model.BAND_BASE[4]], grouped[0][1][3][1])


def test_tally_counts_groups():
    for grouped in frame_groups(picture("text", 8)):
        counters = model.tally(grouped)
        assert counters.shape == (24, 16)
        assert list(counters.sum(axis=1)) == [model.band_groups(band) for band in range(24)]
        assert not counters[:, 12:].any()


# RATE ALLOCATION

def test_band_size_counts_every_bit():
    rng = np.random.default_rng(9)
    counts = rng.integers(0, 12, size=240)
    row = np.bincount(counts, minlength=16)
    for truncation in range(16):
        planes = np.maximum(counts - truncation, 0)
        direct = 240 + 30 + int(planes.sum()) + 4 * int(planes.sum()) + 4 * int((planes > 0).sum())
        assert model.band_size(row, 240, truncation) == direct


@pytest.mark.parametrize("name", sorted(pictures.PICTURES))
@pytest.mark.parametrize("budget", BUDGETS)
def test_q_smallest_and_r_largest(name, budget):
    cfg = model.Config(height=HEIGHT, budget=budget)
    for grouped in frame_groups(picture(name, HEIGHT)):
        counters = model.tally(grouped)
        q, r = model.allocate(counters, cfg)
        assert model.precinct_bound(counters, cfg, q, r) <= cfg.budget_bits
        assert model.precinct_bound(counters, cfg, q, 0) <= cfg.budget_bits
        if q > 0:
            assert model.precinct_bound(counters, cfg, q - 1, 0) > cfg.budget_bits
        if r < model.REFINE_MAX:
            assert model.precinct_bound(counters, cfg, q, r + 1) > cfg.budget_bits


def test_gain_limit_fits_noise_at_smallest_budget():
    registers = model.Registers()
    registers.write(model.ADDRESS_BUDGET, 120)
    registers.write(model.ADDRESS_HEIGHT, HEIGHT)
    for band in range(24):
        registers.write(model.ADDRESS_GAIN + 4 * band, 7)
    cfg = registers.config()
    assert cfg.gains == (4,) * 24

    floor = 64 + 2880 + 363
    for gains in ((0,) * 24, (4,) * 24):
        cfg = model.Config(height=HEIGHT, budget=120, gains=gains)
        for grouped in frame_groups(picture("noise", HEIGHT)):
            counters = model.tally(grouped)
            assert counters[:, 10:].sum() > 0
            assert min(model.truncations(cfg, 15, 0)) >= 11
            assert model.precinct_bound(counters, cfg, 15, 0) == floor
            assert floor <= cfg.budget_bits
            detail = model.allocation_detail(counters, cfg)
            assert detail.pass_one[15] == floor

        worst = np.zeros((24, 16), dtype=np.int64)
        worst[:, 11] = [model.band_groups(band) for band in range(24)]
        assert model.precinct_bound(worst, cfg, 15, 0) == floor
        assert model.allocate(worst, cfg)[0] == 11 + gains[0]


# CODESTREAM

@pytest.mark.parametrize("name", sorted(pictures.PICTURES))
@pytest.mark.parametrize("budget", BUDGETS)
def test_every_precinct_is_exactly_budget(name, budget):
    cfg, precincts = encoded(name, HEIGHT, budget)
    assert len(precincts) == HEIGHT // 2
    for precinct in precincts:
        assert len(precinct.words) == budget
        assert all(0 <= word < 1 << 64 for word in precinct.words)
    assert len(model.encode_frame(picture(name, HEIGHT), cfg)) == HEIGHT // 2 * budget


@pytest.mark.parametrize("name", sorted(pictures.PICTURES))
@pytest.mark.parametrize("budget", BUDGETS)
def test_bound_covers_coded_size(name, budget):
    cfg, precincts = encoded(name, HEIGHT, budget)
    for precinct, grouped in zip(precincts, frame_groups(picture(name, HEIGHT))):
        levels = model.truncations(cfg, precinct.q, precinct.r)
        assert precinct.bound >= precinct.coded_bits
        assert precinct.bound - precinct.coded_bits == zero_flag_groups(grouped, levels)
        assert cfg.budget_bits - precinct.coded_bits >= 0

        padding_start = -(-precinct.coded_bits // 64)
        assert not any(precinct.words[padding_start:])


def test_header_fields():
    registers = model.Registers()
    registers.write(model.ADDRESS_HEIGHT, HEIGHT)
    registers.write(model.ADDRESS_BUDGET, 300)
    cfg = registers.config()
    for precinct in model.encode_precincts(picture("text", HEIGHT), cfg):
        header = precinct.words[0]
        assert header >> 54 == precinct.index
        assert header >> 50 & 0xF == precinct.q
        assert header >> 45 & 0x1F == precinct.r
        assert header >> 36 & 0x1FF == 300
        assert header & ((1 << 36) - 1) == 0
        assert decode.parse_header(header)["index"] == precinct.index


def test_last_precinct_index_fits_header():
    word = model.header_word(539, 15, 24, 360)
    assert decode.parse_header(word) == {"index": 539, "q": 15, "r": 24, "budget": 360, "reserved": 0}


@pytest.mark.parametrize("name, height", [("zero", 8), ("pixel", 8), ("windows", 8), ("text", 2), ("pixel", 2)])
def test_round_trip_at_zero_truncation(name, height):
    cfg, precincts = encoded(name, height, 360)
    assert all(precinct.q == 0 for precinct in precincts)
    assert all(level == 0 for level in model.truncations(cfg, 0, precincts[0].r))
    stream = model.encode_frame(picture(name, height), cfg)
    assert np.array_equal(decode.decode_frame(stream, cfg), picture(name, height))


@pytest.mark.parametrize("name, budget", [("text", 120), ("noise", 240), ("photo", 360), ("windows", 120)])
def test_decoder_rebuilds_truncated_coefficients(name, budget):
    rgb = picture(name, HEIGHT)
    cfg, precincts = encoded(name, HEIGHT, budget)
    stream = model.encode_frame(rgb, cfg)
    decoded = decode.decode_precincts(stream, cfg)
    low_rows, high_rows = model.vertical_rows(model.color_transform(rgb))
    for index, precinct in enumerate(precincts):
        levels = model.truncations(cfg, precinct.q, precinct.r)
        assert decoded[index]["coded_bits"] == precinct.coded_bits
        bands = model.horizontal(low_rows[index], high_rows[index])
        for component in range(3):
            for band in range(8):
                truncation = levels[model.band_index(component, band)]
                expected = np.sign(bands[component][band]) * (np.abs(bands[component][band]) >> truncation << truncation)
                assert np.array_equal(decoded[index]["bands"][component][band], expected)


def test_known_size_of_black_precinct():
    rgb = np.zeros((2, 1920, 3), dtype=np.uint8)
    cfg = model.Config(height=2, budget=120)
    words = model.encode_frame(rgb, cfg)
    assert words[0] == model.header_word(0, 0, 24, 120)
    trace = model.trace_precinct(rgb, cfg, 0)
    assert trace["q"] == 0 and trace["r"] == 24
    assert np.all(trace["bands"][0][7] == -128)
    assert np.all(trace["counts"][0][7] == 8)

    # Only Y band 7 is significant, every other band codes one flag bit a run
    runs = sum(-(-groups // 8) for groups in model.BAND_GROUPS)
    assert trace["coded_bits"] == 64 + 3 * runs + 15 * (9 + 32 + 4)


def test_mid_gray_is_the_smallest_precinct():
    rgb = np.full((2, 1920, 3), 128, dtype=np.uint8)
    cfg = model.Config(height=2, budget=360)
    precinct = next(model.encode_precincts(rgb, cfg))
    assert precinct.coded_bits == 64 + 363
    assert precinct.bound == 64 + 2880 + 363
    assert sum(1 for word in precinct.words if word) <= 7


# CONFIGURATION

def test_register_limits_and_strobes():
    registers = model.Registers()
    assert registers.config() == model.Config.default()
    assert registers.read(model.ADDRESS_GAIN + 4 * 15) == 4
    assert registers.read(model.ADDRESS_PRIORITY + 4 * 23) == 23
    assert registers.read(0x018) == 0

    cases = [
        (model.ADDRESS_HEIGHT, 1, 2),
        (model.ADDRESS_HEIGHT, 7, 6),
        (model.ADDRESS_HEIGHT, 1081, 1080),
        (model.ADDRESS_HEIGHT, 0x7FF, 1080),
        (model.ADDRESS_BUDGET, 100, 120),
        (model.ADDRESS_BUDGET, 361, 360),
        (model.ADDRESS_BUDGET, 200, 200),
        (model.ADDRESS_GAIN, 5, 4),
        (model.ADDRESS_GAIN, 3, 3),
        (model.ADDRESS_PRIORITY, 0xFF, 31),
        (model.ADDRESS_CTRL, 0xFFFF_FFFF, 1),
    ]
    for address, data, stored in cases:
        registers.write(address, data)
        assert registers.read(address) == stored

    registers.write(model.ADDRESS_BUDGET, 300)
    registers.write(model.ADDRESS_BUDGET, 0x0000_0100, strobe=0b0010)
    assert registers.read(model.ADDRESS_BUDGET) == 300 & 0xFF | 0x100
    registers.write(model.ADDRESS_BUDGET, 0x0000_0078, strobe=0b0000)
    assert registers.read(model.ADDRESS_BUDGET) == 300

    registers.write(0x018, 123)
    assert registers.read(0x018) == 0


def test_config_rejects_values_no_register_holds():
    with pytest.raises(ValueError):
        model.Config(height=7)
    with pytest.raises(ValueError):
        model.Config(budget=400)
    with pytest.raises(ValueError):
        model.Config(gains=(5,) * 24)


def test_beats_follow_pixel_port_layout():
    rgb = np.zeros((1, 1920, 3), dtype=np.uint8)
    rgb[0, 0] = (0x11, 0x22, 0x33)
    rgb[0, 1] = (0x44, 0x55, 0x66)
    assert int(model.beats(rgb)[0, 0]) == 0x665544_332211


# SPEED

def test_sixteen_lines_encode_within_two_seconds():
    rgb = picture("text", 16)
    cfg = model.Config(height=16, budget=240)
    start = time.perf_counter()
    model.encode_frame(rgb, cfg)
    assert time.perf_counter() - start < 2.0


# EARLY START OF FRAME

@pytest.mark.parametrize("line", [4, 6])
def test_cut_at_an_even_line_start_is_a_frame_of_that_height(line):
    rgb = picture("photo", HEIGHT)
    cfg = model.Config(height=HEIGHT, budget=240)
    expected = model.encode_frame(rgb[:line], model.Config(height=line, budget=240))
    assert model.encode_cut_frame(rgb, cfg, line, 0) == expected


def test_cut_at_an_odd_line_keeps_the_precincts_already_complete():
    rgb = picture("text", HEIGHT)
    cfg = model.Config(height=HEIGHT, budget=240)
    full = model.encode_frame(rgb, cfg)
    cut = model.encode_cut_frame(rgb, cfg, 5, 300)
    assert cut == full[:2 * 240]


def test_cut_inside_an_even_line_mirrors_the_rest_of_it():
    rgb = picture("photo", HEIGHT)
    cfg = model.Config(height=HEIGHT, budget=240)
    mixed = rgb[:6].copy()
    mixed[4, 2 * 517:] = rgb[2, 2 * 517:]
    expected = model.encode_frame(mixed, model.Config(height=6, budget=240))
    cut = model.encode_cut_frame(rgb, cfg, 4, 517)
    assert cut == expected[:2 * 240]
    assert cut[240:] != model.encode_cut_frame(rgb, cfg, 4, 0)[240:]


@pytest.mark.parametrize("line, beat", [(0, 0), (0, 400), (1, 0), (1, 959)])
def test_cut_before_two_whole_lines_has_no_precinct(line, beat):
    rgb = picture("text", HEIGHT)
    assert model.encode_cut_frame(rgb, model.Config(height=HEIGHT, budget=240), line, beat) == []
