#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_map.py
# Global-route overflow drawn over the macros
# ----------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

from wall_crossings import read_lef

WIDTH = 960
BACKGROUND = (24, 24, 32)
CORE = (48, 56, 72)
MACRO = (120, 150, 120)
HORIZONTAL = (255, 200, 0)
VERTICAL = (255, 40, 40)


def read_overflow(path):
    edges = []
    kind = None
    overflow = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].split()[0]
            elif "comment:" in line:
                found = re.search(r"congestion:(\d+)", line)
                if not found:
                    sys.exit("congestion_map.py: unread comment line: %s" % line.strip())
                overflow = int(found.group(1))
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+", line)[:4]]
                if kind is None or overflow is None or len(numbers) != 4:
                    sys.exit("congestion_map.py: unread entry: %s" % line.strip())
                edges.append((kind, numbers, overflow))
                kind = overflow = None
    return edges


def read_layout(path, sizes):
    die = None
    macros = []
    scale = 1000.0
    section = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.lstrip().startswith("- "):
                words = line.split()
                if words[2] in sizes:
                    place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", line)
                    if place:
                        width, height = sizes[words[2]]
                        if place.group(4) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = float(place.group(2)) / scale, float(place.group(3)) / scale
                        macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion_map.py: no DIEAREA in %s" % path)
    return die, macros


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's overflow over the layout")
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    args = parser.parse_args()

    outputs, sizes = read_lef(args.macro_lef)
    die, macros = read_layout(args.def_file, sizes)
    edges = read_overflow(args.report)
    if len(macros) == 0:
        sys.exit("congestion_map.py: no macros placed in %s" % args.def_file)

    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]

    def fill(box, colour):
        x0, y0, x1, y1 = box
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                pixels[row][column] = colour

    fill(die, CORE)
    for box in macros:
        fill(box, MACRO)

    # overflow per pixel, by direction
    totals = defaultdict(int)
    for kind, (x0, y0, x1, y1), overflow in edges:
        totals[(kind, int((x0 + x1) / 2 * scale), int((die[3] - (y0 + y1) / 2) * scale))] += overflow
    peak = max(totals.values(), default=1)
    for (kind, column, row), overflow in totals.items():
        strength = 0.35 + 0.65 * min(1.0, overflow / max(1, peak / 4))
        colour = VERTICAL if kind == "Vertical" else HORIZONTAL
        for dy in range(-1, 2):
            for dx in range(-1, 2):
                if 0 <= row + dy < height and 0 <= column + dx < WIDTH:
                    base = pixels[row + dy][column + dx]
                    pixels[row + dy][column + dx] = tuple(int(b + (c - b) * strength) for b, c in zip(base, colour))

    with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
        image.write(b"P6 %d %d 255\n" % (WIDTH, height))
        image.write(bytes(value for row in pixels for pixel in row for value in pixel))
        image.flush()
        subprocess.run(["convert", image.name, args.png], check=True)
    print("congestion_map.py: %d overflowing gcell edges, %d tracks over, drawn to %s"
          % (len(edges), sum(overflow for kind, box, overflow in edges), args.png))


if __name__ == "__main__":
    main()
