import argparse
import collections
import json
import pathlib
import re
import sys

# CELL ROLES
# Names follow the IHP SG13G2 standard cells. A chain may pass through buffers, delay cells and
# inverters, and leaves through an AND gate whose other input is scan_en.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")
AND2 = re.compile(r"sg13g2_and2_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
CHAINS = 16
# Spare flip-flops for metal-only changes have their clock tied low and stay off the chains.
SPARE = re.compile(r"spare_\d+_")
TIE = re.compile(r"sg13g2_tie(lo|hi)")


# NETLIST
Instance = collections.namedtuple("Instance", "cell name pins")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return expression.replace(" ", "")


def split_pins(body):
    """Named connections .PIN(expr) of one instance, nested braces and parentheses allowed."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        index = open_at
        while True:
            character = body[index]
            if character == "\\":
                index = re.compile(r"\s").search(body, index).end()
                continue
            if character in "({":
                depth += 1
            elif character in ")}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = body[open_at + 1:index].strip()
        position = index + 1


def read_netlist(path, top):
    text = strip_comments(pathlib.Path(path).read_text())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    body = match.group(1)

    instances = []
    aliases = []
    # Statements end at semicolons, but an escaped name may hold one, so escaped names are
    # stepped over while splitting.
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = re.compile(r"\s").search(body, index).end()
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1

    for statement in statements:
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not head or head.group(1).startswith("("):
            continue
        cell, name, connections = head.groups()
        pins = {pin: net_name(expression) for pin, expression in split_pins(connections).items()
                if expression and not expression.startswith("{")}
        instances.append(Instance(cell, name, pins))
    return instances, aliases


class Nets:
    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", right):
                continue
            self.parent[self.find(left)] = self.find(right)
        self.instances = instances
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for instance in instances:
            for pin, net in instance.pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


# CHAINS

def scan_enable_nets(nets):
    found = {nets.find("scan_en")}
    frontier = list(found)
    while frontier:
        net = frontier.pop()
        for instance, pin in nets.sinks[net]:
            if BUFFER.match(instance.cell) and pin == "A":
                output = nets.find(instance.pins["X"])
                if output not in found:
                    found.add(output)
                    frontier.append(output)
    return found


def next_stops(nets, start, enable_nets, ports):
    """Scan inputs and scan_out ports that the net reaches through shift-transparent cells."""
    stops = []
    seen = {start}
    frontier = [(start, 0)]
    while frontier:
        net, inverted = frontier.pop()
        if net in ports:
            stops.append(("port", ports[net], inverted))
        for instance, pin in nets.sinks[net]:
            output = None
            flip = 0
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif BUFFER.match(instance.cell) and pin == "A":
                output = instance.pins.get("X")
            elif INVERTER.match(instance.cell) and pin == "A":
                output, flip = instance.pins.get("Y"), 1
            elif AND2.match(instance.cell) and pin in ("A", "B"):
                other = nets.find(instance.pins.get("B" if pin == "A" else "A", ""))
                if other in enable_nets:
                    output = instance.pins.get("X")
            if output is not None:
                output = nets.find(output)
                if output not in seen:
                    seen.add(output)
                    frontier.append((output, inverted ^ flip))
    return stops


def clock_source(nets, net):
    """Top-level port at the root of a clock net, through buffers, inverters and clock gates."""
    for _ in range(200):
        net = nets.find(net)
        if net not in nets.driver:
            return net
        instance, _ = nets.driver[net]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = instance.pins["A"]
        elif CLOCK_GATE.match(instance.cell):
            net = instance.pins["CLK"]
        else:
            return f"{instance.cell} {instance.name}"
    return "a loop"


def trace(nets, chains):
    enable_nets = scan_enable_nets(nets)
    ports = {nets.find(f"scan_out[{index}]"): index for index in range(chains)}
    table = []
    faults = []
    on_chain = set()
    for index in range(chains):
        flops = []
        inverted = 0
        net = nets.find(f"scan_in[{index}]")
        ending = None
        while ending is None:
            stops = next_stops(nets, net, enable_nets, ports)
            if len(stops) != 1:
                where = f"after {flops[-1].name}" if flops else "at its scan input"
                kinds = ", ".join(stop[1].name if stop[0] == "flop" else f"scan_out[{stop[1]}]" for stop in stops)
                faults.append(f"chain {index} {where} reaches {len(stops)} scan inputs or outputs: {kinds or 'none'}")
                ending = "broken"
                break
            kind, target, parity = stops[0]
            inverted ^= parity
            if kind == "port":
                ending = target
                if target != index:
                    faults.append(f"chain {index} leaves at scan_out[{target}]")
                break
            if target.name in on_chain:
                faults.append(f"chain {index} comes back to {target.name}")
                ending = "broken"
                break
            on_chain.add(target.name)
            flops.append(target)
            if "Q" not in target.pins:
                faults.append(f"chain {index} stops at {target.name}, which has no Q connection")
                ending = "broken"
                break
            net = nets.find(target.pins["Q"])

        domains = sorted({clock_source(nets, flop.pins["CLK"]) for flop in flops})
        if len(domains) > 1:
            faults.append(f"chain {index} mixes clocks: {', '.join(domains)}")
        table.append({
            "chain": index,
            "length": len(flops),
            "inverted": inverted,
            "clock": domains[0] if len(domains) == 1 else domains,
            "first": flops[0].name if flops else None,
            "last": flops[-1].name if flops else None,
            "complete": ending == index,
        })

    unchained = []
    spares = 0
    for instance in nets.instances:
        if not FLOP.match(instance.cell) or instance.name in on_chain:
            continue
        clock = nets.driver.get(nets.find(instance.pins.get("CLK", "")))
        if SPARE.match(instance.name) and clock is not None and TIE.match(clock[0].cell):
            spares += 1
        else:
            unchained.append(instance.name)
    if unchained:
        faults.append(f"{len(unchained)} flip-flops are on no chain, {unchained[0]} among them")
    return table, faults, spares


# OUTPUTS

def write_include(path, table, extra_shifts):
    lengths = [entry["length"] for entry in table]
    lines = [
        "// Generated by tests/scan/scan_chains.py from the netlist's chains. Do not edit.",
        f"localparam int CHAINS = {len(table)};",
        f"localparam int SHIFTS = {max(lengths) + extra_shifts};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(f"1'b{entry['inverted']}" for entry in table) + "};",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift bench's table.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wve")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--extra-shifts", type=int, default=64, help="bits compared on the longest chain")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the bench")
    parser.add_argument("--report", required=True, help="chain table as JSON")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist, arguments.top)
    nets = Nets(instances, aliases)
    table, faults, spares = trace(nets, arguments.chains)

    print("chain  clock      flops  inverted")
    for entry in table:
        clock = entry["clock"] if isinstance(entry["clock"], str) else "+".join(entry["clock"])
        print(f"{entry['chain']:>5}  {clock:<9} {entry['length']:>6}  {entry['inverted']}")
    total = sum(entry["length"] for entry in table)
    print(f"{total} flip-flops in {len(table)} chains, {spares} spare flip-flops with a tied clock left out")
    pathlib.Path(arguments.report).write_text(json.dumps({"netlist": arguments.netlist, "chains": table,
                                                          "spares": spares, "faults": faults}, indent=1) + "\n")
    if faults:
        for fault in faults:
            print(f"FAULT: {fault}")
        return 1
    write_include(arguments.include, table, arguments.extra_shifts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
