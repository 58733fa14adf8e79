#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
BANKS = HERE / "banks.tsv"
MONITOR = HERE / "wve_enable_monitor.sv"

# Gate enable of each gated clock, as named in the monitor
GATES = {
    "lift_clk": ("u_lift_gate", "frame_active"),
    "group_clk": ("u_group_gate", "frame_active"),
    "alloc_clk": ("u_alloc_gate", "alloc_active"),
    "pack_clk": ("u_pack_gate", "frame_active"),
}
CLOCKS = ("clk", "axil_clk") + tuple(GATES)
UNITS = ("regs", "color", "vlift", "hlift", "group", "tally", "pbuf", "alloc", "pack", "reset")

# Workload geometry for the known counts
BEATS_PER_PRECINCT = 960
BAND_7_GROUPS = 15

IDENTIFIER = re.compile(r"(?<![\w$'.])([A-Za-z_]\w*)")


def read_banks(path):
    text = Path(path).read_text()
    rows = list(csv.DictReader(text.splitlines(), delimiter="\t"))
    seen = set()
    for number, row in enumerate(rows, start=2):
        if row["clock"] not in CLOCKS or row["kind"] not in ("logic", "check", "unread") or row["unit"] not in UNITS:
            sys.exit(f"{path}:{number}: unknown clock, kind or unit in {row}")
        key = (row["instance"], row["registers"])
        if key in seen:
            sys.exit(f"{path}:{number}: {key} is listed twice")
        seen.add(key)
        row["flops"] = int(row["flops"])
    digest = hashlib.sha256(text.encode()).hexdigest()[:16]
    return rows, digest


def scoped(expression, instance):
    return IDENTIFIER.sub(lambda match: f"{instance}.{match.group(1)}", expression)


