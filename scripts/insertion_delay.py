#!/usr/bin/env python3
"""Measure the clock insertion delay of a layout at each corner."""

import argparse
import os
import re
import subprocess
import tempfile
import sys

CORNERS = ("slow", "typical", "fast")


def measure(layout_def, sdc, spef):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "insertion_delay.tcl")
    runs = {}
    for corner in CORNERS:
        environment = dict(os.environ, CORNER=corner, LAYOUT_DEF=layout_def, LAYOUT_SDC=sdc,
                           LAYOUT_SPEF=spef or "", PARASITICS_WORK=tempfile.mkdtemp(prefix=f"insertion_{corner}_"))
        runs[corner] = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                        env=environment, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)

    latency = {}
    sinks = {}
    offsets = {}
    arrivals = {}
    for corner, run in runs.items():
        try:
            output, _ = run.communicate(timeout=1800)
        except subprocess.TimeoutExpired:
            for other in runs.values():
                other.kill()
            sys.exit(f"timer did not finish at {corner} within 1800 s")
        if run.returncode != 0:
            sys.exit(f"timer failed at {corner} ({run.returncode}):\n{output[-3000:]}")
        output = output.replace("\\/", "/")
        clock = None
        for line in output.splitlines():
            heading = re.match(r"CLOCK (\S+)", line)
            if heading:
                clock = heading.group(1)
                continue
            sink = re.match(r"SINKS (\S+) (\d+) (\d+)(?: (-?[\d.]+) (-?[\d.]+) (\S+) (\S+))?\s*$", line)
            if sink:
                name, count, unclocked, latest, earliest, latest_pin, earliest_pin = sink.groups()
                arrivals[corner, name] = {
                    "count": int(count), "unclocked": int(unclocked),
                    "max": float(latest) if latest else None, "min": float(earliest) if earliest else None,
                    "latest": latest_pin, "earliest": earliest_pin,
                }
                continue
            sram = re.match(r"SRAM (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\d+)", line)
            if sram:
                name, clock_arrival, mean, earliest, count = sram.groups()
                offsets[corner, name] = (float(clock_arrival), float(mean), float(earliest), int(count))
                continue
            if clock is None:
                continue
            key = (corner, clock)
            total = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", line)
            if total:
                latency[key] = max(latency.get(key, 0.0), float(total.group(2)))
            latest = re.match(r"\s*(-?[\d.]+)\s+network latency\s+(\S+)", line)
            if latest and float(latest.group(1)) >= latency.get(key, 0.0):
                sinks[key] = latest.group(2)
    return latency, sinks, offsets, arrivals


SINK_LINE = re.compile(r"clock (\S+) corner (\S+) max (-?\d+\.\d{3}) min (-?\d+\.\d{3}) sinks (\d+)")


def sink_lines(arrivals, clocks, limit):
    """One line a clock and corner for the hand-off report, and what fails among them."""
    lines = []
    failures = []
    for clock in clocks:
        for corner in CORNERS:
            found = arrivals.get((corner, clock))
            if found is None or found["max"] is None:
                failures.append(f"no register or SRAM clock pin of {clock} at {corner}")
                continue
            lines.append(f"clock {clock} corner {corner} max {found['max']:.3f} min {found['min']:.3f} "
                         f"sinks {found['count']}")
            if found["unclocked"]:
                failures.append(f"{found['unclocked']} clock pins of {clock} have no arrival at {corner}")
            if corner == "slow" and round(found["max"], 3) > limit:
                failures.append(f"slow-corner insertion of {clock} {found['max']:.3f} ns exceeds {limit} ns "
                                f"at {found['latest']}")
    return lines, failures


