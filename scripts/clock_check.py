#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_check.py
# Utilization, port-register skew and clock insertion delay
# ----------------------------------------------------------------

"""Summarizes the clock figures of one corner from the clock report.

Insertion delay is the clock arrival at a register or SRAM clock pin,
taken midway between its early and late arrival. Port-register skew is
the spread of that arrival over the registers whose D or Q reaches a port.
Every clock must reach registers, and each of the three clocks must have
port registers. A missing file or figure, a line that cannot be read or
a register clock pin without an arrival fails.
"""

import argparse
import statistics
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_ctrl", "tck")
AREA_FIELDS = ("layout", "corner", "core area (um2)", "macro area (um2)", "cell area (um2)")
COLUMNS = ["kind", "port", "clock", "early_ns", "late_ns", "pin"]


def read_area(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        names = [name for name in AREA_FIELDS if line.startswith(name + " ")]
        if len(names) != 1:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        value = line[len(names[0]):].strip()
        figures[names[0]] = value if names[0] in ("layout", "corner") else float(value)
    missing = [name for name in AREA_FIELDS if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def read_arrivals(path):
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: header is not {COLUMNS}")
    arrivals = []
    unclocked = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("register", "sram") \
                or fields[1] not in ("-", "input", "output", "both"):
            raise ValueError(f"{path}:{number}: cannot read '{row}'")
        if fields[2] == "-":
            unclocked.append(fields[5])
            continue
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            raise ValueError(f"{path}:{number}: cannot read '{row}'") from None
        arrivals.append({"kind": fields[0], "port": fields[1], "clock": fields[2],
                         "arrival": (early + late) / 2, "pin": fields[5]})
    return arrivals, unclocked


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report_dir", type=Path, help="folder of clock_area.rpt and clock_arrivals.tsv")
    parser.add_argument("--summary", type=Path)
    arguments = parser.parse_args()

    problems = []
    try:
        area = read_area(arguments.report_dir / "clock_area.rpt")
        arrivals, unclocked = read_arrivals(arguments.report_dir / "clock_arrivals.tsv")
    except (OSError, ValueError) as error:
        print(f"clock_check: {error}", file=sys.stderr)
        return 1

    free = area["core area (um2)"] - area["macro area (um2)"]
    lines = [f"layout                       {area['layout']}",
             f"corner                       {area['corner']}",
             f"cells / free core area (%)   {100 * area['cell area (um2)'] / free:.1f}",
             f"cells / core area (%)        {100 * area['cell area (um2)'] / area['core area (um2)']:.1f}",
             f"cells and macros / core (%)  "
             f"{100 * (area['cell area (um2)'] + area['macro area (um2)']) / area['core area (um2)']:.1f}"]
    if unclocked:
        problems.append(f"{len(unclocked)} register clock pins have no clock arrival, first {unclocked[0]}")

    lines.append("clock     sinks     count   min (ns)  mean (ns)   max (ns)")
    for clock in CLOCKS:
        for kind, label in (("register", "registers"), ("sram", "SRAMs")):
            values = [row["arrival"] for row in arrivals if row["clock"] == clock and row["kind"] == kind]
            if not values:
                if kind == "register":
                    problems.append(f"{clock} reaches no register")
                continue
            low, mean, high = spread(values)
            lines.append(f"{clock:9s} {label:9s} {len(values):6d} {low:10.3f} {mean:10.3f} {high:10.3f}")
    lines.append("clock     port registers  count   skew (ns)  min (ns)   max (ns)")
    for clock in CLOCKS:
        values = [row["arrival"] for row in arrivals
                  if row["clock"] == clock and row["kind"] == "register" and row["port"] != "-"]
        if not values:
            problems.append(f"{clock} has no port registers")
            continue
        low, _, high = spread(values)
        lines.append(f"{clock:9s} {'':14s} {len(values):6d} {high - low:10.3f} {low:10.3f} {high:10.3f}")
    others = sorted({row["clock"] for row in arrivals} - set(CLOCKS))
    if others:
        problems.append(f"arrivals of clocks {others}, which are not in the constraints")

    text = "\n".join(lines) + "\n"
    text += "".join(f"miss: {problem}\n" for problem in problems)
    text += "result: " + ("FAIL" if problems else "pass") + "\n"
    if arguments.summary:
        arguments.summary.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
