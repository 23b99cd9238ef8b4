#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_check.py
# Judges the static IR drop of both rails
# ----------------------------------------------------------------

"""Holds the worst static IR drop of VDD and VSS to 1.6 % of 1.2 V.

The drop comes from the power grid analysis at full-load power, fed at
the six taps of each rail. Both rails' reports must be present, each
grid must be found connected and fed from its tap file, the analysed power must be the full-load
power of the power check within 2 %, and the worst node of each rail is
taken from its voltage file. A missing report, section or figure, or a
line that cannot be read, fails.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY = 1.2
LIMIT = 0.016
POWER_MATCH = 0.02
RAILS = {"VDD": SUPPLY, "VSS": 0.0}
FIELDS = {
    "Net": str, "Corner": str, "Total power": float, "Supply voltage": float,
    "Worstcase voltage": float, "Average voltage": float, "Average IR drop": float,
    "Worstcase IR drop": float, "Percentage drop": float,
}


def read_log(path):
    """Rail -> its IR report figures, and the source file each rail was fed from."""
    reports = {}
    sources = {}
    connected = set()
    current = None
    feeding = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        joined = re.search(r"All shapes on net (\S+) are connected\.", line)
        if joined:
            connected.add(joined.group(1))
            continue
        source = re.search(r"Reading location of sources from: (\S+?)\.?$", line)
        if source:
            feeding = source.group(1)
            continue
        if line.startswith("########## IR report"):
            current = {}
            continue
        if current is None:
            continue
        if line.startswith("######"):
            missing = [name for name in FIELDS if name not in current]
            if missing:
                raise ValueError(f"{path}:{number}: IR report without {', '.join(missing)}")
            reports[current["Net"]] = current
            sources[current["Net"]] = feeding
            current = None
            feeding = None
            continue
        match = re.match(r"^([A-Za-z ]+?)\s*: (\S+)(?: (?:W|V|%))?$", line)
        if not match or match.group(1) not in FIELDS:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        current[match.group(1)] = FIELDS[match.group(1)](match.group(2))
    return reports, sources, connected


def worst_node(path, supply):
    """The instance pin with the largest drop from its rail's supply."""
    worst = None
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if reader.fieldnames != expected:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            drop = abs(float(row["Voltage"]) - supply)
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise ValueError(f"{path}: no nodes")
    return worst


def full_load_power(path):
    """Cell power plus access-based SRAM power at full load, in W, from the power check's summary."""
    cells = sram = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:3] == ["workload", "cells", "(mW)"]:
            cells = float(words[3]) / 1000
        if words[:4] == ["workload", "SRAM", "counted", "(mW)"]:
            sram = float(words[4]) / 1000
    if cells is None or sram is None:
        raise ValueError(f"{path}: no full-load cell or SRAM power")
    return cells + sram


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=Path, help="log of the grid analysis")
    parser.add_argument("voltages", type=Path, help="folder of ir_VDD_voltage.csv and ir_VSS_voltage.csv")
    parser.add_argument("--power", type=Path, required=True, help="summary of the power check")
    parser.add_argument("--taps", type=Path, required=True, help="folder of VDD.vsrc and VSS.vsrc")
    parser.add_argument("--summary", type=Path)
    arguments = parser.parse_args()

    problems = []
    lines = []
    try:
        reports, sources, connected = read_log(arguments.log)
        power = full_load_power(arguments.power)
        layout = (arguments.taps / "ir_taps.rpt").read_text().splitlines()[0].split(None, 1)[1]
        worst = {rail: worst_node(arguments.voltages / f"ir_{rail}_voltage.csv", supply)
                 for rail, supply in RAILS.items()}
    except (OSError, ValueError, IndexError) as error:
        print(f"ir_check: {error}", file=sys.stderr)
        return 1

    lines.append(f"layout           {layout}")
    lines.append(f"limit            {1000 * LIMIT * SUPPLY:.1f} mV ({100 * LIMIT:.1f} % of {SUPPLY:.2f} V)")
    for rail, supply in RAILS.items():
        if rail not in reports:
            problems.append(f"{rail}: no IR report")
            continue
        report = reports[rail]
        if rail not in connected:
            problems.append(f"{rail}: the grid was not found connected")
        fed = sources.get(rail)
        if not fed or Path(fed).resolve() != (arguments.taps / f"{rail}.vsrc").resolve():
            problems.append(f"{rail}: fed from {fed}, not from the tap file")
        if abs(report["Total power"] - power) > POWER_MATCH * power:
            problems.append(f"{rail}: analysed at {1000 * report['Total power']:.1f} mW, "
                            f"full-load power is {1000 * power:.1f} mW")
        drop, row = worst[rail]
        if abs(drop - report["Worstcase IR drop"]) > max(2e-4, 0.02 * drop):
            problems.append(f"{rail}: worst pin drop {1000 * drop:.2f} mV, report {1000 * report['Worstcase IR drop']:.2f} mV")
        percent = 100 * drop / SUPPLY
        verdict = "pass" if drop <= LIMIT * SUPPLY else "FAIL"
        lines.append(f"{rail} power (mW)    {1000 * report['Total power']:.1f}")
        lines.append(f"{rail} average (mV)  {1000 * report['Average IR drop']:.2f}")
        lines.append(f"{rail} worst (mV)    {1000 * drop:.2f}  {percent:.2f} %  {verdict}")
        lines.append(f"{rail} worst node    ({float(row['X location']):.1f}, {float(row['Y location']):.1f}) um, "
                     f"{row['Instance']} {row['Terminal']} on {row['Layer']}")
        if verdict == "FAIL":
            problems.append(f"{rail}: worst drop {1000 * drop:.2f} mV ({percent:.2f} %), limit {100 * LIMIT:.1f} %")

    text = "\n".join(lines) + "\n"
    text += "".join(f"miss: {problem}\n" for problem in problems)
    text += "result: " + ("FAIL" if problems else "pass") + "\n"
    if arguments.summary:
        arguments.summary.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
