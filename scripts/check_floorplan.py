#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import defaultdict

SRAMS = {
    "V0": "u_vlift/u_line0/u_macro",
    "V1": "u_vlift/u_line1/u_macro",
    "V2": "u_vlift/u_line2/u_macro",
    "V3": "u_vlift/u_line3/u_macro",
    "P0": "u_pbuf/u_bank0/u_macro",
    "P1": "u_pbuf/u_bank1/u_macro",
    "P2": "u_pbuf/u_bank2/u_macro",
    "P3": "u_pbuf/u_bank3/u_macro",
}
PIN_EDGE = {"V0": "E", "V1": "E", "P2": "W", "P3": "W", "V2": "S", "P0": "S", "V3": "N", "P1": "N"}
CORNER = {"V0": "NW", "V1": "SW", "V2": "N", "V3": "S", "P0": "N", "P1": "S", "P2": "NE", "P3": "SE"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TIE_HIGH = "sg13g2_tiehi"
PASS_THROUGH = {"A": "X"}
COMMAND_REGISTERS = 16
COMMAND_REACH = 60.0  # um, block specification, section Self-test bus
READ_REACH = 60.0  # um, block specification, section SRAM read


# READERS
def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pins": pins,
            }
    return macros


def read_via_layers(lef_path, text):
    """Metal layers that each via of the technology LEF and of the DEF's VIAS section joins."""
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", open(lef_path).read(), re.S | re.M | re.I):
        vias[match.group(1)] = {layer for layer in re.findall(r"LAYER\s+(\S+)", match.group(2)) if layer in LAYERS}
    for entry in section(text, "VIAS").split(";"):
        found = re.search(r"-\s+(\S+).*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry, re.S)
        if found:
            vias[found.group(1)] = {found.group(2), found.group(3)}
    return vias


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path, tech_lef):
    text = open(path).read()
    vias = read_via_layers(tech_lef, text)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, found.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, y / units))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found.group(3))
        components[found.group(1)] = {
            "master": found.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", found.group(3))
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(3))
        direction = re.search(r"DIRECTION\s+(\w+)", found.group(3))
        pins[found.group(1)] = {
            "net": found.group(2),
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", found.group(3))),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in found.group(3),
        }
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        body = found.group(2)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", body))
        for via in set(re.findall(r"\)\s+([A-Za-z]\w*)", body)):
            layers |= vias.get(via, set())
        nets[found.group(1)] = {
            "terms": [(inst, pin) for inst, pin in connections if not re.match(r"-?\d+$", inst)],
            "layers": layers,
        }
    special_layers = defaultdict(set)
    for entry in section(text, "SPECIALNETS").split(";\n"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if found:
            special_layers[found.group(1)] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", found.group(2)))
    blockages = [tuple(int(v) / units for v in found.groups()) for found in re.finditer(
        r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        section(text, "BLOCKAGES"), re.S)]
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers, "blockages": blockages}


# GEOMETRY
def box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, orient, width, height):
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, macro):
    xs, ys = [], []
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            x, y = transform(((x0 + x1) / 2, (y0 + y1) / 2), component["orient"], macro["width"], macro["height"])
            xs.append(x)
            ys.append(y)
    left, bottom, right, top = box(component, macro)
    width, height = right - left, top - bottom
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"W": mean_x, "E": width - mean_x, "S": mean_y, "N": height - mean_y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# CHECKS
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
        if not passed:
            self.failed += 1


