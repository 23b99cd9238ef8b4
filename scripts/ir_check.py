#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_check.py
# Judges the static IR drop of both rails
# ----------------------------------------------------------------

"""Holds the worst static IR drop of VDD and VSS to its limit in each case.

The grid analysis solves four cases, each fed at the six taps of each
rail: full load, partial load and idle at their own power, held to 1.6 %
of 1.2 V, and full load at 1.25 times its power, held to 2 %. Every case
and both rails' reports must be present, each grid must be found
connected and fed from its tap file, and the analysed power must be the
case's power from the power check within 2 %. The scaled case must read
the scale times the full-load drop within 2 %, since static drop is
linear in current, which also shows that the solver was given the scaled
current and not only reported it. A missing case, report, file or figure,
or a line that cannot be read, fails.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY = 1.2
RAILS = {"VDD": SUPPLY, "VSS": 0.0}
WORKLOADS = ("workload", "partial", "idle")
CASES = WORKLOADS + ("scaled",)
POWER_MATCH = 0.02
SCALE_MATCH = 0.02
FIELDS = {
    "Net": str, "Corner": str, "Total power": float, "Supply voltage": float,
    "Worstcase voltage": float, "Average voltage": float, "Average IR drop": float,
    "Worstcase IR drop": float, "Percentage drop": float,
}
CASE_LINE = re.compile(r"^IR case (\S+) activity (\S+) scale (\S+)$")


# ---------------------------------------------------------------- analysis log

def read_log(path):
    """Case -> its activity, scale, IR report per rail, tap file per rail and connected rails."""
    cases = {}
    case = None
    report = None
    feeding = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        start = CASE_LINE.match(line)
        if start:
            case = {"activity": start.group(2), "scale": float(start.group(3)),
                    "reports": {}, "sources": {}, "connected": set()}
            cases[start.group(1)] = case
            continue
        if case is None:
            continue
        joined = re.search(r"All shapes on net (\S+) are connected\.", line)
        if joined:
            case["connected"].add(joined.group(1))
            continue
        source = re.search(r"Reading location of sources from: (\S+?)\.?$", line)
        if source:
            feeding = source.group(1)
            continue
        if line.startswith("########## IR report"):
            report = {}
            continue
        if report is None:
            continue
        if line.startswith("######"):
            missing = [name for name in FIELDS if name not in report]
            if missing:
                raise ValueError(f"{path}:{number}: IR report without {', '.join(missing)}")
            case["reports"][report["Net"]] = report
            case["sources"][report["Net"]] = feeding
            report = None
            feeding = None
            continue
        match = re.match(r"^([A-Za-z ]+?)\s*: (\S+)(?: (?:W|V|%))?$", line)
        if not match or match.group(1) not in FIELDS:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        report[match.group(1)] = FIELDS[match.group(1)](match.group(2))
    if report is not None:
        raise ValueError(f"{path}: the log ends inside an IR report")
    return cases


# ---------------------------------------------------------------- grid files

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


# ---------------------------------------------------------------- power check summary

def workload_power(path):
    """Workload -> cell power plus access-based SRAM power, in W, from the power check's summary."""
    cells = {}
    sram = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1:3] == ["cells", "(mW)"]:
            cells[words[0]] = float(words[3]) / 1000
        if len(words) == 5 and words[1:4] == ["SRAM", "counted", "(mW)"]:
            sram[words[0]] = float(words[4]) / 1000
    missing = [workload for workload in WORKLOADS if workload not in cells or workload not in sram]
    if missing:
        raise ValueError(f"{path}: no cell or SRAM power for {', '.join(missing)}")
    return {workload: cells[workload] + sram[workload] for workload in WORKLOADS}


# ---------------------------------------------------------------- judgement

