#!/usr/bin/env python3
# ----------------------------------------------------------------
# cells_by_unit.py
# Cell count of each unit in a synthesized netlist
# ----------------------------------------------------------------

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\($")
MODULE = re.compile(r"^module\s+(\\?[^\s(]+)")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            start = MODULE.match(line)
            if start:
                current = start.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in ("input", "output", "wire", "inout"):
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def leaf_count(modules, name, memo):
    if name not in modules:
        return 1
    if name not in memo:
        memo[name] = sum(leaf_count(modules, cell, memo) for cell, _ in modules[name])
    return memo[name]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cells_by_unit.py NETLIST TOP")
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"cells_by_unit.py: no module {top} in {sys.argv[1]}")

    counts = Counter()
    memo = {}
    for cell, name in modules[top]:
        unit = re.split(r"[./]", name)[0] if name.startswith("u_") or name.startswith("g_") else "top"
        if name.startswith("g_lane["):
            unit = name.split(".u_lane")[0]
        counts[unit] += leaf_count(modules, cell, memo)

    if not counts:
        sys.exit("cells_by_unit.py: the top holds no cell")
    width = max(len(unit) for unit in counts)
    print(f"{'unit':<{width}}  {'cells':>8}")
    for unit in sorted(counts):
        print(f"{unit:<{width}}  {counts[unit]:>8}")
    print(f"{'total':<{width}}  {sum(counts.values()):>8}")


if __name__ == "__main__":
    main()
