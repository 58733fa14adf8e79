import numpy as np

import wve_model as model


class BitReader:
    def __init__(self, words):
        packed = np.array(words, dtype=">u8").view(np.uint8)
        self.bits = np.unpackbits(packed).tolist()
        self.position = 0

    def bit(self):
        if self.position >= len(self.bits):
            raise ValueError("codestream ends inside a precinct")
        value = self.bits[self.position]
        self.position += 1
        return value

    def read(self, width):
        value = 0
        for _ in range(width):
            value = value << 1 | self.bit()
        return value

    def unary(self):
        count = 0
        while self.bit():
            count += 1
        return count

    def rest_is_zero(self):
        return not any(self.bits[self.position:])


# HEADER

def parse_header(word):
    return {
        "index": word >> 54 & 0x3FF,
        "q": word >> 50 & 0xF,
        "r": word >> 45 & 0x1F,
        "budget": word >> 36 & 0x1FF,
        "reserved": word & ((1 << 36) - 1),
    }


# RUNS

def read_band(reader, group_count, truncation):
    coefficients = np.zeros((group_count, model.GROUP_SIZE), dtype=np.int64)
    planes = np.zeros(group_count, dtype=np.int64)

    for run_start in range(0, group_count, model.RUN_GROUPS):
        if not reader.bit():
            continue
        for group in range(run_start, min(run_start + model.RUN_GROUPS, group_count)):
            count = reader.unary()
            if count > model.MAG_BITS:
                raise ValueError(f"bitplane count {count} exceeds {model.MAG_BITS}")
            planes[group] = count
            if count == 0:
                continue
            magnitudes = [0] * model.GROUP_SIZE
            for bitplane in range(count + truncation - 1, truncation - 1, -1):
                for position in range(model.GROUP_SIZE):
                    magnitudes[position] |= reader.bit() << bitplane
            for position in range(model.GROUP_SIZE):
                negative = reader.bit()
                coefficients[group, position] = -magnitudes[position] if negative else magnitudes[position]

    return coefficients.reshape(-1), planes


def read_precinct(words, cfg):
    """Header fields and the truncated coefficients bands[component][band] of one precinct."""
    if len(words) != cfg.budget:
        raise ValueError(f"precinct has {len(words)} words, budget is {cfg.budget}")
    header = parse_header(words[0])
    if header["reserved"]:
        raise ValueError("header bits 35:0 are not zero")
    if header["budget"] != cfg.budget:
        raise ValueError(f"header budget {header['budget']} differs from {cfg.budget}")
    if header["q"] >= model.QUANT_VALUES or header["r"] > model.REFINE_MAX:
        raise ValueError("header Q or R out of range")

    reader = BitReader(words)
    reader.position = model.HEADER_BITS
    levels = model.truncations(cfg, header["q"], header["r"])

    bands = []
    for component in range(model.COMPONENTS):
        component_bands = []
        for band in range(model.BANDS_PER_COMPONENT):
            coefficients, _ = read_band(reader, model.BAND_GROUPS[band], levels[model.band_index(component, band)])
            component_bands.append(coefficients)
        bands.append(component_bands)

    header["coded_bits"] = reader.position
    if not reader.rest_is_zero():
        raise ValueError(f"precinct {header['index']} padding is not zero")
    header["bands"] = bands
    return header


# INVERSE TRANSFORMS

def inverse_lift(low, high, axis=-1):
    low = np.moveaxis(np.asarray(low), axis, -1)
    high = np.moveaxis(np.asarray(high), axis, -1)

    high_previous = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    even = low - (high_previous + high + 2) // 4

    even_next = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    odd = high + (even + even_next) // 2

    samples = np.empty(even.shape[:-1] + (2 * even.shape[-1],), dtype=np.result_type(even, odd))
    samples[..., 0::2] = even
    samples[..., 1::2] = odd
    return np.moveaxis(samples, -1, axis)


def inverse_horizontal(bands):
    """Rows (low_row, high_row), each (1920, 3), from bands[component][band]."""
    low_rows = []
    high_rows = []
    for component in bands:
        high_rows.append(inverse_lift(component[0], component[1]))
        approximation = component[7]
        for level in range(model.HORIZONTAL_LEVELS - 1, -1, -1):
            approximation = inverse_lift(approximation, component[2 + level])
        low_rows.append(approximation)
    return np.stack(low_rows, axis=-1), np.stack(high_rows, axis=-1)


def inverse_vertical(rows):
    low_rows = np.stack([low for low, _ in rows])
    high_rows = np.stack([high for _, high in rows])
    return inverse_lift(low_rows, high_rows, axis=0)


def inverse_color(ycc):
    luma = ycc[..., 0] + 128
    blue_difference = ycc[..., 1]
    red_difference = ycc[..., 2]

    green = luma - (blue_difference + red_difference) // 4
    blue = blue_difference + green
    red = red_difference + green
    return np.clip(np.stack([red, green, blue], axis=-1), 0, 255).astype(np.uint8)


# FRAME

def decode_precincts(stream, cfg):
    expected = cfg.height // 2 * cfg.budget
    if len(stream) != expected:
        raise ValueError(f"codestream has {len(stream)} words, expected {expected}")
    precincts = []
    for index in range(cfg.height // 2):
        precinct = read_precinct(stream[index * cfg.budget:(index + 1) * cfg.budget], cfg)
        if precinct["index"] != index:
            raise ValueError(f"precinct {index} carries index {precinct['index']}")
        precincts.append(precinct)
    return precincts


def decode_frame(stream, cfg):
    precincts = decode_precincts(stream, cfg)
    rows = [inverse_horizontal(precinct["bands"]) for precinct in precincts]
    return inverse_color(inverse_vertical(rows))
