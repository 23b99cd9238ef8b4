#!/usr/bin/env python3
# ----------------------------------------------------------------
# wall_crossings.py
# Routed nets across the kernel wall, by unit and layer
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

KERNEL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LANE = re.compile(r"^g_lane\\?\[(\d+)\\?\]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_lef(paths):
    outputs = defaultdict(set)
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, sizes


def unit_of(instance):
    lane = LANE.match(instance)
    if lane:
        return "lane %s" % lane.group(1)
    if "." in instance:
        return instance.split(".")[0].lstrip("\\")
    return None


def read_def(path):
    scale = 1000.0
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                words = line.split()
                if words and words[0] == "-":
                    placed = line.find("PLACED")
                    if placed < 0:
                        placed = line.find("FIXED")
                    if placed >= 0:
                        rest = line[placed:].split()
                        cells[words[1]] = (words[2], float(rest[2]) / scale, float(rest[3]) / scale, rest[5])
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = {"pins": [], "wires": [], "clock": "USE CLOCK" in stripped}
                    nets[name] = current
                    head = stripped.split("+")[0]
                    current["pins"] = [(a, b) for a, b in CONNECTION.findall(head) if a != "PIN"]
                    continue
                if current is None:
                    continue
                if "USE CLOCK" in stripped:
                    current["clock"] = True
                if not stripped.startswith(("+ ROUTED", "NEW", "(")) and "+ ROUTED" not in stripped:
                    continue
                if not current["wires"] and stripped.startswith("("):
                    current["pins"] += [(a, b) for a, b in CONNECTION.findall(stripped) if a != "PIN"]
                    continue
                words = stripped.replace("+ ROUTED", "NEW").split()
                if len(words) < 2 or words[0] != "NEW" or "RECT" in words:
                    continue
                layer = words[1]
                points = POINT.findall(stripped)
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                current["wires"].append((layer, float(x0) / scale, float(y0) / scale, float(x1) / scale, float(y1) / scale))
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Count routed nets across the wall of kernel copies")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    outputs, sizes = read_lef(args.lef)
    cells, nets = read_def(args.def_file)
    if not cells or not nets:
        sys.exit("wall_crossings.py: no components or nets read from %s" % args.def_file)

    # wall outline from the kernel copies
    kernels = [(x, y, sizes[KERNEL]) for name, (master, x, y, orient) in cells.items() if master == KERNEL]
    if len(kernels) != 8:
        sys.exit("wall_crossings.py: found %d kernel copies, expected 8" % len(kernels))
    bottom = min(y for x, y, size in kernels)
    top = max(y + size[1] for x, y, size in kernels)
    middle = (bottom + top) / 2.0
    columns = sorted(set((x, x + size[0]) for x, y, size in kernels))
    west_end = columns[0][0]
    east_end = columns[-1][1]

    def zone(x):
        if x < west_end:
            return "west"
        if x > east_end:
            return "east"
        for index in range(len(columns) - 1):
            if columns[index][1] <= x <= columns[index + 1][0]:
                return "gap %d" % (index + 1)
        return "over wall"

    # driver and loads of every net
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    output_net = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            master = cells.get(instance, (None,))[0]
            if master and pin in outputs.get(master, ()):
                driver[name] = instance
                output_net[instance] = name
            else:
                loads[name].append((instance, pin))
                inputs[instance].append(name)

    def source_unit(net_name, depth=0):
        instance = driver.get(net_name)
        if instance is None:
            return "port"
        unit = unit_of(instance)
        if unit or depth > 40 or not inputs[instance]:
            return unit or "flow cell"
        return source_unit(inputs[instance][0], depth + 1)

    def sink_units(net_name, depth=0):
        found = set()
        for instance, pin in loads[net_name]:
            unit = unit_of(instance)
            if unit:
                found.add(unit + (" scan" if pin in ("SCD", "SCE") else ""))
            elif instance in output_net and depth < 40:
                found |= sink_units(output_net[instance], depth + 1)
            else:
                found.add("flow cell")
        return found

    def lanes(units):
        numbers = sorted(int(unit.split()[1]) for unit in units if unit.startswith("lane") and "scan" not in unit)
        rest = sorted(unit for unit in units if not unit.startswith("lane") or "scan" in unit)
        text = []
        if numbers:
            text.append("lane " + ",".join(str(number) for number in numbers))
        return " + ".join(text + rest)

    by_zone = Counter()
    by_pair = Counter()
    by_pair_zone = defaultdict(Counter)
    crossing_nets = 0
    for name, net in nets.items():
        crossings = set()
        for layer, x0, y0, x1, y1 in net["wires"]:
            if x0 == x1 and min(y0, y1) < middle < max(y0, y1):
                crossings.add((layer, zone(x0)))
        if not crossings:
            continue
        crossing_nets += 1
        kind = "clock" if net["clock"] else "signal"
        for layer, where in crossings:
            by_zone[(where, layer, kind)] += 1
        pair = (source_unit(name), lanes(sink_units(name)), kind)
        by_pair[pair] += 1
        for layer, where in crossings:
            by_pair_zone[pair][where] += 1

    zones = ["west"] + ["gap %d" % index for index in range(1, len(columns))] + ["east", "over wall"]
    print("Wall: y %.2f to %.2f um, middle %.2f um, x %.2f to %.2f um" % (bottom, top, middle, west_end, east_end))
    print("Nets crossing the middle of the wall band: %d" % crossing_nets)
    print()
    print("%-10s %-8s %8s %8s" % ("Zone", "Layer", "Signal", "Clock"))
    for where in zones:
        for layer in sorted(set(layer for (zone_name, layer, kind) in by_zone if zone_name == where)):
            print("%-10s %-8s %8d %8d" % (where, layer, by_zone[(where, layer, "signal")], by_zone[(where, layer, "clock")]))
    print()
    print("%-16s %-40s %-7s %6s  %s" % ("Driving unit", "Loading units", "Kind", "Nets", "Crossings by zone"))
    for (source, sinks, kind), count in by_pair.most_common(args.top):
        spread = " ".join("%s:%d" % (where, by_pair_zone[(source, sinks, kind)][where]) for where in zones
                          if by_pair_zone[(source, sinks, kind)][where])
        print("%-16s %-40s %-7s %6d  %s" % (source, sinks[:40], kind, count, spread))
    rest = sum(by_pair.values()) - sum(count for pair, count in by_pair.most_common(args.top))
    print("%-16s %-40s %-7s %6d" % ("others", "", "", rest))


if __name__ == "__main__":
    main()
