#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_count import read_modules  # noqa: E402

MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|sdfbbp|dllrq|dlhq|dlhrq|dllr)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
UNIT_ORDER = ["u_color", "u_vlift", "u_pbuf", "u_hlift", "u_group", "u_tally", "u_alloc", "u_pack", "u_regs"]


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def leaf_instances(modules, module, prefix, out):
    for cell, name in modules.get(module, []):
        name = name.lstrip("\\")
        if cell in modules:
            leaf_instances(modules, cell, prefix + name + "/", out)
        else:
            out.append((prefix + name, cell))


def category(cell, name):
    if cell == MACRO:
        return "macro"
    if CLOCK_GATE.match(cell) or name.split("/")[-1].startswith(("clkbuf", "clkload", "clock_balance")):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "register"
    return "logic"


def unit_of(name):
    head = name.split("/")[0]
    return head if "/" in name and head.startswith("u_") else "top"


def read_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def read_connections(path):
    """Per module: list of (cell, instance, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        rows = []
        for statement in body[body.find(";") + 1:].split(";"):
            head = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$",
                            statement, re.S)
            if not head:
                continue
            pins = {pin: net.strip() for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", head.group(3))}
            rows.append((head.group(1), head.group(2), pins))
        modules[match.group(1)] = rows
    return modules


def feedback_registers(connections, outputs, top, depth=3):
    """Flip-flops of each unit whose Q reaches their own D through at most `depth` cells."""
    per_module = {}
    for module, rows in connections.items():
        driver = {}
        for cell, name, pins in rows:
            for pin in outputs.get(cell, ()):
                if pins.get(pin):
                    driver[pins[pin]] = (cell, pins)
        count = 0
        for cell, name, pins in rows:
            if not SEQUENTIAL.match(cell) or "D" not in pins:
                continue
            own = {pins.get(pin) for pin in ("Q", "Q_N") if pins.get(pin)}
            frontier, seen, found = {pins["D"]}, set(), False
            for _ in range(depth):
                following = set()
                for net in frontier:
                    if net in own:
                        found = True
                    if net in seen or net not in driver:
                        continue
                    seen.add(net)
                    dcell, dpins = driver[net]
                    if SEQUENTIAL.match(dcell):
                        continue
                    following.update(n for p, n in dpins.items() if p not in outputs.get(dcell, ()))
                frontier = following
            if found or frontier & own:
                count += 1
        per_module[module] = count

    totals = Counter()

    def walk(module, unit):
        totals[unit] += per_module.get(module, 0)
        for cell, name, pins in connections.get(module, []):
            if cell in connections:
                child = name.lstrip("\\")
                walk(cell, child if module == top else unit)

    walk(top, "top")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist, hierarchical")
    parser.add_argument("--lib", action="append", required=True, help="Liberty for cell areas")
    parser.add_argument("--power", help="per-instance power table of the sign-off (tab-separated)")
    parser.add_argument("--top", default="wve")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"top module {args.top} not found in {args.netlist}")
    areas = read_areas(args.lib)
    instances = []
    leaf_instances(modules, args.top, "", instances)

    cells = defaultdict(Counter)
    area = defaultdict(Counter)
    missing = set()
    for name, cell in instances:
        unit = unit_of(name)
        kind = category(cell, name)
        cells[unit][kind] += 1
        if cell not in areas and kind != "macro":
            missing.add(cell)
        area[unit][kind] += areas.get(cell, 0.0)
    if missing:
        sys.exit(f"no area for cells: {' '.join(sorted(missing))}")

    power = defaultdict(Counter)
    if args.power:
        with open(args.power) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                unit = unit_of(row["instance"])
                power[unit][category(row["cell"], row["instance"])] += float(row["total_w"]) * 1e3

    units = [u for u in UNIT_ORDER if u in cells] + sorted(set(cells) - set(UNIT_ORDER))
    print("synthesized netlist: cells and area (um2) by unit and kind")
    print(f"{'unit':10} {'cells':>7} {'regs':>6} {'logic':>7} {'area':>11} {'reg area':>10} {'logic area':>11}")
    total = Counter()
    for unit in units:
        count = sum(v for k, v in cells[unit].items() if k != "macro")
        unit_area = sum(v for k, v in area[unit].items() if k != "macro")
        row = (count, cells[unit]["register"], cells[unit]["logic"], unit_area,
               area[unit]["register"], area[unit]["logic"])
        total.update(dict(zip("abcdef", row)))
        print(f"{unit:10} {row[0]:7d} {row[1]:6d} {row[2]:7d} {row[3]:11.0f} {row[4]:10.0f} {row[5]:11.0f}")
    print(f"{'total':10} {total['a']:7d} {total['b']:6d} {total['c']:7d} {total['d']:11.0f} "
          f"{total['e']:10.0f} {total['f']:11.0f}")
    print("(standard cells only; the SRAM macros are left out)")

    feedback = feedback_registers(read_connections(args.netlist), read_outputs(args.lib), args.top)
    print()
    print("flip-flops whose Q returns to D through at most three cells (hold multiplexers)")
    for unit in units:
        print(f"{unit:10} {feedback[unit]:6d} of {cells[unit]['register']:6d}")
    print(f"{'total':10} {sum(feedback.values()):6d} of {total['b']:6d}")

    if args.power:
        print()
        print("final netlist: power (mW) by unit and kind on the workload")
        kinds = ["register", "clock", "logic", "macro"]
        print(f"{'unit':10} " + " ".join(f"{k:>9}" for k in kinds) + f" {'total':>9}")
        grand = Counter()
        power_units = [u for u in UNIT_ORDER if u in power] + sorted(set(power) - set(UNIT_ORDER))
        for unit in power_units:
            grand.update(power[unit])
            print(f"{unit:10} " + " ".join(f"{power[unit][k]:9.3f}" for k in kinds)
                  + f" {sum(power[unit].values()):9.3f}")
        print(f"{'total':10} " + " ".join(f"{grand[k]:9.3f}" for k in kinds) + f" {sum(grand.values()):9.3f}")
        print("(clock: clock gates and the tree's buffers; top holds the tree, repair buffers and ties)")


if __name__ == "__main__":
    main()
