#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            found = STATEMENT.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2)))
        modules[name] = instances
    return modules


def leaf_cells(modules, module, memo):
    if module in memo:
        return memo[module]
    counts = Counter()
    for cell, _ in modules.get(module, []):
        if cell in modules:
            counts.update(leaf_cells(modules, cell, memo))
        else:
            counts[cell] += 1
    memo[module] = counts
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wve")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_1024x64_c2_bm_bist")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"top module {args.top} not found in {args.netlist}")
    memo = {}
    rows = []
    top_own = Counter()
    for cell, name in modules[args.top]:
        if cell in modules:
            rows.append((name.lstrip("\\"), leaf_cells(modules, cell, memo)))
        else:
            top_own[cell] += 1
    rows.sort()
    rows.append(("(top)", top_own))

    def figures(counts):
        macros = counts.get(args.macro, 0)
        flops = sum(n for cell, n in counts.items() if re.search(r"_s?dfrbp|_sdfbbp", cell))
        gates = sum(counts.values()) - macros
        return gates, flops, macros

    print(f"{'unit':<24}{'cells':>9}{'flops':>9}{'SRAMs':>7}")
    total = [0, 0, 0]
    for name, counts in rows:
        gates, flops, macros = figures(counts)
        total = [total[0] + gates, total[1] + flops, total[2] + macros]
        print(f"{name:<24}{gates:>9}{flops:>9}{macros:>7}")
    print(f"{'total':<24}{total[0]:>9}{total[1]:>9}{total[2]:>7}")


if __name__ == "__main__":
    main()
