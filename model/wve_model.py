import argparse
from dataclasses import dataclass, field, replace

import numpy as np

import pictures

# FRAME AND BANDS
WIDTH = 1920
BEATS_PER_LINE = 960
COMPONENTS = 3
BANDS_PER_COMPONENT = 8
BANDS = 24
BAND_GROUPS = (240, 240, 240, 120, 60, 30, 15, 15)
BAND_BASE = (0, 240, 480, 720, 840, 900, 930, 945)
GROUPS_PER_COMPONENT = 960
HORIZONTAL_LEVELS = 5

# GROUPS AND CODESTREAM
GROUP_SIZE = 4
RUN_GROUPS = 8
MAG_BITS = 11
COUNTS = 16
QUANT_VALUES = 16
REFINE_MAX = 24
WORD_BITS = 64
HEADER_BITS = 64
UNARY_FIELD = MAG_BITS + 1
MAGNITUDE_FIELD = MAG_BITS * GROUP_SIZE

# REGISTERS
ADDRESS_CTRL = 0x000
ADDRESS_HEIGHT = 0x004
ADDRESS_BUDGET = 0x008
ADDRESS_GAIN = 0x100
ADDRESS_PRIORITY = 0x200
HEIGHT_MIN = 2
HEIGHT_MAX = 1080
BUDGET_MIN = 120
BUDGET_MAX = 360
GAIN_MAX = 4
PRIORITY_MAX = 31
RESET_GAINS = (1, 0, 1, 2, 2, 3, 3, 4) * COMPONENTS
RESET_PRIORITIES = tuple(range(BANDS))

BIT_LENGTH = np.array([value.bit_length() for value in range(1 << MAG_BITS)], dtype=np.int64)


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def band_index(component, band):
    return component * BANDS_PER_COMPONENT + band


def band_groups(band):
    return BAND_GROUPS[band % BANDS_PER_COMPONENT]


# CONFIGURATION

@dataclass
class Config:
    height: int = HEIGHT_MAX
    budget: int = 240
    gains: tuple = RESET_GAINS
    priorities: tuple = RESET_PRIORITIES

    def __post_init__(self):
        self.gains = tuple(int(gain) for gain in self.gains)
        self.priorities = tuple(int(priority) for priority in self.priorities)
        if self.height % 2 or not HEIGHT_MIN <= self.height <= HEIGHT_MAX:
            raise ValueError(f"height {self.height} is not an even value in 2 .. 1080")
        if not BUDGET_MIN <= self.budget <= BUDGET_MAX:
            raise ValueError(f"budget {self.budget} is outside 120 .. 360 words")
        if len(self.gains) != BANDS or not all(0 <= gain <= GAIN_MAX for gain in self.gains):
            raise ValueError("gains must be 24 values in 0 .. 4")
        if len(self.priorities) != BANDS or not all(0 <= priority <= PRIORITY_MAX for priority in self.priorities):
            raise ValueError("priorities must be 24 values in 0 .. 31")

    @classmethod
    def default(cls):
        return cls()

    @classmethod
    def from_registers(cls, registers):
        return cls(
            height=registers.read(ADDRESS_HEIGHT),
            budget=registers.read(ADDRESS_BUDGET),
            gains=[registers.read(ADDRESS_GAIN + 4 * band) for band in range(BANDS)],
            priorities=[registers.read(ADDRESS_PRIORITY + 4 * band) for band in range(BANDS)],
        )

    @property
    def budget_bits(self):
        return WORD_BITS * self.budget


def limit_register(address, value):
    if address == ADDRESS_CTRL:
        return value & 1
    if address == ADDRESS_HEIGHT:
        height = value & 0x7FF & ~1
        return min(max(height, HEIGHT_MIN), HEIGHT_MAX)
    if address == ADDRESS_BUDGET:
        return min(max(value & 0x1FF, BUDGET_MIN), BUDGET_MAX)
    if ADDRESS_GAIN <= address < ADDRESS_GAIN + 4 * BANDS:
        return min(value & 0x7, GAIN_MAX)
    if ADDRESS_PRIORITY <= address < ADDRESS_PRIORITY + 4 * BANDS:
        return value & PRIORITY_MAX
    raise KeyError(address)