def verify(report, clocks, limit):
    """Judge the clock lines of a report that this script wrote."""
    if not os.path.isfile(report):
        print(f"FAIL: {report} is missing")
        return 1
    found = {}
    failures = []
    for line in open(report).read().splitlines():
        if line.startswith("FAIL "):
            failures.append(line[len("FAIL "):])
        if not line.startswith("clock "):
            continue
        match = SINK_LINE.fullmatch(line)
        if not match:
            failures.append(f"unparsed line '{line}'")
            continue
        clock, corner, latest, earliest, count = match.groups()
        if (clock, corner) in found:
            failures.append(f"two lines for {clock} at {corner}")
        found[clock, corner] = (float(latest), float(earliest), int(count))
    for clock in clocks:
        for corner in CORNERS:
            if (clock, corner) not in found:
                failures.append(f"no line for {clock} at {corner}")
                continue
            latest, earliest, count = found[clock, corner]
            print(f"{clock:9} {corner:8} max {latest:.3f} min {earliest:.3f} sinks {count}")
            if count == 0:
                failures.append(f"no sinks for {clock} at {corner}")
            if corner == "slow" and latest > limit:
                failures.append(f"{clock} slow max {latest:.3f} ns exceeds {limit} ns")
    for (clock, corner) in found:
        if corner not in CORNERS:
            failures.append(f"unknown corner {corner} for {clock}")
    slow = ", ".join(f"{clock} {found[clock, 'slow'][0]:.3f} ns" for clock in clocks if (clock, "slow") in found)
    if failures:
        print(f"FAIL: {'; '.join(failures[:3])}" + (f" ({len(failures)} faults)" if len(failures) > 3 else ""))
        return 1
    print(f"PASS: slow max {slow} against {limit} ns, {len(found)} clock lines")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def")
    parser.add_argument("--sdc")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--limit", type=float, required=True, help="largest slow-corner delay in ns")
    parser.add_argument("--report", required=True)
    parser.add_argument("--verify", action="store_true",
                        help="read the clock lines of an existing report instead of measuring")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axil_clk"], help="clocks that need lines")
    arguments = parser.parse_args()

    if arguments.verify:
        return verify(arguments.report, arguments.clocks, arguments.limit)
    if not arguments.layout_def or not arguments.sdc:
        parser.error("--def and --sdc are needed to measure")
    for path in (arguments.layout_def, arguments.sdc, arguments.spef):
        if path and not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    latency, sinks, offsets, arrivals = measure(arguments.layout_def, arguments.sdc, arguments.spef)
    clocks = sorted({clock for _, clock in latency})
    lines = [f"layout {arguments.layout_def}",
             f"wires {'extracted, ' + arguments.spef if arguments.spef else 'placement estimate'}",
             "", f"{'corner':8} {'clock':10} {'insertion (ns)':>14}  latest sink"]
    failures = []
    for corner in CORNERS:
        for clock in clocks:
            if (corner, clock) not in latency:
                failures.append(f"no latency for {clock} at {corner}")
                continue
            lines.append(f"{corner:8} {clock:10} {latency[corner, clock]:14.3f}  "
                         f"{sinks.get((corner, clock), '')}")
    if not clocks:
        failures.append("no clock latency reported")
    worst = {corner: max((value for (name, _), value in latency.items() if name == corner),
                         default=None) for corner in CORNERS}
    lines.append("")
    lines.append(f"{'corner':8} {'SRAM':28} {'clock (ns)':>10} {'registers, mean':>16} {'ahead':>6}")
    for corner in CORNERS:
        for (name_corner, name), (clock_arrival, mean, earliest, count) in sorted(offsets.items()):
            if name_corner != corner:
                continue
            lines.append(f"{corner:8} {name:28} {clock_arrival:10.3f} {mean:16.3f} "
                         f"{mean - clock_arrival:6.3f}")
            if earliest < clock_arrival:
                failures.append(f"a read register of {name} is clocked before the SRAM at {corner} "
                                f"({earliest:.3f} against {clock_arrival:.3f} ns)")
    if not offsets:
        failures.append("no SRAM clock found")
    lines.append("")
    for corner in CORNERS:
        if worst[corner] is not None:
            lines.append(f"maximum at {corner}: {worst[corner]:.3f} ns")
    if worst["slow"] is not None and worst["slow"] > arguments.limit:
        failures.append(f"slow-corner insertion {worst['slow']:.3f} ns exceeds {arguments.limit} ns")

    extra_clocks = sorted({clock for _, clock in arrivals} - set(arguments.clocks))
    clock_lines, clock_failures = sink_lines(arrivals, arguments.clocks + extra_clocks, arguments.limit)
    lines.append("")
    lines.append("arrival at register and SRAM clock pins, rising edge, max late and min early derated (ns)")
    lines.extend(clock_lines)
    failures.extend(clock_failures)
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else f"PASS at most {arguments.limit} ns at the slow corner")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
