#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_taps.py
# Supply taps on the TopMetal1 bars
# ----------------------------------------------------------------

"""Writes the voltage source files of the six supply taps per rail.

The chip feeds each rail at three taps on the north bar and three on the
south bar, at 1/6, 1/2 and 5/6 of the core width. The bars are the rail's
TopMetal1 pin shapes in the DEF, and the outer bars span the core, so the
taps follow the outline. A tap that does not land on its rail's bar, a
missing bar or a pin shape that cannot be read fails.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
SHARES = (1, 3, 5)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_pins(path, layer):
    """Rail name -> list of (x0, y0, x1, y1) on the layer, in microns, and the die."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    shapes = {rail: [] for rail in RAILS}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in RAILS:
            continue
        rail = words[1]
        for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
            if "POLYGON" in port:
                raise ValueError(f"{path}: {rail} has a polygon pin, which is not handled")
            boxes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if boxes and not place:
                raise ValueError(f"{path}: {rail} has a pin shape without a location")
            for name, *corners in boxes:
                if name != layer:
                    continue
                orientation = ORIENTATIONS.get(place.group(3))
                if orientation is None:
                    raise ValueError(f"{path}: {rail} pin orientation {place.group(3)}")
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = orientation(x0, y0)
                bx, by = orientation(x1, y1)
                cx, cy = int(place.group(1)), int(place.group(2))
                shapes[rail].append((min(ax, bx) + cx, min(ay, by) + cy, max(ax, bx) + cx, max(ay, by) + cy))
    result = {}
    for rail, boxes in shapes.items():
        if not boxes:
            raise ValueError(f"{path}: {rail} has no pin shapes on {layer}")
        result[rail] = [tuple(value / scale for value in box) for box in boxes]
    return result, die_box


def find_taps(shapes, die):
    """(rail, edge, x, y) of every tap, and the core span the bars give."""
    middle = (die[1] + die[3]) / 2
    bars = {}
    for rail, boxes in shapes.items():
        for edge in ("north", "south"):
            pieces = [box for box in boxes if ((box[1] + box[3]) / 2 > middle) == (edge == "north")]
            if not pieces:
                raise ValueError(f"no {rail} bar on the {edge} edge")
            centres = {round((box[1] + box[3]) / 2, 3) for box in pieces}
            if len(centres) != 1:
                raise ValueError(f"{rail} has pin shapes at {sorted(centres)} on the {edge} edge, not one bar")
            bars[rail, edge] = (pieces, centres.pop())

    left = min(box[0] for pieces, _ in bars.values() for box in pieces)
    right = max(box[2] for pieces, _ in bars.values() for box in pieces)
    taps = []
    for (rail, edge), (pieces, y) in sorted(bars.items()):
        for share in SHARES:
            x = round(left + share * (right - left) / 6, 3)
            if not any(box[0] <= x <= box[2] for box in pieces):
                raise ValueError(f"the {edge} {rail} tap at x = {x:.2f} does not land on its bar")
            taps.append((rail, edge, x, y))
    return taps, (left, right)


def compare_toml(path, taps):
    """Lists the taps that differ from the sign-off configuration's [power] sources."""
    sources = tomllib.loads(path.read_text())["power"]["sources"]
    differences = []
    for rail in RAILS:
        listed = sorted((round(x, 2), round(y, 2)) for _, x, y in sources.get(rail, []))
        found = sorted((round(x, 2), round(y, 2)) for name, _, x, y in taps if name == rail)
        if listed != found:
            differences.append(f"{rail}: configuration {listed}, layout {found}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--size", type=float, default=20.0, help="tap width in microns")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--toml", type=Path, help="fail if its [power] sources differ from the layout")
    arguments = parser.parse_args()

    try:
        shapes, die = read_pins(arguments.def_file, arguments.layer)
        taps, span = find_taps(shapes, die)
        differences = compare_toml(arguments.toml, taps) if arguments.toml else []
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ir_taps: {error}", file=sys.stderr)
        return 1

    arguments.out_dir.mkdir(parents=True, exist_ok=True)
    with (arguments.out_dir / "ir_taps.rpt").open("w") as report:
        report.write(f"layout           {arguments.def_file.resolve()}\n")
        report.write(f"core span (um)   {span[0]:.2f} {span[1]:.2f}\n")
        for rail, edge, x, y in taps:
            report.write(f"tap              {rail} {edge} {x:.2f} {y:.2f}\n")
    for rail, kind in RAILS.items():
        voltage = arguments.voltage if kind == "power" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {arguments.size:.3f}, {voltage:.3f}"
                 for name, _, x, y in taps if name == rail]
        (arguments.out_dir / f"{rail}.vsrc").write_text("\n".join(lines) + "\n")

    for rail, edge, x, y in taps:
        print(f"ir_taps: {rail} {edge} tap at ({x:.2f}, {y:.2f})")
    for line in differences:
        print(f"ir_taps: the sign-off configuration differs, {line}", file=sys.stderr)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
