#!/usr/bin/env python3
"""Compare the port timing of each corner's timing model with the flat netlist's, by port group."""

import argparse
import fnmatch
import os
import sys

# A model may be more pessimistic than flat timing by up to PESSIMISM, and more optimistic by no
# more than OPTIMISM. Optimism is what can hide a failure at the chip, and beyond the rounding of
# the model's tables it is an error. Pessimism comes from the interpolation of the output tables
# (the 10 fF load falls between their points at 3.4 and 39 fF, where delay is not linear in load)
# and from the input checks of the AXI address bits (up to 0.054 ns on hold), whose decode paths
# reconverge. A model of the wrong corner or with mixed corners is off by far more than either.
OPTIMISM = 0.002
PESSIMISM = 0.100
ARCS = {"setup": "setup", "hold": "hold", "max": "clock to output, max", "min": "clock to output, min"}
GROUPS = (
    ("s_pix_* inputs", ("s_pix_tdata[*]", "s_pix_tvalid", "s_pix_tuser", "s_pix_tlast"), ("setup", "hold")),
    ("m_cs_tready", ("m_cs_tready",), ("setup", "hold")),
    ("s_axil_* inputs", ("s_axil_*",), ("setup", "hold")),
    ("m_cs_* outputs", ("m_cs_tdata[*]", "m_cs_tvalid", "m_cs_tlast", "m_cs_tuser"), ("max", "min")),
    ("s_pix_tready", ("s_pix_tready",), ("max", "min")),
    ("s_axil_* outputs", ("s_axil_*",), ("max", "min")),
)


def read_times(path, failures):
    times = {}
    if not os.path.isfile(path):
        failures.append(f"{path}: missing")
        return times
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ARCS:
                failures.append(f"{path}:{number}: unread line '{line.strip()}'")
                continue
            port, arc, value = fields
            times[port, arc] = None if value == "---" else float(value)
    if not times:
        failures.append(f"{path}: no port times")
    return times


def group_of(port, arc):
    for name, patterns, arcs in GROUPS:
        if arc in arcs and any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*")) for pattern in patterns):
            return name
    return None


def worst(values, arc):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if arc == "min" else max(values)


def number(value):
    return "none" if value is None else f"{value:.4f}"


def compare(folder, corner, failures):
    model = read_times(os.path.join(folder, f"ports_model_{corner}.txt"), failures)
    flat = read_times(os.path.join(folder, f"ports_flat_{corner}.txt"), failures)
    for key in sorted(set(model) ^ set(flat)):
        failures.append(f"{corner}: {key[0]} {key[1]} is in one view only")
    rows = []
    untimed = []
    for name, _, arcs in GROUPS:
        for arc in arcs:
            keys = sorted(key for key in set(model) & set(flat) if key[1] == arc and group_of(*key) == name)
            if not keys:
                failures.append(f"{corner}: no port of {name} has {ARCS[arc]}")
                continue
            largest = 0.0
            for key in keys:
                if model[key] is None and flat[key] is None:
                    untimed.append(key[0])
                    continue
                if model[key] is None or flat[key] is None:
                    failures.append(f"{corner}: {key[0]} {ARCS[arc]} is {number(model[key])} in the model "
                                    f"and {number(flat[key])} flat")
                    continue
                difference = model[key] - flat[key]
                if abs(difference) > abs(largest):
                    largest = difference
                pessimism = -difference if arc == "min" else difference
                if not -OPTIMISM <= pessimism <= PESSIMISM:
                    failures.append(f"{corner}: {key[0]} {ARCS[arc]} {model[key]:.4f} ns in the model, "
                                    f"{flat[key]:.4f} ns flat")
            model_worst = worst([model[key] for key in keys], arc)
            flat_worst = worst([flat[key] for key in keys], arc)
            difference = None if model_worst is None or flat_worst is None else model_worst - flat_worst
            rows.append((name, ARCS[arc], len(keys), model_worst, flat_worst, difference, largest))
    leftover = sorted({key[0] for key in flat if group_of(*key) is None})
    return rows, sorted(set(untimed)), leftover


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="where ports_model_CORNER.txt and ports_flat_CORNER.txt are")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="reStructuredText tables, written when all pass")
    arguments = parser.parse_args()

    failures = []
    text = []
    table = []
    headings = ("group", "arc", "ports", "model (ns)", "flat (ns)", "difference (ns)", "largest by port (ns)")
    for corner in arguments.corners:
        rows, untimed, leftover = compare(arguments.folder, corner, failures)
        text += [f"{corner} corner: worst port of each group, model against flat", "",
                 f"{'group':18} {'arc':22} {'ports':>5} {'model':>8} {'flat':>8} {'diff':>8} {'by port':>8}"]
        table += [f".. list-table:: Timing model against flat timing, {corner} corner", "   :header-rows: 1", ""]
        table += ["   * - " + headings[0]] + [f"     - {heading}" for heading in headings[1:]]
        for name, arc, count, model_worst, flat_worst, difference, largest in rows:
            text.append(f"{name:18} {arc:22} {count:5d} {number(model_worst):>8} {number(flat_worst):>8} "
                        f"{number(difference):>8} {largest:8.4f}")
            cells = (name, arc, str(count), number(model_worst), number(flat_worst), number(difference),
                     f"{largest:.4f}")
            table += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
        text.append("")
        if untimed:
            text += [f"no path in either view: {' '.join(untimed)}", ""]
        if leftover:
            text += [f"not compared: {' '.join(leftover)}", ""]
        table.append("")

    text.append(f"Differences are model minus flat. A model may be up to {PESSIMISM} ns more pessimistic "
                f"and {OPTIMISM} ns more optimistic than flat timing.")
    text += [f"FAIL {failure}" for failure in failures]
    text.append("model against flat: " + ("FAIL" if failures else "PASS"))
    print("\n".join(text))
    if failures:
        return 1
    with open(arguments.table, "w") as output:
        output.write("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