def row(case, rail, label, value):
    return f"{case:9s} {rail:4s} {label:20s} {value}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=Path, help="log of the grid analysis")
    parser.add_argument("grid", type=Path, help="folder of the voltage files of each case")
    parser.add_argument("--power", type=Path, required=True, help="summary of the power check")
    parser.add_argument("--taps", type=Path, required=True, help="folder of ir_taps.rpt, VDD.vsrc and VSS.vsrc")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on full-load power of the scaled case")
    parser.add_argument("--limit", type=float, default=1.6, help="limit in percent of the supply at each workload")
    parser.add_argument("--scaled-limit", type=float, default=2.0, help="limit in percent at the scaled power")
    parser.add_argument("--summary", type=Path)
    arguments = parser.parse_args()

    try:
        cases = read_log(arguments.log)
        power = workload_power(arguments.power)
        layout = (arguments.taps / "ir_taps.rpt").read_text().splitlines()[0].split(None, 1)[1]
    except (OSError, ValueError, IndexError) as error:
        print(f"ir_check: {error}", file=sys.stderr)
        return 1

    problems = []
    lines = [f"layout           {layout}",
             f"limits           {arguments.limit:.1f} % ({10 * arguments.limit * SUPPLY:.1f} mV) at each workload, "
             f"{arguments.scaled_limit:.1f} % ({10 * arguments.scaled_limit * SUPPLY:.1f} mV) at "
             f"{arguments.scale:g} times full load"]
    drops = {}
    for name in CASES:
        case = cases.get(name)
        if case is None:
            problems.append(f"{name}: no analysis in the log")
            continue
        activity = "workload" if name == "scaled" else name
        scale = arguments.scale if name == "scaled" else 1.0
        if case["activity"] != activity or abs(case["scale"] - scale) > 1e-9:
            problems.append(f"{name}: analysed with {case['activity']} at {case['scale']:g} times its power, "
                            f"not {activity} at {scale:g}")
        expected = scale * power[activity]
        limit = (arguments.scaled_limit if name == "scaled" else arguments.limit) / 100

        for rail, supply in RAILS.items():
            report = case["reports"].get(rail)
            if report is None:
                problems.append(f"{name} {rail}: no IR report")
                continue
            if rail not in case["connected"]:
                problems.append(f"{name} {rail}: the grid was not found connected")
            fed = case["sources"].get(rail)
            if not fed or Path(fed).resolve() != (arguments.taps / f"{rail}.vsrc").resolve():
                problems.append(f"{name} {rail}: fed from {fed}, not from the tap file")
            if abs(report["Total power"] - expected) > POWER_MATCH * expected:
                problems.append(f"{name} {rail}: analysed at {1000 * report['Total power']:.2f} mW, "
                                f"the case's power is {1000 * expected:.2f} mW")
            try:
                drop, node = worst_node(arguments.grid / f"ir_{name}_{rail}_voltage.csv", supply)
            except (OSError, ValueError) as error:
                problems.append(f"{name} {rail}: {error}")
                continue
            if abs(drop - report["Worstcase IR drop"]) > max(2e-4, 0.02 * drop):
                problems.append(f"{name} {rail}: worst pin drop {1000 * drop:.2f} mV, "
                                f"report {1000 * report['Worstcase IR drop']:.2f} mV")
            drops[name, rail] = drop
            percent = 100 * drop / SUPPLY
            verdict = "pass" if drop <= limit * SUPPLY else "FAIL"
            lines.append(row(name, rail, "power (mW)", f"{1000 * report['Total power']:.2f}"))
            lines.append(row(name, rail, "current (mA)", f"{1000 * report['Total power'] / SUPPLY:.2f}"))
            lines.append(row(name, rail, "average (mV)", f"{1000 * report['Average IR drop']:.2f}"))
            lines.append(row(name, rail, "worst (mV)", f"{1000 * drop:.2f}  {percent:.2f} %  "
                                                        f"limit {100 * limit:.1f} %  {verdict}"))
            lines.append(row(name, rail, "worst node", f"({float(node['X location']):.1f}, "
                                                        f"{float(node['Y location']):.1f}) um, "
                                                        f"{node['Instance']} {node['Terminal']} on {node['Layer']}"))
            if verdict == "FAIL":
                problems.append(f"{name} {rail}: worst drop {1000 * drop:.2f} mV ({percent:.2f} %), "
                                f"limit {100 * limit:.1f} %")

    for rail in RAILS:
        if ("workload", rail) in drops and ("scaled", rail) in drops and drops["workload", rail] > 0:
            ratio = drops["scaled", rail] / drops["workload", rail]
            lines.append(row("scaled", rail, "drop / full load", f"{ratio:.3f}"))
            if abs(ratio - arguments.scale) > SCALE_MATCH * arguments.scale:
                problems.append(f"scaled {rail}: the drop is {ratio:.3f} times the full-load drop, "
                                f"not {arguments.scale:g}")

    text = "\n".join(lines) + "\n"
    text += "".join(f"miss: {problem}\n" for problem in problems)
    text += "result: " + ("FAIL" if problems else "pass") + "\n"
    if arguments.summary:
        arguments.summary.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
