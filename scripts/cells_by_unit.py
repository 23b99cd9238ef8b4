#!/usr/bin/env python3
# ----------------------------------------------------------------
# cells_by_unit.py
# Cell count of each unit in a netlist or layout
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


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("g_lane["):
        return name.split(".u_lane")[0]
    if name.startswith("u_"):
        return re.split(r"[./]", name)[0]
    if re.fullmatch(r"_\d+_(_\d+)?", name):
        return "top"
    return None


def read_def(path):
    """Instance -> master of every cell but macros and fillers, and the instances on each net."""
    cells = {}
    nets = []
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            words = text.split()
            if section == "COMPONENTS" and words[:1] == ["-"]:
                if not re.match(r"RM_|sg13g2_(fill|decap)", words[2]):
                    cells[words[1]] = words[2]
            elif section == "NETS" and words[:1] == ["-"]:
                nets.append(re.findall(r"\( (\S+) \S+ \)", text))
    if not cells:
        sys.exit(f"cells_by_unit.py: no cells in {path}")
    return cells, nets


def layout_counts(path):
    """Cells of each unit by name, and cells that the layout named, given to a unit by their nets.

    The layout names the buffers and tie cells that it adds and the cells
    that its repair remaps. Each goes to the unit that holds most of the
    named cells on its nets, repeated so that chains of such cells
    follow their ends. Nets of more than 200 cells (clocks, resets, scan
    enable) take no part. Cells whose nets reach no named cell stay
    unassigned.
    """
    cells, nets = read_def(path)
    units = {cell: unit_of(cell) for cell in cells}
    neighbours = {cell: [] for cell in cells}
    for members in nets:
        members = [member for member in members if member in cells]
        if len(members) > 200:
            continue
        for member in members:
            if units[member] is None:
                neighbours[member].extend(other for other in members if other != member)
    added = {cell for cell, unit in units.items() if unit is None}
    assigned = {}
    while True:
        found = {}
        for cell in added - assigned.keys():
            votes = Counter(units[other] or assigned.get(other) for other in neighbours[cell])
            votes.pop(None, None)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        assigned.update(found)
    named = Counter(unit for unit in units.values() if unit)
    by_net = Counter(assigned.values())
    if len(added) > len(assigned):
        by_net["unassigned"] = len(added) - len(assigned)
    return named, by_net


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cells_by_unit.py NETLIST|DEF TOP")
    if sys.argv[1].endswith(".def"):
        named, by_net = layout_counts(sys.argv[1])
        width = max(len(unit) for unit in list(named) + list(by_net))
        print(f"{'unit':<{width}}  {'named':>8}  {'layout':>8}  {'cells':>8}")
        for unit in sorted(set(named) | set(by_net)):
            print(f"{unit:<{width}}  {named[unit]:>8}  {by_net[unit]:>8}  {named[unit] + by_net[unit]:>8}")
        total_named = sum(named.values())
        total_layout = sum(by_net.values())
        print(f"{'total':<{width}}  {total_named:>8}  {total_layout:>8}  {total_named + total_layout:>8}")
        return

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