def sv_string(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


def monitor_text(rows, digest):
    measured = [row for row in rows if row["enable"] != "-"]
    # clk-sampled banks first, so that each clock counts one index range
    ordered = [row for row in measured if row["clock"] != "axil_clk"]
    clk_banks = len(ordered)
    ordered += [row for row in measured if row["clock"] == "axil_clk"]

    lines = [
        "// Load-enable counts of the register banks, written by enable_share.py from banks.tsv.",
        "module wve_enable_monitor (",
        "  input logic clk,",
        "  input logic axil_clk,",
        "  input logic rst_n,",
        "  input logic axil_rst_n,",
        "  input logic scan_en,",
        "  input logic frame_active,",
        "  input logic alloc_active,",
        "  input logic lift_clk,",
        "  input logic group_clk,",
        "  input logic alloc_clk,",
        "  input logic pack_clk",
        ");",
        "",
        f"  localparam int BANKS = {len(ordered)};",
        f"  localparam int CLK_BANKS = {clk_banks};",
        "",
        "  // CYCLES AND GATES",
        "  longint clk_cycles = 0;",
        "  longint axil_cycles = 0;",
        "  longint frame_high = 0;",
        "  longint alloc_high = 0;",
        "  longint lift_edges = 0;",
        "  longint group_edges = 0;",
        "  longint alloc_edges = 0;",
        "  longint pack_edges = 0;",
        "",
        "  always @(posedge lift_clk) if (rst_n === 1'b1) lift_edges++;",
        "  always @(posedge group_clk) if (rst_n === 1'b1) group_edges++;",
        "  always @(posedge alloc_clk) if (rst_n === 1'b1) alloc_edges++;",
        "  always @(posedge pack_clk) if (rst_n === 1'b1) pack_edges++;",
        "",
        "  // ENABLES",
        "  logic [BANKS-1:0] enable;",
        "  logic [BANKS-1:0] running;   // the bank's clock has an edge",
        "",
    ]
    for index, row in enumerate(ordered):
        lines.append(f"  assign enable[{index}] = {scoped(row['enable'], row['instance'])};")
    lines.append("")
    for index, row in enumerate(ordered):
        clock = row["clock"]
        if clock in GATES:
            running = f"{GATES[clock][1]} || scan_en"
        else:
            running = "1'b1"
        lines.append(f"  assign running[{index}] = {running};")
    lines += [
        "",
        "  // COUNTS",
        "  longint high [BANKS];",
        "  longint loads [BANKS];",
        "  longint unknown [BANKS];",
        "",
        "  initial begin",
        "    for (int bank = 0; bank < BANKS; bank++) begin",
        "      high[bank] = 0;",
        "      loads[bank] = 0;",
        "      unknown[bank] = 0;",
        "    end",
        "  end",
        "",
        "  function automatic void count(input int bank);",
        "    if (enable[bank] === 1'b1) begin",
        "      high[bank]++;",
        "      if (running[bank] === 1'b1) loads[bank]++;",
        "    end else if (enable[bank] !== 1'b0) begin",
        "      unknown[bank]++;",
        "    end",
        "  endfunction",
        "",
        "  always @(posedge clk) begin",
        "    if (rst_n === 1'b1) begin",
        "      clk_cycles++;",
        "      if (frame_active === 1'b1) frame_high++;",
        "      if (alloc_active === 1'b1) alloc_high++;",
        "      for (int bank = 0; bank < CLK_BANKS; bank++) count(bank);",
        "    end",
        "  end",
        "",
        "  always @(posedge axil_clk) begin",
        "    if (axil_rst_n === 1'b1) begin",
        "      axil_cycles++;",
        "      for (int bank = CLK_BANKS; bank < BANKS; bank++) count(bank);",
        "    end",
        "  end",
        "",
        "  // REPORT",
        "  final begin",
        f'    $display("ENABLES\\tbanks\\t%0d\\t{digest}", BANKS);',
        '    $display("CYCLES\\tclk\\t%0d", clk_cycles);',
        '    $display("CYCLES\\taxil_clk\\t%0d", axil_cycles);',
        '    $display("GATE\\tu_lift_gate\\tframe_active\\t%0d\\t%0d", frame_high, lift_edges);',
        '    $display("GATE\\tu_group_gate\\tframe_active\\t%0d\\t%0d", frame_high, group_edges);',
        '    $display("GATE\\tu_alloc_gate\\talloc_active\\t%0d\\t%0d", alloc_high, alloc_edges);',
        '    $display("GATE\\tu_pack_gate\\tframe_active\\t%0d\\t%0d", frame_high, pack_edges);',
    ]
    for index, row in enumerate(ordered):
        label = sv_string(row["instance"]) + "\\t" + sv_string(row["registers"])
        lines.append(f'    $display("BANK\\t{label}\\t%0d\\t%0d\\t%0d", high[{index}], loads[{index}], unknown[{index}]);')
    lines += [
        "  end",
        "",
        "endmodule",
        "",
        "bind wve wve_enable_monitor u_enable_monitor (",
        "  .clk         (clk),",
        "  .axil_clk    (axil_clk),",
        "  .rst_n       (clk_sync_rst_n),",
        "  .axil_rst_n  (axil_sync_rst_n),",
        "  .scan_en     (scan_en),",
        "  .frame_active(frame_active),",
        "  .alloc_active(alloc_active),",
        "  .lift_clk    (lift_clk),",
        "  .group_clk   (group_clk),",
        "  .alloc_clk   (alloc_clk),",
        "  .pack_clk    (pack_clk)",
        ");",
        "",
    ]
    return "\n".join(lines)


def write_monitor(args):
    rows, digest = read_banks(args.banks)
    text = monitor_text(rows, digest)
    if args.check:
        if not Path(args.output).exists() or Path(args.output).read_text() != text:
            sys.exit(f"{args.output} is not the monitor of {args.banks}: run enable_share.py monitor")
        print(f"{args.output}: matches {args.banks}")
        return
    Path(args.output).write_text(text)
    print(f"{args.output}: {sum(row['enable'] != '-' for row in rows)} banks")


def read_log(path):
    counts = {}
    cycles = {}
    gates = []
    digest = None
    run = None
    summary = None
    passed = False
    for line in Path(path).read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] == "BANK" and len(fields) == 6:
            counts[(fields[1], fields[2])] = tuple(int(value) for value in fields[3:])
        elif fields[0] == "CYCLES" and len(fields) == 3:
            cycles[fields[1]] = int(fields[2])
        elif fields[0] == "GATE" and len(fields) == 5:
            gates.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
        elif fields[0] == "ENABLES" and len(fields) == 4:
            digest = fields[3]
        elif line.startswith("RUN "):
            run = re.search(r"(\d+) frames, (\d+) precincts", line)
        elif line.startswith("SUMMARY ") and "frames coded" in line:
            summary = re.search(r"(\d+) aborted, (\d+) cut", line)
        elif line.strip() == "BENCH PASS":
            passed = True
    return counts, cycles, gates, digest, run, summary, passed