class Registers:
    """Stored values of the configuration registers, as seen by reads."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {ADDRESS_CTRL: 0, ADDRESS_HEIGHT: HEIGHT_MAX, ADDRESS_BUDGET: 240}
        for band in range(BANDS):
            self.values[ADDRESS_GAIN + 4 * band] = RESET_GAINS[band]
            self.values[ADDRESS_PRIORITY + 4 * band] = RESET_PRIORITIES[band]

    def read(self, address):
        return self.values.get(address & ~3, 0)

    def write(self, address, data, strobe=0xF):
        address &= ~3
        if address not in self.values:
            return
        merged = 0
        for lane in range(4):
            source = data if strobe >> lane & 1 else self.values[address]
            merged |= source & (0xFF << 8 * lane)
        self.values[address] = limit_register(address, merged)

    def config(self):
        return Config.from_registers(self)


# PIXEL BEATS

def beats(rgb):
    """48-bit s_pix_tdata values, shape (lines, 960)."""
    pixels = np.asarray(rgb, dtype=np.int64)
    words = pixels[..., 0] | pixels[..., 1] << 8 | pixels[..., 2] << 16
    return words[:, 0::2] | words[:, 1::2] << 24


# COLOR TRANSFORM

def color_transform(rgb):
    rgb = np.asarray(rgb)
    if rgb.ndim != 3 or rgb.shape[1:] != (WIDTH, 3) or rgb.dtype != np.uint8:
        raise ValueError(f"expected uint8 (lines, {WIDTH}, 3), got {rgb.dtype} {rgb.shape}")
    red, green, blue = (rgb[..., channel].astype(np.int32) for channel in range(3))

    luma = (red + 2 * green + blue) // 4 - 128
    blue_difference = blue - green
    red_difference = red - green
    return np.stack([luma, blue_difference, red_difference], axis=-1)


# LIFTING

def lift(samples, axis=-1):
    """One level of 5/3 lifting along axis, returns (low, high)."""
    x = np.moveaxis(np.asarray(samples), axis, -1)
    if x.shape[-1] % 2:
        raise ValueError("lifting needs an even number of samples")
    even = x[..., 0::2]
    odd = x[..., 1::2]

    # x[N] = x[N-2]
    even_next = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    high = odd - (even + even_next) // 2

    # H[-1] = H[1]
    high_previous = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    low = even + (high_previous + high + 2) // 4

    return np.moveaxis(low, -1, axis), np.moveaxis(high, -1, axis)


def vertical_rows(ycc):
    """Low rows L[2k] and high rows H[2k+1] of every precinct, each (precincts, 1920, 3)."""
    ycc = np.asarray(ycc)
    if ycc.shape[0] % 2:
        raise ValueError("frame height must be even")
    return lift(ycc, axis=0)


def vertical(ycc):
    low_rows, high_rows = vertical_rows(ycc)
    return [(low_rows[index], high_rows[index]) for index in range(low_rows.shape[0])]


def horizontal(low_row, high_row):
    """Bands of one precinct, or of a stack of precincts with leading axes.

    Rows are (..., 1920, 3). The result is bands[component][band], each an
    array (..., coefficients) in band order.
    """
    low = np.moveaxis(np.asarray(low_row), -1, -2)
    high = np.moveaxis(np.asarray(high_row), -1, -2)

    high_low, high_high = lift(high)

    details = []
    approximation = low
    for level in range(HORIZONTAL_LEVELS):
        approximation, detail = lift(approximation)
        details.append(detail)

    ordered = [high_low, high_high] + details + [approximation]
    return [[band[..., component, :] for band in ordered] for component in range(COMPONENTS)]


# GROUPS

def group_words(coefficients):
    """Bitplane counts and 52-bit precinct buffer words of one band."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    quads = coefficients.reshape(coefficients.shape[:-1] + (-1, GROUP_SIZE))
    magnitudes = np.abs(quads)
    if magnitudes.size and magnitudes.max() >= 1 << MAG_BITS:
        raise OverflowError(f"coefficient magnitude {magnitudes.max()} exceeds {MAG_BITS} bits")
    negative = (quads < 0).astype(np.int64)

    counts = BIT_LENGTH[magnitudes.max(axis=-1)]

    words = counts.copy()
    for position in range(GROUP_SIZE):
        words |= negative[..., position] << (4 + position)
        words |= magnitudes[..., position] << (8 + MAG_BITS * position)
    return counts, words


