#!/usr/bin/env python3
"""Compare the antenna areas on the abstract's signal pins with the final netlist."""

import argparse
import re
import sys

TOLERANCE = 1e-3  # um2, the abstract rounds to 1e-6
AREA = re.compile(r"^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([-+0-9.eE]+)(\s+LAYER\s+\S+)?\s*;")
ANTENNA_KEYWORDS = {
    "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
    "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}


class ParseError(Exception):
    pass


def read_lef_pins(path, only_macro=None):
    """Direction, use, gate and diffusion area of every pin, by macro."""
    macros = {}
    macro = pin = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif macro and words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "gate": None, "diff": None, "model": None}
                macros[macro][words[1]] = pin
            elif macro and pin and words[0] == "END" and len(words) == 2 and words[1] in macros[macro]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "ANTENNAMODEL":
                pin["model"] = words[1]
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = AREA.match(line)
                if not match:
                    raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
                key = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                # The kit repeats a pin's area for each layer it reaches, so the largest stands.
                pin[key] = max(pin[key] or 0.0, float(match.group(2)))
            elif pin and words[0].startswith("ANTENNA") and words[0] not in ANTENNA_KEYWORDS:
                raise ParseError(f"{path}:{number}: unknown antenna keyword: {line.strip()}")
    if only_macro is not None:
        if only_macro not in macros:
            raise ParseError(f"{path}: no MACRO {only_macro}")
        return macros[only_macro]
    return macros


def def_statements(stream, section):
    """Statements of one DEF section, each joined into one string."""
    for line in stream:
        if line.startswith(section + " "):
            break
    else:
        raise ParseError(f"no {section} section")
    statement = []
    for line in stream:
        if line.startswith("END " + section):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ParseError(f"{section} section has no end")


def read_def(path):
    masters = {}
    ports = {}
    connections = {}
    with open(path) as stream:
        for text in def_statements(stream, "COMPONENTS"):
            words = text.split()
            masters[words[1]] = words[2]
        for text in def_statements(stream, "PINS"):
            words = text.split()
            if "NET" not in words:
                raise ParseError(f"{path}: pin without a net: {text[:80]}")
            ports[words[1]] = words[words.index("NET") + 1]
        port_nets = set(ports.values())
        for text in def_statements(stream, "NETS"):
            words = text.split(None, 2)
            if words[1] not in port_nets:
                continue
            head = text.split(" +", 1)[0]
            connections[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not masters or not ports:
        raise ParseError(f"{path}: no components or no pins")
    return masters, ports, connections


def expected_areas(masters, cells, connections, net):
    gate = diff = 0.0
    for instance, name in connections.get(net, []):
        if instance == "PIN":
            continue
        master = masters.get(instance)
        if master is None or master not in cells or name not in cells[master]:
            raise ParseError(f"net {net}: pin {instance}/{name} of an unknown cell {master}")
        pin = cells[master][name]
        gate += pin["gate"] or 0.0
        diff += pin["diff"] or 0.0
    return gate, diff


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", default="wve")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' and SRAM's LEF")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        pins = read_lef_pins(args.abstract, args.macro)
        cells = {}
        for path in args.lef:
            cells.update(read_lef_pins(path))
        masters, ports, connections = read_def(args.def_file)

        counts = {"input": 0, "output": 0, "unread": 0, "diode": 0}
        worst = 0.0
        for name in sorted(set(pins) | set(ports)):
            pin = pins.get(name)
            if pin is None:
                faults.append(f"{name}: port of the DEF is not a pin of the abstract")
                continue
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if name not in ports:
                faults.append(f"{name}: pin of the abstract is not a port of the DEF")
                continue
            if ports[name] not in connections:
                faults.append(f"{name}: net {ports[name]} is missing from the DEF's NETS")
                continue
            gate, diff = expected_areas(masters, cells, connections, ports[name])
            direction = pin["direction"]
            lines.append(f"{name:24} {direction:6} gate {pin['gate'] or 0:10.4f} netlist {gate:10.4f}"
                         f"   diff {pin['diff'] or 0:10.4f} netlist {diff:10.4f}")

            if direction == "INPUT":
                counts["input"] += 1
                counts["unread"] += gate == 0.0
                counts["diode"] += diff > 0.0
                if gate > 0.0 and pin["model"] is None:
                    faults.append(f"{name}: no ANTENNAMODEL")
            elif direction == "OUTPUT":
                counts["output"] += 1
                if diff == 0.0:
                    faults.append(f"{name}: output with no driver on its net inside the block")
            else:
                faults.append(f"{name}: signal pin of direction {direction}")

            for key, value, label in (("gate", gate, "ANTENNAGATEAREA"), ("diff", diff, "ANTENNADIFFAREA")):
                written = pin[key]
                if written is None and value > 0.0:
                    faults.append(f"{name}: no {label}, the netlist gives {value:.4f}")
                elif written is not None and abs(written - value) > TOLERANCE:
                    faults.append(f"{name}: {label} {written:.4f}, the netlist gives {value:.4f}")
                worst = max(worst, abs((written or 0.0) - value))

        summary = (f"{counts['input']} inputs ({counts['unread']} drive no gate, {counts['diode']} "
                   f"with diodes), {counts['output']} outputs, largest difference {worst:.6f} um2")
    except (OSError, ParseError, IndexError, ValueError) as error:
        faults.append(f"check could not run: {error}")
        summary = "not compared"

    lines.append(summary)
    lines += [f"FAULT: {fault}" for fault in faults]
    lines.append("abstract antennas: " + ("FAIL" if faults else "PASS"))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(faults) - 2:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