def share(count, total):
    return count / total if total else float("nan")


def known_counts(counts, gates, run, summary):
    checks = []
    if run is None or summary is None or summary.group(1) != "0" or summary.group(2) != "0":
        checks.append(("frame and precinct counts from the log", None, None,
                       "FAIL (no RUN line, or a frame was aborted or cut)"))
        return checks
    frames, precincts = int(run.group(1)), int(run.group(2))

    def bank(instance, registers, expected):
        found = counts.get((instance, registers))
        value = found[0] if found else None
        checks.append((f"{instance} {registers}", expected, value, "pass" if value == expected else "FAIL"))

    bank("u_regs", "cfg_budget cfg_gain cfg_priority", frames)
    bank("u_group", "wr_bank", frames + precincts)
    bank("u_alloc", "decision_q decision_r decision_cycles", precincts)
    bank("u_pack", "pending_q pending_r", precincts)
    bank("u_pack", "precinct_q precinct_r precinct_index precinct_bank", precincts)
    for component in range(3):
        bank(f"u_hlift.g_component[{component}].u_high_row", "even_sample odd_sample",
             BEATS_PER_PRECINCT * precincts)
        bank(f"u_group.g_component[{component}].u_component", "held[7]", BAND_7_GROUPS * precincts)
    for instance, enable, high, edges in gates:
        checks.append((f"{instance} clock edges against {enable}", high, edges, "pass" if high == edges else "FAIL"))
    return checks