def unpack_words(words):
    """Split group words into counts, signs (1 = negative) and magnitudes."""
    words = np.asarray(words, dtype=np.int64)
    positions = np.arange(GROUP_SIZE)
    counts = words & 0xF
    signs = (words[..., None] >> (4 + positions)) & 1
    magnitudes = (words[..., None] >> (8 + MAG_BITS * positions)) & ((1 << MAG_BITS) - 1)
    return counts, signs, magnitudes


def groups(bands):
    """groups[component][band] = (counts M, group words)."""
    return [[group_words(coefficients) for coefficients in component] for component in bands]


def precinct_buffer(index, grouped):
    """Bank and 960 words in address order for each component of precinct index."""
    result = []
    for component in range(COMPONENTS):
        bank = (3 * index + component) % 4
        words = np.concatenate([np.asarray(grouped[component][band][1]) for band in range(BANDS_PER_COMPONENT)])
        result.append((bank, words))
    return result


# TALLY

def tally(grouped):
    counters = np.zeros((BANDS, COUNTS), dtype=np.int64)
    for component in range(COMPONENTS):
        for band in range(BANDS_PER_COMPONENT):
            counts = np.asarray(grouped[component][band][0]).ravel()
            counters[band_index(component, band)] = np.bincount(counts, minlength=COUNTS)[:COUNTS]
    return counters


# RATE ALLOCATION

def band_size(counts_row, groups_in_band, truncation):
    counts_row = np.asarray(counts_row)

    def significant(t):
        return int(counts_row[t + 1:].sum())

    planes = sum(significant(t) for t in range(truncation, COUNTS))
    return groups_in_band + ceil_div(groups_in_band, RUN_GROUPS) + 5 * planes + 4 * significant(truncation)


def truncations(cfg, q, r):
    return [
        max(q - cfg.gains[band] - (1 if cfg.priorities[band] < r else 0), 0)
        for band in range(BANDS)
    ]


def precinct_bound(counters, cfg, q, r):
    levels = truncations(cfg, q, r)
    return HEADER_BITS + sum(band_size(counters[band], band_groups(band), levels[band]) for band in range(BANDS))


@dataclass
class Allocation:
    q: int
    r: int
    band_sizes: np.ndarray = field(repr=False)  # (24, 16), size of each band at T = 0 .. 15
    pass_one: list = field(repr=False)          # precinct bound at R = 0 for Q = 0 .. 15
    increments: list = field(repr=False)        # inc_b at the chosen Q
    refined: list = field(repr=False)           # precinct bound at the chosen Q for R = 0 .. 24


def allocation_detail(counters, cfg):
    budget_bits = cfg.budget_bits

    band_sizes = np.array([
        [band_size(counters[band], band_groups(band), truncation) for truncation in range(QUANT_VALUES)]
        for band in range(BANDS)
    ])

    # Pass one
    pass_one = [
        HEADER_BITS + sum(int(band_sizes[band, max(q - cfg.gains[band], 0)]) for band in range(BANDS))
        for q in range(QUANT_VALUES)
    ]
    fitting = [q for q in range(QUANT_VALUES) if pass_one[q] <= budget_bits]
    if not fitting:
        raise RuntimeError("no quantization fits the budget")
    q = fitting[0]

    # Pass two
    increments = []
    for band in range(BANDS):
        truncation = max(q - cfg.gains[band], 0)
        if truncation > 0:
            increments.append(int(band_sizes[band, truncation - 1] - band_sizes[band, truncation]))
        else:
            increments.append(0)
    refined = [
        pass_one[q] + sum(increments[band] for band in range(BANDS) if cfg.priorities[band] < r)
        for r in range(REFINE_MAX + 1)
    ]
    r = max(r for r in range(REFINE_MAX + 1) if refined[r] <= budget_bits)

    return Allocation(q, r, band_sizes, pass_one, increments, refined)


def allocate(counters, cfg):
    detail = allocation_detail(counters, cfg)
    return detail.q, detail.r


# PACKER

