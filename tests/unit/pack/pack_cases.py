import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import pictures  # noqa: E402
import wve_model as model  # noqa: E402

MAG_LIMIT = (1 << model.MAG_BITS) - 1
CONTENTS = ("zero", "noise", "peak", "sparse", "text", "mixed")
CHOICES = ("alloc", "random", "coarse")


# GROUP CONTENT

def band_coefficients(rng, content, groups_in_band):
    size = groups_in_band * model.GROUP_SIZE
    if content == "zero":
        return np.zeros(size, dtype=np.int64)
    if content == "noise":
        return rng.integers(-MAG_LIMIT, MAG_LIMIT + 1, size=size)
    if content == "peak":
        return MAG_LIMIT * rng.choice((-1, 1), size=size)
    if content == "sparse":
        coefficients = np.zeros(size, dtype=np.int64)
        for group in np.flatnonzero(rng.random(groups_in_band) < 0.03):
            limit = (1 << int(rng.integers(1, model.MAG_BITS + 1))) - 1
            start = group * model.GROUP_SIZE
            coefficients[start:start + model.GROUP_SIZE] = rng.integers(-limit, limit + 1, size=model.GROUP_SIZE)
        return coefficients
    raise ValueError(content)


def synthetic_precinct(rng, content):
    grouped = []
    for _component in range(model.COMPONENTS):
        bands = []
        for band in range(model.BANDS_PER_COMPONENT):
            chosen = content
            if content == "mixed":
                chosen = str(rng.choice(("zero", "noise", "peak", "sparse")))
            bands.append(model.group_words(band_coefficients(rng, chosen, model.BAND_GROUPS[band])))
        grouped.append(bands)
    return grouped


def picture_precincts(name, count, seed):
    rgb = pictures.PICTURES[name](2 * count, seed)
    low_rows, high_rows = model.vertical_rows(model.color_transform(rgb))
    grouped_frame = model.groups(model.horizontal(low_rows, high_rows))
    return [
        [[(counts[index], words[index]) for counts, words in component] for component in grouped_frame]
        for index in range(count)
    ]


# DECISIONS

def decide(rng, grouped, cfg, choice):
    counters = model.tally(grouped)
    q, r = model.allocate(counters, cfg)
    if choice == "alloc":
        return q, r

    q = int(rng.integers(q, model.QUANT_VALUES)) if choice == "random" else model.QUANT_VALUES - 1
    fitting = [
        refine for refine in range(model.REFINE_MAX + 1)
        if model.precinct_bound(counters, cfg, q, refine) <= cfg.budget_bits
    ]
    return q, int(rng.choice(fitting))


def random_config(rng, budget):
    gains = rng.integers(0, model.GAIN_MAX + 1, size=model.BANDS)
    if rng.random() < 0.7:
        priorities = rng.permutation(model.BANDS)
    else:
        # ranks held by several bands, and bands that are never refined
        priorities = rng.integers(0, model.PRIORITY_MAX + 1, size=model.BANDS)
    return model.Config(height=2, budget=budget, gains=gains, priorities=priorities)


# FILES

def write_case(folder, frames, config):
    folder.mkdir(parents=True, exist_ok=True)
    groups_out = []
    decisions_out = []
    words_out = []
    header = [len(frames)]
    for frame in frames:
        header += [len(frame["precincts"]), frame["budget"]]
        for precinct in frame["precincts"]:
            for component in precinct["grouped"]:
                for _counts, words in component:
                    groups_out.extend(f"{int(word):013x}" for word in np.asarray(words).ravel())
            decisions_out.append(f"{precinct['q'] << 5 | precinct['r']:03x}")
            words_out.extend(f"{word:016x}" for word in precinct["words"])
    header += list(config.gains) + list(config.priorities)

    (folder / "config.txt").write_text(" ".join(str(int(value)) for value in header) + "\n")
    (folder / "groups.hex").write_text("\n".join(groups_out) + "\n")
    (folder / "decisions.hex").write_text("\n".join(decisions_out) + "\n")
    (folder / "expected.hex").write_text("\n".join(words_out) + "\n")


def build_case(content, budgets, precincts, choice, seed):
    rng = np.random.default_rng(seed)
    config = random_config(rng, budgets[0])
    frames = []
    for budget in budgets:
        frame_config = model.Config(height=2, budget=budget, gains=config.gains, priorities=config.priorities)
        if content == "text":
            source = picture_precincts("text", precincts, seed + len(frames))
        else:
            source = [synthetic_precinct(rng, content) for _ in range(precincts)]
        frame = {"budget": budget, "precincts": []}
        for index, grouped in enumerate(source):
            q, r = decide(rng, grouped, frame_config, choice)
            words = model.pack_precinct(index, q, r, grouped, frame_config)
            frame["precincts"].append({"grouped": grouped, "q": q, "r": r, "words": words})
        frames.append(frame)
    return frames, config


def main():
    parser = argparse.ArgumentParser(description="Write one packer bench case.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--content", choices=CONTENTS, default="noise")
    parser.add_argument("--budgets", type=int, nargs="+", default=[240], help="one budget a frame")
    parser.add_argument("--precincts", type=int, default=4, help="precincts a frame")
    parser.add_argument("--choice", choices=CHOICES, default="alloc", help="how Q and R are chosen")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    frames, config = build_case(arguments.content, arguments.budgets, arguments.precincts,
                                arguments.choice, arguments.seed)
    write_case(arguments.folder, frames, config)
    summary = ", ".join(
        f"budget {frame['budget']}: Q/R " + " ".join(f"{p['q']}/{p['r']}" for p in frame["precincts"])
        for frame in frames
    )
    print(f"{arguments.folder.name}: {arguments.content}, {summary}")


if __name__ == "__main__":
    main()
