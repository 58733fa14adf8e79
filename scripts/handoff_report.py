#!/usr/bin/env python3
"""Write the measured figures that go with the hand-off views, and fail on a missing one."""

import argparse
import os
import re
import sys

CLOCKS = ("clk", "axil_clk")
CORNERS = ("slow", "typical", "fast")
INSERTION_LINE = re.compile(r"clock (\S+) corner (\S+) max (-?\d+(?:\.\d+)?) min (-?\d+(?:\.\d+)?) sinks (\d+)\s*$")


def read_workload(path, failures):
    """Frames, precincts, cycles, wall time and decision time of one workload run."""
    if not os.path.isfile(path):
        failures.append(f"{path}: missing")
        return None
    with open(path) as log:
        text = log.read()
    patterns = {
        "run": r"^RUN workload: (\d+) frames, (\d+) precincts, clk period ([\d.]+) ns$",
        "decision": r"^FIGURE decision_cycles_max (\d+)$",
        "test": r"^TEST workload: pass, (\d+) cycles$",
        "bench": r"^(BENCH PASS)$",
        "wall": r"^wall time (\d+) s$",
    }
    found = {}
    for key, pattern in patterns.items():
        matches = re.findall(pattern, text, re.MULTILINE)
        if len(matches) != 1:
            failures.append(f"{path}: {len(matches)} lines match '{pattern}', one expected")
            return None
        found[key] = matches[0]
    frames, precincts, period = found["run"]
    return {"frames": int(frames), "precincts": int(precincts), "period": float(period),
            "decision": int(found["decision"]), "cycles": int(found["test"]), "wall": int(found["wall"])}


def read_insertion(path, failures):
    """The clock lines of the final stage's insertion report, one for each clock and corner."""
    if not os.path.isfile(path):
        failures.append(f"{path}: missing")
        return {}
    found = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("clock "):
                continue
            match = INSERTION_LINE.match(line)
            if not match:
                failures.append(f"{path}: unread line '{line.strip()}'")
                continue
            clock, corner, latest, earliest, sinks = match.groups()
            if (clock, corner) in found:
                failures.append(f"{path}: two lines for {clock} at {corner}")
            found[clock, corner] = (float(latest), float(earliest), int(sinks))
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in found:
                failures.append(f"{path}: no line 'clock {clock} corner {corner} max ... min ... sinks ...'")
    for clock, corner in found:
        if clock not in CLOCKS or corner not in CORNERS:
            failures.append(f"{path}: unknown clock or corner in the line for {clock} at {corner}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-log", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--insertion", required=True, help="insertion report of the final stage")
    parser.add_argument("--insertion-limit", type=float, required=True, help="slow corner, ns")
    parser.add_argument("--deadline", type=int, required=True, help="decision time limit, cycles")
    parser.add_argument("--report", required=True, help="plain text beside the views")
    parser.add_argument("--table", required=True, help="reStructuredText tables of the same figures")
    arguments = parser.parse_args()

    failures = []
    runs = {"RTL": read_workload(arguments.rtl_log, failures),
            "final netlist": read_workload(arguments.final_log, failures)}
    insertion = read_insertion(arguments.insertion, failures)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("measured figures: FAIL, no report written")
        return 1

    verdicts = []
    rtl = runs["RTL"]
    for name, run in runs.items():
        if (run["frames"], run["precincts"], run["cycles"]) != (rtl["frames"], rtl["precincts"], rtl["cycles"]):
            verdicts.append(f"the {name} run covers other frames or cycles than the RTL run")
        if run["decision"] > arguments.deadline:
            verdicts.append(f"decision time {run['decision']} cycles on the {name}, above {arguments.deadline}")
    for clock in CLOCKS:
        latest = insertion[clock, "slow"][0]
        if latest > arguments.insertion_limit:
            verdicts.append(f"{clock} insertion {latest:.3f} ns at the slow corner, above {arguments.insertion_limit} ns")

    text = [
        "MANDALA-WVE HAND-OFF: MEASURED FIGURES",
        "",
        "Allocator decision time",
        "",
        "The decision time of a precinct is the number of clk cycles from the cycle in which its last",
        "group is tallied to the cycle in which Q and R are valid. The block keeps the worst one in",
        "its DECISION_MAX register. The testbench's sustained workload (+test=workload) reads that",
        "register after every coded frame and reports the largest value read.",
        "",
        f"{'design':24} {'frames':>6} {'precincts':>9} {'cycles':>8} {'worst (cycles)':>14} {'limit':>5}",
    ]
    for name, run in runs.items():
        text.append(f"{name:24} {run['frames']:6d} {run['precincts']:9d} {run['cycles']:8d} "
                    f"{run['decision']:14d} {arguments.deadline:5d}")
    text += [
        "",
        "The final netlist was simulated with the kit's cell and SRAM models and without timing, so it",
        "shows the same logic in gates, not the delays. Both runs come from the simulator rules",
        "'%/workload_rtl.log' and '%/workload_final.log' of tools/sim.mk, run by 'make handoff':",
        f"  RTL            {arguments.rtl_log} ({rtl['wall']} s)",
        f"  final netlist  {arguments.final_log} ({runs['final netlist']['wall']} s)",
        "",
        "Clock insertion delay",
        "",
        "Latest and earliest arrival of the rising clock edge at a register or SRAM clock pin, from",
        "the clock port, on the extracted final layout. The limit applies at the slow corner.",
        "",
        f"{'clock':9} {'corner':8} {'max (ns)':>8} {'min (ns)':>8} {'sinks':>6} {'limit (ns)':>10}",
    ]
    for clock in CLOCKS:
        for corner in CORNERS:
            latest, earliest, sinks = insertion[clock, corner]
            limit = f"{arguments.insertion_limit:.1f}" if corner == "slow" else ""
            text.append(f"{clock:9} {corner:8} {latest:8.3f} {earliest:8.3f} {sinks:6d} {limit:>10}")
    text += [
        "",
        "The figures are those of scripts/insertion_delay.py, which the final stage of the layout",
        f"flow ('make final') runs on its DEF and SPEF; report {arguments.insertion}.",
        "",
    ]
    text += [f"FAIL {verdict}" for verdict in verdicts]
    text.append("FAIL" if verdicts else
                f"PASS decision time at most {arguments.deadline} cycles, "
                f"insertion at most {arguments.insertion_limit} ns at the slow corner")

    table = [
        ".. list-table:: Allocator decision time, workload test",
        "   :header-rows: 1",
        "",
        "   * - design",
        "     - frames",
        "     - precincts",
        "     - worst (cycles)",
        "     - limit (cycles)",
    ]
    for name, run in runs.items():
        table += [f"   * - {name}", f"     - {run['frames']}", f"     - {run['precincts']}",
                  f"     - {run['decision']}", f"     - {arguments.deadline}"]
    table += [
        "",
        ".. list-table:: Clock insertion delay, extracted final layout",
        "   :header-rows: 1",
        "",
        "   * - clock",
        "     - corner",
        "     - max (ns)",
        "     - min (ns)",
        "     - sinks",
    ]
    for clock in CLOCKS:
        for corner in CORNERS:
            latest, earliest, sinks = insertion[clock, corner]
            table += [f"   * - {clock}", f"     - {corner}", f"     - {latest:.3f}", f"     - {earliest:.3f}",
                      f"     - {sinks}"]

    for path, lines in ((arguments.report, text), (arguments.table, table)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as output:
            output.write("\n".join(line.rstrip() for line in lines) + "\n")
    print("\n".join(line.rstrip() for line in text))
    return 1 if verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
