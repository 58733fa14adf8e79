#!/usr/bin/env python3
"""Measure the largest clock insertion delay of a layout at each corner."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")


def measure(layout_def, sdc, spef):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "insertion_delay.tcl")
    runs = {}
    for corner in CORNERS:
        environment = dict(os.environ, CORNER=corner, LAYOUT_DEF=layout_def, LAYOUT_SDC=sdc,
                           LAYOUT_SPEF=spef or "")
        runs[corner] = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", script],
                                        env=environment, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)

    latency = {}
    sinks = {}
    offsets = {}
    for corner, run in runs.items():
        output, _ = run.communicate(timeout=1800)
        if run.returncode != 0:
            sys.exit(f"timer failed at {corner} ({run.returncode}):\n{output[-3000:]}")
        clock = None
        for line in output.splitlines():
            heading = re.match(r"CLOCK (\S+)", line)
            if heading:
                clock = heading.group(1)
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
    return latency, sinks, offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--limit", type=float, required=True, help="largest slow-corner delay in ns")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for path in (arguments.layout_def, arguments.sdc, arguments.spef):
        if path and not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    latency, sinks, offsets = measure(arguments.layout_def, arguments.sdc, arguments.spef)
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
