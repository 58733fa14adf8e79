import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import pictures  # noqa: E402
import wve_model  # noqa: E402

# The bench holds two frames of up to 64 lines.
FRAMES = 2
MAX_LINES = 64


def frame_configs(heights, budgets, seed):
    generator = np.random.default_rng(seed)
    first = wve_model.Config(height=heights[0], budget=budgets[0])
    second = wve_model.Config(
        height=heights[1],
        budget=budgets[1],
        gains=generator.integers(0, wve_model.GAIN_MAX + 1, wve_model.BANDS),
        priorities=generator.permutation(wve_model.BANDS),
    )
    return [first, second]


def main():
    parser = argparse.ArgumentParser(
        description="Write pixels, configuration and the expected codestream of the smoke bench.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--heights", type=int, nargs=FRAMES, default=[4, 6])
    parser.add_argument("--budgets", type=int, nargs=FRAMES, default=[120, 200])
    parser.add_argument("--picture", choices=sorted(pictures.PICTURES), default="noise")
    arguments = parser.parse_args()

    if max(arguments.heights) > MAX_LINES:
        parser.error(f"the bench takes frames of up to {MAX_LINES} lines")

    arguments.output.mkdir(parents=True, exist_ok=True)
    configs = frame_configs(arguments.heights, arguments.budgets, arguments.seed)

    config_lines = []
    stream_lines = []
    for index, cfg in enumerate(configs):
        rgb = pictures.PICTURES[arguments.picture](cfg.height, arguments.seed + index)
        with open(arguments.output / f"pixels{index}.hex", "w") as output:
            for beat in wve_model.beats(rgb).ravel():
                output.write(f"{int(beat):012x}\n")

        config_lines += [cfg.height, cfg.budget, *cfg.gains, *cfg.priorities]

        for precinct in wve_model.encode_precincts(rgb, cfg):
            stream_lines += precinct.words
            print(f"frame {index} precinct {precinct.index}: Q {precinct.q} R {precinct.r} "
                  f"coded {precinct.coded_bits} bits of {64 * cfg.budget}")

    with open(arguments.output / "config.hex", "w") as output:
        output.writelines(f"{value:03x}\n" for value in config_lines)
    with open(arguments.output / "stream.hex", "w") as output:
        output.writelines(f"{word:016x}\n" for word in stream_lines)
    print(f"{len(stream_lines)} codestream words in {arguments.output}")


if __name__ == "__main__":
    main()
