#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

WIDTH = 1920
REPOSITORY = Path(__file__).resolve().parents[3]


def picture(kind, height, rng):
    shape = (height, WIDTH, 3)
    if kind == "noise":
        return rng.integers(0, 256, size=shape, dtype=np.uint8)
    if kind == "extremes":
        return rng.choice(np.array([0, 255], dtype=np.uint8), size=shape)
    if kind == "stripes":
        # Alternate full-scale lines, with green against red and blue, for the largest high-pass rows
        rgb = np.zeros(shape, dtype=np.uint8)
        rgb[1::2, :, 1] = 255
        rgb[0::2, :, 0] = 255
        rgb[0::2, :, 2] = 255
        return rgb
    raise ValueError(f"unknown picture kind {kind}")


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


def main():
    parser = argparse.ArgumentParser(description="Input beats and expected pix and vl words of the color and vertical lifting bench.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--heights", required=True, help="comma-separated even heights, one frame each")
    parser.add_argument("--kinds", default="noise", help="comma-separated picture kinds, used in turn")
    parser.add_argument("--cuts", default="",
                        help="comma-separated FRAME:LINE:BEAT, an early start of frame at that beat")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", type=Path, default=REPOSITORY / "model",
                        help="folder holding wve_model.py")
    args = parser.parse_args()

    sys.path.insert(0, str(args.model))
    import wve_model

    heights = [int(text) for text in args.heights.split(",")]
    kinds = args.kinds.split(",")
    cuts = {}
    for text in filter(None, args.cuts.split(",")):
        frame, line, beat = (int(value) for value in text.split(":"))
        if not 0 <= frame < len(heights) or not 0 < line * WIDTH // 2 + beat < heights[frame] * WIDTH // 2:
            raise ValueError(f"cut {text} is not inside a frame")
        cuts[frame] = (line, beat)
    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.out / "frames.txt", "w") as frames, \
         open(args.out / "input.hex", "w") as beats, \
         open(args.out / "pix.hex", "w") as pix, \
         open(args.out / "vl.hex", "w") as rows:
        frames.write(f"{len(heights)}\n")
        for index, height in enumerate(heights):
            if height < 2 or height % 2:
                raise ValueError(f"height {height} is not even and at least 2")
            cut_line, cut_beat = cuts.get(index, (-1, 0))
            frames.write(f"{height} {cut_line} {cut_beat}\n")
            rgb = picture(kinds[index % len(kinds)], height, rng)
            ycc = np.asarray(wve_model.color_transform(rgb))

            # A cut frame keeps the precincts of its whole line pairs, from the picture that the
            # early start of frame leaves.
            precincts = height // 2
            rows_from = ycc
            if cut_line >= 0:
                precincts = cut_line // 2
                rows_from = np.asarray(wve_model.color_transform(wve_model.cut_picture(rgb, cut_line, cut_beat)))
            low, high = wve_model.vertical_rows(rows_from)
            low, high = np.asarray(low), np.asarray(high)

            # Beat b of a line carries columns 2b and 2b+1
            for line in range(height):
                for beat in range(WIDTH // 2):
                    columns = rgb[line, 2 * beat:2 * beat + 2]
                    beats.write(f"{pack(columns.reshape(-1), 8):012x}\n")
                    pix.write(f"{pack(ycc[line, 2 * beat:2 * beat + 2].reshape(-1), 10):015x}\n")
            for precinct in range(precincts):
                for beat in range(WIDTH // 2):
                    low_word = pack(low[precinct, 2 * beat:2 * beat + 2].reshape(-1), 10)
                    high_word = pack(high[precinct, 2 * beat:2 * beat + 2].reshape(-1), 10)
                    rows.write(f"{(low_word << 60) | high_word:030x}\n")


if __name__ == "__main__":
    main()