def netlist_area(path, cells):
    text = open(path).read()
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S))
    memo = {}

    def area(module):
        if module in memo:
            return memo[module]
        total = 0.0
        for cell, _ in re.findall(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(", modules[module], re.M):
            if cell in modules:
                total += area(cell)
            elif cell in cells and not cells[cell]["block"]:
                total += cells[cell]["width"] * cells[cell]["height"]
        memo[module] = total
        return total

    return area("wve")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the outline")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true",
                        help="routed layout: fill cells are left out of the utilization, and signal nets need wires")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.config)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = read_lef([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                      os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")])
    design = read_def(args.def_file, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    components = design["components"]
    report = Report()

    # OUTLINE AND UTILIZATION
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + 3.78)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("outline", abs(aspect / float(settings["ASPECT"]) - 1) < 0.005,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"]
                     for c in components.values() if cells.get(c["master"], {}).get("block"))
    synthesized = netlist_area(args.netlist, cells)
    sized = 100 * (synthesized + macro_area) / core_area
    target = float(settings["UTILIZATION"])
    frozen = settings.get("DIE_SIZE", "") != ""
    report.check("utilization", frozen or abs(sized - target) <= 0.5,
                 f"{sized:.1f}% from the synthesized cells (target {target:.0f}%)"
                 + (", outline frozen" if frozen else ""))
    # Fill cells only close the rows, so the routed layout is measured without them.
    fill = set(settings["FILL_CELLS"].split())
    fill_count = sum(1 for c in components.values() if c["master"] in fill)
    placed_cells = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"]
                       for c in components.values()
                       if c["master"] in cells and not cells[c["master"]]["block"]
                       and c["master"] not in fill)
    placed = 100 * (placed_cells + macro_area) / core_area
    if args.routed:
        report.check("routed utilization", placed <= float(settings["MAX_PLACED_UTILIZATION"]),
                     f"{placed:.1f}% with scan, clock tree, repair and diodes, {fill_count} fill cells left out"
                     f" (at most {settings['MAX_PLACED_UTILIZATION']}%)")
    else:
        report.check("placed utilization", placed <= float(settings["MAX_PLACED_UTILIZATION"]),
                     f"{placed:.1f}% with scan and repair (at most {settings['MAX_PLACED_UTILIZATION']}%)")

    # MACROS
    boxes = {}
    for label, name in SRAMS.items():
        if name not in components:
            report.check(f"macro {label}", False, f"{name} missing")
            continue
        component = components[name]
        macro = cells[component["master"]]
        rect = box(component, macro)
        boxes[label] = rect
        legal = (component["status"] in ("FIXED", "FIRM")
                 and rect[0] >= core[0] - 1e-3 and rect[1] >= core[1] - 1e-3
                 and rect[2] <= core[2] + 1e-3 and rect[3] <= core[3] + 1e-3
                 and all(abs(v * 200 - round(v * 200)) < 1e-6 for v in rect[:2]))
        side = pin_side(component, macro)
        report.check(f"macro {label}", legal and side == PIN_EDGE[label],
                     f"{name} {component['status']} {component['orient']} at ({rect[0]:.2f}, {rect[1]:.2f}),"
                     f" pins face {side} (expected {PIN_EDGE[label]})")
    for a in boxes:
        for b in boxes:
            if a < b and overlaps(boxes[a], boxes[b]):
                report.check("macro overlap", False, f"{a} overlaps {b}")
    if len(boxes) == 8:
        middle_x = (core[0] + core[2]) / 2
        middle_y = (core[1] + core[3]) / 2
        placement_ok = all(
            ("N" not in CORNER[k] or boxes[k][3] > middle_y) and ("S" not in CORNER[k] or boxes[k][1] < middle_y)
            and ("W" not in CORNER[k] or boxes[k][0] < middle_x) and ("E" not in CORNER[k] or boxes[k][2] > middle_x)
            for k in boxes)
        order_ok = (boxes["V2"][2] < boxes["P0"][0] and boxes["V3"][2] < boxes["P1"][0]
                    and boxes["V0"][2] <= boxes["V2"][0] and boxes["P0"][2] <= boxes["P2"][0])
        report.check("arrangement", placement_ok and order_ok,
                     "V0 NW, V1 SW, V2 and P0 north, V3 and P1 south, P2 NE, P3 SE")

    # KEEP-OUTS
    halo = float(settings["SRAM_HALO"])
    channel = float(settings["JUNCTION_CHANNEL"])
    junctions = {}
    if len(boxes) == 8:
        junctions = {
            "V0-V2": (boxes["V0"][2], boxes["V2"][1], boxes["V2"][0], boxes["V2"][3]),
            "V1-V3": (boxes["V1"][2], boxes["V3"][1], boxes["V3"][0], boxes["V3"][3]),
            "P0-P2": (boxes["P0"][2], boxes["P0"][1], boxes["P2"][0], boxes["P0"][3]),
            "P1-P3": (boxes["P1"][2], boxes["P1"][1], boxes["P3"][0], boxes["P1"][3]),
        }
        for name, rect in junctions.items():
            width = rect[2] - rect[0]
            report.check(f"channel {name}", abs(width - channel) <= 0.1 * channel,
                         f"{width:.1f} um wide (about {channel:.0f})")
        opening = boxes["P0"][0] - boxes["V2"][2]
        report.check("middle opening", opening > 2 * halo, f"{opening:.1f} um between the strip halves")
    # A junction channel may hold the read registers of the turned SRAM whose pins face it, and
    # tie cells that drive nothing but that SRAM's pins.
    reads = read_loads(design, cells)
    ties = sram_ties(design)
    intruders = defaultdict(int)
    allowed = 0
    for name, component in components.items():
        macro = cells.get(component["master"])
        if macro is None or macro["block"] or component["x"] is None:
            continue
        rect = box(component, macro)
        for label, sram in boxes.items():
            if overlaps(rect, grow(sram, halo - 0.01)):
                intruders[f"halo {label}"] += 1
        for label, junction in junctions.items():
            if overlaps(rect, junction):
                turned = label.split("-")[0] if label.startswith("V") else label.split("-")[1]
                if any(name in loads for loads in reads.get(turned, {}).values()) or name in ties.get(turned, ()):
                    allowed += 1
                else:
                    intruders[f"channel {label}"] += 1
    report.check("keep-outs", not intruders,
                 f"no cell in a halo, and none in a junction channel but {allowed} read registers and ties of its turned SRAM"
                 if not intruders else ", ".join(f"{n} cells in {k}" for k, n in sorted(intruders.items())))

    # PINS
    pins = design["pins"]
    sides = {"s_pix_": "W", "m_cs_": "E", "s_axil_": "S", "scan_": "S", "test_mode": "S",
             "clk": "S", "axil_clk": "S", "rst_n": "S", "axil_rst_n": "S"}
    misplaced = []
    for name, pin in pins.items():
        if pin["special"]:
            continue
        expected = next((side for prefix, side in sorted(sides.items(), key=lambda s: -len(s[0]))
                         if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        if expected is None or pin["x"] is None:
            misplaced.append(f"{name} unplaced or unknown")
            continue
        x, y = pin["x"], pin["y"]
        edge = min({"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}.items(),
                   key=lambda item: item[1])[0]
        inside = True
        if len(boxes) == 8:
            if expected == "W":
                inside = boxes["V1"][3] + halo <= y <= boxes["V0"][1] - halo
            elif expected == "E":
                inside = boxes["P3"][3] + halo <= y <= boxes["P2"][1] - halo
            elif expected == "S":
                inside = boxes["V3"][2] + halo <= x <= boxes["P1"][0] - halo
        layer_ok = pin["layer"] == (settings["PIN_LAYER_H"] if expected in "WE" else settings["PIN_LAYER_V"])
        if edge != expected or not inside or not layer_ok:
            misplaced.append(f"{name} on {edge} {pin['layer']}")
    report.check("pin sides", not misplaced,
                 f"{sum(1 for p in pins.values() if not p['special'])} signal pins in their openings" if not misplaced
                 else f"{len(misplaced)} misplaced, such as {', '.join(misplaced[:4])}")

    # LAYERS
    low, high = settings["SIGNAL_LAYERS"].split("-")
    allowed = set(LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]) | {"Metal1"}
    signal_layers = set().union(*(net["layers"] for net in design["nets"].values())) if design["nets"] else set()
    signal_layers |= {pin["layer"] for pin in pins.values() if not pin["special"] and pin["layer"]}
    report.check("signal layers", high == "Metal5" and signal_layers <= allowed,
                 f"router {settings['SIGNAL_LAYERS']}, used {' '.join(sorted(signal_layers)) or 'none'}")
    if args.routed:
        # A net with two or more pins and no wire is open, and would leave the layer check
        # above with nothing to read.
        open_nets = sorted(name for name, net in design["nets"].items()
                           if len(net["terms"]) > 1 and not net["layers"])
        routed = sum(1 for net in design["nets"].values() if net["layers"])
        text = f"{routed} of {len(design['nets'])} nets routed"
        if open_nets:
            text += f", {len(open_nets)} with pins but no wire, such as {', '.join(open_nets[:3])}"
        report.check("signal routing", routed > 0 and not open_nets, text)
    supply_layers = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    supply_pins = {name: pin["layers"] for name, pin in pins.items() if pin["special"]}
    grid_ok = ("TopMetal2" not in supply_layers and {"Metal5", "TopMetal1"} <= supply_layers
               and set(supply_pins) >= {"VDD", "VSS"} and all(l == {"TopMetal1"} for l in supply_pins.values()))
    report.check("grid layers", grid_ok,
                 f"straps on {' '.join(sorted(supply_layers))}, supply pins on "
                 f"{' '.join(sorted(set().union(*supply_pins.values()))) if supply_pins else 'none'}")

    # SCAN CHAINS
    check_chains(design, cells, settings, report)

    # SPARES
    check_spares(design, cells, settings, report, core)

    # SELF-TEST COMMAND REGISTERS
    check_command_registers(design, cells, report)

    # SRAM READ REGISTERS
    check_read_registers(design, cells, reads, report)

    text = "\n".join(report.lines) + f"\n{'FAIL' if report.failed else 'PASS'}: {report.failed} of {len(report.lines)} checks failed\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(args.report), exist_ok=True)
        open(args.report, "w").write(text)
    sys.exit(1 if report.failed else 0)


def check_chains(design, cells, settings, report):
    components, nets, pins = design["components"], design["nets"], design["pins"]
    drivers, loads = {}, defaultdict(list)
    for net, body in nets.items():
        for inst, pin in body["terms"]:
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = cells.get(components.get(inst, {}).get("master"))
            direction = master["pins"].get(pin, {}).get("direction", "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, body in nets.items():
        for inst, pin in body["terms"]:
            net_of[(inst, pin)] = net

    def is_buffer(inst):
        master = components.get(inst, {}).get("master", "")
        return re.match(r"sg13g2_(buf|dlygate)", master) is not None

    def source(inst, pin):
        net = net_of.get((inst, pin))
        while net in drivers:
            driver = drivers[net]
            if driver[0] == "PIN":
                return driver
            master = components[driver[0]]["master"]
            if is_buffer(driver[0]):
                net = net_of.get((driver[0], "A"))
            elif master.startswith("sg13g2_inv"):
                net = net_of.get((driver[0], "A"))
            elif master.startswith("sg13g2_slgcp"):
                net = net_of.get((driver[0], "CLK"))
            else:
                return driver
        return None

    def gates_scan_out(inst):
        master = components.get(inst, {}).get("master", "")
        if not master.startswith("sg13g2_and2"):
            return False
        outputs = followers(net_of.get((inst, "X")))
        return any(i == "PIN" and p.startswith("scan_out") for i, p, _ in outputs)

    # Timing repair may hang a scan input behind a functional inverter and an inverter of its
    # own, so inverters are passed too, up to four deep, and the polarity is kept.
    def followers(net, inverted=False, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, {}).get("master", "") if inst != "PIN" else ""
            if inst != "PIN" and (is_buffer(inst) or (pin == "A" and gates_scan_out(inst))):
                found += followers(net_of.get((inst, "X")), inverted, depth)
            elif master.startswith("sg13g2_inv") and depth < 4:
                found += followers(net_of.get((inst, "Y")), not inverted, depth + 1)
            else:
                found.append((inst, pin, inverted))
        return found

    flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    spare = re.compile(rf"{settings['SPARE_PREFIX']}_\d+_")
    plain = [name for name, c in components.items()
             if re.match(r"sg13g2_df", c["master"]) and not spare.match(name)]
    domain = {name: source(name, "CLK") for name in flops}
    enable_ok = sum(1 for name in flops if source(name, "SCE") == ("PIN", "scan_en"))
    chains = int(settings["SCAN_CHAINS"])
    seen, lengths, problems = set(), [], []
    for index in range(chains):
        start = pins.get(f"scan_in[{index}]")
        if start is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        net, chain, clock = start["net"], [], None
        while True:
            nexts = [(i, p, inverted) for i, p, inverted in followers(net)
                     if p == "SCD" or (i == "PIN" and p.startswith("scan_out"))]
            if len(nexts) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            inst, pin, inverted = nexts[0]
            if inverted:
                problems.append(f"chain {index} inverts before {inst} {pin}")
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if inst in seen:
                problems.append(f"chain {index} revisits {inst}")
                break
            seen.add(inst)
            chain.append(inst)
            clock = clock or domain[inst]
            if domain[inst] != clock:
                problems.append(f"chain {index} mixes clocks at {inst}")
            net = net_of.get((inst, "Q"))
        if chain:
            last_data = drivers.get(net_of.get((chain[-1], "D")))
            if last_data and components.get(last_data[0], {}).get("master") == TIE_HIGH:
                problems.append(f"chain {index} ends on a synchronizer's first stage")
        lengths.append(len(chain))
    missing = len(flops - seen)
    passed = not problems and missing == 0 and not plain and enable_ok == len(flops) and len(flops) > 0
    text = (f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
            f"{len(seen)} of {len(flops)} scan flops stitched, {len(plain)} plain flops, "
            f"{enable_ok} on scan_en")
    if problems:
        text += "; " + "; ".join(problems[:4])
    report.check("scan chains", passed, text)


def check_spares(design, cells, settings, report, core):
    components, nets, rows = design["components"], design["nets"], design["rows"]
    prefix = settings["SPARE_PREFIX"]
    mix = sorted(settings["SPARE_CELLS"].split())
    fanout = int(settings["SPARE_TIE_FANOUT"])
    reach = float(settings["SPARE_REACH"])
    ties = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
    groups = defaultdict(dict)
    for name, component in components.items():
        found = re.match(rf"{prefix}_(\d+)_", name)
        if found:
            groups[found.group(1)][name] = component

    def in_rows(x, y):
        return (any(r[0] <= x <= r[2] and r[1] <= y < r[3] + 3.78 for r in rows)
                and not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in design["blockages"]))

    # COUNT AND MIX
    # A group stands at every grid point that falls in the rows.
    columns, grid_rows = map(int, settings["SPARE_GRID"].split())
    pitch_x, pitch_y = (core[2] - core[0]) / columns, (core[3] - core[1]) / grid_rows
    expected = sum(1 for i in range(columns) for j in range(grid_rows)
                   if in_rows(core[0] + (i + 0.5) * pitch_x, core[1] + (j + 0.5) * pitch_y))
    wrong_mix = sorted(group for group, members in groups.items()
                       if sorted(c["master"] for c in members.values() if c["master"] not in ties) != mix)
    spare_count = sum(1 for members in groups.values() for c in members.values() if c["master"] not in ties)
    area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"]
               for members in groups.values() for c in members.values() if c["master"] in cells)
    text = (f"{len(groups)} groups (grid points in the rows: {expected}), {spare_count} cells, "
            f"{area:.0f} um2 with ties")
    if wrong_mix:
        text += f"; mix differs in {len(wrong_mix)} groups, such as {prefix}_{wrong_mix[0]}"
    report.check("spare groups", len(groups) == expected and expected > 0 and not wrong_mix, text)

    # SPREAD
    # Every 100 um square whose centre lies in the rows has a group within the reach.
    centres = []
    for members in groups.values():
        placed = [c for c in members.values() if c["x"] is not None]
        if placed:
            centres.append((sum(c["x"] for c in placed) / len(placed), sum(c["y"] for c in placed) / len(placed)))
    worst, where, squares = 0.0, None, 0
    y = core[1] + 50
    while y < core[3]:
        x = core[0] + 50
        while x < core[2]:
            if in_rows(x, y):
                squares += 1
                distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
                if distance > worst:
                    worst, where = distance, (x, y)
            x += 100
        y += 100
    report.check("spare spread", squares > 0 and worst <= reach,
                 f"every part of the rows within {worst:.0f} um of a group (at most {reach:.0f})"
                 + (f", farthest at ({where[0]:.0f}, {where[1]:.0f})" if where else ""))

    # TIES AND LOADS
    # Each input is on a tie net of its own group, resets high and everything else low, and each
    # output is unconnected or drives nothing.
    net_of, members_of = {}, {}
    for net, body in nets.items():
        members_of[net] = body["terms"]
        for inst, pin in body["terms"]:
            net_of[(inst, pin)] = net
    faults = []
    for group, members in sorted(groups.items()):
        for name, component in sorted(members.items()):
            master = cells.get(component["master"])
            if master is None:
                faults.append(f"{name} has an unknown cell {component['master']}")
                continue
            if component["status"] == "UNPLACED":
                faults.append(f"{name} is not placed")
            if component["master"].startswith("sg13g2_sdf"):
                faults.append(f"{name} is a scan flip-flop")
            for pin, shape in master["pins"].items():
                if shape["use"] != "SIGNAL":
                    continue
                net = net_of.get((name, pin))
                others = [term for term in members_of.get(net, []) if term != (name, pin)]
                if component["master"] in ties:
                    foreign = [f"{i}/{p}" for i, p in others if not i.startswith(f"{prefix}_{group}_")]
                    if net is None or not others:
                        faults.append(f"{name} drives nothing")
                    elif foreign:
                        faults.append(f"{name} also drives {foreign[0]}")
                    elif len(others) > fanout:
                        faults.append(f"{name} drives {len(others)} pins (at most {fanout})")
                elif shape["direction"] == "OUTPUT":
                    if others:
                        faults.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                else:
                    drivers = [i for i, p in others if components.get(i, {}).get("master") in ties]
                    value = "1" if pin == "RESET_B" else "0"
                    if len(drivers) != 1 or len(others) != sum(1 for i, _ in others if i.startswith(f"{prefix}_{group}_")):
                        faults.append(f"{name}/{pin} is not on a tie net of its group")
                    elif ties[components[drivers[0]]["master"]] != value:
                        faults.append(f"{name}/{pin} is tied to {1 - int(value)}")
    report.check("spare ties", bool(groups) and not faults,
                 "every spare input on a tie cell of its group, outputs unloaded, no scan flip-flop"
                 if not faults else f"{len(faults)} faults, such as {'; '.join(faults[:3])}")


def check_command_registers(design, cells, report):
    components, nets = design["components"], design["nets"]
    drivers, net_of = {}, {}
    for net, body in nets.items():
        for inst, pin in body["terms"]:
            net_of[(inst, pin)] = net
            master = cells.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = inst

    def is_register(inst):
        return bool({"CLK", "GATE"} & set(cells[components[inst]["master"]]["pins"]))

    # Registers behind a net, with the cells passed on the way. Ports, tie cells and other
    # cells without inputs end a branch.
    def sources(net, path, found, seen):
        inst = drivers.get(net)
        if inst is None or inst in seen:
            return
        seen.add(inst)
        if inst not in components or components[inst]["master"] not in cells:
            found.append((None, path + [inst]))
        elif is_register(inst):
            found.append((inst, path))
        elif len(path) >= 24:
            found.append((None, path + [inst]))
        else:
            for pin, shape in cells[components[inst]["master"]]["pins"].items():
                if shape["direction"] == "INPUT" and shape["use"] == "SIGNAL" and (inst, pin) in net_of:
                    sources(net_of[(inst, pin)], path + [inst], found, seen)

    def centre(inst):
        rect = box(components[inst], cells[components[inst]["master"]])
        return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2

    faults, nearest, between = [], {}, set()
    for label, name in SRAMS.items():
        component = components.get(name)
        if component is None or component["x"] is None or component["master"] not in cells:
            faults.append(f"{label} missing or unplaced")
            continue
        macro = cells[component["master"]]
        unit = name.rsplit("/", 1)[0]
        pins = sorted(pin for pin in macro["pins"]
                      if pin.startswith("A_BIST_") and pin != "A_BIST_CLK" and not pin.startswith("A_BIST_BM"))
        registers = set()
        for pin in pins:
            net = net_of.get((name, pin))
            if net is None:
                faults.append(f"{label} {pin} has no net")
                continue
            found = []
            sources(net, [], found, set())
            named = {inst for inst, _ in found if inst is not None}
            if len(found) != 1 or len(named) != 1:
                faults.append(f"{label} {pin} traces to {len(named)} registers and {len(found) - len(named)} open ends")
                continue
            register, path = found[0]
            if not register.startswith(f"{unit}/command_"):
                faults.append(f"{label} {pin} is driven by {register}")
                continue
            registers.add(register)
            between.update(path)
            x0, y0, x1, y1 = macro["pins"][pin]["rects"][0]
            offset = transform(((x0 + x1) / 2, (y0 + y1) / 2), component["orient"], macro["width"], macro["height"])
            register_x, register_y = centre(register)
            distance = abs(component["x"] + offset[0] - register_x) + abs(component["y"] + offset[1] - register_y)
            if distance < nearest.get(register, (math.inf,))[0]:
                nearest[register] = (distance, pin)
        if len(registers) != COMMAND_REGISTERS:
            faults.append(f"{label} has {len(registers)} command registers on its A_BIST pins"
                          f" (expected {COMMAND_REGISTERS})")

    far = sorted(((distance, register, pin) for register, (distance, pin) in nearest.items()
                  if distance > COMMAND_REACH), reverse=True)
    worst = max(nearest.values(), default=(math.inf, None))[0]
    hold = sum(1 for inst in between
               if re.search(r"(^|/)hold\d+$", inst) or components[inst]["master"].startswith("sg13g2_dlygate"))
    text = (f"{len(nearest)} registers, farthest {worst:.1f} um from the nearest A_BIST pin it drives"
            f" (at most {COMMAND_REACH:.0f}), {len(between)} cells between them and the pins, {hold} for hold")
    if far:
        text += "; " + "; ".join(f"{register} {distance:.1f} um from {pin}" for distance, register, pin in far[:3])
    if faults:
        text += f"; {len(faults)} faults, such as {'; '.join(faults[:3])}"
    report.check("self-test registers", bool(nearest) and not far and not faults, text)


def sram_ties(design):
    """Tie cells whose every net ends only on pins of one SRAM: {label: {tie}}."""
    components, nets = design["components"], design["nets"]
    labels = {name: label for label, name in SRAMS.items()}
    ends = defaultdict(set)
    for body in nets.values():
        insts = {inst for inst, _ in body["terms"]}
        for inst in insts:
            if components.get(inst, {}).get("master", "").startswith("sg13g2_tie"):
                ends[inst] |= {labels.get(other, "") for other in insts - {inst}}
    ties = defaultdict(set)
    for inst, owners in ends.items():
        if len(owners) == 1 and "" not in owners:
            ties[next(iter(owners))].add(inst)
    return ties


def read_loads(design, cells):
    """Cells on each SRAM's A_DOUT nets, other than the SRAM: {label: {pin: [cells]}}."""
    components, nets = design["components"], design["nets"]
    net_of = {}
    for net, body in nets.items():
        for inst, pin in body["terms"]:
            net_of[(inst, pin)] = net
    loads = {}
    for label, name in SRAMS.items():
        component = components.get(name)
        if component is None or component["master"] not in cells:
            continue
        loads[label] = {}
        for pin in cells[component["master"]]["pins"]:
            if not pin.startswith("A_DOUT"):
                continue
            net = net_of.get((name, pin))
            loads[label][pin] = None if net is None else [inst for inst, _ in nets[net]["terms"] if inst != name]
    return loads


def check_read_registers(design, cells, reads, report):
    components = design["components"]
    faults, distances = [], []
    for label, name in SRAMS.items():
        component = components.get(name)
        if label not in reads or component["x"] is None:
            faults.append(f"{label} missing or unplaced")
            continue
        macro = cells[component["master"]]
        for pin, loads in sorted(reads[label].items()):
            if loads is None:
                faults.append(f"{label} {pin} has no net")
                continue
            if len(loads) != 1 or loads[0] == "PIN" or loads[0] not in components \
                    or "CLK" not in cells.get(components[loads[0]]["master"], {}).get("pins", {}):
                masters = [components.get(inst, {}).get("master", inst) for inst in loads]
                faults.append(f"{label} {pin} drives {len(loads)} cells ({', '.join(masters[:3])}), not one register")
                continue
            register = components[loads[0]]
            rect = box(register, cells[register["master"]])
            x0, y0, x1, y1 = macro["pins"][pin]["rects"][0]
            offset = transform(((x0 + x1) / 2, (y0 + y1) / 2), component["orient"], macro["width"], macro["height"])
            distance = (abs(component["x"] + offset[0] - (rect[0] + rect[2]) / 2)
                        + abs(component["y"] + offset[1] - (rect[1] + rect[3]) / 2))
            distances.append((distance, f"{label} {pin} {loads[0]}"))
    far = sorted((d for d in distances if d[0] > READ_REACH), reverse=True)
    worst = max(distances, default=(math.inf, "none"))
    mean = sum(d for d, _ in distances) / len(distances) if distances else math.inf
    text = (f"{len(distances)} A_DOUT pins each drive their register alone, farthest {worst[0]:.1f} um"
            f" ({worst[1]}), mean {mean:.1f} um (at most {READ_REACH:.0f})")
    if far:
        text += "; " + "; ".join(f"{where} {distance:.1f} um" for distance, where in far[:3])
    if faults:
        text += f"; {len(faults)} faults, such as {'; '.join(faults[:3])}"
    report.check("read registers", bool(distances) and not far and not faults, text)


if __name__ == "__main__":
    main()