def header_word(index, q, r, budget):
    if not (0 <= index < 1 << 10 and 0 <= q < QUANT_VALUES and 0 <= r <= REFINE_MAX and 0 <= budget < 1 << 9):
        raise ValueError("header field out of range")
    return index << 54 | q << 50 | r << 45 | budget << 36


def word_bits(value, width=WORD_BITS):
    return np.array([(value >> (width - 1 - bit)) & 1 for bit in range(width)], dtype=np.uint8)


def band_bits(words, truncation):
    """Codestream bits of one band at truncation T."""
    counts, signs, magnitudes = unpack_words(words)
    group_count = counts.shape[0]
    planes = np.maximum(counts - truncation, 0)

    # Run flags
    run_of_group = np.arange(group_count) // RUN_GROUPS
    run_flags = np.zeros(ceil_div(group_count, RUN_GROUPS), dtype=bool)
    np.logical_or.at(run_flags, run_of_group, planes > 0)
    in_flagged_run = run_flags[run_of_group]
    first_of_run = np.arange(group_count) % RUN_GROUPS == 0

    # Flag column
    flag_value = in_flagged_run[:, None]
    flag_valid = first_of_run[:, None]

    # Unary count: n ones and a zero
    column = np.arange(UNARY_FIELD)[None, :]
    unary_value = column < planes[:, None]
    unary_valid = in_flagged_run[:, None] & (column <= planes[:, None])

    # Magnitude planes M-1 down to T, four coefficients a plane
    plane_step = np.arange(MAG_BITS)[None, :, None]
    bitplane = np.maximum(counts[:, None, None] - 1 - plane_step, 0)
    magnitude_value = ((magnitudes[:, None, :] >> bitplane) & 1).reshape(group_count, MAGNITUDE_FIELD)
    magnitude_valid = np.repeat(plane_step[..., 0] < planes[:, None], GROUP_SIZE, axis=1)

    # Signs
    sign_valid = np.repeat(planes[:, None] > 0, GROUP_SIZE, axis=1)

    values = np.concatenate([flag_value, unary_value, magnitude_value, signs], axis=1)
    valid = np.concatenate([flag_valid, unary_valid, magnitude_valid, sign_valid], axis=1)
    return values[valid].astype(np.uint8)


def as_groups(bands_or_groups):
    first = bands_or_groups[0][0]
    if isinstance(first, tuple):
        return bands_or_groups
    return groups(bands_or_groups)


def precinct_bits(index, q, r, bands_or_groups, cfg):
    """Header and band bits of one precinct, without padding."""
    grouped = as_groups(bands_or_groups)
    levels = truncations(cfg, q, r)
    pieces = [word_bits(header_word(index, q, r, cfg.budget))]
    for component in range(COMPONENTS):
        for band in range(BANDS_PER_COMPONENT):
            words = np.asarray(grouped[component][band][1])
            pieces.append(band_bits(words, levels[band_index(component, band)]))
    return np.concatenate(pieces)


def bits_to_words(bits):
    if len(bits) % WORD_BITS:
        raise ValueError("bit count is not a whole number of words")
    packed = np.packbits(np.asarray(bits, dtype=np.uint8))
    return [int(word) for word in packed.view(">u8")]


def pad_to_budget(bits, cfg):
    padding = cfg.budget_bits - len(bits)
    if padding < 0:
        raise OverflowError(f"precinct needs {len(bits)} bits, budget is {cfg.budget_bits}")
    return bits_to_words(np.concatenate([bits, np.zeros(padding, dtype=np.uint8)]))


def pack_precinct(index, q, r, bands_or_groups, cfg):
    return pad_to_budget(precinct_bits(index, q, r, bands_or_groups, cfg), cfg)


# FRAME

@dataclass
class Precinct:
    index: int
    q: int
    r: int
    bound: int        # size bound at (Q, R) in bits, header included
    coded_bits: int   # header and band bits before padding
    words: list = field(repr=False)


