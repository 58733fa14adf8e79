"""Precinct tallies of synthetic pictures, with Q and R from the reference model.

Each output line is one precinct: budget, 24 gains, 24 priorities, the 24 x 16
tally and the model's Q and R, as the tally and allocator bench reads them.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import wve_model as model  # noqa: E402


def gradient(height, generator):
    rows, columns = np.meshgrid(np.arange(height), np.arange(model.WIDTH), indexing="ij")
    red = (columns // 8 + rows) % 256
    green = (columns // 16 + 2 * rows) % 256
    blue = (255 - columns // 8) % 256
    picture = np.stack([red, green, blue], axis=-1) + generator.integers(-2, 3, (height, model.WIDTH, 3))
    return np.clip(picture, 0, 255).astype(np.uint8)


def noise(height, generator):
    return generator.integers(0, 256, (height, model.WIDTH, 3)).astype(np.uint8)


def text(height, generator):
    picture = np.full((height, model.WIDTH, 3), 240, dtype=np.int64)
    for _ in range(model.WIDTH // 6):
        row = generator.integers(0, height)
        column = generator.integers(0, model.WIDTH - 8)
        if generator.integers(0, 2):
            picture[row:row + generator.integers(1, 8), column:column + 1] = 16
        else:
            picture[row:row + 1, column:column + generator.integers(2, 8)] = 16
    return picture.astype(np.uint8)


def photo(height, generator):
    rows = np.arange(height)[:, None, None]
    columns = np.arange(model.WIDTH)[None, :, None]
    picture = np.full((height, model.WIDTH, 3), 128.0)
    for _ in range(6):
        frequency = generator.uniform(0.002, 0.3)
        phase = generator.uniform(0, 2 * np.pi)
        weight = generator.uniform(5, 40, 3)
        picture += weight * np.sin(frequency * columns + 0.7 * frequency * rows + phase)
    picture += generator.normal(0, 3, picture.shape)
    return np.clip(picture, 0, 255).astype(np.uint8)


def bars(height, generator):
    colors = generator.integers(0, 256, (8, 3))
    picture = np.repeat(colors, model.WIDTH // 8, axis=0)[None, :, :]
    return np.repeat(picture, height, axis=0).astype(np.uint8)


def flat(height, generator):
    value = generator.integers(0, 256)
    return np.full((height, model.WIDTH, 3), value, dtype=np.uint8)


PICTURES = {"gradient": gradient, "noise": noise, "text": text, "photo": photo, "bars": bars, "flat": flat}


def random_config(height, generator):
    budget = int(generator.integers(model.BUDGET_MIN, model.BUDGET_MAX + 1))
    if generator.integers(0, 2):
        gains = model.RESET_GAINS
    else:
        gains = tuple(int(gain) for gain in generator.integers(0, model.GAIN_MAX + 1, model.BANDS))
    shape = generator.integers(0, 3)
    if shape == 0:
        priorities = tuple(int(priority) for priority in generator.permutation(model.BANDS))
    elif shape == 1:
        priorities = tuple(int(priority) for priority in generator.integers(0, model.PRIORITY_MAX + 1, model.BANDS))
    else:
        priorities = model.RESET_PRIORITIES
    return model.Config(height=height, budget=budget, gains=gains, priorities=priorities)


def precinct_tallies(picture):
    low_rows, high_rows = model.vertical_rows(model.color_transform(picture))
    grouped_frame = model.groups(model.horizontal(low_rows, high_rows))
    for index in range(picture.shape[0] // 2):
        grouped = [[(counts[index], words[index]) for counts, words in component] for component in grouped_frame]
        yield model.tally(grouped)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    lines = []
    for name, make in PICTURES.items():
        picture = make(arguments.height, generator)
        for counters in precinct_tallies(picture):
            cfg = random_config(arguments.height, generator)
            q, r = model.allocate(counters, cfg)
            fields = [cfg.budget, *cfg.gains, *cfg.priorities, *counters.ravel().tolist(), q, r]
            lines.append(" ".join(str(int(value)) for value in fields))

    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} precincts from {len(PICTURES)} pictures")


if __name__ == "__main__":
    main()
