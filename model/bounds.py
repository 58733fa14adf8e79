import sys

import numpy as np

import wve_model as model

COMPONENT_RANGES = {"Y": (-128, 127), "Cb, Cr": (-255, 255)}
HEIGHTS = (2, 4, 6, 8, 10)  # every top, bottom and interior precinct case
SPECIFIED_LARGEST = 1078
ROW_BANDS = {"high": (0, 1), "low": (2, 3, 4, 5, 6, 7)}


# LINEAR TRANSFORM

def linear_lift(samples, axis=-1):
    x = np.moveaxis(np.asarray(samples, dtype=np.float64), axis, -1)
    even = x[..., 0::2]
    odd = x[..., 1::2]
    even_next = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    high = odd - (even + even_next) / 2
    high_previous = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    low = even + (high_previous + high) / 4
    return np.moveaxis(low, -1, axis), np.moveaxis(high, -1, axis)


def row_bands(rows, kind, lift):
    """Bands of a row kind, each (..., coefficients), with rows (..., 1920)."""
    if kind == "high":
        return list(lift(rows))
    details = []
    approximation = rows
    for level in range(model.HORIZONTAL_LEVELS):
        approximation, detail = lift(approximation)
        details.append(detail)
    return details + [approximation]


def horizontal_signs(kind):
    """Sign of every input's weight, for every coefficient of the row kind, (coefficients, 1920)."""
    responses = row_bands(np.eye(model.WIDTH), kind, linear_lift)
    return np.concatenate([np.sign(band).T for band in responses]).astype(np.int64)


def vertical_signs(height, kind):
    low, high = linear_lift(np.eye(height), axis=0)
    responses = low if kind == "low" else high
    return np.sign(responses).astype(np.int64)  # (precincts, height)


# VERTICAL CASES

def vertical_values(kind, lowest, highest):
    """Row values the integer vertical lifting gives for columns of sign +1, -1 and 0.

    A column of sign s gets the input sign(v(n)) * s at line n, as the
    extreme value of that sign, or 0 where the weight is 0.
    """
    cases = {}
    for height in HEIGHTS:
        signs = vertical_signs(height, kind)
        for index in range(height // 2):
            columns = []
            for column_sign in (1, -1, 0):
                pattern = signs[index] * column_sign
                columns.append(np.where(pattern > 0, highest, np.where(pattern < 0, lowest, 0)))
            low, high = model.lift(np.stack(columns, axis=1), axis=0)
            rows = low if kind == "low" else high
            values = tuple(int(value) for value in rows[index])
            cases.setdefault(values, (height, index))
    return cases


# SEARCH

def search():
    results = {}
    for component, (lowest, highest) in COMPONENT_RANGES.items():
        for kind, bands in ROW_BANDS.items():
            signs = horizontal_signs(kind)
            offsets = np.cumsum([0] + [model.BAND_GROUPS[band] * model.GROUP_SIZE for band in bands])
            for values, (height, index) in vertical_values(kind, lowest, highest).items():
                lookup = np.array([values[2], values[0], values[1]])  # sign 0, +1, -1
                for polarity in (1, -1):
                    rows = lookup[polarity * signs]
                    coefficients = row_bands(rows, kind, model.lift)
                    for position, band in enumerate(bands):
                        size = model.BAND_GROUPS[band] * model.GROUP_SIZE
                        own = coefficients[position][offsets[position] + np.arange(size), np.arange(size)]
                        magnitudes = np.abs(own)
                        best = int(magnitudes.argmax())
                        key = (component, band)
                        if key not in results or magnitudes[best] > results[key][0]:
                            results[key] = (int(magnitudes[best]), best, size, height, index)
    return results


def main():
    results = search()
    largest = 0
    print("component  band  largest  coefficient  frame height  precinct")
    for (component, band), (magnitude, position, size, height, index) in sorted(results.items()):
        print(f"{component:9}  {band:4}  {magnitude:7}  {position:5} of {size:4}  {height:12}  {index:8}")
        largest = max(largest, magnitude)

    limit = 1 << model.MAG_BITS
    print(f"largest magnitude {largest}, {model.MAG_BITS}-bit limit {limit}")
    failed = False
    if largest >= limit:
        print(f"FAIL: {largest} does not fit {model.MAG_BITS} bits")
        failed = True
    if largest != SPECIFIED_LARGEST:
        print(f"FAIL: the specification gives {SPECIFIED_LARGEST}, the search finds {largest}")
        failed = True
    if not failed:
        print("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
