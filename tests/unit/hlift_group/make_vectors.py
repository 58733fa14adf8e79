#!/usr/bin/env python3
"""Writes stimulus and expected results for tb_hlift_group.sv from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
BEATS = 960
ROW = 2 * BEATS
STREAM = 32 * BEATS                      # coefficients of one band in the testbench arrays
RANGES = [(-256, 255), (-512, 511), (-512, 511)]   # vertical rows of Y, Cb and Cr
TAPS = ((0, 6, 0), (0, 6, 59), (0, 6, 30), (0, 7, 0), (0, 5, 119), (0, 1, 959))


def impulse_signs(model):
    """Sign of every column's weight in a few coefficients, from the transform of large impulses."""
    patterns = np.zeros((len(TAPS), ROW), dtype=np.int64)
    for start in range(0, ROW, 240):
        rows = np.zeros((240, ROW, 3), dtype=np.int64)
        rows[np.arange(240), start + np.arange(240), :] = 1 << 20
        bands = model.horizontal(rows, rows)
        for index, (component, band, position) in enumerate(TAPS):
            patterns[index, start:start + 240] = np.sign(np.asarray(bands[component][band])[:, position])
    return patterns


def make_row(kind, component, rng, patterns):
    low, high = RANGES[component]
    if kind == "random":
        return rng.integers(low, high + 1, ROW)
    if kind == "extreme":
        return rng.choice(np.array([low, high]), ROW)
    if kind == "smooth":
        return np.clip(np.cumsum(rng.integers(-1, 2, ROW)), -8, 8)
    if kind == "zero":
        return np.zeros(ROW, dtype=np.int64)
    if kind == "impulse":
        signs = patterns[rng.integers(len(patterns))] * rng.choice(np.array([1, -1]))
        return np.where(signs > 0, high, np.where(signs < 0, low, 0))
    raise ValueError(kind)


def beat_gaps(mode, rng):
    gaps = np.zeros(BEATS, dtype=np.int64)
    if mode == "random":
        draw = rng.random(BEATS)
        gaps = np.where(draw < 0.8, 0, np.where(draw < 0.97, rng.integers(1, 4, BEATS),
                                                rng.integers(4, 41, BEATS)))
    elif mode == "bursts":
        beat = 0
        while beat < BEATS:
            gaps[beat] = rng.integers(1, 13)
            beat += int(rng.integers(1, 81))
    elif mode == "stalls":
        for beat in rng.choice(BEATS, 24, replace=False):
            gaps[beat] = rng.integers(1, 9) if rng.random() < 0.5 else rng.integers(20, 201)
    elif mode != "full":
        raise ValueError(mode)
    return gaps


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (index * bits)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", default="3,5", help="precincts of each frame")
    parser.add_argument("--row-gap", type=int, default=BEATS,
                        help="least idle cycles between the rows of two precincts")
    parser.add_argument("--reset-frames", default="",
                        help="frames whose last precinct is cut by rst_n in mid-row")
    parser.add_argument("--model", type=pathlib.Path, default=ROOT / "model",
                        help="folder holding wve_model.py")
    args = parser.parse_args()

    sys.path.insert(0, str(args.model))
    import wve_model as model

    rng = np.random.default_rng(args.seed)
    frames = [int(count) for count in args.frames.split(",")]
    reset_frames = {int(frame) for frame in args.reset_frames.split(",") if frame}
    if sum(frames) > 32:
        raise SystemExit("at most 32 precincts")
    patterns = impulse_signs(model)
    kinds = ["random", "extreme", "impulse", "smooth", "zero"]
    modes = ["full", "random", "bursts", "stalls"]

    stimulus, coefs, groups, tally, banks = [], [[] for _ in range(24)], [], [], []
    idle = (0, 0, 0, 0, 0, 0, 0)

    for frame, count in enumerate(frames):
        stimulus.append((0, 1, 0, 0, 0, 0, 0))
        stimulus.extend([idle] * 4)
        for index in range(count):
            precinct = len(banks)
            kind = kinds[precinct % len(kinds)] if precinct < 2 * len(kinds) else rng.choice(kinds)
            low = np.stack([make_row(kind, c, rng, patterns) for c in range(3)], axis=-1)
            high = np.stack([make_row(rng.choice(kinds), c, rng, patterns) for c in range(3)], axis=-1)
            gaps = beat_gaps(modes[precinct % len(modes)], rng)
            cut = frame in reset_frames and index == count - 1
            beats = int(rng.integers(100, BEATS - 100)) if cut else BEATS
            for beat in range(beats):
                stimulus.extend([idle] * int(gaps[beat]))
                columns = slice(2 * beat, 2 * beat + 2)
                stimulus.append((0, 0, 1, int(beat == 0), int(beat == BEATS - 1),
                                 pack(low[columns].reshape(-1), 10), pack(high[columns].reshape(-1), 10)))
            if cut:
                # The next frame starts in the first cycle after the reset ends.
                stimulus.extend([(1, 0, 0, 0, 0, 0, 0)] * 2)
            else:
                stimulus.extend([idle] * (args.row_gap + int(rng.integers(0, 41))))

            bands = model.horizontal(low, high)
            grouped = model.groups(bands)
            for c in range(3):
                for band in range(8):
                    coefs[c * 8 + band].extend(int(value) for value in bands[c][band])
            for bank, words in model.precinct_buffer(index, grouped):
                banks.append(int(bank))
                groups.extend(int(word) for word in words)
            tally.extend(int(value) for value in np.asarray(model.tally(grouped)).reshape(-1))
        if frame not in reset_frames:
            stimulus.extend([idle] * 200)

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "sizes.hex", "w") as file:
        file.write(f"{len(stimulus):x}\n{len(banks) // 3:x}\n")
    with open(args.out / "stimulus.hex", "w") as file:
        for reset, load, valid, first, last, low_word, high_word in stimulus:
            word = (reset << 124) | (load << 123) | (valid << 122) | (first << 121) | (last << 120)
            file.write(f"{word | (low_word << 60) | high_word:032x}\n")
    with open(args.out / "coefs.hex", "w") as file:
        for stream in range(24):
            file.write(f"@{stream * STREAM:x}\n")
            file.writelines(f"{value & 0xfff:03x}\n" for value in coefs[stream])
    with open(args.out / "groups.hex", "w") as file:
        file.writelines(f"{word:013x}\n" for word in groups)
    with open(args.out / "tally.hex", "w") as file:
        file.writelines(f"{value:02x}\n" for value in tally)
    with open(args.out / "banks.hex", "w") as file:
        file.writelines(f"{bank:x}\n" for bank in banks)
    print(f"{len(banks) // 3} precincts, {len(stimulus)} cycles in {args.out}")


if __name__ == "__main__":
    main()