def write_table(args):
    rows, digest = read_banks(args.banks)
    counts, cycles, gates, log_digest, run, summary, passed = read_log(args.log)
    problems = []
    if not passed:
        problems.append(f"{args.log}: no BENCH PASS line")
    if log_digest != digest:
        problems.append(f"{args.log}: monitor built from another bank list ({log_digest}, expected {digest})")
    for clock in ("clk", "axil_clk"):
        if not cycles.get(clock):
            problems.append(f"{args.log}: no cycle count of {clock}")
    measured = [row for row in rows if row["enable"] != "-"]
    missing = [row for row in measured if (row["instance"], row["registers"]) not in counts]
    if missing:
        problems.append(f"{args.log}: {len(missing)} banks have no count, such as "
                        f"{missing[0]['instance']} {missing[0]['registers']}")
    extra = set(counts) - {(row["instance"], row["registers"]) for row in measured}
    if extra:
        problems.append(f"{args.log}: {len(extra)} counted banks are not in {args.banks}")
    if problems:
        sys.exit("\n".join(problems))

    clk_cycles = cycles["clk"]
    gate_share = {clock: share(high, clk_cycles) for clock, (instance, _) in GATES.items()
                  for gate, _, high, _ in gates if gate == instance}
    gate_share["clk"] = 1.0
    gate_share["axil_clk"] = 1.0

    def denominator(row):
        return cycles["axil_clk"] if row["clock"] == "axil_clk" else clk_cycles

    out = []
    out.append(f"Load enables on the workload test ({args.log})")
    out.append("")
    out.append(f"clk cycles after reset: {clk_cycles}")
    out.append(f"axil_clk cycles after reset: {cycles['axil_clk']} (banks on axil_clk are counted at its own edges)")
    for instance, enable, high, edges in gates:
        out.append(f"{instance}: {enable} high {high} cycles ({share(high, clk_cycles):.5f}), {edges} gated clock edges")
    out.append("")
    out.append("Share: cycles with the enable high, over the cycles of the bank's sampling clock.")
    out.append("Loads: cycles with the enable high and the bank's clock running (existing gate open).")
    out.append("")

    # BANKS
    header = ("unit", "instance", "registers", "clock", "flops", "high", "share", "loads", "unknown", "enable")
    table = []
    unknown_banks = []
    for row in measured:
        high, loads, unknown = counts[(row["instance"], row["registers"])]
        total = denominator(row)
        row["share"] = share(high, total)
        row["loads"] = share(loads, total)
        if unknown:
            unknown_banks.append(row)
        table.append((row["unit"], row["instance"], row["registers"], row["clock"], str(row["flops"]), str(high),
                      f"{row['share']:.5f}", f"{row['loads']:.5f}", str(unknown),
                      row["enable"] + ("" if row["kind"] == "logic" else f"   [{row['kind']}]")))
    out += format_columns(header, table)
    out.append("")

    # UNITS
    out.append("Per unit, flip-flops of the synthesized logic (check-only and unread registers left out).")
    out.append("Means are weighted by flip-flops. Without enable, a flip-flop loads whenever its clock runs.")
    out.append("")
    header = ("unit", "flops with enable", "mean share", "mean loads", "flops without", "their clock runs")
    table = []
    totals = defaultdict(float)
    for unit in UNITS:
        enabled = [row for row in measured if row["unit"] == unit and row["kind"] == "logic"]
        plain = [row for row in rows if row["unit"] == unit and row["kind"] == "logic" and row["enable"] == "-"]
        flops = sum(row["flops"] for row in enabled)
        plain_flops = sum(row["flops"] for row in plain)
        high = sum(row["flops"] * row["share"] for row in enabled)
        loads = sum(row["flops"] * row["loads"] for row in enabled)
        runs = sum(row["flops"] * gate_share[row["clock"]] for row in plain)
        totals["flops"] += flops
        totals["high"] += high
        totals["loads"] += loads
        totals["plain"] += plain_flops
        totals["runs"] += runs
        table.append((unit, str(flops), f"{share(high, flops):.5f}" if flops else "-",
                      f"{share(loads, flops):.5f}" if flops else "-", str(plain_flops),
                      f"{share(runs, plain_flops):.5f}" if plain_flops else "-"))
    table.append(("total", str(int(totals["flops"])), f"{share(totals['high'], totals['flops']):.5f}",
                  f"{share(totals['loads'], totals['flops']):.5f}", str(int(totals["plain"])),
                  f"{share(totals['runs'], totals['plain']):.5f}"))
    out += format_columns(header, table)
    out.append("")

    others = [row for row in rows if row["kind"] != "logic"]
    out.append(f"Left out of the unit figures: {sum(row['flops'] for row in others if row['kind'] == 'check')} "
               f"check-only and {sum(row['flops'] for row in others if row['kind'] == 'unread')} unread flip-flops.")
    out.append("")

    # LARGEST BANKS
    out.append("Largest banks with an enable")
    out.append("")
    largest = sorted((row for row in measured if row["kind"] == "logic"), key=lambda row: -row["flops"])[:args.largest]
    out += format_columns(("instance", "registers", "flops", "share", "loads"),
                          [(row["instance"], row["registers"], str(row["flops"]), f"{row['share']:.5f}",
                            f"{row['loads']:.5f}") for row in largest])
    out.append("")

    # KNOWN COUNTS
    out.append("Known counts")
    out.append("")
    checks = known_counts(counts, gates, run, summary)
    out += format_columns(("count", "expected", "measured", "result"),
                          [(name, str(expected), str(value), result) for name, expected, value, result in checks])
    failed = [check for check in checks if check[3] != "pass"]
    if unknown_banks:
        out.append("")
        out.append(f"{len(unknown_banks)} banks had an unknown enable after reset, such as "
                   f"{unknown_banks[0]['instance']} {unknown_banks[0]['registers']}.")

    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"{args.output}: {len(measured)} banks, {clk_cycles} clk cycles, "
          f"known counts {len(checks) - len(failed)} of {len(checks)} pass")
    if failed or unknown_banks:
        sys.exit(1)


def format_columns(header, table):
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    monitor = commands.add_parser("monitor", help="write the bind monitor from the bank list")
    monitor.add_argument("--banks", default=str(BANKS))
    monitor.add_argument("--output", default=str(MONITOR))
    monitor.add_argument("--check", action="store_true", help="only compare with the file written before")
    monitor.set_defaults(run=write_monitor)

    table = commands.add_parser("table", help="write the share table from a simulation log")
    table.add_argument("log")
    table.add_argument("output")
    table.add_argument("--banks", default=str(BANKS))
    table.add_argument("--largest", type=int, default=10)
    table.set_defaults(run=write_table)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
