#!/usr/bin/env python3
# ----------------------------------------------------------------
# lef_pins.py
# Pin positions of the hand-off LEF by port group
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"lef_pins: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, macro):
    size, pins, current, layer, use = None, {}, None, None, None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current, use = words[1], "SIGNAL"
            pins[current] = {"direction": "", "use": use, "shapes": []}
        elif current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1].lower()
        elif current and words[0] == "USE":
            pins[current]["use"] = words[1].rstrip(";")
        elif current and words[0] == "LAYER":
            layer = words[1]
        elif current and words[0] == "RECT":
            pins[current]["shapes"].append((layer, *map(float, words[1:5])))
        elif words[:2] == ["END", current]:
            current = None
        elif words[:2] == ["END", macro]:
            break
    if size is None or not pins:
        fail(f"{path}: no macro {macro} with pins")
    return size, pins


def edge(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    sides = [("west", x1 <= 0.01), ("east", x2 >= width - 0.01), ("south", y1 <= 0.01), ("north", y2 >= height - 0.01)]
    found = [name for name, touches in sides if touches]
    return found[0] if len(found) == 1 else "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="rauma_src")
    args = parser.parse_args()
    size, pins = read_lef(args.lef, args.macro)

    groups = defaultdict(lambda: {"count": 0, "edges": set(), "layers": set(), "low": 1e12, "high": -1e12, "direction": set()})
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            supplies.append(f"{name:<10} {pin['use'].lower():<7} {len(pin['shapes']):>5} shapes on {', '.join(layers)}")
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        group = groups[re.sub(r"\[\d+\]$", "", name)]
        group["count"] += 1
        group["direction"].add(pin["direction"])
        for shape in pin["shapes"]:
            side = edge(shape, size)
            group["edges"].add(side)
            group["layers"].add(shape[0])
            along = (shape[2] + shape[4]) / 2 if side in ("west", "east") else (shape[1] + shape[3]) / 2
            group["low"], group["high"] = min(group["low"], along), max(group["high"], along)

    print(f"macro {args.macro}  size {size[0]:.2f} x {size[1]:.2f} um  signal pins {sum(g['count'] for g in groups.values())}")
    print(f"{'port':<16} {'dir':<7} {'pins':>5}  {'edge':<11} {'layers':<22} {'from (um)':>10} {'to (um)':>10}")
    for name in sorted(groups, key=lambda key: (sorted(groups[key]["edges"]), groups[key]["low"])):
        group = groups[name]
        print(f"{name:<16} {'/'.join(sorted(group['direction'])):<7} {group['count']:>5}  {'/'.join(sorted(group['edges'])):<11} "
              f"{', '.join(sorted(group['layers'])):<22} {group['low']:>10.2f} {group['high']:>10.2f}")
    for line in supplies:
        print(line)
    if any("inside" in group["edges"] for group in groups.values()):
        fail("a signal pin does not touch the outline")


if __name__ == "__main__":
    main()