def encode_precincts(rgb, cfg):
    rgb = np.asarray(rgb)
    if rgb.shape[0] != cfg.height:
        raise ValueError(f"picture has {rgb.shape[0]} lines, configuration says {cfg.height}")

    low_rows, high_rows = vertical_rows(color_transform(rgb))
    grouped_frame = groups(horizontal(low_rows, high_rows))

    for index in range(cfg.height // 2):
        grouped = [[(counts[index], words[index]) for counts, words in component] for component in grouped_frame]
        detail = allocation_detail(tally(grouped), cfg)
        bits = precinct_bits(index, detail.q, detail.r, grouped, cfg)
        yield Precinct(index, detail.q, detail.r, detail.refined[detail.r], len(bits), pad_to_budget(bits, cfg))


def encode_frame(rgb, cfg):
    stream = []
    for precinct in encode_precincts(rgb, cfg):
        stream.extend(precinct.words)
    return stream


def cut_picture(rgb, line, beat):
    """The picture whose first line // 2 precincts a frame holds when an early start of
    frame is taken at `beat` of `line`. Lines from `line` on were never received. An even
    line from 2 on is completed from line - 2, the mirror at the bottom of a frame."""
    rgb = np.asarray(rgb)
    if not 0 <= line < rgb.shape[0] or not 0 <= beat < BEATS_PER_LINE:
        raise ValueError("the early start of frame must fall inside the frame")
    kept = rgb[:line + 1].copy()
    if line % 2 == 0 and line >= 2:
        kept[line, 2 * beat:] = rgb[line - 2, 2 * beat:]
    # One more line makes the height even, and no kept precinct reads it.
    height = line + 2 if line % 2 == 0 else line + 1
    filler = np.repeat(kept[-1:], height - kept.shape[0], axis=0)
    return np.concatenate([kept, filler], axis=0)


def encode_cut_frame(rgb, cfg, line, beat):
    """Codestream of a frame ended by an early start of frame at `beat` of `line`."""
    if line < 2:
        return []
    picture = cut_picture(rgb, line, beat)
    cut_cfg = replace(cfg, height=picture.shape[0])
    stream = []
    for precinct in encode_precincts(picture, cut_cfg):
        if precinct.index >= line // 2:
            break
        stream.extend(precinct.words)
    return stream


def trace_precinct(rgb, cfg, index):
    """Every intermediate of one precinct, for unit debugging."""
    ycc = color_transform(rgb)
    low_row, high_row = vertical(ycc)[index]
    bands = horizontal(low_row, high_row)
    grouped = groups(bands)
    counters = tally(grouped)
    detail = allocation_detail(counters, cfg)
    bits = precinct_bits(index, detail.q, detail.r, grouped, cfg)
    return {
        "ycc": ycc[max(2 * index - 2, 0):2 * index + 3],
        "low_row": low_row,
        "high_row": high_row,
        "bands": bands,
        "counts": [[counts for counts, _ in component] for component in grouped],
        "group_words": [[words for _, words in component] for component in grouped],
        "buffer": precinct_buffer(index, grouped),
        "tally": counters,
        "band_sizes": detail.band_sizes,
        "pass_one": detail.pass_one,
        "q": detail.q,
        "increments": detail.increments,
        "refined": detail.refined,
        "r": detail.r,
        "truncations": truncations(cfg, detail.q, detail.r),
        "coded_bits": len(bits),
        "words": pad_to_budget(bits, cfg),
    }


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Encode a synthetic picture and write beats and codestream as hex.")
    parser.add_argument("picture", choices=sorted(pictures.PICTURES))
    parser.add_argument("--height", type=int, default=HEIGHT_MAX)
    parser.add_argument("--budget", type=int, default=240)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pixels", help="file for s_pix_tdata, one 48-bit beat a line")
    parser.add_argument("--codestream", help="file for m_cs_tdata, one 64-bit word a line")
    arguments = parser.parse_args()

    cfg = Config(height=arguments.height, budget=arguments.budget)
    rgb = pictures.PICTURES[arguments.picture](arguments.height, arguments.seed)

    if arguments.pixels:
        with open(arguments.pixels, "w") as output:
            for beat in beats(rgb).ravel():
                output.write(f"{int(beat):012x}\n")

    precincts = list(encode_precincts(rgb, cfg))
    if arguments.codestream:
        with open(arguments.codestream, "w") as output:
            for precinct in precincts:
                for word in precinct.words:
                    output.write(f"{word:016x}\n")

    quantizations = [precinct.q for precinct in precincts]
    print(f"{arguments.picture}: {len(precincts)} precincts, Q {min(quantizations)} to {max(quantizations)}")

if __name__ == "__main__":
    main()
